# PARASITICS FOR AN ECO ROUND
# Extracts the detailed routes of JRE_ECO_IN with the flow's extraction rules
# and writes them to JRE_ECO_SPEF, in a session of its own: extraction drops
# the detailed router's minimum-area patches from the database in memory, so
# the session that edits and writes the database (eco_hold.tcl) only reads
# this file. Run through ORFS's "run" target, which sets the layers' RC.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {JRE_ECO_IN JRE_ECO_SDC JRE_ECO_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "jre eco: $name is not set"
  }
}
set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) [file dirname [file normalize $::env(JRE_ECO_IN)]]
load_design [file tail $::env(JRE_ECO_IN)] [file tail $::env(JRE_ECO_SDC)]
set ::env(RESULTS_DIR) $eco_results
file delete -force $::env(JRE_ECO_SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(JRE_ECO_SPEF)
puts "jre eco: written [file tail $::env(JRE_ECO_SPEF)]"
