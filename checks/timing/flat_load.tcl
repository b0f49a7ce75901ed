# Flat view of the top over its lanes

set started [clock seconds]
set failures {}

# Print a failure and keep going
proc fail {text} {
  global check_name failures
  lappend failures $text
  puts "$check_name: FAIL $text"
}

# Print a failure and stop the session
proc stop {text} {
  global check_name
  puts "$check_name: FAIL $text"
  exit 1
}

# Read a setting that must be given
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not given"
  }
  return $::env($name)
}

# Read a file name that must exist
proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    stop "$name $path is missing"
  }
  return $path
}

set mode [setting SIGNOFF_MODE]
set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP_NAME]
set lanes [setting FLAT_LANE_INSTANCES]
set reports [setting FLAT_REPORTS]
set estimated [expr {[setting FLAT_ESTIMATED] == 1}]
file mkdir $reports
puts "$check_name: $top in mode $mode at the $corner corner"

# Read the corner's cell and SRAM Liberty
foreach lib [setting FLAT_LIBS] {
  if {![file readable $lib]} {
    stop "Liberty $lib is missing"
  }
  read_liberty $lib
}

# Link the top over the lane netlist
# The lane is read last, so that its netlist replaces any stub of the lane
# that the top's netlist may carry.
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_netlist [input_file FLAT_TOP_NETLIST]
read_verilog $top_netlist
read_verilog $lane_netlist
link_design $top
puts "$check_name: linked $top_netlist over $lane_netlist"

# Check that every lane instance holds the lane's cells
foreach lane $lanes {
  set inst [get_cells -quiet $lane]
  if {![llength $inst] || ![get_property $inst is_hierarchical]} {
    stop "$lane is no hierarchical instance in $top_netlist"
  }
  set cells [llength [get_cells -quiet $lane/*]]
  if {$cells == 0} {
    stop "$lane holds no cells"
  }
  puts "$check_name: $lane holds $cells cells"
}

# Look for nets that are read but driven by nothing
# A port that one level has and the other lacks leaves such a net behind.
set undriven {}
foreach net [get_nets -hier *] {
  if {![llength [sta::net_driver_pins $net]] && [llength [sta::net_load_pins $net]]} {
    lappend undriven [get_full_name $net]
  }
}
if {[llength $undriven]} {
  fail "[llength $undriven] nets are read but not driven, first [lrange $undriven 0 4]"
}

# Find the largest number of register clock pins on one net
# The tree builder clusters at most a few dozen sinks, so a net with more
# means that the layout has no clock tree yet.
set clock_sinks {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict incr clock_sinks [get_full_name $net]
  }
}
set largest_sinks 0
dict for {net count} $clock_sinks {
  if {$count > $largest_sinks} {
    set largest_sinks $count
    set largest_net $net
  }
}
set tree_limit 64
set tree [expr {$largest_sinks > 0 && $largest_sinks <= $tree_limit}]
if {$largest_sinks == 0} {
  stop "no register clock pin is connected"
}

# Read the parasitics of the top and of each lane instance
set top_spef [input_file FLAT_TOP_SPEF]
set lane_spef [input_file FLAT_LANE_SPEF]
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
if {$estimated} {
  puts "$check_name: parasitics ESTIMATED from placement, since no SPEF was given"
} else {
  puts "$check_name: parasitics from $top_spef and, in each lane, $lane_spef"
}

# Read the top's constraints
# The SDC ties its port budgets to the clock tree once one is built.
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc [input_file FLAT_SDC]
if {$tree} {
  set_propagated_clock [all_clocks]
  puts "$check_name: clocks propagated through the tree (at most $largest_sinks register clock pins on one net)"
} else {
  puts "$check_name: clocks IDEAL, the layout has no clock tree ($largest_net reaches $largest_sinks register clock pins)"
  if {!$estimated} {
    fail "the routed layout has no clock tree"
  }
}

# Check the derates in effect, as the timer writes them back
# Cells and wires take 5%, and the SRAMs, with a typical view only, 10%.
set written [file join $reports constraints.sdc]
write_sdc $written
set derates {}
set channel [open $written]
foreach line [split [read $channel] "\n"] {
  if {![string match "set_timing_derate *" $line]} {
    continue
  }
  if {![regexp {^set_timing_derate((?: -[a-z_]+)+) ([0-9.]+)(?: \[get_lib_cells \{[^/ ]+/([^/ ]+)\}\])?$} $line -> options factor lib_cell]} {
    fail "derate not understood: $line"
    continue
  }
  set options [string trim $options]
  set side [expr {"-early" in $options ? "early" : "late"}]
  set kinds [lmap option $options {
    if {$option in {-early -late}} continue
    string range $option 1 end
  }]
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  if {[llength [lsearch -all -not -regexp $kinds {^(cell_delay|net_delay)$}]]} {
    fail "derate limited to part of the paths: $line"
    continue
  }
  set scope [expr {$lib_cell eq "" ? "design" : $lib_cell}]
  foreach kind $kinds {
    dict set derates $scope $kind $side $factor
  }
}
close $channel

# Compare each scope with its factors
# A check that times no path through an SRAM only notes a wrong SRAM derate.
proc expect_derate {scope kind early late judged} {
  global derates check_name
  foreach side {early late} expected [list $early $late] {
    if {![dict exists $derates $scope $kind $side]} {
      set problem "no $side $kind derate on $scope"
    } elseif {abs([dict get $derates $scope $kind $side] - $expected) > 1e-6} {
      set problem "$side $kind derate on $scope is [dict get $derates $scope $kind $side], not $expected"
    } else {
      continue
    }
    if {$judged} {
      fail $problem
    } else {
      puts "$check_name: note, $problem"
    }
    return 0
  }
  return 1
}
set derates_right [expect_derate design cell_delay 0.95 1.05 1]
set derates_right [expr {[expect_derate design net_delay 0.95 1.05 1] && $derates_right}]
set memories [lsort -unique [lmap inst [get_cells -hier * -filter is_memory] { get_property $inst ref_name }]]
foreach memory $memories {
  set derates_right [expr {[expect_derate $memory cell_delay 0.90 1.10 $sram_derates_judged] && $derates_right}]
}
if {$derates_right} {
  puts "$check_name: derates in effect, 5% on cells and wires, 10% on [llength $memories] SRAM masters"
}

# Check that every loaded net has parasitics
# Tie cells and outputs that drive nothing need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $annotation -> count names partial partial_names]} {
  fail "the parasitic annotation report is not understood"
} else {
  set drivers [lsearch -all -inline -regexp [split "$names\n$partial_names" "\n"] {^ ?\S}]
  if {[llength $drivers] != $count + $partial} {
    fail "the parasitic annotation report lists [llength $drivers] drivers, not [expr {$count + $partial}]"
  }
  set missing {}
  foreach name $drivers {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_property [get_cells -of_objects $pin] ref_name]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set driver port
    } else {
      fail "unannotated driver $name is not found"
      continue
    }
    if {![llength $net] || ![llength [sta::net_load_pins $net]] || [string match TIE* $driver]} {
      continue
    }
    lappend missing $name
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded nets lack parasitics in whole or in part, first [lrange $missing 0 4]"
  } else {
    puts "$check_name: every loaded net has parasitics, but for [expr {$count + $partial}] tie cells and drivers of nothing"
  }
}
