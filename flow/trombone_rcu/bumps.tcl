# Supply bumps of the top

# The bump table gives the array, the pad size and the M9 straps. Each pad
# feeds every strap of its rail under it at several points, since one point
# would put the whole bump current through the thin M9 around it. Run as:
# tclsh flow/trombone_rcu/bumps.tcl TABLE WIDTH HEIGHT OUTPUT, with the die
# size in um. The output is sign-off's list of feed points.
lassign $argv table width height output
if {$output eq "" || ![string is double -strict $width] || ![string is double -strict $height]} {
  puts stderr "usage: tclsh bumps.tcl TABLE WIDTH HEIGHT OUTPUT"
  exit 2
}

# Read the bump table
if {![file readable $table]} {
  puts stderr "bumps: FAIL, no bump table $table"
  exit 1
}
set keys {pitch first rails pad feeds edge_margin strap_width strap_pitch}
set handle [open $table]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
    continue
  }
  if {[lindex $words 0] ni $keys} {
    puts stderr "bumps: FAIL, $table has an unknown line: $line"
    exit 1
  }
  set [lindex $words 0] [lrange $words 1 end]
}
close $handle
foreach key $keys {
  if {![info exists $key]} {
    puts stderr "bumps: FAIL, $table gives no $key"
    exit 1
  }
}
if {[llength $first] != 2 || [llength $rails] != 2} {
  puts stderr "bumps: FAIL, $table needs two values for first and for rails"
  exit 1
}
lassign $first first_x first_y

# Find the straps of each rail under a pad, as offsets from its centre
# VDD straps lie half a strap pitch east of a column's centre and every two
# pitches from there, VSS straps half a pitch west.
set under {}
foreach net $rails sign {1 -1} {
  set offsets {}
  for {set strap -10} {$strap <= 10} {incr strap} {
    set centre [expr {$sign * $strap_pitch / 2.0 + 2 * $strap * $strap_pitch}]
    if {abs($centre) < $pad / 2.0} {
      lappend offsets $centre
    }
  }
  if {[llength $offsets] == 0} {
    puts stderr "bumps: FAIL, a pad covers no $net strap"
    exit 1
  }
  dict set under $net $offsets
}

# Spread the feed points over the pad along each strap
set along {}
for {set point 0} {$point < $feeds} {incr point} {
  lappend along [expr {$feeds == 1 ? 0.0 : -$pad / 2.0 + $point * $pad / ($feeds - 1)}]
}

# List the feed points of every site, rail by rail
set points [dict create [lindex $rails 0] {} [lindex $rails 1] {}]
set sites [dict create [lindex $rails 0] 0 [lindex $rails 1] 0]
set column 0
# A site stands up to the edge margin inside the die's east and north edges,
# within a rounding error.
set last_x [expr {$width - $edge_margin + 1e-6}]
set last_y [expr {$height - $edge_margin + 1e-6}]
for {set x $first_x} {$x <= $last_x} {set x [expr {$x + $pitch}]} {
  set row 0
  for {set y $first_y} {$y <= $last_y} {set y [expr {$y + $pitch}]} {
    set net [lindex $rails [expr {($column + $row) % 2}]]
    dict incr sites $net
    foreach offset [dict get $under $net] {
      foreach step $along {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {$x + $offset}] [expr {$y + $step}]]
      }
    }
    incr row
  }
  incr column
}

# Write the feed points
set file [open $output w]
puts $file "# Supply bumps of trombone_rcu, written by flow/trombone_rcu/bumps.tcl"
puts $file "# from flow/trombone_rcu/bump_table.txt for a die of $width x $height um. Do not edit."
puts $file ""
puts $file "\[power\]"
foreach net $rails {
  puts $file "sources.$net = \[[join [dict get $points $net] {, }]\]"
  puts "bumps: [dict get $sites $net] $net bumps, [llength [dict get $points $net]] feed points"
}
close $file
