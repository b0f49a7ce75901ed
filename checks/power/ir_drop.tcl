# Static IR drop of one level

proc fail {message} {
  puts "ir: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {IR_LEVEL IR_LEFS IR_LIBS IR_DEF IR_SDC IR_ACTIVITY IR_SCOPE IR_SCALE IR_VOLTS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_DEF IR_SDC IR_ACTIVITY} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
set level $::env(IR_LEVEL)
set scale $::env(IR_SCALE)
set volts $::env(IR_VOLTS)

# Read the level
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
set block [ord::get_db_block]
puts "ir: read $level from $::env(IR_DEF)"

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at 0
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the wires and the full-load activity
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  puts "ir: parasitics $::env(IR_SPEF)"
} else {
  estimate_parasitics -placement
  puts "ir: parasitics estimated from the placement"
}
read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)

# Check that the activity covers the level's pins
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
if {$unannotated < 0 || $annotated == 0} {
  fail "no activity annotation read"
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "ir: activity of %s on %.2f%% of the pins" $::env(IR_SCOPE) $coverage]
if {$coverage < 95.0} {
  fail "the activity covers under 95% of the pins"
}

# Take fixed powers in mW, SRAMs by master and hardened blocks by instance
array set master_mw {}
array set instance_mw {}
if {[info exists ::env(IR_MACRO_MW)]} {
  foreach item $::env(IR_MACRO_MW) {
    lassign [split $item =] key value
    set master_mw($key) $value
  }
}
if {[info exists ::env(IR_BLOCK_MW)]} {
  foreach item $::env(IR_BLOCK_MW) {
    lassign [split $item =] key value
    set instance_mw($key) $value
  }
}

# Set every instance's power to the scale times its full-load power
set scene [sta::cmd_scene]
set cell_total 0.0
set fixed_total 0.0
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists instance_mw($name)]} {
    set power [expr {1e-3 * $instance_mw($name)}]
    set fixed_total [expr {$fixed_total + $power}]
    unset instance_mw($name)
  } elseif {[info exists master_mw($master)]} {
    set power [expr {1e-3 * $master_mw($master)}]
    set fixed_total [expr {$fixed_total + $power}]
  } elseif {[[$inst getMaster] isBlock]} {
    fail "no power given for block $name ($master)"
  } else {
    set power [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 3]
    set cell_total [expr {$cell_total + $power}]
  }
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  incr count
}
if {[array size instance_mw] > 0} {
  fail "no instance [join [array names instance_mw] {, }] in $level"
}
set total [expr {$scale * ($cell_total + $fixed_total)}]
puts [format "ir: %d instances, cells %.3f mW and fixed %.3f mW at full load, %.3f mW at %s times" \
  $count [expr {1e3 * $cell_total}] [expr {1e3 * $fixed_total}] [expr {1e3 * $total}] $scale]

# Analyse each rail from its sources
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set out [open $::env(IR_OUT) w]
puts $out "power_mw [expr {1e3 * $total}]"
puts $out "cells_mw [expr {1e3 * $cell_total}]"
puts $out "fixed_mw [expr {1e3 * $fixed_total}]"
foreach net {VDD VSS} {
  # Bumps stand for the top's supply terminals, which its DEF does not carry
  if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    check_power_grid -net $net -dont_require_terminals
  } else {
    check_power_grid -net $net
  }
  set options [list -net $net -voltage_file $::env(IR_OUT).$net.csv]
  if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set sources [file join $::env(IR_SOURCES) $net.vsrc]
    if {![file exists $sources]} {
      fail "no sources $sources"
    }
    lappend options -vsrc $sources
    set handle [open $sources]
    set feed "at [llength [split [string trim [read $handle]] \n]] bumps"
    close $handle
  } else {
    lappend options -source_type FULL
    set feed "over its supply pins"
  }
  sta::redirect_string_begin
  analyze_power_grid {*}$options
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report -> worst]} {
    fail "no worst-case drop in the report of $net"
  }

  # Find the worst drop at the pins of the hardened blocks
  set block_worst 0.0
  if {[info exists ::env(IR_BLOCKS)] && $::env(IR_BLOCKS) ne ""} {
    set found 0
    set handle [open $::env(IR_OUT).$net.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      if {[lsearch -exact $::env(IR_BLOCKS) [lindex $fields 0]] >= 0} {
        set drop [expr {$net eq "VDD" ? $volts - [lindex $fields end] : [lindex $fields end]}]
        set block_worst [expr {max($block_worst, $drop)}]
        incr found
      }
    }
    close $handle
    if {$found == 0} {
      fail "no supply pin of [join $::env(IR_BLOCKS) {, }] in the voltages of $net"
    }
  }
  set message [format "ir: %s %s fed %s, worst drop %.3f mV (%.3f%%)" $level $net $feed \
    [expr {1e3 * $worst}] [expr {100.0 * $worst / $volts}]]
  if {[info exists ::env(IR_BLOCKS)] && $::env(IR_BLOCKS) ne ""} {
    append message [format ", at the lanes' supply pins %.3f mV" [expr {1e3 * $block_worst}]]
  }
  puts $message
  puts $out "$net [expr {1e3 * $worst}] [expr {1e3 * $block_worst}]"
}
close $out
puts "ir: figures in $::env(IR_OUT)"
