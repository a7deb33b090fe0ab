set check_name "read_back $::env(HANDOFF_LEVEL) liberty and spef"
source [file join [file dirname [info script]] .. check_report.tcl]
set corners {slow typical fast}
need_files HANDOFF_NETLIST {*}[lmap corner $corners { string cat HANDOFF_LIBS_ $corner }] \
  {*}[lmap corner $corners { string cat HANDOFF_SPEF_ $corner }]

set level $::env(HANDOFF_LEVEL)

# Runs a reading command and fails on an error or on any warning it prints.
proc read_clean { item command } {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $command } message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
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
# The kit's own Liberty warns about output-pin timing groups, arcs missing in
# another corner's copy of a cell and the SRAM library read once per corner.
suppress_msg 1212 1111 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# MACRO LIBERTY
# Each corner's view of a macro must have the pins of its abstract, listed
# by the LEF read-back.
proc read_pins { pins_file } {
  set pins {}
  set stream [open $pins_file]
  foreach line [split [string trim [read $stream]] \n] {
    dict set pins [lindex $line 0] [lindex $line 1]
  }
  close $stream
  return $pins
}

proc check_view { macro corner lib lef_pins } {
  if { ![file readable $lib] } {
    fail liberty/$macro/$corner "missing $lib"
    return
  }
  if { ![read_clean liberty/$macro/$corner [list read_liberty -corner $corner $lib]] } {
    return
  }
  set cell [lindex [get_lib_cells -quiet ${macro}_$corner/$macro] 0]
  if { $cell eq "" } {
    fail liberty/$macro/$corner "[file tail $lib] has no cell $macro in a library ${macro}_$corner"
    return
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if { ![$pin is_bus] && ![$pin is_bundle] } {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
  }
  set missing {}
  set extra {}
  set turned {}
  set supplies {}
  dict for {pin direction} $lef_pins {
    if { $direction eq "supply" } {
      if { [dict exists $lib_pins $pin] } {
        lappend supplies "$pin [dict get $lib_pins $pin]"
      }
    } elseif { ![dict exists $lib_pins $pin] } {
      lappend missing $pin
    } elseif { [dict get $lib_pins $pin] ne $direction } {
      lappend turned "$pin [dict get $lib_pins $pin]"
    }
  }
  dict for {pin direction} $lib_pins {
    if { ![dict exists $lef_pins $pin] } {
      lappend extra $pin
    }
  }
  set text "[file tail $lib]: [dict size $lib_pins] pins of $macro against [dict size $lef_pins] in the LEF"
  foreach {label names} [list "supply pins as signal pins" $supplies "missing" $missing "not in the LEF" $extra \
                              "other direction" $turned] {
    if { [llength $names] > 0 } {
      append text ", $label: [lrange $names 0 4]"
    }
  }
  judge [expr { [llength $missing] + [llength $extra] + [llength $turned] == 0 }] liberty/$macro/$corner $text
}

# The top links with the bank's views.
if { $level eq "jre_top" } {
  need_files HANDOFF_PINS
  set bank_pins [read_pins $::env(HANDOFF_PINS)]
  foreach corner $corners {
    check_view jre_bank $corner $::env(HANDOFF_BANK_LIB_$corner) $bank_pins
  }
}

# NETLIST
if { ![read_clean netlist/read [list read_verilog $::env(HANDOFF_NETLIST)]] ||
     ![read_clean netlist/link [list link_design $level]] } {
  finish
}
pass netlist/link "[llength [get_cells *]] instances of $level linked at every corner"

# PARASITICS
# A driver without annotation fails only where its net has a load; the
# clock tree's dummy loads drive nothing.
foreach corner $corners {
  set spef $::env(HANDOFF_SPEF_$corner)
  if { ![read_clean spef/$corner [list read_spef -name $corner -corner $corner $spef]] } {
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
       ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    fail spef/$corner "no annotation summary from report_parasitic_annotation"
    continue
  }
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      lappend loaded $name
      continue
    }
    set net [$pin net]
    if { $net eq "NULL" && [$pin term] ne "NULL" } {
      set net [[$pin term] net]
    }
    if { $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
      lappend loaded $name
    }
  }
  set text "[file tail $spef]: $unannotated drivers without parasitics, [llength $loaded] of them loaded"
  if { [llength $loaded] > 0 } {
    append text " ([lrange $loaded 0 4])"
  }
  judge [expr { [llength $loaded] == 0 && $partial == 0 }] spef/$corner "$text, $partial partly annotated"
}

# TOP LIBERTY
# Read once the netlist is linked, so that the top's own cell never stands
# in for its module.
if { $level eq "jre_top" } {
  if { ![file readable $::env(HANDOFF_TOP_PINS)] } {
    fail liberty/jre_top "missing $::env(HANDOFF_TOP_PINS), the pins of the top's LEF"
  } else {
    set top_pins [read_pins $::env(HANDOFF_TOP_PINS)]
    foreach corner $corners {
      check_view jre_top $corner $::env(HANDOFF_TOP_LIB_$corner) $top_pins
    }
  }
}
finish
