# Flat setup and hold across the hierarchy

set check_name "flat timing"
set sram_derates_judged 1
source [file join [file dirname [info script]] flat_load.tcl]
set session "$mode $corner"

# Print the worst endpoints of one side
proc worst_endpoints {side count} {
  global check_name
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count $count -sort_by_slack -format end -digits 1
  }
  set lines [lsearch -all -inline -regexp [split $text "\n"] {\((MET|VIOLATED)\)$}]
  foreach line [lrange $lines 0 [expr {$count - 1}]] {
    puts "$check_name:   $line"
  }
}

# Measure setup and hold
foreach side {max min} check {setup hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {![string is double -strict $wns] || abs($wns) > 1e9} {
    fail "$session: no constrained $check path"
    continue
  }
  puts [format "%s: %s %s %s WNS %.1f ps, TNS %.1f ps" $check_name $mode $corner $check $wns $tns]
  worst_endpoints $side 5
  if {$wns < 0} {
    fail [format "%s: %s slack %.1f ps" $session $check $wns]
  }
}

# Write the worst paths stage by stage
set paths_setup [file join $reports setup_paths.txt]
set paths_hold [file join $reports hold_paths.txt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $paths_setup
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $paths_hold
report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end -digits 1 > [file join $reports setup_endpoints.txt]
report_checks -path_delay min -group_path_count 500 -sort_by_slack -format end -digits 1 > [file join $reports hold_endpoints.txt]
puts "$check_name: worst paths in $paths_setup and $paths_hold"

# Close the session
set elapsed [expr {[clock seconds] - $started}]
if {[llength $failures]} {
  puts "$check_name: $session FAIL with [llength $failures] failures in $elapsed s"
  exit 1
}
set basis [expr {$estimated ? " on estimated wires" : ""}][expr {$tree ? "" : " with ideal clocks"}]
puts "$check_name: $session PASS$basis in $elapsed s"
