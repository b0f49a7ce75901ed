# Top layout census

# Inputs
foreach name {CENSUS_DB CENSUS_CONGESTION CENSUS_GRT_LOG CENSUS_LONG_WIRE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "census: FAIL, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CENSUS_DB) $::env(CENSUS_CONGESTION) $::env(CENSUS_GRT_LOG)] {
  if {![file readable $path]} {
    puts "census: FAIL, no file $path"
    exit 1
  }
}
set long_wire $::env(CENSUS_LONG_WIRE)
set edge_margin 5.0
set narrow_row 15.0
set bank_margin 10.0
set start [clock seconds]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "census: FAIL, $text"
}

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "census: read $::env(CENSUS_DB)"

# Find the lanes and SRAMs
set lanes {}
set banks {}
set queues {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  switch -glob -- [[$inst getMaster] getName] {
    rcu_lane { lappend lanes $outline }
    fakeram7_256x256 { lappend banks $outline }
    fakeram7_64x256 { lappend queues $outline }
    default { fail "unknown block [$inst getName]" }
  }
}
if {[llength $lanes] != 4 || [llength $banks] != 2 || [llength $queues] != 1} {
  puts "census: FAIL, [llength $lanes] lanes, [llength $banks] L2 banks, [llength $queues] queues"
  exit 1
}
set lanes [lsort -real -index 0 $lanes]
set srams [concat $banks $queues]
set lane_bottom [tcl::mathfunc::min {*}[lmap box $lanes {lindex $box 1}]]
set sram_top [tcl::mathfunc::max {*}[lmap box $srams {lindex $box 3}]]
set street_west [tcl::mathfunc::min {*}[lmap box $srams {lindex $box 0}]]
set street_east [tcl::mathfunc::max {*}[lmap box $srams {lindex $box 2}]]
puts [format "census: lane row from y %.2f, SRAMs up to y %.2f, street middle x %.2f to %.2f um" \
  $lane_bottom $sram_top $street_west $street_east]

# ---------------------------------------------------------------------------
# Repair buffers by net class

set repair_pattern {^(rebuffer|split|wire|input|output|load_slew|max_length|buf)[0-9]+$}
set lane_prefixes {ray_ hit_ l2_req_ l2_rsp_ cfg_}
set net_classes {"lane ray_" "lane hit_" "lane l2_req_" "lane l2_rsp_" "lane cfg_" "lane others"
  crossbar dispatch "hit merge" L2 refill "ingress/queue/config" ports others}
set reasons {"port buffer" "long wire" "rebuffered" "lane pin edge" "over a lane"
  "long wire, by span" "slew or load"}
set layers {M2 M3 M4 M5 M6 M7}

# Repair and hold buffers are looked through, so that a tree runs from the
# driver that synthesis left to the loads that it meant
proc is_buffer {inst} {
  set name [$inst getName]
  return [expr {[regexp $::repair_pattern $name] || [regexp {^hold[0-9]+$} $name]}]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] in {SIGNAL RESET SCAN TIEOFF ANALOG}}]
}

proc buffer_pins {inst} {
  set in NULL
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in $iterm }
    if {[$iterm isOutputSignal]} { set out $iterm }
  }
  return [list $in $out]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

proc port_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Walk back through buffers to the net of the original driver
proc root_net {net} {
  if {[info exists ::root_of_net($net)]} {
    return $::root_of_net($net)
  }
  set start $net
  set seen {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || $net in $seen} {
      break
    }
    lappend seen $net
    set in [lindex [buffer_pins [$driver getInst]] 0]
    if {$in eq "NULL" || ![signal_net [$in getNet]]} {
      break
    }
    set net [$in getNet]
  }
  set ::root_of_net($start) $net
  return $net
}

# Module of a cell: its name's first part, or for the anonymous cells of
# synthesis the module of the nearest named cells around it
proc named_module {name} {
  if {[regexp {^([A-Za-z0-9_]+)\.} $name -> module]} {
    return $module
  }
  if {[regexp {^(lane_cfg_|lane_|cluster_)} $name -> module]} {
    return top_$module
  }
  return ""
}

proc module_of {inst} {
  if {[info exists ::module_of_inst($inst)]} {
    return $::module_of_inst($inst)
  }
  set module [named_module [$inst getName]]
  set front [list $inst]
  set seen [dict create $inst 1]
  for {set depth 0} {$module eq "" && $depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    set found {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![signal_net $net] || [llength [$net getITerms]] > 64} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $seen $neighbour] || [[$neighbour getMaster] isBlock]} {
            continue
          }
          dict set seen $neighbour 1
          set name_module [named_module [$neighbour getName]]
          if {$name_module ne ""} {
            dict incr found $name_module
          } else {
            lappend next $neighbour
          }
        }
      }
    }
    if {[dict size $found] > 0} {
      set module [lindex [lsort -stride 2 -index 1 -integer -decreasing $found] 0]
    }
    set front [lrange $next 0 400]
  }
  set ::module_of_inst($inst) $module
  return $module
}

proc module_class {module} {
  switch -glob -- $module {
    u_xbar { return crossbar }
    u_dispatch { return dispatch }
    u_hit_merge - u_merge_gate { return "hit merge" }
    u_l2 - u_l2_gate { return L2 }
    u_refill - u_refill_* { return refill }
    u_ingress - u_queue - u_queue_gate - u_config - u_cfg_copy_gate - top_lane_cfg_ { return "ingress/queue/config" }
    "" { return "" }
    default { return others }
  }
}

proc lane_class {pin} {
  foreach prefix $::lane_prefixes {
    if {[string match $prefix* $pin]} {
      return "lane $prefix"
    }
  }
  return "lane others"
}

proc lane_pin_on {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rcu_lane"} {
      return 1
    }
  }
  return 0
}

# Trace a tree forward from its root net: buffers, nets, loads and class
proc trace_tree {root} {
  set buffers {}
  set nets {}
  set loads {}
  set driver {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { set driver [list iterm $iterm] }
  }
  foreach bterm [$root getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver [list bterm $bterm] }
  }
  set front [list $root]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        set out [lindex [buffer_pins $inst] 1]
        if {$out ne "NULL" && [signal_net [$out getNet]] && [$out getNet] ni $nets} {
          lappend front [$out getNet]
        }
      } else {
        lappend loads [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { lappend loads [list bterm $bterm] }
    }
  }

  # Class: a lane pin first, then a top port, then the driver's module,
  # then the loads' most common module
  set class ""
  set ends [concat [list $driver] $loads]
  foreach end $ends {
    lassign $end kind term
    if {$kind eq "iterm" && [[[$term getInst] getMaster] isBlock] && [[[$term getInst] getMaster] getName] eq "rcu_lane"} {
      set class [lane_class [[$term getMTerm] getName]]
      break
    }
  }
  if {$class eq ""} {
    foreach end $ends {
      if {[lindex $end 0] eq "bterm"} {
        set class ports
        break
      }
    }
  }
  if {$class eq "" && [lindex $driver 0] eq "iterm"} {
    set class [module_class [module_of [[lindex $driver 1] getInst]]]
  }
  if {$class eq ""} {
    set votes [dict create]
    foreach end $loads {
      lassign $end kind term
      if {$kind eq "iterm"} {
        set load_class [module_class [module_of [$term getInst]]]
        if {$load_class ne ""} { dict incr votes $load_class }
      }
    }
    if {[dict size $votes] > 0} {
      set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }

  # Span: driver to the farthest load
  set span 0.0
  set lane_pin 0
  if {$driver ne ""} {
    lassign $driver kind term
    lassign [expr {$kind eq "iterm" ? [pin_xy $term] : [port_xy $term]}] x0 y0
    foreach end $ends {
      lassign $end kind term
      lassign [expr {$kind eq "iterm" ? [pin_xy $term] : [port_xy $term]}] x y
      set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
      if {$kind eq "iterm" && [[[$term getInst] getMaster] isBlock] && [[[$term getInst] getMaster] getName] eq "rcu_lane"} {
        set lane_pin 1
      }
    }
  }
  return [dict create class $class buffers $buffers nets $nets span $span lane_pin $lane_pin driver $driver]
}

# Routed length of a net by layer, and whether it runs over a lane
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc routed {net} {
  set lengths [dict create]
  set over 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $over]
  }
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      continue
    }
    set dx [$::shape getDX]
    set dy [$::shape getDY]
    dict incr lengths [[$::shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    set x [expr {([$::shape xMin] + [$::shape xMax]) / 2.0 / $::dbu}]
    set y [expr {([$::shape yMin] + [$::shape yMax]) / 2.0 / $::dbu}]
    foreach box $::lanes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 + 1.0 && $y < $y2} {
        set over 1
        set ::over_length [expr {$::over_length + max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return [list $lengths $over]
}

# Group every repair buffer under the root of its tree
set roots {}
set buffer_count 0
foreach inst [$block getInsts] {
  if {![regexp $repair_pattern [$inst getName]]} {
    continue
  }
  incr buffer_count
  set in [lindex [buffer_pins $inst] 0]
  if {$in eq "NULL" || ![signal_net [$in getNet]]} {
    fail "repair buffer [$inst getName] has no input net"
    continue
  }
  set root [root_net [$in getNet]]
  if {![dict exists $roots $root]} {
    dict set roots $root 1
  }
}
puts "census: $buffer_count repair buffers on [dict size $roots] original nets"

# Trace and measure each tree
set stats [dict create]
foreach class $net_classes {
  dict set stats $class [dict create buffers 0 nets 0 span 0.0 span_max 0.0 routed 0 \
    M2 0 M3 0 M4 0 M5 0 M6 0 M7 0]
  foreach reason $reasons {
    dict set stats $class $reason 0
  }
}
set counted 0
set unrouted 0
set over_length 0
set spacing {}
foreach root [dict keys $roots] {
  set tree [trace_tree $root]
  set class [dict get $tree class]
  set repair [lmap inst [dict get $tree buffers] {
    expr {[regexp $repair_pattern [$inst getName]] ? $inst : [continue]}
  }]
  if {$class eq ""} {
    fail "net [$root getName] with [llength $repair] repair buffers connects no known module"
    continue
  }
  set span [dict get $tree span]
  lassign [dict get $tree driver] kind term
  if {$kind eq "bterm"} {
    set source "port [regsub {\[.*} [$term getName] {}]"
  } elseif {$kind eq "iterm" && [[[$term getInst] getMaster] getName] eq "rcu_lane"} {
    set source "lane [regsub {\[.*} [[$term getMTerm] getName] {}]"
  } elseif {$kind eq "iterm"} {
    set source [module_of [$term getInst]]
  } else {
    set source undriven
  }
  dict incr sources($class) $source [llength $repair]

  set over 0
  set total 0
  foreach net [dict get $tree nets] {
    lassign [routed $net] lengths net_over
    set over [expr {$over || $net_over}]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      incr unrouted
    }
    dict for {layer length} $lengths {
      if {$layer in $layers} {
        dict update stats $class entry { dict incr entry $layer $length }
      }
      incr total $length
    }
  }

  # Reason: the name where it tells, else the net
  foreach inst $repair {
    set name [$inst getName]
    if {[regexp {^(input|output)[0-9]+$} $name]} {
      set reason "port buffer"
    } elseif {[regexp {^(max_length|wire)[0-9]+$} $name]} {
      set reason "long wire"
      lassign [buffer_pins $inst] in out
      foreach iterm [[$out getNet] getITerms] {
        if {[regexp {^(max_length|wire)[0-9]+$} [[$iterm getInst] getName]]} {
          lassign [pin_xy $out] x1 y1
          lassign [pin_xy $iterm] x2 y2
          set gap [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
          if {$gap > 1.0} {
            lappend spacing $gap
          }
        }
      }
    } elseif {[regexp {^(rebuffer|split|buf)[0-9]+$} $name]} {
      set reason "rebuffered"
    } elseif {[lane_pin_on [[lindex [buffer_pins $inst] 0] getNet]] || [lane_pin_on [[lindex [buffer_pins $inst] 1] getNet]]} {
      set reason "lane pin edge"
    } elseif {$over} {
      set reason "over a lane"
    } elseif {$span > $long_wire} {
      set reason "long wire, by span"
    } else {
      set reason "slew or load"
    }
    dict update stats $class entry { dict incr entry $reason }
  }

  dict update stats $class entry {
    dict incr entry buffers [llength $repair]
    dict incr entry nets
    dict set entry span [expr {[dict get $entry span] + $span}]
    dict set entry span_max [expr {max([dict get $entry span_max], $span)}]
    dict incr entry routed $total
  }
  incr counted [llength $repair]
}
if {$counted != $buffer_count} {
  fail "$counted of $buffer_count repair buffers fell in a class"
}
if {$unrouted > 0} {
  puts "census: $unrouted nets of the trees have no routed wire, so their lengths are missing"
}
if {[llength $spacing] > 0} {
  set spacing [lsort -real $spacing]
  puts [format "census: %d long-wire buffers drive the next one over 1 um away, %.1f um apart (median), %.1f um (90%%), limit taken %.1f um" \
    [llength $spacing] [lindex $spacing [expr {[llength $spacing] / 2}]] [lindex $spacing [expr {[llength $spacing] * 9 / 10}]] $long_wire]
}
puts [format "census: %.0f um of the trees' wires run over the lanes" [expr {$over_length / $dbu}]]

# Print the class tables
puts ""
puts [join [concat {buffers class buffers nets "span mean um" "span max um" "routed um" "routed mean um"} $layers] \t]
foreach class $net_classes {
  set entry [dict get $stats $class]
  set nets [dict get $entry nets]
  set row [list buffers $class [dict get $entry buffers] $nets \
    [format %.1f [expr {$nets ? [dict get $entry span] / $nets : 0}]] [format %.1f [dict get $entry span_max]] \
    [format %.0f [expr {[dict get $entry routed] / $dbu}]] \
    [format %.1f [expr {$nets ? [dict get $entry routed] / $dbu / $nets : 0}]]]
  foreach layer $layers {
    lappend row [format %.0f [expr {[dict get $entry $layer] / $dbu}]]
  }
  puts [join $row \t]
}
puts ""
puts [join [concat {reasons class} $reasons] \t]
foreach class $net_classes {
  puts [join [concat [list reasons $class] [lmap reason $reasons {dict get $stats $class $reason}]] \t]
}

puts ""
puts "drivers\tclass\trepair buffers by original driver, five largest"
foreach class $net_classes {
  if {[info exists sources($class)]} {
    set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $sources($class)] 0 9]
    puts "drivers\t$class\t[join [lmap {source count} $top {expr {"$source $count"}}] {, }]"
  }
}

# ---------------------------------------------------------------------------
# Taps by row group

# Group a row piece: channel between lanes, beside macros, or open core
proc near_edge {x y} {
  foreach box [concat $::lanes $::srams] {
    lassign $box x1 y1 x2 y2
    if {$y > $y1 && $y < $y2 &&
        (abs($x - $x1) <= $::edge_margin || abs($x - $x2) <= $::edge_margin)} {
      return 1
    }
  }
  return 0
}

proc row_group {x1 y1 x2 y2} {
  set middle [expr {($x1 + $x2) / 2.0}]
  for {set i 0} {$i < [llength $::lanes] - 1} {incr i} {
    set west [lindex $::lanes $i 2]
    set east [lindex $::lanes [expr {$i + 1}] 0]
    if {$middle > $west && $middle < $east && $y1 >= $::lane_bottom - 0.01} {
      return channel
    }
  }
  set y [expr {($y1 + $y2) / 2.0}]
  if {$x2 - $x1 < $::narrow_row || ([near_edge $x1 $y] && [near_edge $x2 $y])} {
    return "beside macros"
  }
  return "open core"
}

set groups {channel "beside macros" "open core"}
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {[$box xMin] / $dbu}]
  set x2 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMin] / $dbu}]
  set y2 [expr {[$box yMax] / $dbu}]
  set group [row_group $x1 $y1 $x2 $y2]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] $row]
  set piece($row) [dict create group $group width [expr {$x2 - $x1}] taps 0 cells 0]
}

# Place each tap and standard cell in its row piece
set stray 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set found ""
  if {[dict exists $pieces [$box yMin]]} {
    foreach entry [dict get $pieces [$box yMin]] {
      lassign $entry xmin xmax row
      if {[$box xMin] >= $xmin && [$box xMin] < $xmax} {
        set found $row
        break
      }
    }
  }
  if {$found eq ""} {
    incr stray
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    dict incr piece($found) taps
  } else {
    dict incr piece($found) cells
  }
}
if {$stray > 0} {
  puts "census: $stray cells stand on no row (pads, multi-row cells or cells off the grid), not counted"
}

# Print taps, cells and empty pieces by group and width
set bins {{under 5 um} 5 {5 to 15 um} 15 {15 to 50 um} 50 {50 to 200 um} 200 {200 um and over} 1e9}
puts ""
puts [join {taps group widths pieces "width min um" "width median um" "width max um" taps cells \
  "empty pieces" "taps on empty pieces"} \t]
foreach group $groups {
  set low 0.0
  foreach {label high} [concat $bins {all 1e9}] {
    if {$label eq "all"} {
      set low 0.0
    }
    set widths {}
    set taps 0
    set cells 0
    set empty 0
    set idle_taps 0
    foreach row [array names piece] {
      set entry $piece($row)
      set width [dict get $entry width]
      if {[dict get $entry group] ne $group || $width < $low || $width >= $high} {
        continue
      }
      lappend widths $width
      incr taps [dict get $entry taps]
      incr cells [dict get $entry cells]
      if {[dict get $entry cells] == 0} {
        incr empty
        incr idle_taps [dict get $entry taps]
      }
    }
    set low $high
    set count [llength $widths]
    if {$count == 0} {
      continue
    }
    set widths [lsort -real $widths]
    puts [join [list taps $group $label $count [format %.2f [lindex $widths 0]] \
      [format %.2f [lindex $widths [expr {$count / 2}]]] [format %.2f [lindex $widths end]] \
      $taps $cells $empty $idle_taps] \t]
  }
}

# ---------------------------------------------------------------------------
# Global-route overflow by place

proc region_of {x y} {
  if {$y >= $::sram_top && $y < $::lane_bottom} {
    return [expr {$x >= $::street_west && $x <= $::street_east ? "street middle" : "street ends"}]
  }
  if {$y >= $::lane_bottom} {
    foreach box $::lanes {
      if {$x >= [lindex $box 0] && $x <= [lindex $box 2]} {
        return "under the lanes"
      }
    }
    return "lane channels"
  }
  set west [expr {[tcl::mathfunc::min {*}[lmap box $::banks {lindex $box 0}]] - $::bank_margin}]
  set east [expr {[tcl::mathfunc::max {*}[lmap box $::banks {lindex $box 2}]] + $::bank_margin}]
  if {$x >= $west && $x <= $east} {
    return "around the L2 banks"
  }
  lassign [lindex $::queues 0] x1 y1 x2 y2
  if {$x >= $x1 - $::bank_margin && $x <= $x2 + $::bank_margin && $y >= $y1 - $::bank_margin} {
    return "around the ray queue"
  }
  return elsewhere
}

# Class of a net from a report, by the tree that it belongs to
proc net_class {name} {
  if {[info exists ::class_of($name)]} {
    return $::class_of($name)
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    set class "gone from the database"
  } elseif {![signal_net $net]} {
    set class "clock or supply"
  } else {
    set root [root_net $net]
    if {![info exists ::tree_class($root)]} {
      set ::tree_class($root) [dict get [trace_tree $root] class]
    }
    set class $::tree_class($root)
    if {$class eq ""} {
      fail "net $name crosses an overflowing gcell and connects no known module"
      set class unclassified
    }
  }
  set ::class_of($name) $class
  return $class
}

set regions {"street middle" "street ends" "under the lanes" "lane channels" "around the L2 banks"
  "around the ray queue" elsewhere}
foreach report $::env(CENSUS_CONGESTION) {
  set file [open $report]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[llength $lines] % 4 != 0} {
    fail "$report has [llength $lines] lines, not whole entries of four"
    continue
  }

  # Read each entry: direction, nets, overflow, gcell
  set entries {}
  foreach {type srcs comment where} $lines {
    if {![regexp {^violation type: (\w+) congestion$} $type -> direction] ||
        ![regexp {^\s*srcs:(.*)$} $srcs -> names] ||
        ![regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $comment -> capacity usage overflow] ||
        ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $where -> x1 y1 x2 y2 layer]} {
      fail "$report: cannot read the entry at '$type'"
      continue
    }
    set nets [lmap item $names {expr {[string match net:* $item] ? [string range $item 4 end] : [continue]}}]
    lappend entries [dict create direction $direction nets $nets overflow $overflow layer $layer \
      region [region_of [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]]
  }

  # Sum by region, direction and layer
  set total 0
  set by_region [dict create]
  set by_layer [dict create]
  set worst 0
  foreach entry $entries {
    set overflow [dict get $entry overflow]
    incr total $overflow
    dict update by_region [dict get $entry region] sums {
      dict incr sums [dict get $entry direction] $overflow
      dict incr sums gcells
    }
    dict incr by_layer [dict get $entry layer] $overflow
    set worst [expr {max($worst, $overflow)}]
  }
  puts ""
  puts "overflow: [file tail $report], [llength $entries] gcells, $total tracks"
  puts [join {overflow region gcells tracks share horizontal vertical} \t]
  foreach region $regions {
    set sums [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : {}}]
    set horizontal [expr {[dict exists $sums Horizontal] ? [dict get $sums Horizontal] : 0}]
    set vertical [expr {[dict exists $sums Vertical] ? [dict get $sums Vertical] : 0}]
    set gcells [expr {[dict exists $sums gcells] ? [dict get $sums gcells] : 0}]
    set tracks [expr {$horizontal + $vertical}]
    puts [join [list overflow $region $gcells $tracks [format %.1f%% [expr {$total ? 100.0 * $tracks / $total : 0}]] $horizontal $vertical] \t]
  }
  dict for {layer tracks} $by_layer {
    puts "overflow layer\t[expr {$layer eq "-" ? "not given by the report" : $layer}]\t$tracks"
  }

  # Class the nets through the worst gcells and through the street middle
  foreach {label test} [list "worst gcells ($worst over)" {[dict get $entry overflow] == $worst} \
    "street middle" {[dict get $entry region] eq "street middle"}] {
    set seen [dict create]
    set counts [dict create]
    set gcells 0
    foreach entry $entries {
      if {![expr $test]} {
        continue
      }
      incr gcells
      foreach name [dict get $entry nets] {
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          dict incr counts [net_class $name]
        }
      }
    }
    set text [lmap {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {expr {"$class $count"}}]
    puts "crossing\t$label\t$gcells gcells\t[dict size $seen] nets\t[join $text {, }]"
  }
}

# Overflow by layer from the router's own summary
set file [open $::env(CENSUS_GRT_LOG)]
set log [read $file]
close $file
set table [regexp -all -inline -line {^(M[0-9]+)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)$} $log]
if {[llength $table] == 0} {
  fail "no congestion table in $::env(CENSUS_GRT_LOG)"
} else {
  puts ""
  puts "layers\tlayer\ttracks (the router's summary of its first route)"
  foreach {line layer tracks} $table {
    puts "layers\t$layer\t$tracks"
  }
}

puts ""
puts "census: done in [expr {[clock seconds] - $start}] s"
if {[llength $failures] > 0} {
  puts "census: FAIL, [llength $failures] items"
  exit 1
}
