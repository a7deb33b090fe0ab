# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_ctl -period 2500 [get_ports clk_ctl]
create_clock -name clk_pt -period 1000 [get_ports clk_pt]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_ctl]
set_clock_uncertainty -setup 30 [get_clocks clk_pt]
set_clock_uncertainty -hold 10 [all_clocks]

# clk_ctl is divided from clk_core outside the block and shares its waveform
# origin, so the pair is timed together. clk_pt is asynchronous to both, and
# no functional path crosses to or from it. The only paths that do are the
# scan chains' links into and out of the pass-through's flops (from scan_in
# or a lock-up latch), which carry data only in shift, where every clock is
# the 10 ns shift clock and they are timed as usual. Here each keeps a bound
# of one shift period without clock latency, rather than a clock group,
# which would leave it unbounded.
# Paths from clk_core or clk_ctl into clk_pt are bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {clk_core clk_ctl}] -to [get_clocks clk_pt]
# The clocks are asynchronous, so such a path has no hold relation.
set_false_path -hold -from [get_clocks {clk_core clk_ctl}] -to [get_clocks clk_pt]
# Paths from clk_pt into clk_core or clk_ctl are bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_pt] -to [get_clocks {clk_core clk_ctl}]
# The clocks are asynchronous, so such a path has no hold relation.
set_false_path -hold -from [get_clocks clk_pt] -to [get_clocks {clk_core clk_ctl}]

# The flow reads this file again once the tree is built, with ::clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Functional mode selects the data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctl [at_mean_arrival clk_ctl]
set pt [at_mean_arrival clk_pt]

# INGRESS STREAM
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 500 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# AXI4 WRITE MASTER
set master_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid}]
set_input_delay {*}$core -max 550 $master_inputs
set_input_delay {*}$core -min 0 $master_inputs

set master_outputs [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*]
                               m_axi_wlast m_axi_wvalid m_axi_bready}]
set_output_delay {*}$core -max 625 $master_outputs
set_output_delay {*}$core -min 0 $master_outputs

# AXI4-LITE SLAVE AND IRQ
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$ctl -max 1125 $register_inputs
set_input_delay {*}$ctl -min 0 $register_inputs

set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                                 s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_output_delay {*}$ctl -max 1125 $register_outputs
set_output_delay {*}$ctl -min 0 $register_outputs

# PASS-THROUGH
set pass_inputs [get_ports {ptn_data[*] ptn_side[*] ptn_valid pts_credit}]
set_input_delay {*}$pt -max 500 $pass_inputs
set_input_delay {*}$pt -min 0 $pass_inputs

set pass_outputs [get_ports {pts_data[*] pts_side[*] pts_valid ptn_credit}]
set_output_delay {*}$pt -max 500 $pass_outputs
set_output_delay {*}$pt -min 0 $pass_outputs

# RESETS
# A reset has a zero input delay on its own clock only so that every input
# is clocked. Its real bound is the maximum delay below.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$ctl 0 [get_ports rst_ctl_n]
set_input_delay {*}$pt 0 [get_ports rst_pt_n]

# Each reset asserts asynchronously into its synchronizers and into the jre_sync
# that carries it to the other synchronous domain.
# rst_core_n is bounded to one core period.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_core_n]
# rst_core_n is released through synchronizers, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
# rst_ctl_n is bounded to one control period.
set_max_delay -ignore_clock_latency 2500 -from [get_ports rst_ctl_n]
# rst_ctl_n is released through synchronizers, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_ctl_n]
# rst_pt_n is bounded to one pass-through period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_pt_n]
# rst_pt_n has no hold relation to clk_pt. Its synchronizer releases it, and a
# hold miss at the pass-through stages' own clear only lets them sample the
# neighbours at the release edge, when both still send nothing because they
# reset with the same signal.
set_false_path -hold -from [get_ports rst_pt_n]
