source [file join [file dirname [info script]] checks.tcl]

# MACROS BY QUERY
# The seven SRAMs are found by master and by the unit instance in their
# hierarchical name, west to east.
set block [ord::get_db_block]
set master_name fakeram_256x64
set row_order {u_stage_even u_data_w0_lo u_data_w0_hi u_tag u_data_w1_lo u_data_w1_hi u_stage_odd}
set pivot u_tag

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $master_name } {
    lappend macros $inst
  }
}
if { [llength $macros] != [llength $row_order] } {
  jre_fail macros "found [llength $macros] $master_name, expected [llength $row_order]"
}

set row {}
foreach unit $row_order {
  set found {}
  foreach inst $macros {
    if { [string match "*${unit}\[./\]*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    jre_fail macros "[llength $found] $master_name instances match $unit"
  }
  lappend row [lindex $found 0]
}

# ROW GEOMETRY
# The fakeram has its pins on its west edge, so the macros west of the tag
# are mirrored (MY) and every pin edge faces the tag. The row stands flush
# with the north, west and east core edges, so no narrow row is left beside
# a macro. The three macros of each side are one pin channel apart, and the
# tag takes the middle of the core. Everything is in database units.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_master [[lindex $row 0] getMaster]
set width [$macro_master getWidth]
set height [$macro_master getHeight]
set channel [expr { round($::env(JRE_PIN_CHANNEL_UM) * $dbu) }]
set pitch [expr { $width + $channel }]
set pivot_index [lsearch -exact $row_order $pivot]
set y [expr { [$core yMax] - $height }]

set places {}
for { set i 0 } { $i < $pivot_index } { incr i } {
  lappend places [list [expr { [$core xMin] + $i * $pitch }] MY]
}
lappend places [list [expr { ([$core xMin] + [$core xMax] - $width) / 2 }] R0]
set east_count [expr { [llength $row_order] - $pivot_index - 1 }]
for { set i 0 } { $i < $east_count } { incr i } {
  lappend places [list [expr { [$core xMax] - $width - ($east_count - 1 - $i) * $pitch }] R0]
}

# Two facing pin edges west of the tag need two channels, one east of it
set west_gap [expr { [lindex $places $pivot_index 0] - [lindex $places [expr { $pivot_index - 1 }] 0] - $width }]
set east_gap [expr { [lindex $places [expr { $pivot_index + 1 }] 0] - [lindex $places $pivot_index 0] - $width }]
if { $west_gap < 2 * $channel || $east_gap < $channel } {
  jre_fail macros "the core is too narrow for the macro row and its pin channels"
}

# PLACEMENT
# place_macro moves each macro onto the tracks of its pin layer, which can
# push the row past the core edge. Such a macro is placed again one track
# lower.
set pin_layer [[lindex [[lindex [[lindex [$macro_master getMTerms] 0] getMPins] 0] getGeometry] 0] getTechLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
foreach inst $row place $places {
  lassign $place x orient
  set name [$inst getName]
  place_macro -macro_name $name -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -orientation $orient
  set placed_y [[$inst getBBox] yMin]
  if { [[$inst getBBox] yMax] > [$core yMax] } {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $name \
      -location [list [expr { double($x) / $dbu }] [expr { double($placed_y - $track_step) / $dbu }]] \
      -orientation $orient
  }
}

# KEEP-OUTS
# Hard blockages cover the channel on each side of every macro and a strip
# below it, where the tap step cuts the rows too. Below each pin channel a
# soft blockage keeps room for the hold buffers on the SRAM inputs: global
# placement leaves it empty and repair may fill it. A channel shared by two
# macros gets one blockage.
set keepout_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set keepout_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr { double([$buffer getWidth]) * [$buffer getHeight] }]
set inputs 0
foreach mterm [$macro_master getMTerms] {
  if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } {
    incr inputs
  }
}

# The reserve is placed at 60 % so that legalization has room
set reserve_area [expr { $::env(JRE_HOLD_BUFFERS_PER_INPUT) * $inputs * $buffer_area / 0.6 }]
set reserve_width [expr { $channel + $width / 2 }]
set reserve_height [expr { round($reserve_area / $reserve_width) }]

set keepouts {}
foreach inst $row {
  set box [$inst getBBox]
  set west [expr { max([$box xMin] - $keepout_x, [$core xMin]) }]
  set east [expr { min([$box xMax] + $keepout_x, [$core xMax]) }]
  set bottom [expr { [$box yMin] - $keepout_y }]
  foreach strip [list [list $west [$box yMin] [$box xMin] [$box yMax]] \
                      [list [$box xMax] [$box yMin] $east [$box yMax]] \
                      [list $west $bottom $east [$box yMin]]] {
    lassign $strip x0 y0 x1 y1
    if { $x1 > $x0 && [lsearch -exact $keepouts $strip] < 0 } {
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      lappend keepouts $strip
    }
  }

  if { [$inst getOrient] eq "MY" } {
    set mouth [expr { [$box xMax] + $channel / 2 }]
  } else {
    set mouth [expr { [$box xMin] - $channel / 2 }]
  }
  set reserve [odb::dbBlockage_create $block \
    [expr { $mouth - $reserve_width / 2 }] [expr { $bottom - $reserve_height }] \
    [expr { $mouth + $reserve_width / 2 }] $bottom]
  $reserve setSoft
}
puts "jre macros: [llength $row] $master_name in one row, hold reserve\
  [format %.1f [expr { $reserve_area / $dbu / $dbu }]] um2 at each pin channel"

jre_check_macros macros
