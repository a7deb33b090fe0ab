set check_name check_flat_timing
source [file join [file dirname [info script]] check_report.tcl]
need_files CHECK_LIBS CHECK_BANK_NETLIST CHECK_TOP_NETLIST CHECK_BANK_SPEF CHECK_TOP_SPEF CHECK_SDC
foreach name {CHECK_CORNER CHECK_MODE CHECK_REPORT} {
  if { ![info exists ::env($name)] } {
    fail inputs "$name is not set"
    finish
  }
}
set item flat/$::env(CHECK_CORNER)/$::env(CHECK_MODE)

# DESIGN
# The bank's final netlist defines jre_bank, and the top's instantiates it
# eight times.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_BANK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design jre_top

set banks [get_cells -quiet * -filter "ref_name == jre_bank"]
if { [llength $banks] != 8 } {
  fail $item/banks "[llength $banks] instances of jre_bank in the top, not 8"
  finish
}

# PARASITICS
# One file for the top and the bank's file once for each copy.
read_spef $::env(CHECK_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(CHECK_BANK_SPEF)
}

# CONSTRAINTS
# The top's constraints of the mode. They name no SRAM, so the derate that
# the bank's constraints give the fakeram for its typical-only view is set
# here as well.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Every driver with a load must carry parasitics. An SRAM output that
# drives nothing has no net to annotate and is left out.
proc has_load { name } {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { [llength $net] == 0 } {
    return 0
  }
  return [expr { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 }]
}

sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
set idle 0
set counted 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if { [regexp {^Found \d+ (partially )?unannotated drivers} $name] } {
    incr counted
  } elseif { $name ne "" && [has_load $name] } {
    lappend missing $name
  } elseif { $name ne "" } {
    incr idle
  }
}
if { $counted != 2 } {
  fail $item/parasitics "report_parasitic_annotation could not be read: [string range [string trim $text] 0 200]"
  finish
}
set text "[expr { [llength $banks] + 1 }] SPEF files read; [llength $missing] loaded drivers without parasitics"
if { [llength $missing] } {
  append text " ([lrange $missing 0 3])"
}
judge [expr { [llength $missing] == 0 }] $item/parasitics "$text, $idle unloaded outputs left out"

# SLACK
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    fail $item/$check "no path was timed"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  judge [expr { $slack >= 0 }] $item/$check \
    [format "worst slack %+.1f ps, total negative %.1f ps; %s -> %s" $slack \
      [sta::total_negative_slack -$side] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
}
finish
