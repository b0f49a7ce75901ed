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

# Give each lane gate's test enable a buffer of its own beside the gate
# Repair leaves the pins of the kept gates on their net as it stands, which
# gave a 394 ps slew at two of them (run top-route-11). It can size this
# buffer and buffer the net in front of it.
set enable_master [$db findMaster $::env(TRUNK_ENABLE_BUFFER)]
foreach entry $gates x $pin_x {
  set gate [lindex $entry 1]
  set enable [$gate findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    utl::error FLW 952 "trunk: nothing drives [$gate getName]/SE"
  }
  $enable disconnect
  $enable connect [trunk_buffer $block $enable_master "[$gate getName]_enable" $x [expr {$lane_bottom - 5.0}] $net]
}

# Take every other sink off the root: the top's own clock gates go on the gate
# tap, everything else on the register tap
set gate_pins [lmap entry $gates {[lindex $entry 1] findITerm CLK}]
set top_gates {}
set top_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal] || $iterm in $gate_pins} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend top_gates [$iterm getInst]
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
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
set middle_input $net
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

# Tap the top's ungated registers off the middle
# They stand nearer the middle than the lanes' sinks do, so the tap is a
# chain of TRUNK_TAP_DEPTH buffers that brings them to the lanes' sinks.
proc tap_chain {block master prefix x y input depth} {
  set nets {}
  set net $input
  for {set stage 1} {$stage <= $depth} {incr stage} {
    set net [trunk_buffer $block $master ${prefix}_$stage $x [expr {$y - 5.0 * $stage}] $net]
    lappend nets $net
  }
  return $nets
}
set register_chain [tap_chain $block $trunk_master clock_tap $middle_x $street_y $middle $::env(TRUNK_TAP_DEPTH)]
set tap [lindex $register_chain end]
lappend trunk_nets {*}$register_chain
foreach iterm $top_sinks {
  $iterm connect $tap
}
puts "trunk: $count trunk buffers to the middle, [llength $top_sinks] top sinks on the register tap"

# Split each of the top's clock gates by region
# One gate for a group spread over the die drives a tree of its own across
# it, which starts late and ends later still. Each gate is cloned so that a
# copy drives at most GATE_SINKS registers within GATE_SPAN um, and each copy
# stands at the middle of its registers. The copies share the enables. A
# region keeps at least GATE_LEAST_SINKS registers, since a small tree is
# early against the rest.
proc sink_xy {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc compare_axis {axis a b} {
  return [expr {[lindex [sink_xy $a] $axis] - [lindex [sink_xy $b] $axis]}]
}
proc split_region {sinks max_count max_span min_count} {
  if {[llength $sinks] < 2 * $min_count} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [sink_xy $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [sink_xy $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_count && max($width, $height) <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_region [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span $min_count] \
    [split_region [lrange $sorted $half end] $max_count $max_span $min_count]]
}
# Move each register that lies over half a span from its region's middle to
# the region of the same gate whose middle is nearest. A region that is too
# small to split can still hold a few registers far off: on top-route-8 one
# of 45 registers spanned 87 um, and its tree took 142 ps, 60 ps over the
# other regions'.
proc region_middle {region} {
  set xs [lsort -integer [lmap iterm $region {lindex [sink_xy $iterm] 0}]]
  set ys [lsort -integer [lmap iterm $region {lindex [sink_xy $iterm] 1}]]
  set half [expr {[llength $region] / 2}]
  return [list [lindex $xs $half] [lindex $ys $half]]
}
proc gather_outliers {regions max_span} {
  set middles [lmap region $regions {region_middle $region}]
  set moved [lrepeat [llength $regions] {}]
  set kept {}
  foreach region $regions middle $middles {
    set stay {}
    foreach iterm $region {
      lassign [sink_xy $iterm] x y
      set best -1
      set best_distance 0
      set index 0
      foreach other $middles {
        set distance [expr {max(abs($x - [lindex $other 0]), abs($y - [lindex $other 1]))}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set own [expr {max(abs($x - [lindex $middle 0]), abs($y - [lindex $middle 1]))}]
      if {$own > $max_span / 2 && $best_distance < $own} {
        lset moved $best [concat [lindex $moved $best] [list $iterm]]
      } else {
        lappend stay $iterm
      }
    }
    lappend kept $stay
  }
  set result {}
  foreach stay $kept extra $moved {
    set region [concat $stay $extra]
    if {[llength $region]} {
      lappend result $region
    }
  }
  return $result
}
set gate_sinks [expr {int($::env(GATE_SINKS))}]
set gate_span [expr {round($::env(GATE_SPAN) * $dbu)}]
set gate_least_sinks [expr {int($::env(GATE_LEAST_SINKS))}]
# Name a new cell or net after another without the brackets of a generate
# index, which the extracted SPEF would not escape
proc plain_name {name} {
  return [string map {"\\\[" _ "\\\]" _ "\[" _ "\]" _} $name]
}

# Tell whether a register's output reaches a lane's input pin through
# buffers and inverters alone
proc drives_lane {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[$master getName] eq "rcu_lane"} {
          return 1
        }
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          set output [[$load getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Give each SRAM a copy of its gate at its clock pin, with no tree behind
# it, so that the SRAM is clocked early against the registers that write it.
# The SRAM views ask for 50 ps of hold at every input, at the fast corner too,
# and the SRAM's setup allows an early clock (run top-route-10). The
# registers that drive lane inputs get regions of their own, which the routed
# ECO delays further than the rest (BALANCE_LANE_EARLIEST in the Makefile).
set region_gates {}
foreach gate $top_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set facing {}
  set memories {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memories [list $iterm]
    } elseif {[drives_lane [$iterm getInst]]} {
      lappend facing $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set regions {}
  set facing_regions {}
  if {[llength $sinks]} {
    set regions [gather_outliers [split_region $sinks $gate_sinks $gate_span $gate_least_sinks] $gate_span]
  }
  if {[llength $facing]} {
    set facing_regions [gather_outliers [split_region $facing $gate_sinks $gate_span $gate_least_sinks] $gate_span]
  }
  set regions [concat $regions $facing_regions $memories]
  set copy 0
  foreach region $regions {
    if {$copy == 0} {
      set region_gate $gate
    } else {
      set region_gate [odb::dbInst_create $block [$gate getMaster] "[plain_name [$gate getName]]_region$copy"]
      foreach pin {ENA SE} {
        [$region_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set region_net [odb::dbNet_create $block "[plain_name [$gated getName]]_region$copy"]
      $region_net setSigType CLOCK
      [$region_gate findITerm GCLK] connect $region_net
      foreach iterm $region {
        $iterm disconnect
        $iterm connect $region_net
      }
    }
    set xs [lmap iterm $region {lindex [sink_xy $iterm] 0}]
    set ys [lmap iterm $region {lindex [sink_xy $iterm] 1}]
    $region_gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $region_gate setPlacementStatus PLACED
    lappend region_gates $region_gate
    incr copy
  }
  puts "trunk: [$gate getName] drives [llength $sinks] registers, [llength $facing] registers into the lanes and [llength $memories] SRAMs in [llength $regions] regions"
}

# Tap the top's clock gates beside the middle
# A gate and its region's tree take about as long as the lanes' gates and
# trees, so the gates hang on a tap of their own that starts beside the
# middle buffer, from its input, and is GATE_TAP_DEPTH buffers deep. The tree
# builder balances the tap's tree to the gates.
set gate_chain [tap_chain $block $trunk_master clock_gate_tap [expr {$middle_x + 5.0}] [expr {$street_y + 5.0}] $middle_input $::env(GATE_TAP_DEPTH)]
set gate_tap [lindex $gate_chain end]
lappend trunk_nets {*}$gate_chain
foreach gate $region_gates {
  [$gate findITerm CLK] connect $gate_tap
}
puts "trunk: [llength $region_gates] clock gates on the gate tap"

# Delay clk_noc's ungated registers to the refill port registers
# The reset synchronizers and the FIFOs' far sides hang on clk_noc's root,
# while the port registers sit behind the refill gate and its tree.
set noc_root [[$block findBTerm clk_noc] getNet]
set noc_sinks [lmap iterm [$noc_root getITerms] {expr {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
set noc_xs [lmap iterm $noc_sinks {lindex [sink_xy $iterm] 0}]
set noc_ys [lmap iterm $noc_sinks {lindex [sink_xy $iterm] 1}]
set noc_x [expr {[tcl::mathop::+ {*}$noc_xs] / double([llength $noc_xs]) / $dbu}]
set noc_y [expr {[tcl::mathop::+ {*}$noc_ys] / double([llength $noc_ys]) / $dbu + 5.0 * $::env(NOC_TAP_DEPTH)}]
set noc_chain [tap_chain $block [$db findMaster $::env(NOC_TAP_BUFFER)] clock_noc_tap $noc_x $noc_y $noc_root $::env(NOC_TAP_DEPTH)]
set noc_tap [lindex $noc_chain end]
lappend trunk_nets {*}$noc_chain
foreach iterm $noc_sinks {
  $iterm disconnect
  $iterm connect $noc_tap
}
puts "trunk: [llength $noc_sinks] ungated clk_noc sinks on a tap [llength $noc_chain] buffers deep"

# Route the trunk nets by the rule, and keep repair off them
# Repair would otherwise buffer the trunk for slew as if it were data. The
# nets are marked as clock nets, since the router keeps only those to M6 and
# M7: as signal nets, one trunk net took 120 um of M4 (run top-route-11).
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
  if {$net ni [list $tap $gate_tap $noc_tap]} {
    $net setDoNotTouch 1
  }
}
# Keep the lane gates too, since repair moves cells off sagging supply rails
# and took the west gate 31 um from its lane's pin (run top-route-11).
foreach entry $gates {
  [[[lindex $entry 1] findITerm GCLK] getNet] setDoNotTouch 1
  [lindex $entry 1] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_*tap_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
detailed_placement


# List the trees that the tree builder makes: below both taps, behind the
# top's own clock gates, and on clk_noc
set tree_nets [list [$tap getName] [$gate_tap getName] [$noc_root getName] [$noc_tap getName]]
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
