# Placed design against the floorplan and scan targets

# Run in openroad on a placed DEF. The environment gives CHECK_LEVEL,
# CHECK_DEF, CHECK_LEFS, CHECK_LEGALIZED (0 after global placement, whose cells
# are not yet on rows) and the flow's own settings as FLOW_<name>. Every
# failure is printed, and the script exits 1 if there is any.

set failures 0
proc fail {text} {
  upvar #0 failures failures
  incr failures
  puts "check: FAIL $text"
}
proc pass {text} {
  puts "check: ok   $text"
}

# Close a group of checks: ok only if it added no failure
proc group {start text} {
  upvar #0 failures failures
  if {$failures == $start} {
    pass $text
  }
}

# A setting of the flow, which must be given
proc setting {name} {
  if {![info exists ::env(FLOW_$name)] || $::env(FLOW_$name) eq ""} {
    fail "flow setting $name is not given"
    return ""
  }
  return $::env(FLOW_$name)
}

# Targets by level
set level $::env(CHECK_LEVEL)
switch -- $level {
  rcu_lane {
    set target_aspect 1.5
    set target_utilization 54.0
    set utilization_band 5.0
    set target_layer M6
    set target_supply_layer M6
    set scan_chains 2
  }
  trombone_rcu {
    set target_aspect 3.0
    set target_utilization {}
    set target_layer M7
    set target_supply_layer M9
    set scan_chains 8
  }
  default {
    puts "check: FAIL unknown level $level"
    exit 1
  }
}

# Read the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "check: FAIL $::env(CHECK_DEF) holds no $level"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level from $::env(CHECK_DEF)"

# Outline
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
if {abs($aspect - $target_aspect) > 0.1 * $target_aspect} {
  fail [format "aspect %.2f (%.1f x %.1f um), target %.1f" $aspect $width $height $target_aspect]
} else {
  pass [format "aspect %.2f (%.1f x %.1f um)" $aspect $width $height]
}

# Sort instances into macros, flops and other cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$target_utilization eq ""} {
  pass [format "utilization %.1f%%, no target at this level" $utilization]
} elseif {abs($utilization - $target_utilization) > $utilization_band} {
  fail [format "utilization %.1f%%, target %.0f%% within %.0f" $utilization $target_utilization $utilization_band]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Macros: placed, fixed, inside the core, on the grid, R0 or MY, no overlap
set start $failures
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "$name is off the manufacturing grid"
  }
  if {$orient ni {R0 MY}} {
    fail "$name is in $orient, not R0 or MY"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
group $start "[llength $macros] macros placed legally in R0 or MY"

# Macros along the north edge
set start $failures
foreach inst $macros {
  set gap [expr {double([$core yMax] - [[$inst getBBox] yMax]) / $dbu}]
  set master [[$inst getMaster] getName]
  if {$level eq "rcu_lane" || $master eq "rcu_lane"} {
    if {$gap > 0.3} {
      fail [format "%s stands %.2f um below the north edge" [$inst getName] $gap]
    }
  }
}
group $start "lane macros flush with the north edge"

# Pin edges face channels: the SRAM's pin side is clear for 8 um
set start $failures
foreach inst $macros {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - 8 * $dbu}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + 8 * $dbu}]
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    fail "[$inst getName] faces the core edge with its pins"
    continue
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMin] < $x1 && $x0 < [$obox xMax] && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
      fail "[$inst getName] faces [$other getName] within 8 um of its pins"
    }
  }
}
group $start "SRAM pin edges face channels"

# Lanes in one row with narrow channels
if {$level eq "trombone_rcu"} {
  set start $failures
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rcu_lane"} {
      lappend lanes [list [[$inst getBBox] xMin] $inst]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  if {[llength $lanes] != 4} {
    fail "[llength $lanes] lanes, not 4"
  }
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    set west [lindex $lanes [expr {$i - 1}] 1]
    set east [lindex $lanes $i 1]
    set channel [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    if {$channel > 12.0} {
      fail [format "channel of %.2f um between %s and %s" $channel [$west getName] [$east getName]]
    }
    if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
      fail "[$west getName] and [$east getName] are not in one row"
    }
  }
  group $start "lanes in one row with channels of 12 um at most"
}

# Keep-outs: no row and no cell within the halo of a macro
set start $failures
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x + 1}]
  set x1 [expr {[$box xMax] + $halo_x - 1}]
  set y0 [expr {[$box yMin] - $halo_y + 1}]
  set y1 [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      fail "row [$row getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}
set intruders 0
foreach inst $cells {
  if {!$::env(CHECK_LEGALIZED) || ![$inst isPlaced]} {
    continue
  }
  set cbox [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cbox xMin] < [$box xMax] + $halo_x - 1 && [$box xMin] - $halo_x + 1 < [$cbox xMax] && [$cbox yMin] < [$box yMax] + $halo_y - 1 && [$box yMin] - $halo_y + 1 < [$cbox yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie in keep-outs"
}
group $start "keep-outs of [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um around macros are clear"

# Pin sides
proc pin_side {block bterm} {
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= [$die yMin]} {
      return south
    } elseif {[$box yMax] >= [$die yMax]} {
      return north
    } elseif {[$box xMin] <= [$die xMin]} {
      return west
    } elseif {[$box xMax] >= [$die xMax]} {
      return east
    }
  }
  return none
}
set start $failures
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want south
  if {$level eq "trombone_rcu"} {
    if {[string match s_ray_* $name]} {
      set want west
    } elseif {[string match m_hit_* $name]} {
      set want east
    }
  }
  set side [pin_side $block $bterm]
  dict incr sides $side
  if {$side ne $want} {
    fail "pin $name is on the $side edge, not $want"
  }
}
group $start "pin sides: $sides"

# Core clock entry at the southwest corner of the top
if {$level eq "trombone_rcu"} {
  set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
  set corner_distance [expr {double([[$clock_pin getBBox] xMin] - [$die xMin]) / $dbu}]
  if {$corner_distance > 10.0} {
    fail [format "clk_core enters %.1f um from the southwest corner" $corner_distance]
  } else {
    pass [format "clk_core enters %.1f um from the southwest corner" $corner_distance]
  }
}

# Routing layers: settings and pins against the limits
set start $failures
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer ne $target_layer} {
  fail "the flow routes to $top_layer, the target is $target_layer"
}
set top_level [[$tech findLayer $target_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [[$tech findLayer $target_supply_layer] getRoutingLevel] : $top_level}]
      if {[$layer getRoutingLevel] > $limit} {
        fail "pin [$bterm getName] is on [$layer getName], above its limit"
      }
    }
  }
}
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
set supply_limit [[$tech findLayer $target_supply_layer] getRoutingLevel]
if {$supply_top == 0} {
  fail "the design has no supply straps"
} elseif {$supply_top != $supply_limit} {
  fail "the grid reaches M$supply_top, the target is $target_supply_layer"
}
group $start "routing to $top_layer, grid to $target_supply_layer"

# Supplies: every instance's supply pins are on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open_supplies > 5} {
  fail "$open_supplies supply pins in all have no net"
} elseif {$open_supplies == 0} {
  pass "every supply pin is connected"
}

# Scan: flops swapped, except those listed
set start $failures
set exclude [setting SCAN_EXCLUDE]
set scan_flops {}
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    set listed 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
      }
    }
    if {!$listed} {
      incr plain
      if {$plain <= 5} {
        fail "[$inst getName] is a $master, not a scan flop"
      }
    }
  }
}
if {![llength $scan_flops]} {
  fail "no scan flops"
}
if {$plain > 5} {
  fail "$plain flops in all have no scan"
}
group $start "[llength $scan_flops] scan flops, every other flop listed"

# Follow a net to the scan input it feeds, through buffers and inverters
proc next_scan_pin {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
          return [list pin $iterm]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Chains: from each scan_in through the flops and blocks to its scan_out
set setting_chains [setting SCAN_CHAINS]
if {$setting_chains != $scan_chains} {
  fail "the flow stitches $setting_chains chains, the target is $scan_chains"
}
set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  if {$head eq "NULL" || [$head getNet] eq "NULL"} {
    fail "chain $chain has no scan_in"
    continue
  }
  set net [$head getNet]
  set length 0
  set ended ""
  while {1} {
    lassign [next_scan_pin $net] kind pin
    if {$kind eq ""} {
      puts "check: chain $chain ends on net [$net getName]"
      break
    }
    if {$kind eq "port"} {
      set ended [$pin getName]
      break
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      set exit_name [string map {scan_in scan_out} [[$pin getMTerm] getName]]
      set net [[$inst findITerm $exit_name] getNet]
      if {$net eq "NULL"} {
        break
      }
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      fail "chain $chain loops at [$inst getName]"
      break
    }
    dict set seen [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain stops after $length flops, short of scan_out\[$chain\]"
  } else {
    pass "chain $chain: $length flops"
  }
}
if {[dict size $seen] != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"
}

# Verdict
if {$failures} {
  puts "check: $level FAILED with $failures findings"
  exit 1
}
puts "check: $level passed"
exit 0
