# CLOCK TREE
# The SRAMs' clock pins leave the tree builder's macro tree and join a leaf
# of the register tree (cts_pre.tcl, cts_post.tcl). The flow's own repair
# after the tree is skipped: cts_post.tcl reads the constraints again with
# the tree built, so the port budgets follow its mean arrival, and repairs
# then.
export PRE_CTS_TCL = $(JRE_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(JRE_HOOKS)/cts_post.tcl
export JRE_MACRO_CLOCK_PINS = fakeram_256x64/clk
export JRE_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# The stock tree balanced the gated branches of the coalescing buffer
# against the free ones coarsely (flops from 101 to 248 ps). Balancing the
# levels through the clock gates brings them together.
# CTS_ARGS stands in for the flow's buffer list too, so without -buf_list
# the tree builder took any buffer: the bank routed at 6903913 had 400
# BUFx24 in its tree, 175 um2 of its 197 um2 of clock cells, about nine
# sinks each (1.3 points of the bank's utilization). BUFx4 to BUFx12f, LVT
# like the flops, gave 116 um2 of clock cells on the same placement, and a
# shorter insertion (244.8 against 267.5 ps at the slow corner, placement
# parasitics), since a leaf buffer loads the level above it less.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Each SRAM is clocked 60 ps ahead of the mean of the flops at the fast
# corner, which covers the macro's 50 ps hold (the specification's clock
# tree section).
export JRE_MACRO_CLOCK_LEAD = 60
export JRE_MACRO_CLOCK_LEAD_MIN = 40

# Hold inside the bank reads 4 to 6 ps worse in flat timing than alone. A
# margin of 20 ps padded nearly every scan link, whose slack before skew is
# about 20 ps.
# The bank routed at 6903913, at 6 ps, read +3.3 ps of hold at sign-off,
# which leaves nothing for flat timing: 10 ps.
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# The bank routed at 6903913 failed the sign-off slew limit at the fast
# corner on one scan enable net (a BUFx24 into 89 SE pins, 333.5 ps against
# 320 ps): routing added the wire that placement's estimate left out. Repair
# aims 20 % under the limits, as the top's does.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
