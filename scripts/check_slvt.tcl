set check_name check_slvt
source [file join [file dirname [info script]] check_report.tcl]
need_files CHECK_ODB

# The specification's Vt limit, a share of the level's cells
set slvt_limit_pct 28.0

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
if { [info exists ::env(CHECK_LEVEL)] && $level ne $::env(CHECK_LEVEL) } {
  fail inputs "$::env(CHECK_ODB) holds $level, not $::env(CHECK_LEVEL)"
  finish
}

# COUNT BY VT
# Macros (SRAMs and, at the top, the banks) are no standard cells, and the
# banks' cells count at their own level.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set excluded [dict create macro 0 tap 0 fill 0 decap 0 other 0]
set macro_names {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict incr excluded macro
    lappend macro_names [$master getName]
    continue
  }
  set kind [physical_kind $master]
  if { $kind ne "" } {
    dict incr excluded $kind
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { lappend unknown [$inst getName] }
  }
}

set cells [expr { [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] }]
puts "$level: left out [dict get $excluded macro] macros ([lsort -unique $macro_names]),\
  [dict get $excluded tap] taps, [dict get $excluded fill] fill, [dict get $excluded decap] decap\
  and [dict get $excluded other] other cells without signal pins"

if { [dict get $excluded other] > 0 } {
  fail $level/physical "[dict get $excluded other] cells without signal pins are neither tap, fill nor decap"
}
judge [expr { [llength $unknown] == 0 }] $level/vt \
  "[llength $unknown] cells of no ASAP7 Vt[expr { [llength $unknown] ? ": [lrange $unknown 0 3]" : "" }]"
if { $cells == 0 } {
  fail $level/slvt "no standard cell in the database"
  finish
}
set share [expr { 100.0 * [dict get $counts SLVT] / $cells }]
judge [expr { $share <= $slvt_limit_pct }] $level/slvt \
  [format "%d of %d cells are SLVT, %.1f %% (at most %.0f %%); LVT %d, RVT %d" [dict get $counts SLVT] $cells \
    $share $slvt_limit_pct [dict get $counts LVT] [dict get $counts RVT]]
finish
