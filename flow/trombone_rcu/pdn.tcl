# Top power grid, M1 to M9

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps on the lanes' centre lines
# Sign-off loads each lane at the centre of each of its M6 supply straps, so
# the M6 strap from there to the nearest M7 crossing took 4% of the 5% drop at
# the lanes (run top-signoff-1). The M7 pitch divides the lane pitch, near
# 10.8 um, and one VSS and one VDD strap stand 0.544 um either side of every
# lane's centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_centres [lsort -real [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rcu_lane" ? [[$inst getBBox] xCenter] / double($dbu) : [continue]}}]]
set lane_pitch [expr {[lindex $lane_centres 1] - [lindex $lane_centres 0]}]
set m7_pitch [expr {$lane_pitch / round($lane_pitch / 10.8)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {fmod([lindex $lane_centres 0] - 0.544 - $core_x, $m7_pitch)}]
puts [format "pdn: M7 straps every %.3f um from %.3f um, lane centres %s" $m7_pitch $m7_offset $lane_centres]

# Standard cell grid and the straps above it
# M9 straps stand on the bump grid: each rail every 50 um, VDD halfway between
# VSS, so every bump lands on a strap of its own net. M8 runs at half that
# pitch, so that both rails cross the lane row five times. At 50 um the lane
# row got three VDD straps and two VSS ones, and the VSS drop at the lanes'
# pins was 5.1% at 1.25 times full load against 1.8% on VDD (run
# top-route-2). M9 is thin, so its straps are 4 um wide to spread each bump's
# current, and M8 takes its widest legal strap, 2 um (run top-route-3).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 10.0
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 21.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so those vias are spread out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 straps and pins meet the top's M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rcu_lane -orient {R0} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: the M5 straps run over them and drop onto their M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram*} -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
