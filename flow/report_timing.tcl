# Timing of a placed stage at the slow corner

# The environment gives REPORT_DB, REPORT_SDC, REPORT_LIBS (slow corner) and
# REPORT_OUT, a folder for the reports. Wires are estimated from placement.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set out $::env(REPORT_OUT)
file mkdir $out

# Summary
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $whs]]

# Worst endpoints, one line each
report_checks -path_delay max -group_path_count 5000 -format end > $out/endpoints.txt

# The worst paths stage by stage
report_checks -path_delay max -group_path_count 12 -fields {slew cap fanout input_pins} -digits 1 > $out/paths.txt

# Hold
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_endpoints.txt

# Cell flavours
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
dict for {flavour count} $counts {
  puts [format "timing: %s cells %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}
