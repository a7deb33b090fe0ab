# SIGNAL NETS IN A REPORT OF THE DETAILED ROUTER
# Used by the hold round of the routed ECO (eco_hold.tcl) to route again the
# nets that the route stage left in a violation. Needs eco_route.tcl for its
# counter of violations.

# The signal nets that a report of the detailed router names, each once. A
# missing report, a violation that names no net or a net that the database
# does not hold fails.
proc jre_eco_drc_nets { block report } {
  set count [jre_drc_violations "eco" $report]
  set names {}
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set sources 0
  foreach line $lines {
    if { ![string match "*srcs:*" $line] } {
      continue
    }
    incr sources
    set found 0
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if { $net eq "NULL" } {
        error "jre eco: $report names net $name, which the database does not hold"
      }
      incr found
      if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$net getName] ni $names } {
        lappend names [$net getName]
      }
    }
    if { $found == 0 } {
      error "jre eco: a violation in $report names no net: $line"
    }
  }
  if { $sources != $count } {
    error "jre eco: $report holds $count violations but $sources source lines"
  }
  puts "jre eco: the route of the database left $count violations, on [llength $names] signal nets: $names"
  return $names
}
