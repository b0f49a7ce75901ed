# Lane pin placement, all on the south edge

# The groups follow the top's port street from west to east: rays and the
# volume setup from the dispatcher, the clock and reset in the middle under
# the lane's clock entry, L2 requests and responses toward the crossbar, and
# hit records, control and scan toward the hit merge.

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

# Put a group on a share of the south edge, in name order
proc pin_group {block patterns from to} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_left [expr {double([$die xMin]) / $dbu}]
  set die_width [expr {double([$die dx]) / $dbu}]
  set names [lsort -dictionary [ports_matching $block $patterns]]
  if {![llength $names]} {
    utl::error FLW 920 "pin group $patterns matches no port"
  }
  set x0 [format %.3f [expr {$die_left + $from * $die_width}]]
  set x1 [format %.3f [expr {$die_left + $to * $die_width}]]
  set_io_pin_constraint -pin_names $names -region bottom:$x0-$x1 -group -order
  puts "lane pins: [llength $names] pins from $x0 to $x1 um"
}

# Groups from west to east
pin_group $block {ray_* cfg_*} 0.02 0.40
pin_group $block {clk_core rst_n} 0.41 0.43
pin_group $block {l2_*} 0.44 0.80
pin_group $block {hit_* busy wake inval_* report_req bist_* scan_* test_mode} 0.81 0.98

# Every signal port must be in a group
set all [llength [ports_matching $block *]]
set grouped [llength [ports_matching $block {ray_* cfg_* clk_core rst_n l2_* hit_* busy wake inval_* report_req bist_* scan_* test_mode}]]
if {$grouped != $all} {
  utl::error FLW 921 "lane pins: $grouped of $all ports are in a group"
}
