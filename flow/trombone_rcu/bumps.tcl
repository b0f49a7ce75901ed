# Supply bumps of the top

# The bumps stand on a 50 um grid for each rail, VSS from (11.08, 11.08) and
# VDD from (36.08, 36.08), each where an M9 strap of its own net crosses an M8
# one. The power grid starts its straps 10 um from the core edge at 1.08 um,
# VSS first. Run as: tclsh flow/trombone_rcu/bumps.tcl WIDTH HEIGHT OUTPUT, with
# the die size in um. The output is sign-off's list of feed points.
lassign $argv width height output
if {$output eq "" || ![string is double -strict $width] || ![string is double -strict $height]} {
  puts stderr "usage: tclsh bumps.tcl WIDTH HEIGHT OUTPUT"
  exit 2
}
set pitch 50.0
set margin 5.0

# List the bumps of one rail
proc rail_bumps {start pitch margin width height} {
  set points {}
  for {set x $start} {$x <= $width - $margin} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y <= $height - $margin} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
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
foreach net {VDD VSS} start {36.08 11.08} {
  set points [rail_bumps $start $pitch $margin $width $height]
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts "bumps: [llength $points] $net bumps"
}
close $file
