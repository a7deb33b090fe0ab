source [file join [file dirname [info script]] geometry.tcl]

# KEEP-OUTS
# The top places no cell over a bank. The blockages are made only after the
# macro placer has run, which counts them as taken area on top of the banks
# and then finds no room for the cells (MPL-0065).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "jre_bank" } {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# PASS-THROUGH CELLS AND FENCE
set geometry [jre_top_geometry]
lassign [jre_fence_members $block] members area flops
set area [jre_fence_area $block $members]
lassign [jre_fence_box $geometry $area] west bottom east top

# The global placer mishandles a fence next to fixed macros: it charges the
# whole design's fixed area to the region and diverges (GPL-0302, GPL-0304),
# with movable members or without. Until global placement is done the fence
# is a hard blockage over a fixed array of its cells, and
# post_global_place.tcl then makes it an exclusive region with its group.
odb::dbBlockage_create $block $west $bottom $east $top

# ARRAY PLACEMENT
# A cell fed by a north pin or feeding one goes to the north half, one tied
# to a south pin to the south half, and within each half the cells fill
# columns west to east in the order of their pins, so the bus runs straight
# down.
proc jre_pin_of { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set nets [list $net]
    if { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set next [$load getInst]
        if { [$load isInputSignal] && ![[$next getMaster] isSequential] } {
          foreach output [$next getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    foreach candidate $nets {
      foreach bterm [$candidate getBTerms] {
        if { [regexp {^(ptn_|pts_)} [$bterm getName] -> prefix] } {
          set box [$bterm getBBox]
          return [list [expr { $prefix eq "ptn_" ? "north" : "south" }] \
            [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        }
      }
    }
  }
  return {}
}

set halves [dict create north {} south {}]
set loose {}
foreach inst $members {
  set pin [jre_pin_of $inst]
  if { $pin eq "" } {
    lappend loose $inst
  } else {
    dict lappend halves [lindex $pin 0] [list $inst [lindex $pin 1]]
  }
}
set smaller [expr { [llength [dict get $halves north]] <= [llength [dict get $halves south]] ? "north" : "south" }]
foreach inst $loose {
  dict lappend halves $smaller [list $inst [expr { ($west + $east) / 2 }]]
}

# QN INVERTERS
# Each flop's QN inverter (a companion, geometry.tcl) stands just east of
# it, so that a bit's two stages, their inverters and its pins line up. The
# port buffers come with global placement and are legalized into the fence.
set inverters [dict create]
foreach companion [jre_fence_companions $block $members] {
  if { ![regexp {^INV} [[$companion getMaster] getName]] } continue
  set input [[$companion findITerm A] getNet]
  if { $input eq "NULL" } continue
  set driver [$input getFirstOutput]
  if { $driver ne "NULL" && [[[$driver getInst] getMaster] isSequential] } {
    dict set inverters [[$driver getInst] getName] $companion
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set widest 0
foreach inst $members {
  set width [[$inst getMaster] getWidth]
  if { [dict exists $inverters [$inst getName]] } {
    incr width [[[dict get $inverters [$inst getName]] getMaster] getWidth]
  }
  set widest [expr { max($widest, $width) }]
}
set column_pitch [expr { (($widest + $site_width - 1) / $site_width) * $site_width }]
set columns [expr { ($east - $west) / $column_pitch }]
set middle [expr { ($bottom + $top) / 2 }]

# Rows of the fence, and what the tap step already put in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] <= $west && [$box xMax] >= $east } {
    lappend rows [list [$box yMin] [$box yMax] [$row getOrient]]
  }
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isPlaced] && [$box xMax] > $west && [$box xMin] < $east && [$box yMax] > $bottom &&
       [$box yMin] < $top } {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The array is centred in the fence, under the pins, with a tenth of its
# slots spare for the taps.
set most [tcl::mathfunc::max [llength [dict get $halves north]] [llength [dict get $halves south]]]
set needed [expr { int(ceil(1.1 * $most / ([llength $rows] / 2))) }]
set first [expr { max(0, ($columns - $needed) / 2) }]
set order {}
for { set column $first } { $column < $columns } { incr column } {
  lappend order $column
}
for { set column [expr { $first - 1 }] } { $column >= 0 } { incr column -1 } {
  lappend order $column
}

set placed_inverters 0
foreach half {north south} {
  set cells [lsort -integer -index 1 [dict get $halves $half]]
  set half_rows {}
  foreach row $rows {
    if { ($half eq "north" && [lindex $row 0] >= $middle) || ($half eq "south" && [lindex $row 1] <= $middle) } {
      lappend half_rows $row
    }
  }
  set half_rows [lsort -integer [expr { $half eq "north" ? "-decreasing" : "-increasing" }] -index 0 $half_rows]
  set index 0
  foreach column $order {
    if { $index == [llength $cells] } {
      break
    }
    set x [expr { $west + $column * $column_pitch }]
    foreach row $half_rows {
      if { $index == [llength $cells] } {
        break
      }
      lassign $row y y_top orient
      set free 1
      foreach box $taken {
        lassign $box x0 y0 x1 y1
        if { $x0 < $x + $column_pitch && $x1 > $x && $y0 < $y_top && $y1 > $y } {
          set free 0
        }
      }
      if { !$free } {
        continue
      }
      set inst [lindex $cells $index 0]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if { [dict exists $inverters [$inst getName]] } {
        set inverter [dict get $inverters [$inst getName]]
        $inverter setOrient $orient
        $inverter setLocation [expr { $x + [[$inst getMaster] getWidth] }] $y
        $inverter setPlacementStatus FIRM
        incr placed_inverters
      }
      incr index
    }
  }
  if { $index < [llength $cells] } {
    jre_fail fence "the $half half of the fence holds $index of [llength $cells] cells"
  }
}

puts "jre fence: [llength $members] cells ($flops flops) of $::env(JRE_PASSTHROUGH_INSTANCE) fixed in\
  ([jre_um $geometry $west] [jre_um $geometry $bottom]) ([jre_um $geometry $east] [jre_um $geometry $top]),\
  [format %.0f [expr { 100 * $area / (double($east - $west) * ($top - $bottom)) }]] % full with its companions,\
  $placed_inverters QN inverters beside their flops, columns $first to [expr { $first + $needed - 1 }] of $columns"
