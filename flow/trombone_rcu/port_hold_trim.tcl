# Hold delay trim on input port paths

# Hold repair in the flow leaves more delay on the input ports' paths than
# either corner needs: s_ray_tdata[199] kept 80 ps of hold slack at FF and
# 177 ps at SS on top-route-6, and six hold buffers in a row cost it its setup
# margin against the whole cluster's mean clock arrival. Each input port in
# TRIM_PORTS follows its chain of single-load buffers to the first fork. The
# chain's hold buffers are removed one at a time while the hold slack at the
# fork, less the buffer's fast delay, stays at TRIM_HOLD_MARGIN ps or more.
set trim_margin $::env(TRIM_HOLD_MARGIN)

# List the hold buffers that follow a port, and the pins at the first fork
proc hold_chain {port} {
  set chain {}
  set net [get_nets -of_objects $port]
  for {set step 0} {$step < 64} {incr step} {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects $loads]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    if {[string match hold* [get_full_name $cell]]} {
      lappend chain $cell
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  }
  return [list $chain $loads]
}

# Give the worst hold slack over a list of pins
proc hold_slack {pins} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    utl::error FLW 963 "trim: no hold slack at [get_full_name [lindex $pins 0]]"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Give the fast delay of a buffer, input pin to output pin
proc buffer_delay {cell} {
  set input [get_pins -of_objects $cell -filter "direction==input"]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
  }
  return [tcl::mathfunc::max {*}$delays]
}

# Remove hold buffers port by port within each fork's slack
# A buffer is removed only while its fast delay fits the slack that is left,
# and the slack is read again after each removal. The name list holds one
# buffer at a time, since an empty list strips every buffer.
set trimmed 0
set trimmed_ports 0
foreach port [get_ports $::env(TRIM_PORTS)] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  lassign [hold_chain $port] chain fork
  if {![llength $chain] || ![llength $fork]} {
    continue
  }
  set slack_before [hold_slack $fork]
  set removed 0
  foreach cell $chain {
    set name [get_full_name $cell]
    if {[hold_slack $fork] - [buffer_delay $cell] < $trim_margin} {
      continue
    }
    remove_buffers $cell
    if {[llength [get_cells -quiet $name]]} {
      utl::error FLW 964 "trim: $name was not removed"
    }
    incr removed
  }
  if {!$removed} {
    continue
  }
  incr trimmed $removed
  incr trimmed_ports
  puts [format "trim: %s hold slack %.1f ps, now %.1f ps, %d of %d hold buffers removed" \
    [get_full_name $port] $slack_before [hold_slack $fork] $removed [llength $chain]]
}
puts "trim: $trimmed hold buffers removed on $trimmed_ports input ports"

# List the hold buffers in a row in front of a register's data pin
proc hold_tail {pin} {
  set tail {}
  set current $pin
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $current]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] != 1} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]] || ![string match hold* [get_full_name $cell]]} {
      break
    }
    lappend tail $cell
    set current [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $tail
}

# Remove hold buffers in front of the input registers in TRIM_REGISTERS
# The data pin's hold slack covers every path into it, the register's own
# feedback included.
set tail_trimmed 0
set tail_registers 0
foreach register [get_cells -quiet $::env(TRIM_REGISTERS)] {
  set data_pin [get_pins -quiet -of_objects $register -filter "direction==input && name==D"]
  if {[llength $data_pin] != 1} {
    continue
  }
  set removed 0
  foreach cell [hold_tail $data_pin] {
    set name [get_full_name $cell]
    if {[hold_slack $data_pin] - [buffer_delay $cell] < $trim_margin} {
      continue
    }
    remove_buffers $cell
    if {[llength [get_cells -quiet $name]]} {
      utl::error FLW 966 "trim: $name was not removed"
    }
    incr removed
  }
  if {$removed} {
    incr tail_trimmed $removed
    incr tail_registers
  }
}
puts "trim: $tail_trimmed hold buffers removed in front of $tail_registers registers"
report_worst_slack -min -digits 1
