proc stop { text } {
  puts "handoff top views: FAIL $text"
  exit 1
}

foreach name {HANDOFF_CORNER HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_LIBS HANDOFF_OUT HANDOFF_SDC_COPY HANDOFF_WRITE_LEF} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    stop "$name is not set"
  }
}
foreach path [concat $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $::env(HANDOFF_LIBS)] {
  if { ![file readable $path] } {
    stop "missing $path"
  }
}
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_OUT)

# DESIGN
# Only this corner's Liberty is loaded, the kit's and the bank's view of the
# same corner. With several corners loaded, write_timing_model takes the
# slow clock-to-output for every view.
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if { [$block getName] ne "jre_top" } {
  stop "$::env(HANDOFF_ODB) holds [$block getName], not jre_top"
}
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts an input's driving cell into every arc from that
# input, so the functional SDC is read again without it. The chip drives the
# ports with its own cells.
set copy [open $::env(HANDOFF_SDC_COPY) w]
set dropped 0
foreach sdc_file $::env(HANDOFF_SDC) {
  set source_file [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $source_file]]
  close $source_file
  foreach line [split $text \n] {
    if { [regexp {^\s*set_driving_cell\M} $line] } {
      incr dropped
      continue
    }
    puts $copy $line
  }
}
close $copy

# The tree is built, so the clocks are propagated and the port budgets count
# from a register clock pin. Any warning means that a name matched nothing.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch { read_sdc $::env(HANDOFF_SDC_COPY) } message]
set text [utl::teeStringEnd]
if { $failed } {
  stop "[file tail $::env(HANDOFF_SDC_COPY)]: $message"
}
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
if { [llength $warnings] > 0 } {
  stop "reading the SDC gave warnings:\n[join $warnings \n]"
}

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
set lib_file [file join $out_dir jre_top_$corner.lib]
write_timing_model -library_name jre_top_$corner $lib_file
if { ![file exists $lib_file] || [file size $lib_file] == 0 } {
  stop "write_timing_model wrote no [file tail $lib_file]"
}
puts "handoff top views: jre_top_$corner.lib written, $dropped driving cells left out, extracted parasitics"

# PHYSICAL VIEW
if { !$::env(HANDOFF_WRITE_LEF) } {
  exit 0
}
set lef_file [file join $out_dir jre_top.lef]
write_abstract_lef -bloat_occupied_layers $lef_file

# FULL-OUTLINE OBSTRUCTIONS
# Every routing layer up to the highest one that carries a supply strap or a
# pin is blocked over the whole outline, so the chip reaches the block only
# at its edge pins and, from above, at its supply pins. The obstructions of
# write_abstract_lef cover the core area alone and are replaced.
set tech [ord::get_db_tech]
set top_level 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getType] eq "ROUTING" } {
        set top_level [expr { max($top_level, [[$sbox getTechLayer] getRoutingLevel]) }]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr { max($top_level, [[$box getTechLayer] getRoutingLevel]) }]
    }
  }
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level } {
    lappend routing_layers [$layer getName]
  }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  { expr { $value / double($dbu) } }]]

set input [open $lef_file]
set lines [split [read $input] \n]
close $input
set output [open $lef_file w]
set in_obs 0
set written 0
foreach line $lines {
  if { [regexp {^\s*OBS\M} $line] } {
    set in_obs 1
    continue
  }
  if { $in_obs } {
    if { [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    }
    continue
  }
  if { [regexp {^\s*END\s+jre_top\s*$} $line] } {
    puts $output "  OBS"
    foreach layer $routing_layers {
      puts $output "    LAYER $layer ;"
      puts $output "      RECT  $outline ;"
    }
    puts $output "  END"
    set written 1
  }
  puts $output $line
}
close $output
if { !$written } {
  stop "[file tail $lef_file] has no END jre_top"
}
puts "handoff top views: jre_top.lef written, [join $routing_layers {, }] blocked over the outline $outline"
