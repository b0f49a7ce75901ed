# Functional ECO on the routed top

# Read both corners and the routed database
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
puts "eco: read $::env(ECO_DB_IN), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Find an instance by its netlist name, with or without escaped brackets
proc eco_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: FAIL, no instance $name in the database"
  }
  return $inst
}

proc eco_is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Read the new cones, written from the patched synthesis
set cone_rows {}
set channel [open $::env(ECO_CONE)]
while {[gets $channel line] >= 0} {
  lappend cone_rows [split $line "\t"]
}
close $channel
set registers {}
foreach row $cone_rows {
  if {[lindex $row 0] eq "d"} {
    lappend registers [lindex $row 1]
  }
}
puts "eco: [llength $cone_rows] cone rows for [llength $registers] registers: $registers"

# Time the routed layout before the change
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
eco_extract $::env(ECO_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Lock every placed cell, fill too, so that only new cells can move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "eco: [llength $locked] cells locked"
global_route -start_incremental

# Find the old cone of each changed register
# A cell of the cone is removed only when every load of its output lies in
# the removed part or on the register's D pin, so that logic which other
# registers read stays.
set touched_nets {}
set removed {}
set targets {}
foreach register $registers {
  set reg [eco_inst $block $register]
  set d_pin [$reg findITerm D]
  set d_net [$d_pin getNet]
  lappend targets [$reg getLocation]
  set cone {}
  set stack [list $d_net]
  set visited {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    lappend cone $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }

  # Keep only the cells that nothing outside the removed part reads
  set removable [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $cone {
      if {[dict exists $removable [$inst getName]]} {
        continue
      }
      set exclusive 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          set exclusive 0
        }
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          set load_inst [$load getInst]
          if {$load eq $d_pin} {
            continue
          }
          if {![dict exists $removable [$load_inst getName]]} {
            set exclusive 0
          }
        }
      }
      if {$exclusive} {
        dict set removable [$inst getName] $inst
        set changed 1
      }
    }
  }
  puts "eco: $register has [llength $cone] cells in its cone, [dict size $removable] read by it alone"
  dict for {name inst} $removable {
    lappend removed [list $name [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Remove the old cone's own cells
  $d_pin disconnect
  dict for {name inst} $removable {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched_nets [$net getName]
      }
    }
    puts "eco: remove $name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  lappend touched_nets [$d_net getName]
}

# Drop nets that the removal left without pins
set dropped 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  } elseif {[eco_driver $net] eq "" && [llength [$net getBTerms]] == 0} {
    error "eco: FAIL, net $name still has loads but lost its driver"
  }
}
puts "eco: $dropped nets dropped with the old cones"

# Pick a leaf net for each register output and port that a new cell reads
# A port's own net drives only its buffer, so a new cell takes the net of
# that buffer's tree with a load nearest the changed register, which carries
# the same value.
proc eco_port_net {block name target} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: FAIL, no port $name"
  }
  set best [$bterm getNet]
  set best_distance 1e18
  set stack [list [$bterm getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      foreach load [$out_net getITerms] {
        set location [[$load getInst] getLocation]
        set distance [expr {abs([lindex $location 0] - [lindex $target 0]) + abs([lindex $location 1] - [lindex $target 1])}]
        if {$distance < $best_distance} {
          set best $out_net
          set best_distance $distance
        }
      }
      lappend stack $out_net
    }
  }
  return $best
}

# Create the new cones' cells and nets
set added {}
set cell_register [dict create]
set target [lindex $targets 0]
foreach row $cone_rows {
  if {[lindex $row 0] ne "cell"} {
    continue
  }
  lassign $row kind name master_name register
  dict set cell_register $name $register
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: FAIL, no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $target 0] [lindex $target 1]
  $inst setPlacementStatus PLACED
  lappend added $name
}
proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}
foreach row $cone_rows {
  set kind [lindex $row 0]
  if {$kind ni {pin d}} {
    continue
  }
  if {$kind eq "d"} {
    lassign $row kind register pin_name source net_name
    set inst [eco_inst $block $register]
  } else {
    lassign $row kind inst_name pin_name source
    set inst [$block findInst $inst_name]
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: FAIL, no pin $pin_name on [$inst getName]"
  }
  switch $source {
    net {
      set net [eco_net $block [lindex $row 4]]
    }
    register {
      set leaf [eco_inst $block [lindex $row 4]]
      set net [[$leaf findITerm [lindex $row 5]] getNet]
      if {$net eq "NULL"} {
        error "eco: FAIL, [lindex $row 4]/[lindex $row 5] has no net"
      }
    }
    port {
      set register_place [[eco_inst $block [dict get $cell_register [$inst getName]]] getLocation]
      set net [eco_port_net $block [lindex $row 4] $register_place]
    }
    default {
      error "eco: FAIL, unknown source $source in the cone"
    }
  }
  $iterm connect $net
  lappend touched_nets [$net getName]
}
puts "eco: [llength $added] cells added: $added"

# Hold the stream from the cycle of the pin edge
# The stream's ready register reads the pin request as its hold term, and
# only that term changes. The release's cone of the ready register carries
# the port path from s_ray_tvalid, with 59 ps to spare, so it stays as placed
# and routed, and its pins on the request's output take the new term
# pin_pending_q_n & (pin_q_n | test_mode | pin_prev_q). A copy of the whole
# cone from the patched synthesis missed that path by 481 ps.
set hold_register [eco_inst $block $::env(ECO_HOLD_REGISTER)]
set pending_net [[[eco_inst $block $::env(ECO_HOLD_SOURCE)] findITerm QN] getNet]
set pin_net [[[eco_inst $block $::env(ECO_HOLD_PIN)] findITerm QN] getNet]
set pin_prev_net [[[eco_inst $block $::env(ECO_HOLD_PIN_PREV)] findITerm QN] getNet]
set test_net [eco_port_net $block test_mode [$hold_register getLocation]]
set prev_inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco1_hold_prev]
set hold_term [odb::dbInst_create $block [$db findMaster OA31x2_ASAP7_75t_R] eco1_hold_term]
set prev_net [eco_net $block eco1_hold_prev_q]
set hold_net [eco_net $block eco1_hold_n]
[$prev_inverter findITerm A] connect $pin_prev_net
[$prev_inverter findITerm Y] connect $prev_net
[$hold_term findITerm A1] connect $pin_net
[$hold_term findITerm A2] connect $test_net
[$hold_term findITerm A3] connect $prev_net
[$hold_term findITerm B1] connect $pending_net
[$hold_term findITerm Y] connect $hold_net
foreach inst [list $prev_inverter $hold_term] {
  $inst setLocation {*}[$hold_register getLocation]
  $inst setPlacementStatus PLACED
  lappend added [$inst getName]
  dict set cell_register [$inst getName] $::env(ECO_HOLD_REGISTER)
}
lappend touched_nets [$pin_net getName] [$pin_prev_net getName] [$test_net getName] [$pending_net getName] eco1_hold_prev_q eco1_hold_n

# Move the hold pins of the ready register's cone onto the new term
set stack [list [[$hold_register findITerm D] getNet]]
set visited [dict create]
set moved_pins 0
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set driver [eco_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getNet] eq $pending_net} {
      $iterm disconnect
      $iterm connect $hold_net
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] of $::env(ECO_HOLD_REGISTER) takes the new hold term"
      incr moved_pins
    } else {
      lappend stack [$iterm getNet]
    }
  }
}
if {$moved_pins == 0} {
  error "eco: FAIL, no pin of the cone of $::env(ECO_HOLD_REGISTER) reads $::env(ECO_HOLD_SOURCE)"
}
global_connect

# Choose a place for each new cell
# Each new cell goes to the weighted mean of the pins that it connects to,
# found again and again as the new cells settle. A register output counts
# three times, so that the register's own net grows by a few microns only: a
# register output that ran 40 um to the changed register put 60 ps onto a
# path of the hit merge. A net of a port's buffer tree counts where it has
# its load nearest the changed register, since that is where the value
# already is.
proc eco_places {block inst added_names target} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set best {}
    set best_distance 1e18
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set location [$other_inst getLocation]
      set new [expr {[lsearch -exact $added_names [$other_inst getName]] >= 0}]
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        set weight [expr {$new ? 1 : 3}]
        lappend places [list {*}$location $weight]
        set best {}
        break
      }
      if {[$iterm isOutputSignal]} {
        lappend places [list {*}$location 1]
        continue
      }
      set distance [expr {abs([lindex $location 0] - [lindex $target 0]) + abs([lindex $location 1] - [lindex $target 1])}]
      if {$distance < $best_distance} {
        set best [list {*}$location 1]
        set best_distance $distance
      }
    }
    if {[llength $best]} {
      lappend places $best
    }
  }
  return $places
}
foreach name $added {
  set register_place [[eco_inst $block [dict get $cell_register $name]] getLocation]
  [$block findInst $name] setLocation {*}$register_place
}
for {set pass 0} {$pass < 50} {incr pass} {
  foreach name $added {
    set inst [$block findInst $name]
    set register_place [[eco_inst $block [dict get $cell_register $name]] getLocation]
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0
    foreach place [eco_places $block $inst $added $register_place] {
      lassign $place x y weight
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr sum_weight $weight
    }
    if {$sum_weight > 0} {
      $inst setLocation [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]
    }
  }
}

# Free room at each new cell's place: take out the fill around it
set half_width [expr {round($::env(ECO_WINDOW_X) * $dbu)}]
set half_height [expr {round($::env(ECO_WINDOW_Y) * $dbu)}]
set places {}
foreach name $added {
  lappend places [[$block findInst $name] getLocation]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![eco_is_fill $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach place $places {
    if {abs($x - [lindex $place 0]) <= $half_width && abs($y - [lindex $place 1]) <= $half_height} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco: $fill_removed fill cells taken out around the new cells"

# Legalize the new cells only
detailed_placement
check_placement -verbose
foreach name $added {
  set inst [$block findInst $name]
  puts "eco: placed $name [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
}

# Route the touched nets again
# Their old wires are taken off, so that the router draws each afresh.
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again: [lsort -unique $touched_nets]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0

# Repair antennas on the new wires
set antennas [check_antennas]
puts "eco: $antennas antenna violations after routing"
if {$antennas > 0} {
  repair_antennas -iterations 3
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0
  set antennas [check_antennas]
  puts "eco: $antennas antenna violations after repair"
}

# Fill the gaps and reconnect the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect

# Give back the placement status of the locked cells that remain
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Time the changed layout
eco_extract $::env(ECO_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      report_checks -through $pin -path_delay max -format end -group_path_count 1
      report_checks -through $pin -path_delay min -format end -group_path_count 1
    }
  }
}

# Write the database and a summary of the change
write_db $::env(ECO_DB_OUT)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
set channel [open $::env(ECO_SUMMARY) w]
foreach item $removed {
  puts $channel "removed\t[join $item \t]"
}
foreach name $added {
  set inst [$block findInst $name]
  puts $channel "added\t$name\t[[$inst getMaster] getName]\t[$inst getLocation]"
}
foreach name [lsort -unique $touched_nets] {
  puts $channel "net\t$name"
}
close $channel
puts "eco: wrote $::env(ECO_DB_OUT)"
