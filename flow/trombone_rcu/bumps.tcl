# Supply bumps of the top

# The bumps stand on a 50 um grid for each rail, VSS from (11.08, 19.08) and
# VDD from (36.08, 36.08), each on the middle of a 4 um M9 strap of its own
# net. The power grid centres its straps 10 um from the core edge at 1.08 um,
# VSS first, and ends each M9 strap at the last M8 strap of its net, so the
# VSS pads start a little higher. Each bump's 16 um pad feeds its strap at
# three points, 8 um apart, since one point would put the whole bump current
# through the thin M9 around it. Run as: tclsh flow/trombone_rcu/bumps.tcl WIDTH HEIGHT OUTPUT, with
# the die size in um. The output is sign-off's list of feed points.
lassign $argv width height output
if {$output eq "" || ![string is double -strict $width] || ![string is double -strict $height]} {
  puts stderr "usage: tclsh bumps.tcl WIDTH HEIGHT OUTPUT"
  exit 2
}
set pitch 50.0
set margin 5.0

# List the feed points of one rail's bumps
proc rail_bumps {start_x start_y pitch margin width height} {
  set points {}
  for {set x $start_x} {$x <= $width - $margin} {set x [expr {$x + $pitch}]} {
    for {set y $start_y} {$y <= $height - $margin} {set y [expr {$y + $pitch}]} {
      foreach offset {-8.0 0.0 8.0} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  return $points
}

# Write the feed points
set file [open $output w]
puts $file "# Supply bumps of trombone_rcu, written by flow/trombone_rcu/bumps.tcl"
puts $file "# for a die of $width x $height um. Do not edit."
puts $file ""
puts $file "\[power\]"
foreach net {VDD VSS} start_x {36.08 11.08} start_y {36.08 19.08} {
  set points [rail_bumps $start_x $start_y $pitch $margin $width $height]
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts "bumps: [expr {[llength $points] / 3}] $net bumps, [llength $points] feed points"
}
close $file
