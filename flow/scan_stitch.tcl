# Scan chain stitching by place

# The scan flops are shared out into SCAN_CHAINS chains by x, west to east, so
# that each chain stays near its own scan_in and scan_out pins. Inside a chain
# the order snakes through columns SCAN_COLUMN um wide. A chain may end in a
# hardened block: SCAN_BLOCK_PINS names, for each chain, the block's scan input
# and the scan output that then drives the chain's scan_out port.
#
# Where a chain passes from clk_noc flops to clk_core flops, a lockup latch on
# the clk_noc side holds the data for half a shift cycle, so the skew between
# the two trees cannot break hold. Every chain that runs into a block ends its
# top segment on a clk_core flop, since the block's scan input is timed
# against clk_core alone. With SCAN_GATE_GROUPS set to 1, a chain also takes
# the flops behind each clock gate together, and a lockup latch stands
# wherever it passes from one gate's flops to another's: the gates' trees are
# balanced at the slow corner only, and a chain that hops between them needed
# several hold buffers at each hop (run top-cells-2).

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set column [expr {[info exists ::env(SCAN_COLUMN)] ? $::env(SCAN_COLUMN) : 10.0}]
set column_dbu [expr {round($column * [$block getDbUnitsPerMicron])}]

# Find the net of a port, or of an instance pin, making one if it has none
proc stitch_net {block object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $object connect $net
  }
  return $net
}

# Free a port or pin from the net that RTL tied it to, removing the tie cell
proc stitch_release {object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    return
  }
  $object disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Trace a clock net back through gates and buffers to its port
proc stitch_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 903 "scan stitch: no clock port behind net [$net getName]"
}

# Name the clock gate in front of a clock net, or the port for an ungated one
proc stitch_clock_gate {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return [stitch_clock_root $net]
}

# Collect the scan flops with their places, clk_noc flops first in each chain
# Each flop's group is its clock, and with SCAN_GATE_GROUPS its clock gate too.
set gate_groups [expr {[info exists ::env(SCAN_GATE_GROUPS)] && $::env(SCAN_GATE_GROUPS)}]
set flops {}
set noc_count 0
set group_names {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [stitch_clock_root $clock_net]
  set domain [expr {$clock eq "clk_noc" ? 0 : 1}]
  incr noc_count [expr {1 - $domain}]
  set group [expr {$gate_groups ? "$domain [stitch_clock_gate $clock_net]" : $domain}]
  lappend group_names $group
  lappend flops [list $inst $x $y $domain $group]
}
set group_names [lsort -unique $group_names]
puts "scan stitch: [llength $flops] scan flops, $noc_count of them on clk_noc, in [llength $group_names] clock groups"
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
if {[llength $flops] < $chain_count} {
  utl::error FLW 902 "scan stitch: [llength $flops] scan flops for $chain_count chains"
}

# Share them out by x
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Order them in snaking columns
  set ranked {}
  foreach flop $members {
    lassign $flop inst x y domain group
    set band [expr {$x / $column_dbu}]
    set along [expr {$band % 2 ? -$y : $y}]
    lappend ranked [list [lsearch -exact $group_names $group] $band $along $inst $domain]
  }
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]

  # Link scan_in, the flops and the end of the chain
  set head [$block findBTerm "scan_in\[$chain\]"]
  set previous [stitch_net $block $head "scan_in\[$chain\]"]
  set previous_domain -1
  set previous_group -1
  set previous_inst NULL
  set lockups 0
  foreach entry $ranked {
    lassign $entry group band along inst domain

    # Put a lockup latch where the chain changes clock or clock gate
    if {$previous_group >= 0 && $group != $previous_group} {
      set lockup [odb::dbInst_create $block $lockup_master [expr {$lockups ? "scan_lockup_${chain}_$lockups" : "scan_lockup_$chain"}]]
      incr lockups
      $lockup setLocation {*}[$previous_inst getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous
      set previous [stitch_net $block [$lockup findITerm Q] "[$lockup getName]_q"]
      puts "scan stitch: chain $chain has a lockup latch after [$previous_inst getName]"
    }

    [$inst findITerm SI] connect $previous
    set previous [stitch_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    set previous_domain $domain
    set previous_group $group
    set previous_inst $inst
  }
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {[info exists ::env(SCAN_BLOCK_PINS)] && $::env(SCAN_BLOCK_PINS) ne ""} {
    if {$previous_domain != 1} {
      utl::error FLW 904 "scan stitch: chain $chain reaches its block from a clk_noc flop"
    }
    lassign [lindex $::env(SCAN_BLOCK_PINS) $chain] block_in block_out
    lassign [split $block_in /] inst_name pin_name
    set entry [[$block findInst $inst_name] findITerm $pin_name]
    stitch_release $entry
    $entry connect $previous
    lassign [split $block_out /] inst_name pin_name
    set exit [[$block findInst $inst_name] findITerm $pin_name]
    set previous [stitch_net $block $exit "${inst_name}_scan_out_$chain"]
  }
  stitch_release $tail
  $tail connect $previous
  puts "scan stitch: chain $chain has [llength $ranked] flops"
}
