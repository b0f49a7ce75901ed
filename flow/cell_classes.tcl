# Cell count by class

# Classes in the order printed
# Fill and decap cells, macros and hardened blocks are counted apart and left
# out of the total. Unclassified cells are in the total.
set classes {
  "synthesized logic"
  "clock gates"
  "scan"
  "clock tree"
  "repair buffers"
  "repair gates"
  "hold buffers"
  "taps and ties"
  "unclassified"
}
set apart {"fill and decap" "macros and blocks"}

# Class of one cell, by its name and master, where the first rule that
# matches wins
# The scan swap gives a scan flop the name of the plain flop that it
# replaced, so such a flop counts as scan only.
proc cell_class {name master is_block} {
  if {$is_block} {
    return "macros and blocks"
  }
  if {[regexp {^(FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7} $master]} {
    return "fill and decap"
  }
  if {[regexp {^(TAPCELL|TIEHI|TIELO)} $master]} {
    return "taps and ties"
  }
  if {[string match SDF* $master]} {
    return "scan"
  }
  if {[string match scan_lockup_* $name] && [string match DLL* $master]} {
    return "scan"
  }

  # Cells that the tree builder, the top's trunk and repair add
  if {[regexp {^(clkbuf_|clkload|clock_trunk_|clock_tap_|clock_gate_tap_|clock_noc_tap_)} $name]} {
    return "clock tree"
  }

  # Region copies of the top's clock gates and the ECO's balance buffers
  if {[regexp {(^|\.)u_icg_region[0-9]+$} $name] && [string match ICG* $master]} {
    return "clock tree"
  }
  if {[regexp {(^|\.)u_icg(_region[0-9]+)?_balance[0-9]+$} $name]} {
    return "clock tree"
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return "hold buffers"
  }

  # Port buffers count with the repair buffers
  if {[regexp {^(rebuffer|split|wire|input|output|load_slew|max_length|buf)[0-9]+$} $name]} {
    return "repair buffers"
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return "repair gates"
  }

  # Synthesis numbers its gates, and registers keep their RTL names
  if {[regexp {(^|\.)u_icg$} $name] && [string match ICG* $master]} {
    return "clock gates"
  }
  if {[regexp {^_[0-9]+_$} $name] || [string first {$} $name] >= 0} {
    return "synthesized logic"
  }
  return "unclassified"
}

# Read the database
set path $::env(CLASSES_DB)
if {![file exists $path]} {
  puts "cell classes: FAIL, no database $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
puts "cell classes: read $path"

# Count every cell
set counts [dict create]
foreach class [concat $classes $apart] {
  dict set counts $class 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class [$inst getName] [$master getName] [$master isBlock]]
  dict incr counts $class
  if {$class eq "unclassified"} {
    puts "cell classes: unclassified [$inst getName] ([$master getName])"
  }
}

# Print the table
set total 0
foreach class $classes {
  puts "class\t$class\t[dict get $counts $class]"
  incr total [dict get $counts $class]
}
puts "class\ttotal\t$total"
foreach class $apart {
  puts "class\t$class\t[dict get $counts $class]"
}
