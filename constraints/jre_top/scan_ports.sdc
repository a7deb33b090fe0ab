# SCAN PORTS
# Half the clk_core period each way, which is 5 ns in shift. The bank chains
# pass straight through the top to each bank's own scan ports.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set scan_budget [expr {[get_property [get_clocks clk_core] period] / 2.0}]

set scan_inputs [get_ports {scan_in[*] bank_scan_in[*]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*] bank_scan_out[*]}]
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
