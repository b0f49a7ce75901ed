# Top-level power census

proc fail {message} {
  puts "census: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {POWER_LIBS POWER_LANE_NETLIST POWER_TOP_NETLIST POWER_SDC POWER_TOP_SPEF POWER_LANE_SPEF
              POWER_LANES POWER_SCOPE POWER_WORK POWER_WORKLOADS POWER_CELL_CLASSES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_LANE_NETLIST POWER_TOP_NETLIST POWER_SDC POWER_TOP_SPEF POWER_LANE_SPEF POWER_CELL_CLASSES} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
set workloads $::env(POWER_WORKLOADS)
foreach workload $workloads {
  foreach file {activity.saif power.txt} {
    if {![file exists $::env(POWER_WORK)/$workload/$file]} {
      fail "no $file of $workload in $::env(POWER_WORK)"
    }
  }
}

# Take the classes and their rules from the layout's cell count
# Only the class list and the rule are evaluated, since the rest of that
# script reads a database.
set handle [open $::env(POWER_CELL_CLASSES)]
set command ""
foreach line [split [read $handle] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(set classes|set apart|proc cell_class)\s} $command]} {
    eval $command
  }
  set command ""
}
close $handle
if {[info procs cell_class] eq "" || ![info exists classes] || ![info exists apart]} {
  fail "no cell classes in $::env(POWER_CELL_CLASSES)"
}

# Read both levels
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier trombone_rcu
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_TOP_SPEF)
foreach lane $::env(POWER_LANES) {
  if {[get_cells -quiet $lane] eq ""} {
    fail "no lane instance $lane"
  }
  read_spef -path $lane $::env(POWER_LANE_SPEF)
}
puts "census: linked trombone_rcu with its parasitics"

# Sort the top's own cells
# The lanes are hierarchical instances here, so the top's cells are the
# leaf cells of the top module.
set cells {}
set registers {}
set gates {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set is_block [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
  set class($name) [cell_class $name $master $is_block]
  set object($name) $cell
  lappend cells $name
  if {$is_block} {
    set group($name) macro
    continue
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
  set clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
    }
  }
  if {$clock} {
    set group($name) clock
  } elseif {[get_property $cell is_sequential]} {
    set group($name) sequential
  } else {
    set group($name) combinational
  }
  if {[string match ICG* $master]} {
    lappend gates $name
  } elseif {[get_property $cell is_sequential]} {
    lappend registers $name
  }
}
puts "census: [llength $cells] top cells, [llength $registers] registers, [llength $gates] clock gates"

# Trace a clock pin back through buffers to a gate or a clock port
# The answer is the gate's name, or "" for an ungated clock, and the port.
# Results are kept by net, since many pins share a leaf net.
proc clock_source {pin} {
  global traced
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set net_name [get_full_name $net]
  if {[info exists traced($net_name)]} {
    return $traced($net_name)
  }
  set answer {}
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 1} {
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -of_objects $cell]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[string match ICG* $master]} {
      set upstream [clock_source [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]]
      if {$upstream ne ""} {
        set answer [list [get_full_name $cell] [lindex $upstream 1]]
      }
    } elseif {([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])
              && [llength $inputs] == 1} {
      set answer [clock_source $inputs]
    }
  } elseif {[llength $drivers] == 0} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] == 1 && [get_property $ports direction] eq "input"} {
      set answer [list "" [get_full_name $ports]]
    }
  }
  set traced($net_name) $answer
  return $answer
}

# Name of the RTL gate that a gate cell or one of its copies stands for
proc rtl_gate {gate} {
  if {$gate eq ""} {
    return ""
  }
  regsub {\.u_icg(_region[0-9]+)?$} $gate "" name
  return $name
}

# Find each register's clock pin, data pins and gate
foreach name $registers {
  set clock_pin($name) ""
  set data_pins($name) {}
  set output_pins($name) {}
  foreach pin [get_pins -of_objects $object($name)] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin($name) $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend output_pins($name) $pin
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      lappend data_pins($name) $pin
    }
  }
  if {$clock_pin($name) eq ""} {
    fail "register $name has no clock pin"
  }
  set source [clock_source $clock_pin($name)]
  if {$source eq ""} {
    fail "the clock of register $name does not trace back to a gate or a clock port"
  }
  lassign $source gate_of($name) root_of($name)
  set unit_name $name
  if {![regexp {^([^.]+)\.} $name -> unit_name]} {
    set unit_name trombone_rcu
  }
  set unit($name) $unit_name
  regsub {\$.*$} $name "" bus_name
  regsub -all {\[[0-9]+\]} $bus_name "" bus_name
  set bus($name) $bus_name
}

# Find each gate's RTL gate, its enable and its clock source
foreach name $gates {
  set rtl($name) [rtl_gate $name]
  set source [clock_source [get_pins -of_objects $object($name) -filter "lib_pin_name==CLK"]]
  if {$source eq ""} {
    fail "the clock of gate $name does not trace back to a clock port"
  }
  set root_of($name) [lindex $source 1]
}
set rtl_gates [lsort -unique [lmap name $gates {set rtl($name)}]]

# Place each clock-group cell in its part of the tree and behind its gate
# Balance buffers delay a gate's own clock input, so they count with the gate
# that their name gives.
foreach name $cells {
  if {$group($name) ne "clock"} {
    continue
  }
  set behind($name) ""
  if {[regexp {^clock_trunk_} $name]} {
    set part($name) "trunk and H"
  } elseif {[regexp {^(clock_tap_|clock_gate_tap_|clock_noc_tap_)} $name]} {
    set part($name) "taps"
  } elseif {[regexp {\.u_icg(_region[0-9]+)?_balance[0-9]+$} $name]} {
    set part($name) "balance buffers"
    regsub {\.u_icg(_region[0-9]+)?_balance[0-9]+$} $name "" behind($name)
  } elseif {[string match ICG* [get_property $object($name) ref_name]]} {
    if {[regexp {_region[0-9]+$} $name]} {
      set part($name) "region gate copies"
    } else {
      set part($name) "RTL gates"
    }
    set behind($name) $rtl($name)
  } elseif {[regexp {^clkbuf_} $name]} {
    set part($name) "tree builder buffers"
  } elseif {[regexp {^clkload} $name]} {
    set part($name) "tree builder loads"
  } else {
    set part($name) "other clock cells"
  }
  if {$behind($name) eq ""} {
    set inputs [get_pins -of_objects $object($name) -filter "direction==input"]
    if {[llength $inputs] == 1} {
      set source [clock_source $inputs]
      if {$source ne ""} {
        set behind($name) [rtl_gate [lindex $source 0]]
      }
    }
  }
}

# Note the driver of each register's clock net and the register's share of it
# A register takes the driver's power in proportion to its pin among the
# net's loads, which leaves the levels above the leaf unshared.
foreach name $registers {
  set net [get_nets -of_objects $clock_pin($name)]
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
  set leaf_driver($driver) 1
  set leaf_of($name) $driver
  set leaf_fraction($name) [expr {1.0 / [llength [get_pins -of_objects $net -filter "direction==input"]]}]
}

# Clock frequency of each register and gate, from its port's clock
foreach port {clk_core clk_noc} {
  set clock [get_clocks -quiet $port]
  if {$clock eq ""} {
    fail "no clock $port in $::env(POWER_SDC)"
  }
  set frequency($port) [expr {1.0 / [sta::time_ui_sta [get_property $clock period]]}]
}
puts [format "census: clk_core at %.4f GHz, clk_noc at %.4f GHz" \
  [expr {$frequency(clk_core) * 1e-9}] [expr {$frequency(clk_noc) * 1e-9}]]

# Transitions a cycle of one pin
proc per_cycle {pin hertz} {
  return [expr {[lindex [get_property $pin activity] 0] / $hertz}]
}

# ---------------------------------------------------------------------------
# Power of each workload

set scene [sta::cmd_scene]
foreach workload $workloads {
  set activity $::env(POWER_WORK)/$workload/activity.saif
  read_saif -scope $::env(POWER_SCOPE) $activity
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count] && $origin ne "unannotated"} {
      incr annotated $count
    }
  }
  if {$annotated == 0} {
    puts $annotation
    fail "no activity read from $activity"
  }
  puts "census: $workload activity from $activity"

  # Sum each cell and each group
  foreach kind {clock sequential combinational macro} {
    set level_sum($kind) 0.0
  }
  foreach name $cells {
    set power($workload,$name) [sta::instance_power $object($name) $scene]
    set total [lindex $power($workload,$name) 3]
    set level_sum($group($name)) [expr {$level_sum($group($name)) + $total}]
  }

  # Compare with the power check's own figures
  set handle [open $::env(POWER_WORK)/$workload/power.txt]
  set figures [read $handle]
  close $handle
  foreach kind {clock sequential combinational macro} {
    if {![regexp -line "^trombone_rcu $kind (\\S+)$" $figures -> reference]} {
      fail "no trombone_rcu $kind in the power figures of $workload"
    }
    set found [expr {1e3 * $level_sum($kind)}]
    if {abs($found - $reference) > 0.0005} {
      fail [format "%s %s power is %.6f mW here and %.6f mW in the power check" $workload $kind $found $reference]
    }
  }
  set top_total [expr {1e3 * ($level_sum(clock) + $level_sum(sequential) + $level_sum(combinational))}]
  puts [format "census: %s top standard cells %.3f mW, matching the power check" $workload $top_total]

  # Record register and gate activity
  foreach name $registers {
    set hertz $frequency($root_of($name))
    set clocked($workload,$name) [per_cycle $clock_pin($name) [expr {2.0 * $hertz}]]
    set changes($workload,$name) 0.0
    foreach pin $output_pins($name) {
      set changes($workload,$name) [expr {max($changes($workload,$name), [per_cycle $pin $hertz])}]
    }
    set data_changes($workload,$name) 0.0
    foreach pin $data_pins($name) {
      set data_changes($workload,$name) [per_cycle $pin $hertz]
    }
  }
  foreach name $gates {
    set enable_duty($workload,$name) [lindex [get_property [get_pins -of_objects $object($name) -filter "lib_pin_name==ENA"] activity] 1]
    set input [lindex [get_property [get_pins -of_objects $object($name) -filter "lib_pin_name==CLK"] activity] 0]
    set output [lindex [get_property [get_pins -of_objects $object($name) -filter "lib_pin_name==GCLK"] activity] 0]
    set clock_share($workload,$name) [expr {$input > 0 ? $output / $input : 0.0}]
  }

  # Split each register's internal power into its clock pin's share and the rest
  # Zeroing the data pins' transitions while keeping their duty leaves the
  # clock pin's internal power, whose tables depend on the data state. Every
  # duty is read before the first change, because each read after a change
  # propagates the activity of the whole design again.
  set held {}
  foreach name $registers {
    foreach pin [concat $output_pins($name) [get_pins -of_objects $object($name) -filter "direction==input"]] {
      if {$pin ne $clock_pin($name)} {
        lappend held $pin [expr {min(1.0, max(0.0, [lindex [get_property $pin activity] 1]))}]
      }
    }
  }
  foreach {pin duty} $held {
    set_power_activity -pins $pin -activity 0 -duty $duty
  }
  foreach name $registers {
    set clock_pin_power($workload,$name) [lindex [sta::instance_power $object($name) $scene] 0]
  }
  puts "census: $workload registers split into clock pin and data power"
}

# ---------------------------------------------------------------------------
# Tables

# Print one tab-separated row
proc row {args} {
  puts [join $args "\t"]
}

# Milliwatts of one cell's total, or of one of its parts
proc mw {workload name {index 3}} {
  global power
  return [expr {1e3 * [lindex $power($workload,$name) $index]}]
}

# Milliwatts of a register's share of its leaf driver
proc leaf_mw {workload name} {
  global leaf_of leaf_fraction
  return [expr {$leaf_fraction($name) * [mw $workload $leaf_of($name)]}]
}

proc fmt {value} {
  return [format "%.3f" $value]
}

proc percent {value} {
  return [format "%.1f" [expr {100.0 * $value}]]
}

# Headings of the per-workload columns
proc heads {names} {
  global workloads
  set heading {}
  foreach workload $workloads {
    foreach name $names {
      lappend heading "$workload $name"
    }
  }
  return $heading
}

# Table 1: power by cell class
foreach class_name [concat $classes $apart] {
  set class_count($class_name) 0
  foreach workload $workloads {
    set class_power($workload,$class_name) 0.0
  }
}
foreach name $cells {
  incr class_count($class($name))
  foreach workload $workloads {
    set class_power($workload,$class($name)) [expr {$class_power($workload,$class($name)) + [mw $workload $name]}]
  }
}
puts ""
puts "census table 1: top power by cell class (mW), macros and blocks apart"
row class cells {*}[heads mW]
set total_count 0
foreach workload $workloads {
  set class_total($workload) 0.0
}
foreach class_name $classes {
  set values {}
  foreach workload $workloads {
    lappend values [fmt $class_power($workload,$class_name)]
    set class_total($workload) [expr {$class_total($workload) + $class_power($workload,$class_name)}]
  }
  incr total_count $class_count($class_name)
  row $class_name $class_count($class_name) {*}$values
}
row total $total_count {*}[lmap workload $workloads {fmt $class_total($workload)}]
foreach class_name $apart {
  row $class_name $class_count($class_name) {*}[lmap workload $workloads {fmt $class_power($workload,$class_name)}]
}

# Table 2: registers by unit
foreach name $registers {
  set key $unit($name)
  lappend unit_registers($key) $name
}
puts ""
puts "census table 2: top registers by unit, their clock pins' part of their power and their share of the leaf drivers (mW)"
row unit registers gated ungated gates {*}[heads {mW "clock pins mW" "leaf share mW"}]
set sums [dict create]
foreach key [lsort [array names unit_registers]] {
  set gated 0
  set unit_gates {}
  set values {}
  foreach name $unit_registers($key) {
    if {$gate_of($name) ne ""} {
      incr gated
      lappend unit_gates [rtl_gate $gate_of($name)]
    }
  }
  foreach workload $workloads {
    set sum 0.0
    set pins 0.0
    set leaves 0.0
    foreach name $unit_registers($key) {
      set sum [expr {$sum + [mw $workload $name]}]
      set pins [expr {$pins + 1e3 * $clock_pin_power($workload,$name)}]
      set leaves [expr {$leaves + [leaf_mw $workload $name]}]
    }
    lappend values [fmt $sum] [fmt $pins] [fmt $leaves]
  }
  set count [llength $unit_registers($key)]
  set unit_gates [lsort -unique $unit_gates]
  row $key $count $gated [expr {$count - $gated}] [expr {$unit_gates eq "" ? "-" : [join $unit_gates ,]}] {*}$values
}

# Table 3: clock gates, grouped by RTL gate
foreach key [concat $rtl_gates {{}}] {
  set gate_cells($key) 0
  set gate_registers($key) 0
  foreach workload $workloads {
    set gate_tree($workload,$key) 0.0
    set gate_leaves($workload,$key) 0.0
    set gate_enable($workload,$key) 0.0
    set gate_clock($workload,$key) 0.0
  }
}
foreach name $gates {
  incr gate_cells($rtl($name))
  foreach workload $workloads {
    set key $rtl($name)
    set gate_enable($workload,$key) [expr {$gate_enable($workload,$key) + $enable_duty($workload,$name)}]
    set gate_clock($workload,$key) [expr {$gate_clock($workload,$key) + $clock_share($workload,$name)}]
  }
}
foreach name $registers {
  set key [rtl_gate $gate_of($name)]
  incr gate_registers($key)
  foreach workload $workloads {
    set gate_leaves($workload,$key) [expr {$gate_leaves($workload,$key) + 1e3 * $clock_pin_power($workload,$name)}]
  }
}
foreach name $cells {
  if {$group($name) ne "clock"} {
    continue
  }
  foreach workload $workloads {
    set key $behind($name)
    set gate_tree($workload,$key) [expr {$gate_tree($workload,$key) + [mw $workload $name]}]
  }
}
puts ""
puts "census table 3: clock gates by RTL gate, enable duty and gated clock share (%), tree and register clock pins (mW)"
puts "census: the ungated row holds the trunk, the taps and the trees that reach registers without a gate"
row gate cells registers {*}[heads {"enable %" "clock %" "tree mW" "clock pins mW"}]
foreach key [concat $rtl_gates {{}}] {
  set values {}
  foreach workload $workloads {
    if {$key eq ""} {
      lappend values 100.0 100.0
    } else {
      lappend values [percent [expr {$gate_enable($workload,$key) / $gate_cells($key)}]] \
        [percent [expr {$gate_clock($workload,$key) / $gate_cells($key)}]]
    }
    lappend values [fmt $gate_tree($workload,$key)] [fmt $gate_leaves($workload,$key)]
  }
  set fed $gate_registers($key)
  if {[regexp {^u_lane[0-9]+_gate$} $key]} {
    set fed "a lane"
  }
  row [expr {$key eq "" ? "ungated" : $key}] $gate_cells($key) $fed {*}$values
}

# Table 4: clock power by tree part
set parts {"trunk and H" "taps" "RTL gates" "region gate copies" "balance buffers" "tree builder buffers"
           "tree builder loads" "other clock cells"}
foreach key $parts {
  set part_count($key) 0
  foreach workload $workloads {
    set part_power($workload,$key) 0.0
  }
}
foreach workload $workloads {
  set leaf_nets($workload) 0.0
}
foreach name $cells {
  if {$group($name) ne "clock"} {
    continue
  }
  incr part_count($part($name))
  foreach workload $workloads {
    set part_power($workload,$part($name)) [expr {$part_power($workload,$part($name)) + [mw $workload $name]}]
    if {[info exists leaf_driver($name)]} {
      set leaf_nets($workload) [expr {$leaf_nets($workload) + [mw $workload $name 1]}]
    }
  }
}
puts ""
puts "census table 4: top clock power by tree part (mW)"
puts "census: register clock pins are the registers' internal power with their data held, their leaf nets' switching is in the driving cells above"
row part cells {*}[heads mW]
foreach workload $workloads {
  set clock_total($workload) 0.0
}
foreach key $parts {
  set values {}
  foreach workload $workloads {
    lappend values [fmt $part_power($workload,$key)]
    set clock_total($workload) [expr {$clock_total($workload) + $part_power($workload,$key)}]
  }
  row $key $part_count($key) {*}$values
}
set values {}
foreach workload $workloads {
  set pins 0.0
  foreach name $registers {
    set pins [expr {$pins + 1e3 * $clock_pin_power($workload,$name)}]
  }
  lappend values [fmt $pins]
  set clock_total($workload) [expr {$clock_total($workload) + $pins}]
}
row "register clock pins" [llength $registers] {*}$values
row "total" "" {*}[lmap workload $workloads {fmt $clock_total($workload)}]
row "leaf nets, of the above" [array size leaf_driver] {*}[lmap workload $workloads {fmt $leaf_nets($workload)}]

# Print the 25 costliest register groups of one workload
# A group is a bus, its name without bit indices. Clocked is the share of
# cycles in which the clock pin runs, changes the share of bit-cycles in which
# the output toggles, so D differed from Q at that edge.
proc group_table {title workload groups} {
  global gate_of clocked changes data_changes clock_pin_power
  set ranking {}
  dict for {key names} $groups {
    set sum 0.0
    set pins 0.0
    set leaves 0.0
    set clock 0.0
    set change 0.0
    set data 0.0
    foreach name $names {
      set sum [expr {$sum + [mw $workload $name]}]
      set pins [expr {$pins + 1e3 * $clock_pin_power($workload,$name)}]
      set leaves [expr {$leaves + [leaf_mw $workload $name]}]
      set clock [expr {$clock + $clocked($workload,$name)}]
      set change [expr {$change + $changes($workload,$name)}]
      set data [expr {$data + $data_changes($workload,$name)}]
    }
    set count [llength $names]
    set gate [rtl_gate $gate_of([lindex $names 0])]
    lappend ranking [list $key [expr {$gate eq "" ? "-" : $gate}] $count [expr {$clock / $count}] \
      [expr {$change / $count}] [expr {$data / $count}] $sum $pins $leaves]
  }
  puts ""
  puts "census $title ($workload), top 25 by power"
  row group gate registers "clocked %" "changes %" "D toggles %" mW "clock pins mW" "leaf share mW"
  foreach entry [lrange [lsort -real -decreasing -index 6 $ranking] 0 24] {
    lassign $entry key gate count clock change data sum pins leaves
    row $key $gate $count [percent $clock] [percent $change] [percent $data] [fmt $sum] [fmt $pins] [fmt $leaves]
  }
}

# Tables 5 and 6: register groups, ungated and gated
set ungated_groups [dict create]
set gated_groups [dict create]
foreach name $registers {
  if {$gate_of($name) eq ""} {
    dict lappend ungated_groups $bus($name) $name
  } else {
    dict lappend gated_groups $bus($name) $name
  }
}
foreach workload $workloads {
  group_table "table 5: ungated register groups" $workload $ungated_groups
}
foreach workload $workloads {
  group_table "table 6: gated register groups" $workload $gated_groups
}
puts ""
puts "census: done"
