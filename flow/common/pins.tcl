source [file join [file dirname [info script]] checks.tcl]

# PORTS BY INTERFACE
# Every pin goes on the south edge, which faces the spine in the bank's own
# frame. The dispatch and verdict ports come west of the clock, because they
# arrive from the dispatcher at the west end, and the eviction, response and
# control ports east of it, because they leave for the AXI master at the
# east end. The top mirrors the south banks in y only, which keeps this
# order.
set block [ord::get_db_block]
set groups {dsp_ cmt_ bank_id scan_in scan_en test_mode clk_core rst_core_n scan_out ev_ wr_ ctl_}
set order {}
foreach prefix $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match "${prefix}*" [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND} } {
      lappend names [$bterm getName]
    }
  }
  if { [llength $names] == 0 } {
    jre_fail pins "no port starts with $prefix"
  }
  lappend order {*}[lsort -dictionary $names]
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_ports
  }
}
if { [llength [lsort -unique $order]] != $signal_ports || [llength $order] != $signal_ports } {
  jre_fail pins "the interface groups hold [llength $order] pins, the block has $signal_ports"
}

# SPACING
# Pins sit on M5 tracks, at one pitch for the whole edge, with clk_core at
# the middle of the core.
set layer [[[ord::get_db] getTech] findLayer M5]
set track_grid [$block findTrackGrid $layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set core [$block getCoreArea]
set clock_index [lsearch -exact $order clk_core]
set centre [expr { ([$core xMin] + [$core xMax]) / 2 }]
set west_room [expr { $centre - [$core xMin] }]
set east_room [expr { [$core xMax] - $centre }]
set east_count [expr { [llength $order] - 1 - $clock_index }]
set pitch [expr { min($west_room / $clock_index, $east_room / $east_count) }]
set pitch [expr { ($pitch / $track_step) * $track_step }]
if { $pitch < 2 * $track_step } {
  jre_fail pins "the south edge has no room for [llength $order] pins"
}
set centre [expr { $track_origin + (($centre - $track_origin) / $track_step) * $track_step }]

# PLACEMENT
# Each pin is the layer's minimum width and 0.2 um deep, which keeps its area
# above the minimum.
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([$layer getWidth]) / $dbu }]
set depth 0.2
set index 0
foreach name $order {
  set x [expr { double($centre + ($index - $clock_index) * $pitch) / $dbu }]
  place_pin -pin_name $name -layer M5 -location [list $x 0] \
    -pin_size [list $width $depth] -force_to_die_boundary
  incr index
}
puts "jre pins: [llength $order] pins on the south edge, pitch\
  [expr { double($pitch) / $dbu }] um, clk_core at x [expr { double($centre) / $dbu }] um"
