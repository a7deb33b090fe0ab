# FLOW CONSTRAINTS
# The flow reads the functional constraints and the scan ports from the
# project's root, as sign-off does.
source constraints/jre_top/func.sdc
source constraints/jre_top/scan_ports.sdc

# The flow leaves scan_en free, so that hold repair also reaches the scan
# inputs. test_mode stays at 0, because it reaches the port handshakes through
# the reset bypass and would make false input-to-output paths.
unset_case_analysis [get_ports scan_en]

# No sign-off mode times scan_en: func holds it at 0 and shift at 1, and in
# shift the clocks run at 100 MHz. The flow gives it the whole
# core period from the mean clock arrival, which is still eight times less
# than shift needs, and no hold check, so that neither setup repair nor
# hold buffers go to a net that sign-off never times. The paths from the
# scan inputs keep their budgets and their hold checks.
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# The routed top's clk_ctl registers were clocked 133 ps before clk_core's
# at the fast corner, and u_csr's clk_ctl to clk_core paths missed hold by up
# to 34.6 ps where the flow had estimated them 20 ps clear. The crossing gets
# 60 ps more hold margin than the clocks' own.
set_clock_uncertainty -hold 70 -from [get_clocks clk_ctl] -to [get_clocks clk_core]

# Flat timing across both levels counts the port budgets from the mean clock
# arrival over the banks' registers as well, which lies later than the top's
# own mean: 572.6 ps against 541.8 ps at the slow corner in the top's third
# pass, where s_axis_tlast to u_ingress.snap_page met setup by 27.0 ps at the
# top alone and missed it by 3.8 ps flat. The flow gives the clk_core inputs
# 40 ps more input delay than their budgets, so that it repairs them for the
# later reference too; sign-off keeps the budgets of func.sdc.
set_input_delay {*}$core -max 540 $stream_inputs
set_input_delay {*}$core -max 590 $master_inputs
