# Global route of the placed top, run on its own so that the channels can be
# judged before the clock tree exists. The router's overflow is split into
# the west channel, the east channel and the rest of the die (DR-15).
read_db $::env(JRE_ODB)
source $::env(FASTROUTE_TCL)

set report_file $::env(JRE_CONGESTION_REPORT)
file delete -force $report_file
utl::teeStringBegin
global_route -congestion_report_file $report_file -allow_congestion -congestion_iterations 30 -verbose
set log [utl::teeStringEnd]

# The router's last table ends with
# "Total <resource> <demand> <usage> <max H> / <max V> / <overflow>"
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
if { [llength $totals] == 0 } {
  puts "jre congestion: FAIL the router printed no total overflow"
  exit 1
}
set total [lindex $totals end]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_edge 1e12
set east_edge 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "jre_bank" } {
    set west_edge [expr { min($west_edge, [[$inst getBBox] xMin]) }]
    set east_edge [expr { max($east_edge, [[$inst getBBox] xMax]) }]
  }
}

# Each marker of the report is one congested gcell with its overflow
set overflow [dict create west 0 east 0 elsewhere 0]
if { $total > 0 } {
  if { ![file exists $report_file] } {
    puts "jre congestion: FAIL overflow $total but no report $report_file"
    exit 1
  }
  set file [open $report_file]
  set text [read $file]
  close $file
  set amount 0
  foreach line [split $text \n] {
    if { [regexp {overflow:\s*(\d+)} $line -> amount] } {
      continue
    }
    if { [regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x0 y0 x1 y1] } {
      set centre [expr { ($x0 + $x1) / 2.0 * $dbu }]
      if { $centre < $west_edge } {
        set where west
      } elseif { $centre > $east_edge } {
        set where east
      } else {
        set where elsewhere
      }
      dict incr overflow $where $amount
    }
  }
}

puts "jre congestion: total overflow $total, west channel [dict get $overflow west],\
  east channel [dict get $overflow east], elsewhere [dict get $overflow elsewhere]"
write_guides $::env(JRE_GUIDES)
