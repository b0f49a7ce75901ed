# Insertion delay and skew of clk_core across the hierarchy

set check_name "clock insertion"
set sram_derates_judged 0
source [file join [file dirname [info script]] flat_load.tcl]
set insertion_limit [setting CLOCK_INSERTION_LIMIT_PS]
set skew_limit [setting CLOCK_SKEW_LIMIT_PS]
set limits_judged [expr {$corner eq [setting CLOCK_LIMIT_CORNER]}]

# Stop where there is no tree to measure
if {!$tree} {
  puts "$check_name: no clock tree, so every insertion delay is ideal (0 ps) and nothing was measured"
  puts "$check_name: FAIL, insertion and skew unmeasured"
  exit 1
}

# Name the level of a pin
proc level_of {name} {
  global lanes top
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return $top
}

# Take the clock's own arrival at its port as the start
# A source latency or driver delay at the port would otherwise count into
# every figure.
set port_late [get_property [get_ports clk_core] arrival_max_rise]
set port_early [get_property [get_ports clk_core] arrival_min_rise]
if {![string is double -strict $port_late] || ![string is double -strict $port_early] || abs($port_late) > 1e9} {
  stop "no clock arrival at the clk_core port"
}
puts [format "%s: clk_core port arrival %.1f ps late, %.1f ps early, taken off every insertion delay" \
  $check_name $port_late $port_early]

# Collect the late and early insertion delay at every clk_core register clock pin
# The scan lockup latches, open while the clock is low, are no registers of
# the figure, and are counted apart.
set falling [all_registers -fall_clock clk_core -clock_pins -edge_triggered]
if {[llength $falling]} {
  fail "[llength $falling] registers take the falling edge of clk_core and are not measured"
}
set latches [all_registers -clock clk_core -clock_pins -level_sensitive]
foreach pin $latches {
  if {![string match scan_lockup_* [get_full_name [get_cells -of_objects $pin]]]} {
    fail "latch [get_full_name $pin] on clk_core is not a scan lockup latch"
  }
}
puts "$check_name: [llength $latches] scan lockup latches on clk_core, not measured"
set registers {}
set memories {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
    fail "no clock arrival at $name"
    continue
  }
  set entry [list $name [expr {$late - $port_late}] [expr {$early - $port_early}]]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    dict lappend memories [level_of $name] $entry
  } else {
    dict lappend registers [level_of $name] $entry
  }
}
if {![dict size $registers]} {
  stop "no register takes clk_core"
}

# Summarize a group of arrivals
proc summary {entries} {
  set late [lmap entry $entries { lindex $entry 1 }]
  set sum [tcl::mathop::+ {*}$late]
  return [format "%6d pins, min %6.1f ps, max %6.1f ps, mean %6.1f ps, skew %5.1f ps" [llength $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {$sum / [llength $late]}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

# Report each level's registers, then its SRAM clock pins
set levels [concat [list $top] $lanes]
puts "$check_name: clk_core registers, late arrival with the SDC's derates"
foreach level $levels {
  if {![dict exists $registers $level]} {
    fail "no clk_core register in $level"
    continue
  }
  set entries [lsort -real -decreasing -index 1 [dict get $registers $level]]
  puts [format "%s:   %-14s %s" $check_name $level [summary $entries]]
  puts [format "%s:   %-14s latest %s at %.1f ps, earliest %s at %.1f ps" $check_name "" \
    [lindex $entries 0 0] [lindex $entries 0 1] [lindex $entries end 0] [lindex $entries end 1]]
}
puts "$check_name: SRAM clock pins, not judged"
foreach level $levels {
  if {[dict exists $memories $level]} {
    puts [format "%s:   %-14s %s" $check_name $level [summary [dict get $memories $level]]]
  }
}

# Judge the insertion and skew over both levels
set all [lsort -real -decreasing -index 1 [concat {*}[dict values $registers]]]
set latest [lindex $all 0]
set earliest [lindex $all end]
set insertion [lindex $latest 1]
set skew [expr {$insertion - [lindex $earliest 1]}]
set early_min [tcl::mathfunc::min {*}[lmap entry $all { lindex $entry 2 }]]
puts "$check_name: latest registers"
foreach entry [lrange $all 0 4] {
  puts [format "%s:   %7.1f ps  %s" $check_name [lindex $entry 1] [lindex $entry 0]]
}
puts "$check_name: earliest registers"
foreach entry [lreverse [lrange $all end-4 end]] {
  puts [format "%s:   %7.1f ps  %s" $check_name [lindex $entry 1] [lindex $entry 0]]
}
puts [format "%s: spread from the earliest early arrival to the latest late one %.1f ps, not judged" \
  $check_name [expr {$insertion - $early_min}]]
if {$limits_judged} {
  if {$insertion > $insertion_limit} {
    fail [format "insertion %.1f ps at %s, over %s ps" $insertion [lindex $latest 0] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "skew %.1f ps from %s to %s, over %s ps" $skew [lindex $earliest 0] [lindex $latest 0] $skew_limit]
  }
}

# Report the slew at every clock-tree pin
set slews {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      dict lappend slews [level_of [get_full_name $pin]] [list [get_full_name $pin] $slew]
    }
  }
}
puts "$check_name: slew at clock-tree pins, not judged"
foreach level $levels {
  if {[dict exists $slews $level]} {
    set worst [lindex [lsort -real -decreasing -index 1 [dict get $slews $level]] 0]
    puts [format "%s:   %-14s %6d pins, worst %.1f ps at %s" $check_name $level \
      [llength [dict get $slews $level]] [lindex $worst 1] [lindex $worst 0]]
  }
}

# Close the session
if {$limits_judged} {
  set limits [format "limits %s and %s ps judged" $insertion_limit $skew_limit]
} else {
  set limits "limits not judged at this corner"
}
puts [format "%s: corner %-7s clk_core earliest %6.1f ps, latest %6.1f ps, skew %5.1f ps, %s" \
  $check_name $corner [lindex $earliest 1] $insertion $skew $limits]
if {[llength $failures]} {
  puts "$check_name: FAIL with [llength $failures] failures in [expr {[clock seconds] - $started}] s"
  exit 1
}
puts "$check_name: PASS in [expr {[clock seconds] - $started}] s"
