# LOADING A ROUTED DATABASE FOR AN ECO ROUND
# Used by the hold round (eco_hold.tcl) and the swaps (eco_timing.tcl), which
# are run through ORFS's "run" target with the level's configuration.
#
# jre_eco_load reads the flow's corners and the routed database as ORFS's
# load_design does, but no SDC. jre_eco_constraints then reads the level's
# flow SDC (JRE_SDC_FILE) with ::clock_tree_built set, as the clock tree
# stage did, and must come after the parasitics of the detailed routes: the
# port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival of the signoff command's SDC helper), which is chosen when
# the SDC is read. The SDC that the flow writes (6_final.sdc) names the
# register chosen at the tree stage, on placement parasitics. On the top
# routed at 601007f that register's fast-corner clock came 10.4 ps after the
# routed mean, where the signoff command, one corner a session, chose one at
# the mean; the ECO read from 6_final.sdc therefore judged a stream input's
# hold 10.4 ps better than sign-off did, and sign-off found
# s_axis_tdata[74] 0.9 ps short after it (runs record of make signoff at
# 9322639).
proc jre_eco_load { odb } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

proc jre_eco_constraints { } {
  if { ![info exists ::env(JRE_SDC_FILE)] || ![file exists $::env(JRE_SDC_FILE)] } {
    error "jre eco: the level's flow SDC (JRE_SDC_FILE) is not set or missing"
  }
  set ::clock_tree_built 1
  source $::env(JRE_SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "jre eco: constraints read from [file tail $::env(JRE_SDC_FILE)] with the routed parasitics"
}
