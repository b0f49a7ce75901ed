# Hold delay trim on input port paths

# Hold repair in the flow leaves more delay on the input ports' paths than
# either corner needs: s_ray_tdata[199] kept 80 ps of hold slack at FF and
# 177 ps at SS on top-route-6, and six hold buffers in a row cost it its setup
# margin against the whole cluster's mean clock arrival. Each input port in
# TRIM_PORTS follows its chain of single-load buffers to the first fork. The
# chain's hold buffers are removed one at a time while the hold slack at the
# fork, less the buffer's fast delay, stays at TRIM_HOLD_MARGIN ps or more.
set ::trim_margin $::env(TRIM_HOLD_MARGIN)

# Find each clock's reference register as sign-off chooses it at the fast corner
# Sign-off times the fast corner in a session of its own and counts the input
# budgets from the register nearest that corner's mean clock arrival, while
# this session keeps the register that the SDC named after the tree. The
# margin of each clock's ports grows by the amount that sign-off's reference
# comes earlier.
source /opt/signoff/sdc.tcl
array set ::port_clock {}
array set ::session_reference {}
set handle [open $::env(ECO_SDC)]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
      $line -> clock reference port]} {
    set ::port_clock($port) $clock
    set ::session_reference($clock) $reference
  }
}
close $handle
array set ::clock_margin {}
set ::clock_tree_built 1
foreach clock [array names ::session_reference] {
  # Collect each register's fast arrival in ps, from either form of the helper
  set arrivals {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    set found [::clock_arrival::sinks $clock]
    if {[dict exists $found fast]} {
      dict for {pin time} [dict get $found fast] {
        dict set arrivals [get_full_name $pin] $time
      }
    }
  } else {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      if {[dict exists $corners fast]} {
        dict set arrivals [sta::get_full_name $pin] [expr {1e12 * [dict get $corners fast]}]
      }
    }
  }
  if {![dict size $arrivals]} {
    utl::error FLW 967 "trim: no fast clock arrival of $clock"
  }
  if {![dict exists $arrivals $::session_reference($clock)]} {
    utl::error FLW 968 "trim: the reference register $::session_reference($clock) of $clock has no clock arrival"
  }

  # Pick the register nearest the fast mean, as sign-off does
  set fast_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best ""
  dict for {pin time} $arrivals {
    if {$best eq "" || abs($time - $fast_mean) < $best_offset} {
      set best $pin
      set best_offset [expr {abs($time - $fast_mean)}]
    }
  }
  set earlier [expr {[dict get $arrivals $::session_reference($clock)] - [dict get $arrivals $best]}]
  set ::clock_margin($clock) [expr {$::trim_margin + max(0.0, $earlier)}]
  puts [format "trim: %s reference %s, sign-off's at the fast corner %s is %.1f ps earlier, margin %.1f ps" \
    $clock $::session_reference($clock) $best $earlier $::clock_margin($clock)]
}

# Estimate the merged nets without wire resistance
# A net that a removal leaves unrouted is estimated at the platform's mean
# signal RC, but the router takes long port nets to the upper layers, where
# they are several times faster. On top-route-7 the trim read 57 ps of hold
# slack on s_ray_tdata[200] where the routed layout had 4.5 ps. Without wire
# resistance the estimate never overstates a merged net's delay.
set_wire_rc -signal -resistance 1e-9 -capacitance 1.73323E-01

# Give a port's margin, the largest where the port has no referenced delay
proc port_margin {port} {
  global port_clock clock_margin trim_margin
  if {[info exists port_clock($port)] && [info exists clock_margin($port_clock($port))]} {
    return $clock_margin($port_clock($port))
  }
  set margins [list $trim_margin]
  foreach clock [array names clock_margin] {
    lappend margins $clock_margin($clock)
  }
  return [tcl::mathfunc::max {*}$margins]
}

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
  set margin [port_margin [get_full_name $port]]
  set removed 0
  foreach cell $chain {
    set name [get_full_name $cell]
    if {[hold_slack $fork] - [buffer_delay $cell] < $margin} {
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
# feedback included, so the largest port margin holds there.
set register_margin [port_margin ""]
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
    if {[hold_slack $data_pin] - [buffer_delay $cell] < $register_margin} {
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

# Restore the platform's wire estimates
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
