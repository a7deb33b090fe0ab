# FLOW CONSTRAINTS
# The flow reads the functional constraints and the scan ports from the
# project's root, as sign-off does.
source constraints/jre_top/func.sdc
source constraints/jre_top/scan_ports.sdc

# The flow leaves test_mode free, so that repair also sees the paths through
# the reset bypass and the clock-gate test enables.
unset_case_analysis [get_ports test_mode]
# The flow leaves scan_en free, so that hold repair reaches the scan inputs.
unset_case_analysis [get_ports scan_en]

# Both then take the scan ports' budget on clk_core.
set core [at_mean_arrival clk_core]
set test_budget [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set_input_delay {*}$core -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
