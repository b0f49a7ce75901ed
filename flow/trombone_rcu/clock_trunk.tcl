# Top clock trunk and H

# clk_core enters at the southwest corner and must reach the four lane clock
# pins, each behind its lane's clock gate, within the top's share of the
# insertion. The trunk is built here, ahead of the tree builder: SLVT buffers
# every TRUNK_STEP um north to the port street and east along it to the middle
# of the lane row, then an H whose arms end at the four lane gates, which
# stand under their lanes' clock pins. The trunk nets run on M6 and M7 at
# double width and spacing. The top's own registers hang on a tap at the
# middle of the H, and the tree builder then makes only the trees that
# CTS_ARGS names: below the tap, behind the top's own clock gates, and on
# clk_noc.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Clock wires on M6 and M7 at double width and spacing
# The layer range for clock nets covers only those that reach no register, so
# the trunk and the upper levels of each tree go there, and the estimates
# price them on those layers.
set_routing_layers -signal $::env(TRUNK_SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
set_wire_rc -clock -layers {M6 M7}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set gate_master [$db findMaster $::env(TRUNK_GATE)]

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
set lanes [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rcu_lane" ? [$inst getName] : [continue]}}]]
foreach lane $lanes {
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
set root_x [expr {double([[[$block findBTerm clk_core] getBBox] xCenter]) / $dbu}]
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

# Size the lane gates up and put them under their pins
# Each drives a whole lane's tree, which the RTL's smallest gate cannot.
foreach entry $gates x $pin_x {
  lassign $entry lane gate
  $gate swapMaster $gate_master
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

# Build the trunk from a buffer at the pin, north to the street, then east
# to the middle
set step $::env(TRUNK_STEP)
set root_y [expr {double([[[$block findBTerm clk_core] getBBox] yCenter]) / $dbu}]
set count 0
set trunk_nets [list $root_net]
set net [trunk_buffer $block $trunk_master clock_trunk_root [expr {$root_x + 1.0}] [expr {$root_y + 1.0}] $root_net]
lappend trunk_nets $net
for {set y $step} {$y < $street_y} {set y [expr {$y + $step}]} {
  set net [trunk_buffer $block $trunk_master clock_trunk_[incr count] $root_x $y $net]
  lappend trunk_nets $net
}
for {set x $root_x} {$x < $middle_x - $step / 2} {set x [expr {$x + $step}]} {
  set net [trunk_buffer $block $trunk_master clock_trunk_[incr count] $x $street_y $net]
  lappend trunk_nets $net
}
set middle [trunk_buffer $block $trunk_master clock_trunk_middle $middle_x $street_y $net]
lappend trunk_nets $middle

# Build the H arms, with a buffer at each arm's centre feeding two gates
foreach side {west east} arm_x [list $west_x $east_x] pair {{0 1} {2 3}} {
  set arm $middle
  if {abs($middle_x - $arm_x) > $step} {
    set arm [trunk_buffer $block $trunk_master clock_trunk_${side}_half [expr {($middle_x + $arm_x) / 2.0}] $street_y $arm]
    lappend trunk_nets $arm
  }
  set arm [trunk_buffer $block $trunk_master clock_trunk_$side $arm_x $street_y $arm]
  lappend trunk_nets $arm
  foreach index $pair {
    set gate_pin [[lindex $gates $index 1] findITerm CLK]
    $gate_pin disconnect
    $gate_pin connect $arm
  }
}

# Tap the top's own registers off the middle
# Most of the top's registers sit behind its own clock gates, whose trees
# start below the tap's tree, so TRUNK_TAP_DEPTH buffers are enough to
# balance them to the lanes' sinks behind the H arms and lane gates.
set tap $middle
for {set depth 1} {$depth <= $::env(TRUNK_TAP_DEPTH)} {incr depth} {
  set tap [trunk_buffer $block $trunk_master clock_tap_$depth $middle_x [expr {$street_y - 5.0 * $depth}] $tap]
  lappend trunk_nets $tap
}
foreach iterm $top_sinks {
  $iterm connect $tap
}
puts "trunk: $count trunk buffers to the middle, [llength $top_sinks] top sinks on the middle tap"

# Route the trunk nets by the rule, and keep repair off them
# Repair would otherwise buffer the trunk for slew as if it were data.
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  if {$net ne $tap} {
    $net setDoNotTouch 1
  }
}
foreach entry $gates {
  [[[lindex $entry 1] findITerm GCLK] getNet] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement

# List the trees that the tree builder makes: below the tap, behind the top's
# own clock gates, and on clk_noc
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
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "trunk: the tree builder makes [llength $tree_nets] trees"
