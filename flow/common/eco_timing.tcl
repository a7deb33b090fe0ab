# TIMING ECO ON THE ROUTED DATABASE
# A scripted stage after the final report of a level: the setup misses that
# the routed layout shows are mended by threshold-voltage swaps alone.
# ASAP7's R, L and SL variants of a cell have the same outline and the same
# pin shapes, so a swap moves nothing and leaves every wire valid, and the
# database needs no placement and no routing afterwards.
#   1. The routed database is read with the flow's corners, the parasitics
#      are extracted from the detailed routes, and the flow's SDC is read
#      with them (eco_load.tcl).
#   2. The resizer repairs setup with the margin given (in the Liberty's
#      unit of time, ps for ASAP7) by VT swaps only.
#   3. Every changed cell is compared with its old master: same size, same
#      pins, same pin shapes, or the stage fails.
#   4. The parasitics are extracted again, the slacks before and after are
#      in the log ("jre eco:" lines), and the swaps are written to
#      JRE_ECO_OUT.swaps, which eco_apply.tcl puts on the database as it was
#      read: extraction drops the router's patches, so the database of this
#      session is not written (the first top ECO wrote it, and lost 26,486
#      minimum-area patches; runs record of the top's sign-off).
# Two ways were tried first and given up (runs record of the top's route):
# sizing and buffering need global routes, which a routed database does not
# hold (RSZ-0074), and the detailed router, run again on the nets of sized
# cells with guides from an incremental global route, found pins without
# guides and crashed.
# It is run through ORFS's "run" target, so the caller checks that the swap
# file was written and the log has "jre eco: written".
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_load.tcl]

proc jre_eco_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "jre eco: $name is not set"
  }
  return $::env($name)
}

set eco_in [jre_eco_env JRE_ECO_IN]
set eco_out [jre_eco_env JRE_ECO_OUT]
set setup_margin [jre_eco_env JRE_ECO_SETUP_MARGIN]
file delete -force $eco_out $eco_out.swaps

jre_eco_load $eco_in
set block [ord::get_db_block]

proc jre_eco_slacks { when } {
  puts "jre eco: slacks $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Parasitics of the detailed routes, written and read back as in the flow's
# final report, so that every corner gets them.
proc jre_eco_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 6_0_eco.spef]
  write_spef $spef
  read_spef $spef
}

# A cell's outline and pin shapes, relative to its origin
proc jre_eco_shape { master } {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  return $shape
}

jre_eco_extract
jre_eco_constraints
jre_eco_slacks "before"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# A cell swap marks its nets for the global router, which must have been
# started for that (a segmentation fault in addDirtyNet otherwise); its
# incremental pass is never ended, as no net needs a new route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# JRE_ECO_SEQUENCE is for the stage's bad case only (make eco-timing-bad),
# which gives a sequence that resizes and must be stopped by the check below.
set sequence vt_swap
if { [info exists ::env(JRE_ECO_SEQUENCE)] && $::env(JRE_ECO_SEQUENCE) ne "" } {
  set sequence $::env(JRE_ECO_SEQUENCE)
}
repair_timing -setup -setup_margin $setup_margin -sequence $sequence -skip_last_gasp -verbose

# HOLD BY SWAPS
# With JRE_ECO_HOLD_MARGIN set, the hold misses left under that margin (ps)
# at any corner are mended by swaps too: on each such path, from its
# endpoint back, the first cell of the data path that has a slower threshold
# voltage (SL to L, L to R) and keeps JRE_ECO_HOLD_SETUP_KEEP ps of setup
# slack at its output with the slower cell in place gets it, one cell a path
# and round, for at most 20 rounds. The launching flop counts; macros do
# not, and clock cells never lie on a data path. The top's ECO sets it (TOP_ECO_SWAP_HOLD_MARGIN in
# mk/flow_top.mk); on the bank's signed-off database, with a 25 ps margin as a trial,
# it took the worst hold from 10.1 to 20.0 ps in 2,298 swaps and setup from
# 96.6 to 73.6 ps (runs record of the top's fourth pass).
proc jre_eco_slower { name } {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if { [string match "*$from" $name] } {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc jre_eco_hold_swaps { margin setup_keep } {
  set db [ord::get_db]
  set swapped 0
  for { set round 0 } { $round < 20 } { incr round } {
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
    if { [llength $ends] == 0 } {
      break
    }
    # The paths are read out before any swap, since a swap frees them
    set paths {}
    foreach end $ends {
      set outputs {}
      foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin] } {
          lappend outputs [get_full_name $pin]
        }
      }
      lappend paths $outputs
    }
    set count [llength $ends]
    set ends {}
    set changed 0
    set undone 0
    set done {}
    foreach outputs $paths {
      foreach name $outputs {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if { [$master isBlock] || [dict exists $done [$inst getName]] } {
          continue
        }
        set slower [jre_eco_slower [$master getName]]
        if { $slower eq "" } {
          continue
        }
        set setup [get_property $pin slack_max]
        if { $setup eq "" || $setup < $setup_keep } {
          continue
        }
        set new_master [$db findMaster $slower]
        if { $new_master eq "NULL" } {
          continue
        }

        # A swap that leaves less than the kept setup slack at the cell's
        # output is undone, and the next cell of the path is tried.
        $inst swapMaster $new_master
        set setup [get_property [get_pins $name] slack_max]
        if { $setup eq "" || $setup < $setup_keep } {
          $inst swapMaster $master
          incr undone
          continue
        }
        dict set done [$inst getName] 1
        incr changed
        break
      }
    }
    incr swapped $changed
    puts "jre eco: hold round $round, $count endpoints under $margin ps, $changed cells swapped to a slower threshold voltage,\
      $undone swaps undone for setup"
    if { $changed == 0 } {
      break
    }
  }
  return $swapped
}

if { [info exists ::env(JRE_ECO_HOLD_MARGIN)] && $::env(JRE_ECO_HOLD_MARGIN) ne "" } {
  set hold_swaps [jre_eco_hold_swaps $::env(JRE_ECO_HOLD_MARGIN) [jre_eco_env JRE_ECO_HOLD_SETUP_KEEP]]
  puts "jre eco: $hold_swaps cells swapped to a slower threshold voltage for hold"
}

# SLEW BY SWAPS
# With JRE_ECO_SLEW_SWAPS set to 1, the driver of every pin whose slew is over
# the Liberty's limit at any corner gets the next faster threshold voltage
# (R to L, L to SL), for at most five rounds. A count of violations that the
# report's lines do not account for stops the stage.
proc jre_eco_faster { name } {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [string match "*$from" $name] } {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc jre_eco_slew_swaps { } {
  set db [ord::get_db]
  set swapped 0
  for { set round 0 } { $round < 5 } { incr round } {
    set count [sta::max_slew_violation_count]
    if { $count == 0 } {
      break
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if { ![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
        continue
      }
      set pin [get_pins $name]
      if { [get_property $pin direction] ne "output" } {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if { [llength $pin] == 1 } {
        lappend drivers [get_full_name $pin]
      }
    }
    set drivers [lsort -unique $drivers]
    if { [llength $drivers] == 0 } {
      error "jre eco: $count slew violations, but no driving cell read from the report:\n$text"
    }
    set changed 0
    foreach name $drivers {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      set master [$inst getMaster]
      set faster [jre_eco_faster [$master getName]]
      if { [$master isBlock] || $faster eq "" || [$db findMaster $faster] eq "NULL" } {
        puts "jre eco: slew over its limit behind $name ([$master getName]), no faster variant"
        continue
      }
      $inst swapMaster [$db findMaster $faster]
      puts "jre eco: slew over its limit behind $name, [$inst getName] to $faster"
      incr changed
    }
    incr swapped $changed
    if { $changed == 0 } {
      break
    }
  }
  return $swapped
}

if { [info exists ::env(JRE_ECO_SLEW_SWAPS)] && $::env(JRE_ECO_SLEW_SWAPS) eq "1" } {
  set slew_swaps [jre_eco_slew_swaps]
  puts "jre eco: $slew_swaps cells swapped to a faster threshold voltage for slew,\
    [sta::max_slew_violation_count] slews still over their limit"
}

set changed 0
set swaps {}
set insts [$block getInsts]
if { [llength $insts] != [dict size $masters] } {
  error "jre eco: [dict size $masters] cells before the repair, [llength $insts] after"
}
foreach inst $insts {
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if { $old eq $new } {
    continue
  }
  if { [jre_eco_shape $old] ne [jre_eco_shape $new] } {
    error "jre eco: [$inst getName] went from [$old getName] to [$new getName], which differ in outline or pins"
  }
  incr changed
  lappend swaps [list [$inst getName] [$new getName]]
}
puts "jre eco: $changed cells swapped to another threshold voltage, each with the same outline and pins"

jre_eco_extract
jre_eco_slacks "after"

# Extraction drops the detailed router's patches (the wires that mend
# minimum area), so this session's database is not written. The swaps go
# onto the database as it was read, in a session of its own
# (eco_apply.tcl).
set swap_file "$eco_out.swaps"
set channel [open $swap_file w]
puts $channel "# instance and new master, one swap a line, written by eco_timing.tcl"
foreach swap $swaps {
  puts $channel $swap
}
close $channel
puts "jre eco: written [file tail $swap_file]"
