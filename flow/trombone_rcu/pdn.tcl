# Top power grid, M1 to M9

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the lanes' outline and supply rows
# Sign-off loads each lane at one node, the middle of each of its M6 supply
# straps, so a whole lane's current (about 91 mA a rail) enters the top's grid
# at the lane's centre line (run top-ir-2). The M7 and M8 straps below are
# placed from the lane's own outline and pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rcu_lane" ? $inst : [continue]}}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_half_width [expr {[$lane_master getWidth] / 2.0 / $dbu}]
set lane_origins [lsort -real [lmap inst $lanes {expr {[lindex [$inst getOrigin] 0] / double($dbu)}}]]
set lane_y [expr {[lindex [[lindex $lanes 0] getOrigin] 1] / double($dbu)}]
set lane_pitch [expr {[lindex $lane_origins 1] - [lindex $lane_origins 0]}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set lane_vss_row ""
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getName] ne "VSS"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$lane_vss_row eq "" || $centre < $lane_vss_row} {
        set lane_vss_row $centre
      }
    }
  }
}
if {$lane_vss_row eq ""} {
  utl::error PDN 991 "pdn: rcu_lane has no VSS pin"
}

# Set the M7 pitch and offset
# The M7 pitch divides the lane pitch, near 10.8 um. A VSS and VDD pair
# stands half a pitch either side of each lane's centre line, which leaves
# the centre to the lanes' own band below.
set m7_pitch [expr {$lane_pitch / round($lane_pitch / 10.8)}]
set lane_centre [expr {[lindex $lane_origins 0] + $lane_half_width}]
set m7_offset [expr {fmod($lane_centre + $m7_pitch / 2.0 - 0.544 - $core_x + 100 * $m7_pitch, $m7_pitch)}]

# Set the M8 rows over the lanes' supply rows
# M8 carries no signal, so it takes the most metal that its spacing allows:
# 1.7 um straps 1 um apart, each rail every 5.4 um, the lane's M6 row pitch.
# A VSS and a VDD strap stand 1.35 um below and above the middle of each VSS
# and VDD pair of the lane's M6 straps (0.384 um apart), so every M6 strap
# meets an M8 strap of its rail 0.3 um away. At 25 um the M7 straps carried
# each lane's current for up to 12 um (run top-ir-2).
set lane_pair_middle [expr {$lane_y + $lane_vss_row + 0.192}]
set m8_offset [expr {fmod($lane_pair_middle - 1.35 - $core_y + 100 * 5.4, 5.4)}]
puts [format "pdn: lanes at %s um, M7 every %.3f um from %.3f um, M8 from %.3f um" \
  $lane_origins $m7_pitch $m7_offset $m8_offset]

# Read the bump array and the M9 straps
# M9 is a mesh of VDD and VSS straps in turn, the widest that the deck
# passes, with a VDD strap half a strap pitch east of each bump column's
# centre. Each column carries both rails, and each lane's centre line lies
# within 9.4 um of a column.
set bump_table {}
set handle [open $::env(BUMP_TABLE)]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] > 1 && ![string match #* [lindex $words 0]]} {
    dict set bump_table [lindex $words 0] [lrange $words 1 end]
  }
}
close $handle
foreach key {first strap_width strap_pitch} {
  if {![dict exists $bump_table $key]} {
    utl::error PDN 990 "pdn: $::env(BUMP_TABLE) gives no $key"
  }
}
set bump_column [lindex [dict get $bump_table first] 0]
set m9_width [dict get $bump_table strap_width]
set m9_pitch [expr {2 * [dict get $bump_table strap_pitch]}]
set m9_offset [expr {fmod($bump_column + $m9_pitch / 4.0 - $m9_width / 2.0 - $core_x + 100 * $m9_pitch, $m9_pitch)}]

# Standard cell grid and the straps above it
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so those vias are spread out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 straps and pins meet the top's M7 straps
# Over a lane the top's pairs keep their pitch, and a band of six VSS and VDD
# pairs 0.072 um apart covers the lane's centre line, where sign-off feeds
# the lane. Each M6 strap then meets six straps of its rail within 3.7 um of
# its middle. Offsets count from the lane's origin.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rcu_lane -orient {R0} -halo {1.08 1.08 1.08 1.08}
set lane_m7_offset [expr {fmod($lane_half_width + $m7_pitch / 2.0 - 0.544 + 100 * $m7_pitch, $m7_pitch)}]
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $lane_m7_offset
set band_pairs 6
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 \
  -offset [expr {$lane_half_width - $band_pairs * 1.232 / 2.0}] -number_of_straps $band_pairs
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# SRAMs: the M5 straps run over them and drop onto their M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram*} -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
