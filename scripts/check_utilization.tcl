set check_name check_utilization
source [file join [file dirname [info script]] check_report.tcl]
need_files CHECK_ODB

# LIMITS
# The specification sizes the bank outline for 52 % once routed: standard
# cells and the seven macros over the core, with taps, fill and decap left
# out. Above it the outline cannot hold the growth to routing (DR-16). Below
# 47 % the outline is a tenth larger than it needs to be, and the die grows
# with it.
set utilization_max_pct 52.0
set utilization_min_pct 47.0

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# ROUTED
# Opens are sign-off's to find. This only tells a routed database from a
# placed one.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  incr signal_nets
  if { [$net getWire] ne "NULL" } {
    incr routed_nets
  }
}
judge [expr { $signal_nets > 0 && $routed_nets >= 0.99 * $signal_nets }] $level/routed \
  "$routed_nets of $signal_nets signal nets have detailed routing (at least 99 %)"

# AREAS
set cell_area 0.0
set macro_area 0.0
set left_out [dict create tap 0.0 fill 0.0 decap 0.0 other 0.0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set kind [physical_kind $master]
  if { $kind ne "" } {
    dict set left_out $kind [expr { [dict get $left_out $kind] + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
}
judge [expr { $unplaced == 0 }] $level/placed "$unplaced instances are not placed"

set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
judge [expr { $utilization <= $utilization_max_pct && $utilization >= $utilization_min_pct }] $level/utilization \
  [format "%.1f %% (%.1f to %.1f %%): %.0f um2 of standard cells and %.0f um2 of macros in a core of %.0f um2;\
    left out %.0f um2 of taps, %.0f of fill, %.0f of decap" $utilization $utilization_min_pct $utilization_max_pct \
    $cell_area $macro_area $core_area [dict get $left_out tap] [dict get $left_out fill] [dict get $left_out decap]]
if { [dict get $left_out other] > 0 } {
  fail $level/physical "[format %.0f [dict get $left_out other]] um2 of cells without signal pins are neither tap, fill nor decap"
}
finish
