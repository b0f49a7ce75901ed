# Lane SRAM placement

# All ten SRAMs sit flush with the north edge of the core. Their pins are on
# the west edge in R0 and on the east edge in MY, and each pin edge faces a
# channel of logic. From west to east: the node cache (MY) and the descent
# stack (R0) face each other across the descent channel, then the eight brick
# banks follow in pairs, MY then R0, each pair facing across one of the
# sampler's gather channels. Between pairs the banks stand back to back.

source [file join [file dirname [info script]] .. macros.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs by master
set node_cache [macros_of $block fakeram_256x128]
set stack [macros_of $block fakeregfile_*]
set banks [macros_of $block fakeram7_256x32]
if {[llength $node_cache] != 1 || [llength $stack] != 1 || [llength $banks] != 8} {
  utl::error FLW 910 "lane macros: [llength $node_cache] node caches, [llength $stack] stacks, [llength $banks] banks"
}

# Channel widths
# Back-to-back gaps only need room for the rows' keep-out. The five channels
# share what is left of the core width equally.
set back_gap 2.16
set macro_sum 0.0
foreach inst [concat $node_cache $stack $banks] {
  set macro_sum [expr {$macro_sum + [macro_width $inst]}]
}
set channel [expr {($core_right - $core_left - $macro_sum - 4 * $back_gap) / 5.0}]
if {$channel < 8.0} {
  utl::error FLW 911 "lane macros: channels would be [format %.2f $channel] um wide"
}
puts [format "macros: lane channels of %.2f um" $channel]

# Node cache and descent stack
set x $core_left
place_at $node_cache $x [expr {$core_top - [macro_height $node_cache]}] MY
set x [expr {$x + [macro_width $node_cache] + $channel}]
place_at $stack $x [expr {$core_top - [macro_height $stack]}] R0
set x [expr {$x + [macro_width $stack]}]

# Brick banks in facing pairs
foreach {west east} $banks {
  set x [expr {$x + $back_gap}]
  place_at $west $x [expr {$core_top - [macro_height $west]}] MY
  set x [expr {$x + [macro_width $west] + $channel}]
  place_at $east $x [expr {$core_top - [macro_height $east]}] R0
  set x [expr {$x + [macro_width $east]}]
}
