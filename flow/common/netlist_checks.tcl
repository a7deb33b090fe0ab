source [file join [file dirname [info script]] checks.tcl]

# CONSTRAINTS ON THE NETLIST
# Only this step reads the project's SDC as written. It writes back the
# timer's own version, from which unmatched names have gone, so the names
# are held to the synthesized netlist here.
jre_check_sdc_names synth $::env(RESULTS_DIR)/1_2_yosys.sdc
jre_check_setup synth
