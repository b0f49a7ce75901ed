# Top clock gate balance on the routed tree

# The clock gates' tap and each region's own tree come out up to 60 ps apart
# once routed, which the tree builder's estimates do not show. Each region
# whose earliest register is clocked before BALANCE_EARLIEST ps at the slow
# corner gets buffers of about BALANCE_STEP ps each in front of its gate.
set earliest_target $::env(BALANCE_EARLIEST)
set step $::env(BALANCE_STEP)
set buffer_master $::env(BALANCE_BUFFER)
set block [ord::get_db_block]

# List the registers behind a gate, through the tree's buffers
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match CKINV* $master]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Find the top's own clock gates on the clock, leaving out the lane gates
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[lsearch -exact [get_property $clocks full_name] $::env(BALANCE_CLOCK)] < 0} {
    continue
  }
  set sinks [gate_sinks $inst]
  set lane_gate 0
  foreach sink $sinks {
    if {[string match u_lane*/clk_core $sink]} {
      set lane_gate 1
    }
  }
  if {!$lane_gate && [llength $sinks]} {
    lappend gates [list $inst $sinks]
  }
}

# Delay each early region's gate
set added 0
foreach entry $gates {
  lassign $entry gate sinks
  set arrivals {}
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 960 "balance: no clock arrival behind [$gate getName]"
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set count [expr {int(ceil(($earliest_target - $early) / $step))}]
  if {$count <= 0} {
    continue
  }
  set pin [get_pins "[$gate getName]/CLK"]
  lassign [$gate getLocation] x y
  for {set index 1} {$index <= $count} {incr index} {
    insert_buffer -buffer_cell $buffer_master -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name "[$gate getName]_balance$index" -net_name "[$gate getName]_balance$index"
  }
  incr added $count
  puts [format "balance: %s earliest %.1f ps, %d buffers" [$gate getName] $early $count]
}
puts "balance: $added buffers in front of [llength $gates] clock gates"

# Clock the named port registers one tree level up
# The reset synchronizer's output stage hangs on the ungated registers' tap,
# which is delayed to the lanes' sinks, and came out 50 ps after the port
# registers' mean at TT and 56 ps at FF (run top-signoff-2). It moves beside
# the driver of the net in front of its leaf buffer and joins that net, where
# the net's slew is still sharp.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set wanted 0
  foreach pattern $::env(BALANCE_EARLY_SINKS) {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf_driver [[$clock_pin getNet] getFirstOutput]
  if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    utl::error FLW 961 "balance: $name is not clocked by a tree buffer"
  }
  set leaf_inst [$leaf_driver getInst]
  set upper_net [[$leaf_inst findITerm A] getNet]
  set upper_inst [[$upper_net getFirstOutput] getInst]
  $clock_pin disconnect
  $clock_pin connect $upper_net
  lassign [$upper_inst getLocation] x y
  $inst setLocation $x $y
  incr moved
  puts "balance: $name moved from [$leaf_inst getName] to [$upper_net getName] beside [$upper_inst getName]"
}
if {$moved == 0} {
  utl::error FLW 962 "balance: no register matches $::env(BALANCE_EARLY_SINKS)"
}
