# Macro placement helpers

# Instances of a master name pattern, in name order
proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Size of a macro in um
proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}]
}
proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}]
}

# Place a macro with its lower left corner at x, y, snapped down to the
# placement site in x and to the M4 tracks in y, so that SRAM pins meet tracks.
# A hardened block's M5 pins need x on the M5 tracks as well, which a grid of
# 0.432 um (eight sites, nine M5 tracks) gives. Blocks snap up, so that the
# first stays inside the core.
proc place_at {inst x y orient {x_grid 0.054}} {
  if {$x_grid == 0.054} {
    set x [expr {floor($x / $x_grid + 1e-6) * $x_grid}]
  } else {
    set x [expr {ceil($x / $x_grid - 1e-6) * $x_grid}]
  }
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}
