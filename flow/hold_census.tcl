# Hold buffer census of a routed top

# Each hold buffer is classed by the endpoint that it serves, and the served
# endpoints are timed with the buffers in and out, both on wires estimated
# from the placement.

set started [clock seconds]
set tag "hold census"

# Print a failure and stop
proc stop {text} {
  puts "hold census: FAIL $text"
  exit 1
}

# Read a setting, with a default where one is given
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop "$name is not given"
}

set db_path [setting HOLD_DB]
if {![file exists $db_path]} {
  stop "no database $db_path"
}
set margin [setting HOLD_MARGIN 15]
set timed [expr {[setting HOLD_TIMING 1] != 0}]
set mode [setting SIGNOFF_MODE layout]

# Read both corners and the database
define_corners slow fast
foreach lib [setting HOLD_SLOW_LIBS] {
  read_liberty -corner slow $lib
}
foreach lib [setting HOLD_FAST_LIBS] {
  read_liberty -corner fast $lib
}
read_db $db_path
set block [ord::get_db_block]
source [setting HOLD_RC]
estimate_parasitics -placement

# Read the constraints after the tree, with propagated clocks
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]
set_propagated_clock [all_clocks]
puts "$tag: read $db_path, mode $mode, margin $margin ps"

# ---------------------------------------------------------------------------
# Structure

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_bufinv {inst} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [master_name $inst]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL)} [master_name $inst]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Name a pin as inst/pin, or a port by its name
proc pin_label {kind object} {
  if {$kind eq "port"} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Find the driver of a net: {iterm OBJ}, {port OBJ} or {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# Follow a buffer's output forward through buffers and inverters to the
# pins that are no buffer's or inverter's
proc trace_endpoints {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set out [output_iterm $current]
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_bufinv [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend found [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

# Follow a buffer's input backward through buffers and inverters to the first
# other driver
proc trace_startpoint {inst} {
  for {set step 0} {$step < 200} {incr step} {
    set in [input_iterm $inst]
    if {$in eq "" || [$in getNet] eq "NULL"} {
      return {}
    }
    set driver [net_driver [$in getNet]]
    if {![llength $driver]} {
      return {}
    }
    lassign $driver kind object
    if {$kind eq "port" || ![is_bufinv [$object getInst]]} {
      return $driver
    }
    set inst [$object getInst]
  }
  return {}
}

# Name the clock region of a register: the clock gate or gate copy that its
# clock pin hangs on, or the clock port where no gate is between
array set region_of_net {}
proc clock_region {inst} {
  global region_of_net
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_pin $iterm
      break
    }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    return "no clock"
  }
  set net [$clock_pin getNet]
  set start [$net getName]
  if {[info exists region_of_net($start)]} {
    return $region_of_net($start)
  }
  set region "no clock"
  for {set step 0} {$step < 200} {incr step} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      break
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      set region "[$object getName] ungated"
      break
    }
    set gate [$object getInst]
    if {[string match ICG* [master_name $gate]]} {
      set region [$gate getName]
      break
    }
    set in [input_iterm $gate]
    if {![is_bufinv $gate] || $in eq "" || [$in getNet] eq "NULL"} {
      set region "other [$gate getName]"
      break
    }
    set net [$in getNet]
  }
  set region_of_net($start) $region
  return $region
}

# Name a lane input's class by its port prefix
proc lane_class {pin_name} {
  foreach prefix {ray_ l2_rsp_ cfg_ inval_ bist_ scan_in} {
    if {[string match $prefix* $pin_name]} {
      return "lane input $prefix"
    }
  }
  return "lane input other"
}

# Name a top input port's group
proc port_group {name} {
  foreach prefix {s_ray_ m_refill_r m_refill_ar m_hit_tready bist_start scan_in scan_en test_mode} {
    if {[string match $prefix* $name]} {
      return $prefix
    }
  }
  return other
}

# ---------------------------------------------------------------------------
# Trace every hold buffer

set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds $inst
  }
}
puts "$tag: [llength $holds] hold buffers"

# Give a timer's pin name as the database writes it, brackets in instance
# names escaped
proc db_name {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return $name
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  if {[string first "\\" $inst] < 0} {
    set inst [string map {\[ \\\[ \] \\\]} $inst]
  }
  return "$inst[string range $name $slash end]"
}

# Find the pin of a timer's pin name in the database: {iterm OBJ} or {port OBJ}
proc db_pin {name} {
  global block
  set name [db_name $name]
  set slash [string last / $name]
  if {$slash < 0} {
    return [list port [$block findBTerm $name]]
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return {}
  }
  return [list iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]]
}

# Follow a logic pin on to the endpoint of the worst hold path through it,
# since the buffer in front of a gate serves the paths beyond the gate
# A pin that no hold path passes stays as it is.
array set past_logic_of {}
proc past_logic {end} {
  global past_logic_of
  lassign $end kind object
  if {$kind eq "port"} {
    return $end
  }
  set inst [$object getInst]
  if {[is_register $inst] || [[$inst getMaster] isBlock] || [string match ICG* [master_name $inst]]} {
    return $end
  }
  set label [pin_label $kind $object]
  if {[info exists past_logic_of($label)]} {
    return $past_logic_of($label)
  }
  set result $end
  set worst ""
  foreach path [find_timing_paths -through [sta::find_pin $label] -path_delay min -scenes fast \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set found [db_pin [get_full_name [$path pin]]]
      if {[llength $found] && [lindex $found 1] ne "NULL"} {
        set worst $slack
        set result $found
      }
    }
  }
  set past_logic_of($label) $result
  return $result
}

# Find a pin by its database name for the timer
proc sta_pin {label} {
  set pin [sta::find_pin $label]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [lindex [get_ports -quiet $label] 0]
  }
  return $pin
}

# Find the worst hold path through a buffer at the fast corner:
# {endpoint startpoint}, database names, or {} where none passes
proc served_path {inst} {
  set out [output_iterm $inst]
  set pin [sta_pin [pin_label iterm $out]]
  set result {}
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay min -scenes fast \
      -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
      set result [list [db_name [get_full_name [$path pin]]] [db_name [get_full_name [$path startpoint]]]]
    }
  }
  return $result
}

# Name the launch of a path from its startpoint: {port NAME}, {register
# INST}, {block INST} or {logic INST}
proc launch_of {start} {
  lassign $start kind object
  if {$kind eq "port"} {
    return [list port [$object getName]]
  }
  set inst [$object getInst]
  if {[is_register $inst]} {
    return [list register $inst]
  }
  if {[[$inst getMaster] isBlock]} {
    return [list block $inst]
  }
  return [list logic $inst]
}

# Name the class of an endpoint pin and the launch of its path
proc classify {end launch} {
  lassign $end kind object
  if {$kind eq "port"} {
    return "top output port"
  }
  set inst [$object getInst]
  set pin_name [[$object getMTerm] getName]
  set master [master_name $inst]
  if {[[$inst getMaster] isBlock]} {
    if {[string match fakeram* $master]} {
      return "SRAM input"
    }
    if {[string match scan_in* $pin_name] && [lindex $launch 0] eq "register"} {
      return "shift: top flop to lane scan_in"
    }
    return [lane_class $pin_name]
  }
  if {[string match ICG* $master]} {
    return "other: clock gate enable"
  }
  if {![is_register $inst]} {
    return "other: logic pin"
  }
  if {$pin_name eq "SI" || [string match scan_lockup_* [$inst getName]]} {
    return "shift: scan neighbour SI"
  }
  if {$pin_name eq "SE"} {
    return "other: scan enable pin"
  }
  switch [lindex $launch 0] {
    port {
      return "top input port [port_group [lindex $launch 1]]"
    }
    register {
      if {[clock_region [lindex $launch 1]] ne [clock_region $inst]} {
        return "between regions"
      }
      return "other: same region"
    }
    block {
      if {[string match fakeram* [master_name [lindex $launch 1]]]} {
        return "other: SRAM output to flop"
      }
      return "other: lane output to flop"
    }
  }
  return "other: logic to flop"
}

# Trace each buffer and find the path it serves
# The class goes by the worst hold path through the buffer, with the
# structural trace where no timed path passes it.
set untraced {}
set off_trace 0
set buffer_class [dict create]
set buffer_end [dict create]
set buffer_pair [dict create]
set endpoint_buffers [dict create]
set end_objects [dict create]
set structural_ends 0
foreach inst $holds {
  set name [$inst getName]
  set ends [lmap end [trace_endpoints $inst] { past_logic $end }]
  set start [trace_startpoint $inst]
  if {![llength $ends] || ![llength $start]} {
    lappend untraced $name
    continue
  }
  set labels [lmap end $ends { pin_label {*}$end }]
  incr structural_ends [llength $labels]
  set end [lindex $ends 0]
  set served [served_path $inst]
  if {[llength $served]} {
    lassign $served end_label start_label
    set found [db_pin $end_label]
    if {[llength $found] && [lindex $found 1] ne "NULL"} {
      set end $found
    }
    if {[pin_label {*}$end] ni $labels} {
      incr off_trace
    }
    set found [db_pin $start_label]
    if {[llength $found] && [lindex $found 1] ne "NULL"} {
      set start $found
    }
  }
  set label [pin_label {*}$end]
  set launch [launch_of $start]
  set class [classify $end $launch]
  dict set buffer_class $name $class
  dict set buffer_end $name $label
  dict lappend endpoint_buffers $label $name
  dict set end_objects $label $end
  if {$class eq "between regions"} {
    dict set buffer_pair $name "[clock_region [lindex $launch 1]] -> [clock_region [[lindex $end 1] getInst]]"
  }
}
puts "$tag: [dict size $end_objects] endpoints served, $structural_ends pins reached by tracing,\
$off_trace buffers whose worst path ends off their traced pins"

# Give each endpoint the class of most of its buffers
set endpoint_class [dict create]
dict for {label buffers} $endpoint_buffers {
  set votes [dict create]
  foreach name $buffers {
    dict incr votes [dict get $buffer_class $name]
  }
  dict set endpoint_class $label [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}
# ---------------------------------------------------------------------------
# Census tables

set class_order {
  "SRAM input"
  "lane input ray_" "lane input l2_rsp_" "lane input cfg_" "lane input inval_"
  "lane input bist_" "lane input scan_in" "lane input other"
  "top input port s_ray_" "top input port m_refill_r" "top input port m_refill_ar"
  "top input port m_hit_tready" "top input port bist_start" "top input port scan_in"
  "top input port scan_en" "top input port test_mode" "top input port other"
  "top output port"
  "shift: scan neighbour SI" "shift: top flop to lane scan_in"
  "between regions"
  "other: same region" "other: lane output to flop" "other: SRAM output to flop"
  "other: logic to flop" "other: clock gate enable" "other: scan enable pin" "other: logic pin"
}
set buffer_count [dict create]
set endpoint_count [dict create]
dict for {name class} $buffer_class {
  dict incr buffer_count $class
}
dict for {label class} $endpoint_class {
  dict incr endpoint_count $class
}
foreach class [dict keys $buffer_count] {
  if {$class ni $class_order} {
    lappend class_order $class
  }
}

puts "census\tclass\tbuffers\tendpoints"
set total 0
foreach class $class_order {
  if {![dict exists $buffer_count $class]} {
    continue
  }
  set ends [expr {[dict exists $endpoint_count $class] ? [dict get $endpoint_count $class] : 0}]
  puts "census\t$class\t[dict get $buffer_count $class]\t$ends"
  incr total [dict get $buffer_count $class]
}
puts "census\ttotal\t$total\t[dict size $endpoint_class]"

# Pairs of regions behind the buffers between regions
set pair_count [dict create]
dict for {name pair} $buffer_pair {
  dict incr pair_count $pair
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $pair_count]
puts "pairs\tlaunch region -> capture region\tbuffers"
foreach {pair count} [lrange $ranked 0 39] {
  puts "pairs\t$pair\t$count"
}
puts "pairs\t([expr {[llength $ranked] / 2}] pairs in all)"

# Buffers per endpoint: how deep the chains are
set depth [dict create]
dict for {label buffers} $endpoint_buffers {
  dict incr depth [llength $buffers]
}
puts "depth\tbuffers per endpoint\tendpoints"
foreach count [lsort -integer [dict keys $depth]] {
  puts "depth\t$count\t[dict get $depth $count]"
}

# ---------------------------------------------------------------------------
# Hold timing with the buffers out and in

# Time the worst hold path to each endpoint at a corner:
# label -> {slack skew hold start}, in ps
# The skew is the clock's share of the hold check, capture less launch
# arrival, less the reconvergence credit, plus the uncertainty, as the timer
# counts it. A port launches at its own arrival, the referenced register's
# clock and the input delay.
proc time_endpoints {pins corner} {
  set result [dict create]
  set ends [find_timing_paths -to $pins -path_delay min -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set label [db_name [get_full_name [$end pin]]]
    if {[dict exists $result $label]} {
      continue
    }
    set skew [expr {-[$end clk_skew]}]
    set start [$end startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      set skew [expr {$skew - [[lindex [$end points] 0] arrival]}]
    }
    dict set result $label [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui $skew] \
      [sta::time_sta_ui [$end margin]] [db_name [get_full_name $start]]]
  }
  return $result
}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc format_ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Print one row a class for a corner: endpoints and their buffers failing
# with the buffers out, the worst slack out and in, and the median skew and
# library hold time with the buffers out
proc print_need {mode corner out in} {
  global endpoint_class class_order margin endpoint_buffers
  foreach class $class_order {
    set ends 0
    set untimed 0
    set out_fail 0
    set out_margin 0
    set out_buffers 0
    set in_fail 0
    set in_margin 0
    set out_worst ""
    set in_worst ""
    set skews {}
    set holds {}
    dict for {label end_class} $endpoint_class {
      if {$end_class ne $class} {
        continue
      }
      incr ends
      if {![dict exists $out $label] || ![dict exists $in $label]} {
        incr untimed
        continue
      }
      lassign [dict get $out $label] slack skew hold
      lappend skews $skew
      lappend holds $hold
      if {$slack < 0} {
        incr out_fail
      }
      if {$slack < $margin} {
        incr out_margin
        incr out_buffers [llength [dict get $endpoint_buffers $label]]
      }
      if {$out_worst eq "" || $slack < $out_worst} {
        set out_worst $slack
      }
      set slack [lindex [dict get $in $label] 0]
      if {$slack < 0} {
        incr in_fail
      }
      if {$slack < $margin} {
        incr in_margin
      }
      if {$in_worst eq "" || $slack < $in_worst} {
        set in_worst $slack
      }
    }
    if {$ends} {
      puts [join [list need $mode $corner $class $ends $untimed $out_fail $out_margin $out_buffers \
        [format_ps $out_worst] $in_fail $in_margin [format_ps $in_worst] \
        [format_ps [median $skews]] [format_ps [median $holds]]] "\t"]
    }
  }
}

if {!$timed} {
  puts "$tag: timing skipped (HOLD_TIMING=0)"
} else {
  # Time with the buffers in
  set end_pins [lmap label [dict keys $end_objects] { sta_pin $label }]
  set in_slow [time_endpoints $end_pins slow]
  set in_fast [time_endpoints $end_pins fast]

  # Take the buffers out, in memory only, and time again
  set names [lmap inst $holds { $inst getName }]
  remove_buffers [get_cells $names]
  set left [llength [lmap name $names { if {[$block findInst $name] eq "NULL"} continue; set name }]]
  if {$left} {
    stop "$left hold buffers were not removed"
  }
  estimate_parasitics -placement
  set end_pins [lmap label [dict keys $end_objects] { sta_pin $label }]
  set out_slow [time_endpoints $end_pins slow]
  set out_fast [time_endpoints $end_pins fast]
  puts "$tag: timed [llength $end_pins] endpoints with the [llength $names] hold buffers in and out"

  # Print the need of each class at both corners
  puts [join {need mode corner class endpoints untimed out<0 out<margin buffers_at_out<margin \
    out_worst in<0 in<margin in_worst skew_median libhold_median} "\t"]
  print_need $mode slow $out_slow $in_slow
  print_need $mode fast $out_fast $in_fast

  # Print the worst two endpoints of each class with the buffers out at the
  # fast corner
  puts [join {example mode class endpoint buffers launch slow_out fast_out fast_in fast_skew fast_libhold} "\t"]
  foreach class $class_order {
    set rows {}
    dict for {label end_class} $endpoint_class {
      if {$end_class eq $class && [dict exists $out_fast $label]} {
        lappend rows [list $label [lindex [dict get $out_fast $label] 0]]
      }
    }
    foreach row [lrange [lsort -real -index 1 $rows] 0 1] {
      set label [lindex $row 0]
      lassign [dict get $out_fast $label] slack skew hold start
      set slow [expr {[dict exists $out_slow $label] ? [lindex [dict get $out_slow $label] 0] : ""}]
      set fast_in [expr {[dict exists $in_fast $label] ? [lindex [dict get $in_fast $label] 0] : ""}]
      puts [join [list example $mode $class $label [llength [dict get $endpoint_buffers $label]] $start \
        [format_ps $slow] [format_ps $slack] [format_ps $fast_in] [format_ps $skew] [format_ps $hold]] "\t"]
    }
  }

  # Write one line per endpoint and corner, where asked
  if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
    set channel [open $::env(HOLD_ENDPOINTS) w]
    puts $channel [join {mode corner class endpoint buffers out_slack out_skew out_libhold out_launch in_slack} "\t"]
    dict for {label class} $endpoint_class {
      foreach corner {slow fast} out [list $out_slow $out_fast] in [list $in_slow $in_fast] {
        set values [expr {[dict exists $out $label] ? [dict get $out $label] : {- - - -}}]
        set in_slack [expr {[dict exists $in $label] ? [lindex [dict get $in $label] 0] : "-"}]
        puts $channel [join [list $mode $corner $class $label [llength [dict get $endpoint_buffers $label]] \
          {*}$values $in_slack] "\t"]
      }
    }
    close $channel
    puts "$tag: endpoints written to $::env(HOLD_ENDPOINTS)"
  }
}

# ---------------------------------------------------------------------------
# Verdict

set elapsed [expr {[clock seconds] - $started}]
if {[llength $untraced]} {
  puts "$tag: FAIL [llength $untraced] hold buffers not traced, first [lrange $untraced 0 4]"
  exit 1
}
if {[dict size $buffer_class] != [llength $holds]} {
  puts "$tag: FAIL [expr {[llength $holds] - [dict size $buffer_class]}] hold buffers not classified"
  exit 1
}
puts "$tag: PASS [llength $holds] hold buffers traced and classified, mode $mode, in $elapsed s"
