# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# The flow reads this file again once the tree is built, with ::clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Test mode bypasses the reset synchronizer and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BANK PORTS
# The functional budgets stay as they are in func.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set bank_inputs [get_ports {bank_id[*] dsp_valid[*] dsp_rec0[*] dsp_rec1[*] dsp_page_end dsp_mark
                            cmt_valid cmt_apply ev_ready wr_valid ctl_flush}]
set_input_delay {*}$core -max 850 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs

set bank_outputs [get_ports {dsp_credit[*] ev_valid ev_line[*] ev_data[*] ev_mask[*]
                             ctl_ready ctl_idle ctl_first_write ctl_applied ctl_buffer_full}]
set_output_delay {*}$core -max 850 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# RESET
# A reset has a zero input delay on its own clock only so that every input
# is clocked. Its real bound is the maximum delay below.
set_input_delay {*}$core 0 [get_ports rst_core_n]

# With the synchronizer bypassed, rst_core_n reaches every synchronous reset
# directly. It has no clocked budget, so its paths are bounded to one period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_core_n]
# rst_core_n is asynchronous in every mode, so it has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_core_n]
