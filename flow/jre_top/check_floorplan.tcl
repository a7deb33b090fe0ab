set failures 0
set checks 0

proc verdict { ok item detail } {
  global failures checks
  incr checks
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    incr failures
    puts "FAIL $item: $detail"
  }
}

# The specification's values, in um
set channel_limit 12.0
set spine_planned 28.0
set spine_tolerance 1.0
# Rows kept clear of the die edge, not a channel
set edge_margin_limit 1.0

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  global dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# BANKS
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "jre_bank" &&
       [regexp {(?:^|[./])u_bank([0-7])$} [$inst getName] -> index] } {
    dict set banks $index $inst
  }
}
verdict [expr { [dict size $banks] == 8 }] "banks" "[dict size $banks] of u_bank0 to u_bank7 found"
if { [dict size $banks] != 8 } {
  puts "check_floorplan jre_top: $checks checks, $failures failed"
  exit 1
}

foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  set north [expr { $index < 4 }]
  set want [expr { $north ? "R0" : "MX" }]
  verdict [expr { [$inst getOrient] eq $want }] "orientation u_bank$index" \
    "[$inst getOrient], the specification's $want"
  verdict [expr { [$inst getPlacementStatus] in {FIRM LOCKED} }] "fixed u_bank$index" \
    [$inst getPlacementStatus]
  if { $north } {
    set gap [expr { double([$die yMax] - [$box yMax]) / $dbu }]
    verdict [expr { [$box yMax] == [$core yMax] && $gap <= $edge_margin_limit }] "north edge u_bank$index" \
      "top at [um [$box yMax]] um, core top at [um [$core yMax]] um, [format %.3f $gap] um from the die edge"
  } else {
    set gap [expr { double([$box yMin] - [$die yMin]) / $dbu }]
    verdict [expr { [$box yMin] == [$core yMin] && $gap <= $edge_margin_limit }] "south edge u_bank$index" \
      "bottom at [um [$box yMin]] um, core bottom at [um [$core yMin]] um, [format %.3f $gap] um from the die edge"
  }
}

# COLUMNS AND CHANNELS
# Column c holds u_bank<c> north and u_bank<c+4> south, west to east.
set edges [list [$die xMin]]
for { set column 0 } { $column < 4 } { incr column } {
  set north_box [[dict get $banks $column] getBBox]
  set south_box [[dict get $banks [expr { $column + 4 }]] getBBox]
  verdict [expr { [$north_box xMin] == [$south_box xMin] && [$north_box xMax] == [$south_box xMax] }] \
    "column $column" "u_bank$column at [um [$north_box xMin]] um, u_bank[expr { $column + 4 }] at\
    [um [$south_box xMin]] um"
  lappend edges [$north_box xMin] [$north_box xMax]
}
lappend edges [$die xMax]

set names {west "between columns 0 and 1" "between columns 1 and 2" "between columns 2 and 3" east}
foreach name $names { west_edge east_edge } $edges {
  set width [expr { double($east_edge - $west_edge) / $dbu }]
  verdict [expr { $width > 0 && $width <= $channel_limit }] "channel $name" \
    "[format %.3f $width] um, limit $channel_limit um"
}

set spine_bottom [[[dict get $banks 4] getBBox] yMax]
set spine_top [[[dict get $banks 0] getBBox] yMin]
set spine [expr { double($spine_top - $spine_bottom) / $dbu }]
verdict [expr { abs($spine - $spine_planned) <= $spine_tolerance }] "spine" \
  "[format %.3f $spine] um, planned $spine_planned um"
set middle_west [[[dict get $banks 1] getBBox] xMax]
set middle_east [[[dict get $banks 2] getBBox] xMin]
puts "die [um [$die xMax]] x [um [$die yMax]] um, middle channel [um $middle_west] to\
  [um $middle_east] um, spine [um $spine_bottom] to [um $spine_top] um"

# KEEP-OUTS
# A hard blockage covers every bank, and no cell of the top overlaps one.
foreach index [lsort -integer [dict keys $banks]] {
  set box [[dict get $banks $index] getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { ![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
         [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax] } {
      set covered 1
    }
  }
  verdict $covered "keep-out u_bank$index" "hard placement blockage over the whole bank"
}

set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set cell [$inst getBBox]
  dict for {index bank} $banks {
    set box [$bank getBBox]
    if { [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
         [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax] } {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr { [llength $intruders] == 0 }] "cells over banks" \
  "[llength $intruders] cells overlap a bank [lrange $intruders 0 4]"

# PIN SIDES
# The pass-through and the clock and reset beside it must lie within 2 um of
# the middle channel, and each bank's scan ports over their own bank on M7.
proc expected_side { name } {
  if { [regexp {^bank_scan_(?:in|out)\[([0-9]+)\]$} $name -> bit] } {
    return [expr { $bit / 8 < 4 ? "north" : "south" }]
  }
  foreach {pattern side} {
    s_axis_* west s_axil_* west irq west scan_in* west scan_out* west scan_en west test_mode west
    clk_ctl west rst_ctl_n west m_axi_* east ptn_* north clk_pt north rst_pt_n north
    pts_* south clk_core south rst_core_n south
  } {
    if { [string match $pattern $name] } {
      return $side
    }
  }
  return unknown
}

set side_misses {}
set place_misses {}
set layer_misses {}
set pin_count 0
set margin [expr { 2 * $dbu }]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  if { $layer eq "" } {
    lappend side_misses "$name (unplaced)"
    continue
  }
  if { [$box xMin] == [$die xMin] } {
    set side west
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
  } elseif { [$box yMax] == [$die yMax] } {
    set side north
  } elseif { [$box yMin] == [$die yMin] } {
    set side south
  } else {
    set side inside
  }
  set want [expected_side $name]
  if { $side ne $want } {
    lappend side_misses "$name on $side, not $want"
  }

  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [regexp {^(ptn_|pts_|clk_pt$|rst_pt_n$|clk_core$|rst_core_n$)} $name] &&
       ($centre < $middle_west - $margin || $centre > $middle_east + $margin) } {
    lappend place_misses "$name at x [um $centre] um"
  }
  if { [regexp {^bank_scan_(?:in|out)\[([0-9]+)\]$} $name -> bit] } {
    set bank_box [[dict get $banks [expr { $bit / 8 }]] getBBox]
    if { $centre < [$bank_box xMin] || $centre > [$bank_box xMax] } {
      lappend place_misses "$name at x [um $centre] um, not over u_bank[expr { $bit / 8 }]"
    }
    if { $layer ne "M7" } {
      lappend layer_misses "$name on $layer"
    }
  }
  if { $layer in {M8 M9 Pad} } {
    lappend layer_misses "$name on $layer"
  }
}
verdict [expr { [llength $side_misses] == 0 }] "pin sides" \
  "$pin_count signal pins, [llength $side_misses] on the wrong edge [lrange $side_misses 0 4]"
verdict [expr { [llength $place_misses] == 0 }] "pin places" \
  "[llength $place_misses] pass-through, clock or bank scan pins out of place [lrange $place_misses 0 4]"
verdict [expr { [llength $layer_misses] == 0 }] "pin layers" \
  "[llength $layer_misses] pins on a wrong layer [lrange $layer_misses 0 4]"

# PASS-THROUGH FENCE
set fence ""
foreach region [$block getRegions] {
  if { [$region getRegionType] eq "EXCLUSIVE" } {
    set fence $region
  }
}
verdict [expr { $fence ne "" }] "fence" "an exclusive region exists"
if { $fence ne "" } {
  set boxes [$fence getBoundaries]
  set fence_box [lindex $boxes 0]
  set inside_spine [expr { [llength $boxes] == 1 && [$fence_box yMin] >= $spine_bottom &&
                           [$fence_box yMax] <= $spine_top && [$fence_box xMin] <= $middle_west &&
                           [$fence_box xMax] >= $middle_east }]
  verdict $inside_spine "fence place" "([um [$fence_box xMin]] [um [$fence_box yMin]])\
    ([um [$fence_box xMax]] [um [$fence_box yMax]]) in the spine across the middle channel"
}

# Flops reached from a net through buffers and logic by their data pin, and
# the output ports reached on the way. Scan inputs and the scan lock-up
# latches are not followed.
proc fanout { net } {
  set flops {}
  set ports {}
  set seen {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    if { [lsearch -exact $seen $current] >= 0 } {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master getType] eq "BLOCK" } {
        continue
      }
      if { [$master isSequential] } {
        if { [[$iterm getMTerm] getName] eq "D" && ![string match scan_lockup_* [$inst getName]] } {
          lappend flops $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list [lsort -unique $flops] [lsort -unique $ports]]
}

proc outputs_of { flops } {
  set nets {}
  foreach inst $flops {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc in_fence { inst fence } {
  if { $fence eq "" } {
    return 0
  }
  set group [$inst getGroup]
  if { $group eq "NULL" || [$group getRegion] ne $fence } {
    return 0
  }
  if { ![$inst isPlaced] } {
    return 1
  }
  set box [$inst getBBox]
  set area [lindex [$fence getBoundaries] 0]
  return [expr { [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
                 [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax] }]
}

# Each input reaches its twin output through exactly two flops, both in the
# fence: ptn_ data, side and valid to pts_, and pts_credit to ptn_credit.
set stage_misses {}
set stage_flops 0
set paths 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^ptn_(data|side|valid)|^pts_credit$} $name] } {
    continue
  }
  incr paths
  if { $name eq "pts_credit" } {
    set twin ptn_credit
  } else {
    set twin [string map {ptn_ pts_} $name]
  }
  lassign [fanout [$bterm getNet]] first early_ports
  set second {}
  foreach net [outputs_of $first] {
    lassign [fanout $net] flops ports
    lappend second {*}$flops
    lappend early_ports {*}$ports
  }
  set second [lsort -unique $second]
  set third {}
  set last_ports {}
  foreach net [outputs_of $second] {
    lassign [fanout $net] flops ports
    lappend third {*}$flops
    lappend last_ports {*}$ports
  }
  if { [llength $first] != 1 || [llength $second] != 1 || [llength $third] != 0 ||
       [llength $early_ports] != 0 || [lsort -unique $last_ports] ne [list $twin] } {
    lappend stage_misses "$name: [llength $first] then [llength $second] flops, then\
      [llength $third] more, reaching {[lsort -unique [concat $early_ports $last_ports]]}"
    continue
  }
  foreach inst [concat $first $second] {
    incr stage_flops
    if { ![in_fence $inst $fence] } {
      lappend stage_misses "$name: [$inst getName] is outside the fence"
    }
  }
}
verdict [expr { [llength $stage_misses] == 0 && $paths == 274 && $stage_flops == 2 * $paths }] \
  "pass-through stages" "$stage_flops flops on $paths paths, two each and fenced;\
  [llength $stage_misses] misses [lrange $stage_misses 0 3]"

# ROUTING LAYERS
# The top routes signals on M2 to M7. M8 and M9 carry only the supply mesh.
set settings [dict create]
set file [open $::env(FLOW_SETTINGS)]
foreach line [split [string trim [read $file]] \n] {
  if { [regexp {^([A-Z_]+)=(.*)$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $file
foreach {key want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set have [expr { [dict exists $settings $key] ? [dict get $settings $key] : "unset" }]
  verdict [expr { $have eq $want }] "routing layer $key" "$have, the specification's $want"
}

# BANK SCAN COLUMNS
# Over a bank only M7 is free, so a bank scan net cannot leave the global
# router's column that its port starts in. Each port needs a column of its
# own (JRE_GCELL_UM wide, from the die origin) that no M7 strap narrows.
if { ![dict exists $settings JRE_GCELL_UM] } {
  verdict 0 "bank scan columns" "JRE_GCELL_UM is not in the flow settings"
} else {
  set gcell [expr { round([dict get $settings JRE_GCELL_UM] * $dbu) }]
  set m7_spacing [[[[ord::get_db] getTech] findLayer M7] getSpacing]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7" } {
          lappend straps [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  set column_misses {}
  set columns [dict create]
  set scan_ports 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^bank_scan_(?:in|out)\[[0-9]+\]$} [$bterm getName]] } {
      continue
    }
    incr scan_ports
    set box [$bterm getBBox]
    set column [expr { (([$box xMin] + [$box xMax]) / 2) / $gcell }]
    set low [expr { $column * $gcell }]
    set high [expr { $low + $gcell }]
    if { [dict exists $columns $column] } {
      lappend column_misses "[$bterm getName] shares a column with [dict get $columns $column]"
    }
    dict set columns $column [$bterm getName]
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if { $low < $strap_high + $m7_spacing && $high > $strap_low - $m7_spacing } {
        lappend column_misses "[$bterm getName] in a column that a strap narrows at x [um $strap_low] um"
        break
      }
    }
  }
  verdict [expr { $scan_ports == 128 && [llength [lsort -unique $straps]] > 0 && [llength $column_misses] == 0 }] \
    "bank scan columns" "$scan_ports bank scan ports, [llength $straps] M7 strap pieces,\
    [llength $column_misses] misses [lrange $column_misses 0 3]"
}

set power_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        lappend power_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set power_layers [lsort -unique $power_layers]
verdict [expr { "M7" in $power_layers && "M8" in $power_layers && "M9" in $power_layers }] \
  "supply layers" "straps on $power_layers"

# SIGNAL WIRES
# A routed database is held by its wires and a globally routed one by its
# guides. A placed database has neither, so the settings above are all there
# is to hold. With FLOORPLAN_ROUTED=1 the database must have wires, and the
# item fails without them instead of being left out.
set must_be_routed [expr { [info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED) }]
set decoder [odb::dbWireDecoder]
set wire_high {}
set guide_high {}
set wired 0
set guided 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    incr wired
    set layers {}
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      set layer [$decoder getLayer]
      if { $layer ne "NULL" } {
        dict set layers [$layer getName] 1
      }
    }
    if { [dict exists $layers M8] || [dict exists $layers M9] || [dict exists $layers Pad] } {
      lappend wire_high "[$net getName] ([lsort [dict keys $layers]])"
    }
  }
  set guides [$net getGuides]
  if { [llength $guides] > 0 } {
    incr guided
    foreach guide $guides {
      if { [[$guide getLayer] getName] in {M8 M9 Pad} } {
        lappend guide_high [$net getName]
        break
      }
    }
  }
}
if { $wired > 0 } {
  verdict [expr { [llength $wire_high] == 0 }] "signal layers" \
    "[llength $wire_high] of $wired routed nets have wires on M8, M9 or Pad [lrange $wire_high 0 4]"
} elseif { $must_be_routed } {
  verdict 0 "signal layers" "no signal net of [$block getName] has a routed wire, and FLOORPLAN_ROUTED is set"
} elseif { $guided > 0 } {
  verdict [expr { [llength $guide_high] == 0 }] "signal layers" \
    "[llength $guide_high] of $guided globally routed nets have guides on M8, M9 or Pad [lrange $guide_high 0 4]"
}

puts "check_floorplan jre_top: $checks checks, $failures failed"
exit [expr { $failures > 0 }]
