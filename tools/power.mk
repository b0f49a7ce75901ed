# Simulator commands of the power checks

POWER_SIM_EXE := $(shell command -v poppy)

# Testbench run of one workload, registers starting at 0
# $(1) file list, $(2) top, $(3) plusargs, $(4) seed, $(5) status file, $(6) log, $(7) more options
power_sim_command = $(POWER_SIM_EXE) sim -f $(1) --top $(2) --seed $(4) --timescale 1ns/1ps \
	--threads $(POWER_THREADS) --x-initial 0 --status $(5) --status-ended $(7) $(3) > $(6) 2>&1

# Options that record activity over a window and end the run at its close
# $(1) activity file, $(2) scope, $(3) start in ps, $(4) end in ps
power_activity_options = -nospecify --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)

# A script of OpenROAD commands in the router, on the power checks' threads
power_pnr_command = $(PNR_EXE) -no_init -threads $(POWER_THREADS) -exit
