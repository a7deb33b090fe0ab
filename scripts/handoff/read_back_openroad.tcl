set check_name "read_back $::env(HANDOFF_LEVEL) lef and netlist"
source [file join [file dirname [info script]] .. check_report.tcl]
need_files HANDOFF_TECH_LEF HANDOFF_CELL_LEFS HANDOFF_BANK_LEF HANDOFF_NETLIST

set level $::env(HANDOFF_LEVEL)
set bank_lef $::env(HANDOFF_BANK_LEF)

# Runs a reading command and fails on an error or on any warning it prints.
proc read_clean { item command } {
  utl::teeStringBegin
  set failed [catch { uplevel #0 $command } message]
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
  if { $failed } {
    fail $item "[lindex $command 0] stopped: $message"
    return 0
  }
  if { [llength $warnings] > 0 } {
    fail $item "[lindex $command 0] warned: [join [lrange $warnings 0 4] { | }]"
    return 0
  }
  return 1
}

# KIT
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef -library $lef
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ABSTRACTS
# Reads one macro's LEF and returns its master, signal pins and supply pins.
# The parser stops quietly at the end of a file that is cut short, so the
# closing statements are looked for in the text too. The part of the outline
# that no obstruction covers is reported for each routing layer, for the
# integrator's router.
proc read_abstract { macro lef } {
  global dbu
  set stream [open $lef]
  set text [read $stream]
  close $stream
  judge [regexp "\nEND $macro\\s" $text] lef/$macro/end "[file tail $lef] closes MACRO $macro"
  judge [regexp {\nEND LIBRARY\s*$} $text] lef/$macro/end_library "[file tail $lef] ends with END LIBRARY"

  set master NULL
  if { [read_clean lef/$macro/read [list read_lef -library $lef]] } {
    set master [[ord::get_db] findMaster $macro]
  }
  if { $master eq "NULL" } {
    fail lef/$macro/macro "no MACRO $macro in $lef"
    return [list NULL {} {}]
  }
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  judge [expr { [$master getType] eq "BLOCK" && $width > 0 && $height > 0 }] lef/$macro/macro \
    [format "%s is CLASS %s, %.3f x %.3f um" $macro [$master getType] $width $height]

  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supplies [$mterm getName]
    } else {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  judge [expr { [lsort $supplies] eq {VDD VSS} }] lef/$macro/supplies "supply pins: [lsort $supplies]"

  set layers {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
      continue
    }
    dict lappend layers [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  judge [expr { [dict size $layers] > 0 }] lef/$macro/obstructions "routing layers blocked: [lsort [dict keys $layers]]"
  dict for {name boxes} $layers {
    set xs [list 0 [$master getWidth]]
    set ys [list 0 [$master getHeight]]
    foreach box $boxes {
      lappend xs [lindex $box 0] [lindex $box 2]
      lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set open 0.0
    for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
      for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr { $i + 1 }]]
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr { $j + 1 }]]
        set covered 0
        foreach box $boxes {
          if { [lindex $box 0] <= $x0 && [lindex $box 2] >= $x1 && [lindex $box 1] <= $y0 && [lindex $box 3] >= $y1 } {
            set covered 1
            break
          }
        }
        if { !$covered } {
          set open [expr { $open + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
        }
      }
    }
    set span [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
                   [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
                   [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
                   [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
    puts [format "note lef/%s/obstructions/%s: x %.3f to %.3f, y %.3f to %.3f um; %.1f um2 of the outline open" \
      $macro $name {*}[lmap value [list [lindex $span 0] [lindex $span 2] [lindex $span 1] [lindex $span 3]] \
                         { expr { double($value) / $dbu } }] $open]
  }
  return [list $master $pins $supplies]
}

# The ports of a linked netlist and the signal pins of its abstract must
# agree, and the Liberty read-back compares its pins with the list written.
proc compare_ports { macro lef_pins supplies pins_file } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }
  set only_lef {}
  set only_netlist {}
  set turned {}
  dict for {pin direction} $lef_pins {
    if { ![dict exists $ports $pin] } {
      lappend only_lef $pin
    } elseif { [dict get $ports $pin] ne $direction } {
      lappend turned $pin
    }
  }
  dict for {port direction} $ports {
    if { ![dict exists $lef_pins $port] } {
      lappend only_netlist $port
    }
  }
  set text "[dict size $lef_pins] signal pins against [dict size $ports] ports of the netlist"
  foreach {label names} [list "only in the LEF" $only_lef "only in the netlist" $only_netlist "other direction" $turned] {
    if { [llength $names] > 0 } {
      append text ", $label: [lrange $names 0 4]"
    }
  }
  judge [expr { [llength $only_lef] + [llength $only_netlist] + [llength $turned] == 0 }] lef/$macro/pins $text

  set output [open $pins_file w]
  dict for {pin direction} $lef_pins {
    puts $output "$pin $direction"
  }
  foreach pin $supplies {
    puts $output "$pin supply"
  }
  close $output
}

lassign [read_abstract jre_bank $bank_lef] bank_master bank_pins bank_supplies
if { $level eq "jre_top" } {
  set top_master NULL
  if { ![file readable $::env(HANDOFF_TOP_LEF)] } {
    fail lef/jre_top/read "missing $::env(HANDOFF_TOP_LEF)"
  } else {
    lassign [read_abstract jre_top $::env(HANDOFF_TOP_LEF)] top_master top_pins top_supplies
  }
}
if { $bank_master eq "NULL" } {
  finish
}

# NETLIST
# The session links by LEF alone, so the timer's note on every master without
# Liberty is expected.
suppress_message ORD 2011
if { ![read_clean netlist/read [list read_verilog $::env(HANDOFF_NETLIST)]] ||
     ![read_clean netlist/link [list link_design $level]] } {
  finish
}
set block [ord::get_db_block]
set instances [$block getInsts]
judge [expr { [llength $instances] > 0 }] netlist/instances \
  "[llength $instances] instances and [llength [$block getNets]] nets in $level"

set used {}
foreach inst $instances {
  dict incr used [[$inst getMaster] getName]
}
set withdrawn [lsearch -all -inline -glob [dict keys $used] fakeram*_256x128]
judge [expr { [llength $withdrawn] == 0 }] netlist/withdrawn "masters of the withdrawn shape: [llength $withdrawn]"

if { $level eq "jre_bank" } {
  set sram [expr { [dict exists $used fakeram_256x64] ? [dict get $used fakeram_256x64] : 0 }]
  judge [expr { $sram == 7 }] netlist/srams "$sram fakeram_256x64 (7 per bank)"

  compare_ports jre_bank $bank_pins $bank_supplies $::env(HANDOFF_PINS)
} else {
  set banks {}
  foreach inst $instances {
    if { [[$inst getMaster] getName] eq "jre_bank" } {
      lappend banks [$inst getName]
    }
  }
  set expected {}
  for { set index 0 } { $index < 8 } { incr index } {
    lappend expected u_bank$index
  }
  judge [expr { [lsort $banks] eq $expected }] netlist/banks "jre_bank instances: [lsort $banks]"

  # Every pin of every bank is connected, since the bank has no spare pin.
  set open {}
  foreach name $banks {
    foreach iterm [[$block findInst $name] getITerms] {
      if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        lappend open $name/[[$iterm getMTerm] getName]
      }
    }
  }
  judge [expr { [llength $open] == 0 }] netlist/bank_pins "unconnected bank pins: [llength $open] [lrange $open 0 4]"

  if { $top_master ne "NULL" } {
    compare_ports jre_top $top_pins $top_supplies $::env(HANDOFF_TOP_PINS)
  }
}
finish
