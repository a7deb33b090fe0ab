# FLOW CONSTRAINTS
# The flow reads the functional constraints and the scan ports from the
# project's root, as sign-off does.
source constraints/jre_bank/func.sdc
source constraints/jre_bank/scan_ports.sdc

# The flow leaves scan_en free, so that hold repair also reaches the scan
# inputs. test_mode stays at 0, because it reaches the port handshakes through
# the reset bypass and would make false input-to-output paths.
unset_case_analysis [get_ports scan_en]

set core [at_mean_arrival clk_core]
set scan_budget [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
