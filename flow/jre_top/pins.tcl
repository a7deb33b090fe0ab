source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set geometry [jre_top_geometry]
set dbu [dict get $geometry dbu]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set pin_depth [expr { round(0.2 * $dbu) }]

# PORTS BY INTERFACE
proc jre_ports { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { [llength $names] == 0 } {
    jre_fail pins "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# M7 STRAPS
# Pins under the M7 power straps that pdn.tcl draws (VDD and VSS alternating
# every half pitch) would meet the straps or their via stacks, so every pin
# over a strap channel keeps one M7 track clear of them.
set m7 [$tech findLayer M7]
set strap_width [expr { round($::env(JRE_M7_STRAP_WIDTH) * $dbu) }]
set strap_half_pitch [expr { round($::env(JRE_M7_STRAP_PITCH) * $dbu / 2) }]
set strap_offset [expr { round($::env(JRE_M7_STRAP_OFFSET) * $dbu) }]
set strap_clearance [expr { [$m7 getPitchX] + [$m7 getWidth] / 2 }]

proc jre_clear_of_straps { x } {
  upvar strap_width width strap_half_pitch half_pitch strap_offset offset strap_clearance clearance
  # pdngen centres each strap on the offset plus a multiple of the half pitch.
  set position [expr { ($x - $offset) % $half_pitch }]
  return [expr { $position > $width / 2 + $clearance && $position < $half_pitch - $width / 2 - $clearance }]
}

# TRACK SLOTS
proc jre_slots { block layer_name low high } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] eq "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set slots {}
  foreach track $tracks {
    if { $track >= $low && $track <= $high } {
      lappend slots [list $track $layer_name]
    }
  }
  return $slots
}

proc jre_place { name layer_name edge position } {
  upvar block block dbu dbu die_width die_width die_height die_height pin_depth depth
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [$layer getWidth]
  switch $edge {
    north { set x $position; set y $die_height; set size [list $width $depth] }
    south { set x $position; set y 0; set size [list $width $depth] }
    west { set x 0; set y $position; set size [list $depth $width] }
    east { set x $die_width; set y $position; set size [list $depth $width] }
  }
  place_pin -pin_name $name -layer $layer_name \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -pin_size [list [expr { double([lindex $size 0]) / $dbu }] [expr { double([lindex $size 1]) / $dbu }]] \
    -force_to_die_boundary
}

set placed {}

# WEST AND EAST EDGES
# One pitch for the whole edge, on M4, with the middle of the stream or
# master group level with the middle of the spine. The pins spread along the
# 12 um edge channel, which carries them to the spine on the vertical layers.
set spine_middle [expr { ([dict get $geometry spine_bottom] + [dict get $geometry spine_top]) / 2 }]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set edge_margin [expr { round(2.0 * $dbu) }]

set west_order [concat \
  [jre_ports $block {s_axil_* irq clk_ctl rst_ctl_n}] \
  [jre_ports $block {s_axis_*}] \
  [jre_ports $block {scan_in* scan_out* scan_en test_mode}]]
set east_order [jre_ports $block {m_axi_*}]

foreach edge {west east} centre_group {s_axis_* m_axi_*} {
  set order [set ${edge}_order]
  set group [lsearch -all -glob $order $centre_group]
  set centre_index [lindex $group [expr { [llength $group] / 2 }]]
  set north_room [expr { $die_height - $edge_margin - $spine_middle }]
  set south_room [expr { $spine_middle - $edge_margin }]
  set pitch [expr { min($north_room / max($centre_index, 1),
                        $south_room / max([llength $order] - 1 - $centre_index, 1)) }]
  if { $pitch < 2 * [[$tech findLayer M4] getPitchY] } {
    jre_fail pins "the $edge edge has no room for [llength $order] pins"
  }
  set index 0
  foreach name $order {
    set y [expr { $spine_middle + ($centre_index - $index) * $pitch }]
    set track [lindex $m4_tracks [lsearch -sorted -integer -bisect $m4_tracks $y]]
    jre_place $name M4 $edge $track
    lappend placed $name
    incr index
  }
  puts "jre pins: [llength $order] on the $edge edge, pitch [jre_um $geometry $pitch] um on M4"
}

# PASS-THROUGH IN THE MIDDLE CHANNEL
# The bus crosses the die straight down the middle channel on M3, M5 and M7,
# so each north pin and its south twin take the same slot. The clock and
# reset of each edge sit in the middle of their group. No slot lies under
# an M7 strap, because the channel's rows are joined to the straps by via
# stacks through M3 to M6 that would stop a straight wire.
set channel_low [expr { [dict get $geometry middle_west] + $edge_margin / 2 }]
set channel_high [expr { [dict get $geometry middle_east] - $edge_margin / 2 }]
set slots {}
foreach layer_name {M3 M5 M7} {
  foreach slot [jre_slots $block $layer_name $channel_low $channel_high] {
    if { [jre_clear_of_straps [lindex $slot 0]] } {
      lappend slots $slot
    }
  }
}
set slots [lsort -integer -index 0 $slots]

foreach edge {north south} prefix {ptn_ pts_} pair {{clk_pt rst_pt_n} {clk_core rst_core_n}} {
  set bus [concat [jre_ports $block ${prefix}data*] [jre_ports $block ${prefix}side*] \
    [jre_ports $block ${prefix}valid] [jre_ports $block ${prefix}credit]]
  set middle [expr { [llength $bus] / 2 }]
  set order [concat [lrange $bus 0 [expr { $middle - 1 }]] $pair [lrange $bus $middle end]]
  if { [llength $order] > [llength $slots] } {
    jre_fail pins "the middle channel has [llength $slots] slots for [llength $order] $edge pins"
  }
  set index 0
  foreach name $order {
    lassign [lindex $slots [expr { $index * [llength $slots] / [llength $order] }]] x layer_name
    jre_place $name $layer_name $edge $x
    lappend placed $name
    incr index
  }
  puts "jre pins: [llength $order] on the $edge edge in the middle channel,\
    [llength $slots] slots on M3, M5 and M7"
}

# BANK SCAN PORTS
# Each bank's chains enter and leave on the die edge beside the bank and
# reach it on M7, the one layer free over a bank. A pin takes the free M7
# track nearest the bank's own scan pin whose whole global-route column
# (JRE_GCELL_UM wide, counted from the die origin) is clear of the straps:
# over a bank no horizontal layer is free, so a net that starts in a column
# that a strap narrows cannot step aside to another one.
set gcell [expr { round($::env(JRE_GCELL_UM) * $dbu) }]
proc jre_column_clear_of_straps { x } {
  upvar gcell gcell strap_width width strap_half_pitch half_pitch strap_offset offset strap_clearance clearance
  set low [expr { ($x / $gcell) * $gcell }]
  set high [expr { $low + $gcell }]
  # pdngen centres each strap on the offset plus a multiple of the half pitch.
  set centre [expr { $offset + (($low - $offset) / $half_pitch) * $half_pitch }]
  foreach strap [list [expr { $centre - $half_pitch }] $centre [expr { $centre + $half_pitch }] \
                   [expr { $centre + 2 * $half_pitch }]] {
    set start [expr { $strap - $width / 2 }]
    if { $low < $start + $width + $clearance && $high > $start - $clearance } {
      return 0
    }
  }
  return 1
}
# One pin to a column: with two or three, the global router moved nets to
# other columns on M6 over the bank, where M6 is blocked (a probe with only
# the bank scan nets).
set column_limit 1
set column_use [dict create]
proc jre_column_count { use column } {
  if { [dict exists $use $column] } {
    return [dict get $use $column]
  }
  return 0
}
set bank [[ord::get_db] findMaster jre_bank]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
for { set index 0 } { $index < 8 } { incr index } {
  lassign [jre_bank_place $geometry $index] bank_x bank_y orient
  set edge [expr { $index < 4 ? "north" : "south" }]
  set used {}
  foreach direction {in out} {
    for { set bit 0 } { $bit < 8 } { incr bit } {
      set mterm [$bank findMTerm "scan_${direction}\[$bit\]"]
      if { $mterm eq "NULL" } {
        jre_fail pins "jre_bank has no scan_${direction}\[$bit\]"
      }
      set box [$mterm getBBox]
      set target [expr { $bank_x + ([$box xMin] + [$box xMax]) / 2 }]
      set nearest [lsearch -sorted -integer -bisect $m7_tracks $target]
      set found {}
      for { set step 0 } { $step < 600 && $found eq "" } { incr step } {
        foreach candidate [list [expr { $nearest - $step }] [expr { $nearest + 1 + $step }]] {
          set x [lindex $m7_tracks $candidate]
          if { $found eq "" && $x ne "" && [jre_column_clear_of_straps $x] &&
               [lsearch -exact $used [expr { $candidate - 1 }]] < 0 &&
               [lsearch -exact $used $candidate] < 0 &&
               [lsearch -exact $used [expr { $candidate + 1 }]] < 0 &&
               [jre_column_count $column_use [expr { $x / $gcell }]] < $column_limit } {
            set found $candidate
          }
        }
      }
      if { $found eq "" } {
        jre_fail pins "no free M7 track near scan_${direction}\[$bit\] of u_bank$index"
      }
      lappend used $found
      dict incr column_use [expr { [lindex $m7_tracks $found] / $gcell }]
      set name "bank_scan_${direction}\[[expr { 8 * $index + $bit }]\]"
      jre_place $name M7 $edge [lindex $m7_tracks $found]
      lappend placed $name
    }
  }
}
puts "jre pins: 128 bank scan pins on M7 over their banks"

# COMPLETENESS
set signal_ports [jre_ports $block *]
if { [lsort $placed] ne [lsort $signal_ports] } {
  jre_fail pins "placed [llength $placed] pins for [llength $signal_ports] signal ports"
}
puts "jre pins: all [llength $signal_ports] signal ports placed"
