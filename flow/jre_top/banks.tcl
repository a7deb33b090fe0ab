source [file join [file dirname [info script]] geometry.tcl]

# BANKS BY QUERY
set block [ord::get_db_block]
set geometry [jre_top_geometry]
set dbu [dict get $geometry dbu]

set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "jre_bank" } {
    continue
  }
  if { ![regexp {(?:^|[./])u_bank([0-9]+)$} [$inst getName] -> index] || $index > 7 } {
    jre_fail banks "[$inst getName] is not one of u_bank0 to u_bank7"
  }
  if { [dict exists $banks $index] } {
    jre_fail banks "two instances are named u_bank$index"
  }
  dict set banks $index $inst
}
if { [dict size $banks] != 8 } {
  jre_fail banks "found [dict size $banks] jre_bank instances, expected 8"
}

# PLACEMENT
# The computed corner is already on the site grid and the M5 tracks, so
# place_macro must leave it where it is. A bank that moves fails the step.
foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  lassign [jre_bank_place $geometry $index] x y orient
  place_macro -macro_name [$inst getName] -location [list [jre_um $geometry $x] [jre_um $geometry $y]] \
    -orientation $orient
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient } {
    jre_fail banks "u_bank$index went to ([$box xMin] [$box yMin] [$inst getOrient]),\
      not ($x $y $orient)"
  }
  $inst setPlacementStatus FIRM
  puts "jre banks: u_bank$index at ([jre_um $geometry $x], [jre_um $geometry $y]) $orient"
}

jre_check_macros banks
