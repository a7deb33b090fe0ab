# SCAN PORTS
# Half the clk_core period each way, which is 5 ns in shift.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set scan_budget [expr {[get_property [get_clocks clk_core] period] / 2.0}]

set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
