# Top clock gate balance on the routed tree

# The clock gates' tap and each region's own tree come out up to 60 ps apart
# once routed, which the tree builder's estimates do not show. Each region
# whose earliest register is clocked before BALANCE_EARLIEST ps at the slow
# corner gets buffers of about BALANCE_STEP ps each in front of its gate. The
# SRAMs, which are clocked early on purpose, do not count.
set earliest_target $::env(BALANCE_EARLIEST)
set lane_target $::env(BALANCE_LANE_EARLIEST)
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

# Name a new cell or net after another without the brackets of a generate
# index, which the extracted SPEF would not escape
proc plain_name {name} {
  return [string map {"\\\[" _ "\\\]" _ "\[" _ "\]" _} $name]
}

# Tell whether a register's output reaches a lane's input pin through
# buffers and inverters alone
proc drives_lane {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[$master getName] eq "rcu_lane"} {
          return 1
        }
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          set output [[$load getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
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
  set registers 0
  foreach sink $sinks {
    if {[string match fakeram* [get_property [get_cells -of_objects [get_pins $sink]] ref_name]]} {
      continue
    }
    incr registers
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {$registers == 0} {
    continue
  }
  if {![llength $arrivals]} {
    utl::error FLW 960 "balance: no clock arrival behind [$gate getName]"
  }
  set early [tcl::mathfunc::min {*}$arrivals]

  # Registers that drive lane inputs must launch later, since the lanes'
  # input hold times count the lanes' own trees
  set target $earliest_target
  foreach sink $sinks {
    set inst [$block findInst [string range $sink 0 [expr {[string last / $sink] - 1}]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [drives_lane $inst]} {
      set target $lane_target
      break
    }
  }
  set count [expr {int(ceil(($target - $early) / $step))}]
  if {$count <= 0} {
    continue
  }
  set pin [get_pins "[$gate getName]/CLK"]
  lassign [$gate getLocation] x y
  for {set index 1} {$index <= $count} {incr index} {
    insert_buffer -buffer_cell $buffer_master -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name "[plain_name [$gate getName]]_balance$index" -net_name "[plain_name [$gate getName]]_balance$index"
  }
  incr added $count
  puts [format "balance: %s earliest %.1f ps, target %s ps, %d buffers" [$gate getName] $early $target $count]
}
puts "balance: $added buffers in front of [llength $gates] clock gates"
