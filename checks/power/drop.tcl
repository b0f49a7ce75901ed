# Static drop of the supply model

proc fail {message} {
  puts "drop: FAIL, $message"
  exit 1
}

proc peak_mb {} {
  set handle [open /proc/self/status]
  set status [read $handle]
  close $handle
  if {![regexp {VmHWM:\s+(\d+)\s+kB} $status -> kb]} {
    return 0
  }
  return [expr {$kb / 1024}]
}

# Check the inputs
foreach name {DROP_LEFS DROP_MODEL DROP_RC DROP_VOLTS DROP_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set model $::env(DROP_MODEL)
set volts $::env(DROP_VOLTS)
foreach file [concat $::env(DROP_LEFS) $::env(DROP_RC) [list $model/model.def $model/power.tsv]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
set start [clock seconds]

# Read the model
foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
read_def $model/model.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "drop: read [llength [$block getInsts]] instances in [expr {[clock seconds] - $start}] s, peak [peak_mb] MB"

# Set each layer's resistance from the platform's values per micron
# The platform's values are in kohm, the Liberty unit. M8 and M9 get M7's
# sheet resistance, because the platform gives them none.
set handle [open $::env(DROP_RC)]
set rc [read $handle]
close $handle
array set ohms {}
foreach {-> kind name value} [regexp -all -inline -line {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    fail "$::env(DROP_RC) names no layer $name"
  }
  if {$kind eq "layer"} {
    set ohms($name) [expr {1e3 * $value * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  } else {
    set ohms($name) [expr {1e3 * $value}]
  }
}
foreach name {M8 M9} {
  if {![info exists ohms($name)]} {
    set ohms($name) $ohms(M7)
  }
}

# Compare with the sign-off values, ohm per square or per cut
array set expected {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set line "drop: resistances"
foreach name [lsort -dictionary [array names expected]] {
  if {![info exists ohms($name)]} {
    fail "no resistance of $name in $::env(DROP_RC)"
  }
  if {abs($ohms($name) - $expected($name)) > 0.01 * $expected($name)} {
    fail [format "%s takes %.4f ohm against sign-off's %.4f" $name $ohms($name) $expected($name)]
  }
  [$tech findLayer $name] setResistance $ohms($name)
  append line [format " %s %.3f" $name $ohms($name)]
}
puts "$line ohm, each within 1% of sign-off's"

# Load each instance with its power
set handle [open $model/power.tsv]
set count 0
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name watts
  set power($name) $watts
}
close $handle
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "IR_PROBE"} {
    continue
  }
  if {![info exists power($name)]} {
    fail "instance $name has no power in $model/power.tsv"
  }
  if {$power($name) > 0.0} {
    set_pdnsim_inst_power -inst $name -power $power($name)
    set total [expr {$total + $power($name)}]
    incr count
  }
}
puts [format "drop: %d instances draw %.3f mW, %d s so far, peak %d MB" $count [expr {1e3 * $total}] \
  [expr {[clock seconds] - $start}] [peak_mb]]

# Analyse each rail from its feed points
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set out [open $model/drop.txt w]
foreach net $::env(DROP_NETS) {
  set begin [clock seconds]
  if {[catch {check_power_grid -net $net -dont_require_terminals}]} {
    fail "the $net grid is not connected, see the warnings above"
  }
  sta::redirect_string_begin
  analyze_power_grid -net $net -vsrc $model/$net.vsrc -voltage_file $model/$net.voltage.csv
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report -> worst]} {
    fail "no worst-case drop in the report of $net"
  }
  set seconds [expr {[clock seconds] - $begin}]
  puts [format "drop: %s worst %.3f mV (%.3f%%), %d s, peak %d MB" $net [expr {1e3 * $worst}] \
    [expr {100.0 * $worst / $volts}] $seconds [peak_mb]]
  puts $out "$net [expr {1e3 * $worst}] $seconds [peak_mb]"
}
close $out
puts "drop: figures in $model/drop.txt after [expr {[clock seconds] - $start}] s"
