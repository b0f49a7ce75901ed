# Top clock trunk trial

# clk_core enters at the southwest corner and must reach the four lane clock
# pins, each behind its lane's clock gate, within the top's 330 ps of
# insertion at the slow corner. The trunk is built by hand: buffers every
# 200 um north to the port street and east along it to the middle of the lane
# row, then an H whose arms end at the four lane gates, which stand under
# their lanes' clock pins. The trunk nets run on M6 and M7 at double width and
# spacing, and the estimates price clock wires on those layers. The top's own
# registers hang on a tap at the middle of the H, where the tree builder
# makes their tree. The environment gives TRUNK_DB, TRUNK_SDC and TRUNK_LIBS.
foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
read_db $::env(TRUNK_DB)
read_sdc $::env(TRUNK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Clock wires on M6 and M7 at double width and spacing
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M6-M7
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_L]

# Add a trunk buffer at x, y um that the net feeds, and return its output net
proc trunk_buffer {block master name x y input} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

# Find the lanes and the clock gate in front of each
set gates {}
foreach lane [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rcu_lane" ? [$inst getName] : [continue]}}]] {
  set net [[[$block findInst $lane] findITerm clk_core] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 950 "trunk: nothing drives $lane/clk_core"
  }
  lappend gates [list $lane [$driver getInst]]
}
if {[llength $gates] != 4} {
  utl::error FLW 951 "trunk: [llength $gates] lanes, not 4"
}

# Key places: the root, the street under the lanes, and the H's arms
set root_net [[$block findBTerm clk_core] getNet]
lassign [[[$block findBTerm clk_core] getBBox] xCenter] root_x
set root_x [expr {double($root_x) / $dbu}]
set lane_bottom [expr {double([[[$block findInst [lindex $gates 0 0]] getBBox] yMin]) / $dbu}]
set street_y [expr {$lane_bottom - 10.0}]
set pin_x {}
foreach entry $gates {
  lassign $entry lane gate
  lassign [[[$block findInst $lane] findITerm clk_core] getAvgXY] found x y
  lappend pin_x [expr {double($x) / $dbu}]
}
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]
set middle_x [expr {($west_x + $east_x) / 2.0}]

# Lane gates under their pins, sized up from the RTL's smallest gate, since
# each drives a whole lane's tree
foreach entry $gates x $pin_x {
  lassign $entry lane gate
  $gate swapMaster [$db findMaster ICGx3_ASAP7_75t_R]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round(($lane_bottom - 3.0) * $dbu)}]
  $gate setPlacementStatus PLACED
}

# Take every other sink off the root, to be fed from the middle tap
set gate_pins [lmap entry $gates {[lindex $entry 1] findITerm CLK}]
set top_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $gate_pins} {
    lappend top_sinks $iterm
    $iterm disconnect
  }
}

# Trunk: north to the street, then east to the middle
set step 200.0
set net $root_net
set count 0
set trunk_nets [list $root_net]
for {set y $step} {$y < $street_y} {set y [expr {$y + $step}]} {
  set net [trunk_buffer $block $trunk_buffer clock_trunk_[incr count] $root_x $y $net]
  lappend trunk_nets $net
}
for {set x $root_x} {$x < $middle_x - $step / 2} {set x [expr {$x + $step}]} {
  set net [trunk_buffer $block $trunk_buffer clock_trunk_[incr count] $x $street_y $net]
  lappend trunk_nets $net
}
set middle [trunk_buffer $block $trunk_buffer clock_trunk_middle $middle_x $street_y $net]
lappend trunk_nets $middle

# H arms: one buffer halfway out, one at each arm's centre feeding two gates
foreach side {west east} arm_x [list $west_x $east_x] pair {{0 1} {2 3}} {
  set half [trunk_buffer $block $trunk_buffer clock_trunk_${side}_half [expr {($middle_x + $arm_x) / 2.0}] $street_y $middle]
  set arm [trunk_buffer $block $trunk_buffer clock_trunk_$side $arm_x $street_y $half]
  lappend trunk_nets $half $arm
  foreach index $pair {
    set gate_pin [[lindex $gates $index 1] findITerm CLK]
    $gate_pin disconnect
    $gate_pin connect $arm
  }
}

# Tap for the top's own registers at the middle
set tap [trunk_buffer $block $trunk_buffer clock_tap_top $middle_x [expr {$street_y - 5.0}] $middle]
foreach iterm $top_sinks {
  $iterm connect $tap
}
puts "trunk: $count trunk buffers to the middle, [llength $top_sinks] top sinks on the middle tap"

# Rules and layers of the trunk nets
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# Trees of the top's own registers: below the tap, behind the top's own clock
# gates, and on clk_noc
set tree_nets [list [$tap getName] [[[$block findBTerm clk_noc] getNet] getName]]
set lane_gates [lmap entry $gates {lindex $entry 1}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $lane_gates} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable
detailed_placement

# Insertion delay at the slow corner, port to each lane pin and to the gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $gates {
  lassign $entry lane gate
  foreach pin [list [$gate getName]/CLK $lane/clk_core] {
    sta::with_output_to_variable report {report_arrival -digits 1 $pin}
    if {![regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $report -> early late]} {
      utl::error FLW 952 "trunk: no clk_core arrival at $pin"
    }
    puts [format "trunk: %-32s insertion %6.1f to %6.1f ps" $pin $early $late]
  }
}
report_clock_latency -clock clk_core
