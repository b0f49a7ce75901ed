# Scan chain stitching by place

# The scan flops are shared out into SCAN_CHAINS chains by x, west to east, so
# that each chain stays near its own scan_in and scan_out pins. Inside a chain
# the order snakes through columns SCAN_COLUMN um wide. A chain may end in a
# hardened block: SCAN_BLOCK_PINS names, for each chain, the block's scan input
# and the scan output that then drives the chain's scan_out port.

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

# Collect the scan flops with their places, clk_noc flops first in each chain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [[[$inst findITerm CLK] getNet] getName]
  set domain [expr {[string match *noc* $clock] ? 0 : 1}]
  lappend flops [list $inst $x $y $domain]
}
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
    lassign $flop inst x y domain
    set band [expr {$x / $column_dbu}]
    set along [expr {$band % 2 ? -$y : $y}]
    lappend ranked [list $domain $band $along $inst]
  }
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]

  # Link scan_in, the flops and the end of the chain
  set head [$block findBTerm "scan_in\[$chain\]"]
  set previous [stitch_net $block $head "scan_in\[$chain\]"]
  foreach entry $ranked {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set previous [stitch_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {[info exists ::env(SCAN_BLOCK_PINS)] && $::env(SCAN_BLOCK_PINS) ne ""} {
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
