# Standard-cell power of the hierarchy

proc fail {message} {
  puts "power: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {POWER_LIBS POWER_LANE_NETLIST POWER_TOP_NETLIST POWER_SDC POWER_TOP_SPEF POWER_LANE_SPEF
              POWER_LANES POWER_ACTIVITY POWER_SCOPE POWER_UNKNOWN_NETS POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_LANE_NETLIST POWER_TOP_NETLIST POWER_SDC POWER_TOP_SPEF POWER_LANE_SPEF POWER_ACTIVITY
              POWER_UNKNOWN_NETS} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}

# Read both levels
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier trombone_rcu
read_sdc $::env(POWER_SDC)
puts "power: linked trombone_rcu with lanes [join $::env(POWER_LANES) {, }]"

# Read the parasitics of each level
read_spef $::env(POWER_TOP_SPEF)
foreach lane $::env(POWER_LANES) {
  if {[get_cells -quiet $lane] eq ""} {
    fail "no lane instance $lane"
  }
  read_spef -path $lane $::env(POWER_LANE_SPEF)
}
puts "power: parasitics $::env(POWER_TOP_SPEF), lanes $::env(POWER_LANE_SPEF)"

# Read the activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
if {$unannotated < 0 || $annotated == 0} {
  puts $annotation
  fail "no activity annotation read"
}

# Pins whose net stayed unknown through the window carry no activity
set unknown_pins 0
set unknown_nets 0
set handle [open $::env(POWER_UNKNOWN_NETS)]
while {[gets $handle name] >= 0} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    fail "unknown net $name of the activity is not in the design"
  }
  incr unknown_nets
  incr unknown_pins [llength [get_pins -quiet -of_objects $net]]
}
close $handle
set pins [expr {$annotated + $unannotated}]
set covered [expr {$annotated - $unknown_pins}]
set coverage [expr {100.0 * $covered / $pins}]
puts [format "power: activity on %d of %d pins (%.2f%%), %d pins on %d nets unknown through the window" \
  $covered $pins $coverage $unknown_pins $unknown_nets]

# Sum each cell's power by level and group
set scene [sta::cmd_scene]
set levels [concat trombone_rcu $::env(POWER_LANES)]
foreach level $levels {
  foreach group {clock sequential combinational macro} {
    set sum($level,$group) 0.0
  }
}
set count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set level trombone_rcu
  foreach lane $::env(POWER_LANES) {
    if {[string first "$lane/" $name] == 0} {
      set level $lane
    }
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set group macro
  } else {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    set clock [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
      if {![sta::is_clock $pin]} {
        set clock 0
      }
    }
    if {$clock} {
      set group clock
    } elseif {[get_property $cell is_sequential]} {
      set group sequential
    } else {
      set group combinational
    }
  }
  set sum($level,$group) [expr {$sum($level,$group) + [lindex [sta::instance_power $cell $scene] 3]}]
  incr count
}
puts "power: summed $count cells"

# Compare the sums with the timer's own groups
set design [sta::design_power $scene]
set groups {total sequential combinational clock macro pad}
foreach group $groups index {0 1 2 3 4 5} {
  set design_total($group) [lindex $design [expr {4 * $index + 3}]]
}
foreach group {clock sequential combinational macro} {
  set total 0.0
  foreach level $levels {
    set total [expr {$total + $sum($level,$group)}]
  }
  set reference $design_total($group)
  if {abs($total - $reference) > 1e-3 * abs($reference) + 1e-9} {
    fail [format "%s power sums to %.4g W by cell against %.4g W by group" $group $total $reference]
  }
}
report_power

# Write the figures in milliwatts
set out [open $::env(POWER_OUT) w]
puts $out "pins $pins"
puts $out "covered $covered"
puts $out "unknown_pins $unknown_pins"
foreach level $levels {
  foreach group {clock sequential combinational macro} {
    puts $out [format "%s %s %.6f" $level $group [expr {1e3 * $sum($level,$group)}]]
  }
}
close $out
puts "power: figures in $::env(POWER_OUT)"
