# Scan flop swap

# Every rising-edge flop becomes the muxed-D scan flop of the same drive and
# flavour. The kit's scan flops have an inverting output only, like the DFFHQN
# flops that synthesis maps to, so D and QN keep their nets. Scan input pins
# stay open until the chains are stitched after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

# List the flops to swap, leaving out synchronizer first stages
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
}

# Swap each flop, keeping its name and nets
foreach item $flops {
  lassign $item inst scan_name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops swapped, $kept left out"

# Report flops that have no scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master] && ![string match {DFFHQN*} $master]} {
    incr plain
    puts "scan swap: no scan twin for [$inst getName] ($master)"
  }
}
puts "scan swap: $plain flops without a scan twin"
