# Flat timing over all sessions

# Read every session's results
set results {}
set passed 0
foreach log $argv {
  if {![file readable $log]} {
    puts "flat timing: FAIL, $log is missing"
    exit 1
  }
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^flat timing: (\S+) (\S+) (setup|hold) WNS (\S+) ps, TNS (\S+) ps$} $line -> mode corner check wns tns]} {
      dict set results "$mode $corner" $check [list $wns $tns]
    } elseif {[regexp {^flat timing: \S+ \S+ PASS( on estimated wires)?( with ideal clocks)? in \d+ s$} $line -> wires clocks]} {
      if {$wires ne "" || $clocks ne ""} {
        set basis "$wires$clocks"
      }
      incr passed
    }
  }
  close $channel
}

# Print one row a session and find the worst of each check
puts [format "flat timing: %-6s %-6s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set failed 0
set worst {}
foreach session [dict keys $results] {
  set row [format "flat timing: %-6s %-6s" {*}$session]
  foreach check {setup hold} {
    if {![dict exists $results $session $check]} {
      append row [format " %10s %10s" - -]
      set failed 1
      continue
    }
    lassign [dict get $results $session $check] wns tns
    append row [format " %10.1f %10.1f" $wns $tns]
    if {![dict exists $worst $check] || $wns < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $wns $session]
    }
  }
  puts $row
}
if {[dict size $results] != [llength $argv] || $failed || ![dict exists $worst setup] || ![dict exists $worst hold]} {
  puts "flat timing: FAIL, [dict size $results] of [llength $argv] sessions gave both setup and hold"
  exit 1
}

# Judge all sessions together
puts [format "flat timing: worst setup slack %.1f ps (%s), worst hold slack %.1f ps (%s)" \
  {*}[dict get $worst setup] {*}[dict get $worst hold]]
if {$passed != [llength $argv]} {
  puts "flat timing: FAIL, $passed of [llength $argv] sessions passed"
  exit 1
}
if {[info exists basis]} {
  puts "flat timing: PASS, all [llength $argv] sessions, but$basis"
} else {
  puts "flat timing: PASS, all [llength $argv] sessions"
}
