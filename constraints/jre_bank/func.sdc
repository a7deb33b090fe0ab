# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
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
# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Functional mode selects the data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BANK PORTS
# Every input is registered at the edge and every output comes from a flop.
# The bank keeps 365 ps of the cycle, so that the top has 850 ps for the spine.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set bank_inputs [get_ports {bank_id[*] dsp_valid[*] dsp_rec0[*] dsp_rec1[*] dsp_page_end dsp_mark
                            cmt_valid cmt_apply wr_valid ctl_flush}]
set_input_delay {*}$core -max 850 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs

# ev_ready is the one input that the bank uses before a register, because a
# registered ready would offer an evicted line twice. The top drives it straight
# from the skid register of its merge stage, so it needs only clock-to-output
# and the spine wire, and the bank keeps 750 ps for the buffer's load enables.
set_input_delay {*}$core -max 500 [get_ports ev_ready]
set_input_delay {*}$core -min 0 [get_ports ev_ready]

set bank_outputs [get_ports {dsp_credit[*] ev_valid ev_line[*] ev_data[*] ev_mask[*]
                             ctl_ready ctl_idle ctl_first_write ctl_applied ctl_buffer_full}]
set_output_delay {*}$core -max 850 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# RESET
# A reset has a zero input delay on its own clock only so that every input
# is clocked. Its real bound is the maximum delay below.
set_input_delay {*}$core 0 [get_ports rst_core_n]

# rst_core_n asserts asynchronously and has no clocked budget, so its paths are bounded to one period.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_core_n]
# Its release is retimed by the synchronizer, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
