# Top pin placement

# Rays enter on the west edge and hits leave on the east edge, both below the
# lane row where ingress and the hit merge sit. The refill port is on the
# south edge under the L2 banks. clk_core enters at the southwest corner,
# where the chip's clock spine drops in, and the other clock, the resets and
# the test pins follow it along the south edge.

set block [ord::get_db_block]

# Signal ports whose names match any of the patterns
proc ports_matching {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Put a group on a share of one edge, in name order
proc pin_group {block patterns edge from to} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {bottom top}} {
    set start [expr {double([$die xMin]) / $dbu}]
    set length [expr {double([$die dx]) / $dbu}]
  } else {
    set start [expr {double([$die yMin]) / $dbu}]
    set length [expr {double([$die dy]) / $dbu}]
  }
  set names [lsort -dictionary [ports_matching $block $patterns]]
  if {![llength $names]} {
    utl::error FLW 940 "pin group $patterns matches no port"
  }
  set low [format %.3f [expr {$start + $from * $length}]]
  set high [format %.3f [expr {$start + $to * $length}]]
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high -group -order
  puts "top pins: [llength $names] pins on the $edge edge from $low to $high um"
}

# The lanes' bottom edge bounds the west and east groups
set lane_bottom 1.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcu_lane"} {
    set lane_bottom [expr {min($lane_bottom, double([[$inst getBBox] yMin]) / [[$block getDieArea] dy])}]
  }
}

# Groups
pin_group $block {clk_core} bottom 0.002 0.004
pin_group $block {rst_* clk_noc test_mode scan_* bist_*} bottom 0.01 0.10
pin_group $block {m_refill_*} bottom 0.36 0.64
pin_group $block {s_ray_*} left 0.04 [expr {$lane_bottom - 0.04}]
pin_group $block {m_hit_*} right 0.04 [expr {$lane_bottom - 0.04}]

# Every signal port must be in a group
set all [llength [ports_matching $block *]]
set grouped [llength [ports_matching $block {clk_core rst_* clk_noc test_mode scan_* bist_* m_refill_* s_ray_* m_hit_*}]]
if {$grouped != $all} {
  utl::error FLW 941 "top pins: $grouped of $all ports are in a group"
}
