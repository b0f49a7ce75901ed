# Constraints against a placed design

# Run in openroad. The environment gives TIMING_LEFS, TIMING_LIBS, TIMING_DEF
# and TIMING_SDC. A name that matches nothing is a warning of the timer, which
# the make rule around this script looks for in the log.
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
puts "constraints: reading $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)

# Run the timer's own setup checks
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
}
puts $report

# Count what it found
set findings [regexp -all -line {^Warning: } $report]
if {$findings} {
  puts "constraints: FAIL, check_setup reports $findings kinds of problems"
  exit 1
}
puts "constraints: every endpoint is constrained and clocked"
exit 0
