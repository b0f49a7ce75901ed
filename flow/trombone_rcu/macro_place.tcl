# Top macro placement

# The four lanes stand in a row along the north edge in R0, west to east by
# name, with their ports facing the port street below them. Under the street
# the SRAMs follow the data: the two L2 banks in the middle facing each other
# across the crossbar channel (MY, then R0), and the ray queue west of them,
# its pins (MY) facing east toward the dispatcher. The refill engine takes the
# strip south of the banks.

source [file join [file dirname [info script]] .. macros.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the lanes and SRAMs by master
set lanes [macros_of $block rcu_lane]
set queue [macros_of $block fakeram7_64x256]
set banks [macros_of $block fakeram7_256x256]
if {[llength $lanes] != 4 || [llength $queue] != 1 || [llength $banks] != 2} {
  utl::error FLW 930 "top macros: [llength $lanes] lanes, [llength $queue] queues, [llength $banks] L2 banks"
}

# Lanes, evenly spread over the core width
set lane_width [macro_width [lindex $lanes 0]]
set channel [expr {($core_right - $core_left - 4 * $lane_width) / 3.0}]
if {$channel > 12.0} {
  utl::error FLW 931 "top macros: channels between lanes would be [format %.2f $channel] um"
}
set lane_bottom [expr {$core_top - [macro_height [lindex $lanes 0]]}]

# Keep one lane pitch on a 1.728 um step, a multiple of both the 0.432 um
# placement grid and the M7 track pitch, so that the top's M7 straps can
# stand on every lane's centre line alike
set lane_pitch [expr {floor(($lane_width + $channel) / 1.728) * 1.728}]
set x $core_left
foreach lane $lanes {
  place_at $lane $x $lane_bottom R0 0.432
  set x [expr {double([[$lane getBBox] xMin]) / $dbu + $lane_pitch}]
}

# Port street under the lanes, then the SRAMs' top edge
# The lanes' ports, the crossbar's responses and the dispatch registers all
# run east and west along the street, on M2, M4 and M6 alone above the SRAMs.
# At 20 um the street overflowed by 6,300 tracks at global route, at 30 um by
# 2,400, and at 40 um by 5,200, where the refill logic crowds the SRAMs'
# south side (runs top-route-4, top-clock-1).
set street 30.0
set sram_top [expr {$lane_bottom - $street}]

# L2 banks facing across the crossbar channel at the middle
# The crossbar's muxes and registers for four lanes and both banks fill the
# channel, which overflowed at global route when 20 um wide.
set crossbar 40.0
set middle [expr {($core_left + $core_right) / 2.0}]
lassign $banks bank0 bank1
place_at $bank0 [expr {$middle - $crossbar / 2.0 - [macro_width $bank0]}] [expr {$sram_top - [macro_height $bank0]}] MY
place_at $bank1 [expr {$middle + $crossbar / 2.0}] [expr {$sram_top - [macro_height $bank1]}] R0

# Ray queue west of the banks, pins east
# Its head feeds the dispatch register beside every lane in one cycle, which
# missed by 60 ps to lane 3 from the west edge. Here the far lane is under
# 470 um away, and the ingress has a whole cycle to write it.
set queue_gap 20.0
set queue_x [expr {$middle - $crossbar / 2.0 - [macro_width $bank0] - $queue_gap - [macro_width $queue]}]
place_at $queue $queue_x [expr {$sram_top - [macro_height $queue]}] MY

