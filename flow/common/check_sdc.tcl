# The timer only warns about a name that matches nothing, and check_setup only
# prints. Any warning while reading, and any line of check_setup, fails here.
proc read_constraints { pass } {
  set problems {}
  foreach sdc $::env(CHECK_SDC) {
    utl::teeStringBegin
    set failed [catch { read_sdc $sdc } message]
    set text [utl::teeStringEnd]
    if { $failed } {
      lappend problems "$sdc: $message"
    }
    foreach line [split $text "\n"] {
      if { [regexp -nocase {warning|error} $line] } {
        lappend problems "$sdc: $line"
      }
    }
  }

  utl::teeStringBegin
  check_setup -verbose
  set report [string trim [utl::teeStringEnd]]
  if { $report ne "" } {
    lappend problems "check_setup:\n$report"
  }

  if { [llength $problems] > 0 } {
    puts "check_sdc $::env(CHECK_MODE) $pass: FAIL"
    puts [join $problems "\n"]
    exit 1
  }
  puts "check_sdc $::env(CHECK_MODE) $pass: every name matched, check_setup clean"
}

# DESIGN
suppress_message STA 1212
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# BEFORE THE TREE
read_constraints "as placed"
report_clock_properties
report_worst_slack -max
report_worst_slack -min

# AFTER THE TREE
set ::clock_tree_built 1
read_constraints "after the tree"
