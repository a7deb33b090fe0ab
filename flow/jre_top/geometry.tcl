source [file join $::env(JRE_HOOKS) checks.tcl]

proc jre_gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

# FLOORPLAN GEOMETRY
# Everything follows from the bank's outline in its LEF and from the channel
# and spine sizes, in database units. Bank origins sit on a common multiple
# of the site width and the M5 pitch, so every bank pin lands on an M5 track
# and every row of the top lines up with the banks' edges. The result is a
# dict shared by the floorplan hooks and the floorplan check.
proc jre_top_geometry {} {
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set bank [$db findMaster jre_bank]
  if { $bank eq "NULL" } {
    jre_fail floorplan "no jre_bank master is loaded"
  }
  set width [$bank getWidth]
  set height [$bank getHeight]

  # Once the rows exist they name the site. Before that only the floorplan
  # stage, which knows PLACE_SITE, asks.
  set rows [[ord::get_db_block] getRows]
  if { [llength $rows] > 0 } {
    set site [[lindex $rows 0] getSite]
  } else {
    set site NULL
    foreach lib [$db getLibs] {
      if { $site eq "NULL" } {
        set site [$lib findSite $::env(PLACE_SITE)]
      }
    }
  }
  if { $site eq "NULL" } {
    jre_fail floorplan "no placement site found"
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set m5_pitch [[$tech findLayer M5] getPitchX]
  set step [expr { $site_width * $m5_pitch / [jre_gcd $site_width $m5_pitch] }]

  # Columns west to east, each channel the widest step multiple within the limit
  set channel_limit [expr { round($::env(JRE_CHANNEL_UM) * $dbu) }]
  set columns {}
  set x [expr { ($channel_limit / $step) * $step }]
  for { set column 0 } { $column < 4 } { incr column } {
    lappend columns $x
    set x [expr { (($x + $width + $channel_limit) / $step) * $step }]
  }
  set die_width $x

  # Rows: edge margin, south banks, spine, north banks, edge margin
  set margin [expr { $::env(JRE_EDGE_ROWS) * $row_height }]
  set south_y $margin
  set spine_bottom [expr { $south_y + (($height + $row_height - 1) / $row_height) * $row_height }]
  set spine_limit [expr { round($::env(JRE_SPINE_UM) * $dbu) }]
  set spine_top [expr { $spine_bottom + (($spine_limit + $row_height - 1) / $row_height) * $row_height }]
  set core_top [expr { (($spine_top + $height + $row_height - 1) / $row_height) * $row_height }]
  set north_y [expr { $core_top - $height }]
  set die_height [expr { $core_top + $margin }]

  # The middle channel lies between columns 1 and 2
  set middle_west [expr { [lindex $columns 1] + $width }]
  set middle_east [lindex $columns 2]

  return [dict create dbu $dbu step $step bank_width $width bank_height $height \
    columns $columns south_y $south_y north_y $north_y core_bottom $margin core_top $core_top \
    spine_bottom $spine_bottom spine_top $spine_top \
    middle_west $middle_west middle_east $middle_east \
    die_width $die_width die_height $die_height]
}

# Lower-left corner and orientation of u_bank0 to u_bank7. North banks are R0
# with their pin edge (south) on the spine, south banks MX.
proc jre_bank_place { geometry index } {
  set x [lindex [dict get $geometry columns] [expr { $index % 4 }]]
  if { $index < 4 } {
    return [list $x [dict get $geometry north_y] R0]
  }
  return [list $x [dict get $geometry south_y] MX]
}

# Every cell of the pass-through unit belongs in the fence: its two stages
# each way, the reset synchronizer of clk_pt and the gates on the outgoing
# valid and credit.
proc jre_fence_members { block } {
  set unit $::env(JRE_PASSTHROUGH_INSTANCE)
  set members {}
  set flops 0
  set area 0
  foreach inst [$block getInsts] {
    if { [string match "${unit}\[./\]*" [$inst getName]] } {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
      if { [$master isSequential] } {
        incr flops
      }
    }
  }
  if { $flops == 0 } {
    jre_fail fence "no flop found under $unit"
  }
  return [list $members $area $flops]
}

# The pass-through's own cells are not all named after it. The scan swap
# puts an inverter behind each flop's QN, which feeds the next stage or the
# output, and the global placer's port buffers stand between the flops and
# the ptn_ and pts_ ports. Left out of the fence, the first routed top had
# about 350 of them legalized in a strip along the fence's west edge, and
# every one of their nets crossed that edge: the global router's overflow
# (a single gcell column at x = 401.3 to 401.9 um, capacity 18 to 19,
# demand 20) and the detailed router's 44 violations lay there. A companion
# is a cell that is not sequential and whose every signal net reaches only
# the fence's cells, other companions and the pass-through's ports; the
# buffers on those ports are companions from the start.
proc jre_passthrough_port { bterm } {
  return [regexp {^(ptn_|pts_)} [$bterm getName]]
}

proc jre_fence_companions { block members } {
  if { !$::env(JRE_FENCE_COMPANIONS) } {
    return {}
  }
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set candidates {}
  set companions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [dict exists $inside [$inst getName]] || [$master isSequential] || [$master isBlock] } {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      lappend nets [$iterm getNet]
    }
    if { [llength $nets] == 0 } {
      continue
    }
    set port_buffer 0
    if { [regexp {^BUF} [$master getName]] } {
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if { [jre_passthrough_port $bterm] } {
            set port_buffer 1
          }
        }
      }
    }
    if { $port_buffer } {
      dict set inside [$inst getName] 1
      lappend companions $inst
    } else {
      lappend candidates [list $inst $nets]
    }
  }
  set changed 1
  while { $changed } {
    set changed 0
    set left {}
    foreach candidate $candidates {
      lassign $candidate inst nets
      set ok 1
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if { ![jre_passthrough_port $bterm] } {
            set ok 0
          }
        }
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if { $other ne $inst && ![dict exists $inside [$other getName]] } {
            set ok 0
          }
        }
      }
      if { $ok } {
        dict set inside [$inst getName] 1
        lappend companions $inst
        set changed 1
      } else {
        lappend left $candidate
      }
    }
    set candidates $left
  }
  return $companions
}

# The fence's area counts the unit's cells, the companions that are not
# port buffers, and one port buffer of the size that the placer uses for
# each pass-through port, whether the buffers exist yet or not, so that the
# floorplan and the later stages size the same fence.
proc jre_fence_area { block members } {
  if { !$::env(JRE_FENCE_COMPANIONS) } {
    set area 0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
    return $area
  }
  set area 0
  foreach inst [concat $members [jre_fence_companions $block $members]] {
    set master [$inst getMaster]
    set port_buffer 0
    if { [regexp {^BUF} [$master getName]] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" } continue
        foreach bterm [$net getBTerms] {
          if { [jre_passthrough_port $bterm] } {
            set port_buffer 1
          }
        }
      }
    }
    if { !$port_buffer } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  set buffer [[ord::get_db] findMaster $::env(JRE_PORT_BUFFER)]
  if { $buffer eq "NULL" } {
    jre_fail fence "no master $::env(JRE_PORT_BUFFER)"
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if { [jre_passthrough_port $bterm] } {
      incr ports
    }
  }
  return [expr { $area + $ports * double([$buffer getWidth]) * [$buffer getHeight] }]
}

# The fence spans the spine where the middle channel crosses it, and widens
# symmetrically in steps until its cells fill at most JRE_FENCE_DENSITY.
proc jre_fence_box { geometry area } {
  set step [dict get $geometry step]
  set bottom [dict get $geometry spine_bottom]
  set top [dict get $geometry spine_top]
  set west [dict get $geometry middle_west]
  set east [dict get $geometry middle_east]
  while { $area / (double($east - $west) * ($top - $bottom)) > $::env(JRE_FENCE_DENSITY) } {
    incr west -$step
    incr east $step
  }
  return [list $west $bottom $east $top]
}

proc jre_um { geometry value } {
  return [format %.3f [expr { double($value) / [dict get $geometry dbu] }]]
}
