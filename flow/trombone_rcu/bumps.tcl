# Supply bumps of the top

# The bump table gives each rail's grid, the pad size and the feed points of a
# pad. Each pad feeds its strap at several points, since one point would put
# the whole bump current through the thin M9 around it. Run as: tclsh
# flow/trombone_rcu/bumps.tcl TABLE WIDTH HEIGHT OUTPUT, with the die size in
# um. The output is sign-off's list of feed points.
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
set rails {}
set handle [open $table]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
    continue
  }
  switch -- [lindex $words 0] {
    pitch - pad - feeds - straps - strap_pitch - edge_margin {
      set [lindex $words 0] [lindex $words 1]
    }
    rail {
      lappend rails [lrange $words 1 3]
    }
    default {
      puts stderr "bumps: FAIL, $table has an unknown line: $line"
      exit 1
    }
  }
}
close $handle
foreach key {pitch pad feeds straps strap_pitch edge_margin} {
  if {![info exists $key]} {
    puts stderr "bumps: FAIL, $table gives no $key"
    exit 1
  }
}
if {[llength $rails] == 0} {
  puts stderr "bumps: FAIL, $table gives no rail"
  exit 1
}

# Spread the feed points over the pad, along each strap under it
set offsets {}
for {set point 0} {$point < $feeds} {incr point} {
  lappend offsets [expr {$feeds == 1 ? 0.0 : -$pad / 2.0 + $point * $pad / ($feeds - 1)}]
}
set columns {}
for {set strap 0} {$strap < $straps} {incr strap} {
  lappend columns [expr {($strap - ($straps - 1) / 2.0) * $strap_pitch}]
}

# List the feed points of one rail's bumps
proc rail_bumps {start_x start_y pitch margin width height offsets columns} {
  set points {}
  for {set x $start_x} {$x <= $width - $margin} {set x [expr {$x + $pitch}]} {
    for {set y $start_y} {$y <= $height - $margin} {set y [expr {$y + $pitch}]} {
      foreach column $columns {
        foreach offset $offsets {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $column}] [expr {$y + $offset}]]
        }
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
foreach rail $rails {
  lassign $rail net start_x start_y
  set points [rail_bumps $start_x $start_y $pitch $edge_margin $width $height $offsets $columns]
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts "bumps: [expr {[llength $points] / ($feeds * $straps)}] $net bumps, [llength $points] feed points"
}
close $file
