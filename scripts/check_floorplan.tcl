# TARGETS
# The specification's floorplan and scan targets for jre_bank. The band
# applies at placement: repair, the tree and hold buffers add about two
# points on this macro-heavy core before the routed 52 %.
set utilization_band {48.0 53.0}
set aspect_band {2.3 2.7}
set top_layer M6
set pin_layer_limit M6
set chain_count 8
set chain_spread 1
set channel_um 6.0
set macro_master fakeram_256x64
set row_order {u_stage_even u_data_w0_lo u_data_w0_hi u_tag u_data_w1_lo u_data_w1_hi u_stage_odd}
set pivot u_tag
set pin_groups {dsp_ cmt_ {bank_id scan_in scan_en test_mode clk_core rst_core_n scan_out} ev_ wr_ ctl_}

set failures 0
proc pass { item text } {
  puts "PASS $item: $text"
}
proc fail { item text } {
  global failures
  incr failures
  puts "FAIL $item: $text"
}
proc finish { } {
  global failures
  if { $failures > 0 } {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}

# INPUTS
foreach name {FLOORPLAN_ODB FLOW_SETTINGS} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    fail inputs "$name is not set or not readable"
    finish
  }
}
set settings {}
set handle [open $::env(FLOW_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^([A-Z0-9_]+)=(.*)$} $line -> key value] } {
    dict set settings $key [string trim $value]
  } elseif { [string trim $line] ne "" } {
    fail inputs "unreadable settings line: $line"
  }
}
close $handle
foreach key {MAX_ROUTING_LAYER JRE_SCAN_CHAINS JRE_PIN_CHANNEL_UM} {
  if { ![dict exists $settings $key] || [dict get $settings $key] eq "" } {
    fail inputs "the flow's settings lack $key"
    finish
  }
}

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  global dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# OUTLINE AND UTILIZATION
set aspect [expr { double([$die dx]) / [$die dy] }]
if { $aspect >= [lindex $aspect_band 0] && $aspect <= [lindex $aspect_band 1] } {
  pass outline "[um [$die dx]] x [um [$die dy]] um, ratio [format %.2f $aspect]"
} else {
  fail outline "ratio [format %.2f $aspect] is outside $aspect_band"
}

set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match "*FILL*" [$master getName]] } {
    continue
  }
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
}
set utilization [expr { 100.0 * $used / ([$core dx] * double([$core dy])) }]
if { $unplaced > 0 } {
  fail utilization "$unplaced instances are not placed"
} elseif { $utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1] } {
  pass utilization "[format %.1f $utilization] % of the core (cells, taps and macros)"
} else {
  fail utilization "[format %.1f $utilization] % is outside $utilization_band %"
}

# PINS
# Every signal pin lies on the south edge, on a layer no higher than the
# block's top, and the interface groups follow each other west to east.
set layer_order {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend layer_order [$layer getName]
  }
}
proc layer_above { name limit } {
  global layer_order
  return [expr { [lsearch -exact $layer_order $name] > [lsearch -exact $layer_order $limit] }]
}

set group_spans {}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $type eq "POWER" || $type eq "GROUND" } {
        if { $layer ne $top_layer } {
          fail pins "supply pin $name has a shape on $layer, not $top_layer"
          incr misplaced
        }
        continue
      }
      if { [layer_above $layer $pin_layer_limit] } {
        fail pins "$name is on $layer, above $pin_layer_limit"
        incr misplaced
      }
      if { [$box yMin] != [$die yMin] } {
        set edge [expr { [$box yMax] == [$die yMax] ? "north edge" :
                         [$box xMin] == [$die xMin] ? "west edge" :
                         [$box xMax] == [$die xMax] ? "east edge" : "inside of the die" }]
        fail pins "$name is on the $edge, not on the south edge"
        incr misplaced
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set group_index -1
      for { set i 0 } { $i < [llength $pin_groups] } { incr i } {
        foreach prefix [lindex $pin_groups $i] {
          if { [string match "${prefix}*" $name] } {
            set group_index $i
          }
        }
      }
      if { $group_index < 0 } {
        fail pins "$name belongs to no interface group"
        incr misplaced
        continue
      }
      if { ![dict exists $group_spans $group_index] } {
        dict set group_spans $group_index [list $x $x]
      }
      lassign [dict get $group_spans $group_index] low high
      dict set group_spans $group_index [list [expr { min($low, $x) }] [expr { max($high, $x) }]]
    }
  }
}
for { set i 1 } { $i < [llength $pin_groups] } { incr i } {
  if { ![dict exists $group_spans $i] || ![dict exists $group_spans [expr { $i - 1 }]] } {
    fail pins "interface group [lindex $pin_groups $i] or its west neighbour has no pin"
    incr misplaced
  } elseif { [lindex [dict get $group_spans $i] 0] <= [lindex [dict get $group_spans [expr { $i - 1 }]] 1] } {
    fail pins "group [lindex $pin_groups $i] is not east of group [lindex $pin_groups [expr { $i - 1 }]]"
    incr misplaced
  }
}
set clock [$block findBTerm clk_core]
if { $clock ne "NULL" } {
  set clock_box [[lindex [$clock getBPins] 0] getBBox]
  set offset [expr { abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) }]
  if { $offset > [$die dx] / 20 } {
    fail pins "clk_core is [um $offset] um from the middle of the edge"
    incr misplaced
  }
}
if { $misplaced == 0 } {
  pass pins "every signal pin on the south edge in interface order, supply pins on $top_layer"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $macro_master } {
    lappend macros $inst
  }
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
    fail macros "[llength $found] $macro_master instances match $unit"
  } else {
    lappend row [lindex $found 0]
  }
}
if { [llength $macros] != [llength $row_order] || [llength $row] != [llength $row_order] } {
  fail macros "found [llength $macros] $macro_master, expected one for each of $row_order"
  finish
}

set pivot_index [lsearch -exact $row_order $pivot]
set channel [expr { round($channel_um * $dbu) }]
set track [expr { round(0.048 * $dbu) }]
set faults 0
for { set i 0 } { $i < [llength $row] } { incr i } {
  set inst [lindex $row $i]
  set unit [lindex $row_order $i]
  set box [$inst getBBox]
  set wanted [expr { $i < $pivot_index ? "MY" : "R0" }]
  if { [$inst getOrient] ne $wanted } {
    fail macros "$unit has orientation [$inst getOrient], not $wanted"
    incr faults
  }
  if { $i > 0 && [$box xMin] <= [[[lindex $row [expr { $i - 1 }]] getBBox] xMax] } {
    fail macros "$unit is not east of [lindex $row_order [expr { $i - 1 }]]"
    incr faults
  }
  if { [$core yMax] - [$box yMax] > $track || [$box yMax] > [$core yMax] } {
    fail macros "$unit is not flush with the north core edge"
    incr faults
  }

  # The signal pins' side, from their shapes
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {SIGNAL CLOCK} } {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    }
  }
  set pin_x [lsort -integer -unique $pin_x]
  set pins_east [expr { [lindex $pin_x 0] > ([$box xMin] + [$box xMax]) / 2 }]
  set faces_pivot [expr { $i < $pivot_index ? $pins_east : !$pins_east }]
  if { !$faces_pivot && $i != $pivot_index } {
    fail macros "the pin edge of $unit faces away from $pivot"
    incr faults
  }

  # Pin channel: free of other macros, covered by a hard keep-out
  if { $pins_east } {
    set channel_box [list [$box xMax] [$box yMin] [expr { [$box xMax] + $channel }] [$box yMax]]
  } else {
    set channel_box [list [expr { [$box xMin] - $channel }] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $channel_box cx0 cy0 cx1 cy1
  foreach other $row {
    set other_box [$other getBBox]
    if { $other ne $inst && [$other_box xMax] > $cx0 && [$other_box xMin] < $cx1 } {
      fail macros "the pin channel of $unit is narrower than $channel_um um"
      incr faults
    }
  }
  set covered 0
  set reserved 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if { ![$blockage isSoft] && [$blockage_box xMin] <= $cx0 && [$blockage_box xMax] >= $cx1 &&
         [$blockage_box yMin] <= $cy0 && [$blockage_box yMax] >= $cy1 } {
      set covered 1
    }
    if { [$blockage isSoft] && [$blockage_box yMax] <= $cy0 &&
         [$blockage_box xMin] < $cx1 && [$blockage_box xMax] > $cx0 } {
      set reserved 1
    }
  }
  if { !$covered } {
    fail keepouts "the pin channel of $unit has no hard placement blockage"
    incr faults
  }
  if { !$reserved } {
    fail keepouts "the pin channel of $unit has no soft hold-buffer reserve below it"
    incr faults
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [[$other getMaster] getType] eq "CORE" &&
         [$other_box xMax] > $cx0 && [$other_box xMin] < $cx1 &&
         [$other_box yMax] > $cy0 && [$other_box yMin] < $cy1 } {
      fail keepouts "[$other getName] sits in the pin channel of $unit"
      incr faults
      break
    }
  }
}
set first [[lindex $row 0] getBBox]
set last [[lindex $row end] getBBox]
if { [$first xMin] != [$core xMin] || [$last xMax] != [$core xMax] } {
  fail macros "the row is not flush with the west and east core edges"
  incr faults
}
if { $faults == 0 } {
  pass macros "$row_order west to east, MY west of $pivot, pin edges facing it, flush with the core"
  pass keepouts "every pin channel of $channel_um um is blocked and has a hold-buffer reserve"
}

# ROUTING LAYERS
set flow_top [dict get $settings MAX_ROUTING_LAYER]
if { $flow_top ne $top_layer } {
  fail layers "the flow's top routing layer is $flow_top, not $top_layer"
} else {
  set high {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [layer_above [$layer getName] $top_layer] } {
          lappend high [$net getName]
        }
      }
    }
  }
  if { [llength $high] > 0 } {
    fail layers "supply wires above $top_layer on [lsort -unique $high]"
  } else {
    pass layers "routing layer limit $flow_top, no wire above it"
  }
}

# SCAN CHAINS
# Each chain is traced backwards from its scan_out port, through any buffer
# that repair put in, to its scan_in port.
if { [dict get $settings JRE_SCAN_CHAINS] != $chain_count } {
  fail chains "the flow stitches [dict get $settings JRE_SCAN_CHAINS] chains, not $chain_count"
}
if { [dict get $settings JRE_PIN_CHANNEL_UM] < $channel_um } {
  fail keepouts "the flow's pin channel is [dict get $settings JRE_PIN_CHANNEL_UM] um"
}

proc source_of { net } {
  while { 1 } {
    if { $net eq "NULL" } {
      return NULL
    }
    if { [$net getBTermCount] > 0 } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return $bterm
        }
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return $inst
  }
}

set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDFH} $master] } {
    dict set scan_flops [$inst getName] 0
  } elseif { [regexp {^(DFF|DH|DL|SDFL)} $master] && ![regexp {^DFFASRHQNx1_} $master] } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] > 0 } {
  fail chains "[llength $plain] flops are not scan flops, first [lrange $plain 0 4]"
}

set lengths {}
set enable [$block findBTerm scan_en]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if { $out_port eq "NULL" || $in_port eq "NULL" } {
    fail chains "chain $chain has no scan_in or scan_out port"
    continue
  }
  set step [source_of [$out_port getNet]]
  set length 0
  set last 1
  while { $step ne "NULL" && $step ne $in_port } {
    if { [catch { $step getMaster }] || ![regexp {^SDFH} [[$step getMaster] getName]] } {
      fail chains "chain $chain reaches [$step getName], which is not a scan flop"
      set step NULL
      break
    }
    set name [$step getName]
    if { [dict get $scan_flops $name] != 0 } {
      fail chains "$name is on chain $chain and on chain [expr { [dict get $scan_flops $name] - 1 }]"
      set step NULL
      break
    }
    dict set scan_flops $name [expr { $chain + 1 }]
    if { [source_of [[$step findITerm SE] getNet]] ne $enable } {
      fail chains "$name has its scan enable off scan_en"
    }
    incr length
    set step [source_of [[$step findITerm SI] getNet]]
  }
  if { $step ne $in_port } {
    fail chains "chain $chain does not reach scan_in\[$chain\] ($length flops traced)"
  }
  lappend lengths $length
}
set orphans {}
dict for {name chain} $scan_flops {
  if { $chain == 0 } {
    lappend orphans $name
  }
}
if { [llength $orphans] > 0 } {
  fail chains "[llength $orphans] scan flops are on no chain, first [lrange $orphans 0 4]"
}
if { [llength $lengths] == $chain_count } {
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  if { $spread > $chain_spread } {
    fail chains "chain lengths $lengths differ by $spread"
  } elseif { [llength $orphans] == 0 && [llength $plain] == 0 } {
    pass chains "$chain_count chains of $lengths flops hold all [dict size $scan_flops] scan flops"
  }
}

finish
