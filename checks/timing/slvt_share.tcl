# SLVT share of the standard cells over both levels

set started [clock seconds]

# Read a setting that must be given
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "slvt share: FAIL, $name is not given"
    exit 1
  }
  return $::env($name)
}

set top [setting SLVT_TOP_NAME]
set lanes [setting SLVT_LANE_INSTANCES]
set limit [setting SLVT_SHARE_LIMIT_PCT]

# Read the cell views and both netlists
foreach path [concat [setting SLVT_LEFS] [setting SLVT_LANE_NETLIST] [setting SLVT_TOP_NETLIST]] {
  if {![file readable $path]} {
    puts "slvt share: FAIL, $path is missing"
    exit 1
  }
}
foreach lef [setting SLVT_LEFS] {
  read_lef $lef
}
read_verilog [setting SLVT_TOP_NETLIST]
read_verilog [setting SLVT_LANE_NETLIST]
link_design $top
puts "slvt share: linked $top over [setting SLVT_LANE_NETLIST]"

# Sort the cells by level and threshold flavour
# Fill, decap, tap and antenna cells and the macros carry no logic and are
# left out.
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  set level $top
  foreach lane $lanes {
    if {[string match $lane/* [$inst getName]]} {
      set level $lane
    }
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  foreach group [list $level all] {
    incr count($group,$flavour)
    incr count($group,total)
  }
}

# Report the counts per level
set failed 0
if {[llength $unknown]} {
  puts "slvt share: FAIL, [llength $unknown] cells of unknown flavour, such as [lsort -unique [lrange $unknown 0 9]]"
  set failed 1
}
foreach level [concat [list $top] $lanes all] {
  if {![info exists count($level,total)]} {
    puts "slvt share: FAIL, no standard cells in $level"
    set failed 1
    continue
  }
  set line [format "%-14s %7d cells" $level $count($level,total)]
  foreach flavour {L R SL SRAM} {
    if {[info exists count($level,$flavour)]} {
      append line [format ", %s %d (%.1f%%)" $flavour $count($level,$flavour) \
        [expr {100.0 * $count($level,$flavour) / $count($level,total)}]]
    }
  }
  puts "slvt share:   $line"
}
if {$failed} {
  exit 1
}

# Judge the share over both levels
set slvt [expr {[info exists count(all,SL)] ? $count(all,SL) : 0}]
set share [expr {100.0 * $slvt / $count(all,total)}]
puts [format "slvt share: %.2f%% SLVT, %d of %d standard cells (limit %s%%)" $share $slvt $count(all,total) $limit]
if {$share > $limit} {
  puts [format "slvt share: FAIL, %.2f%% SLVT is over the %s%% limit, in %d s" $share $limit [expr {[clock seconds] - $started}]]
  exit 1
}
puts "slvt share: PASS in [expr {[clock seconds] - $started}] s"
