# DESIGN
export DESIGN_NAME = jre_top
export PLATFORM = asap7

JRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export JRE_HOOKS = $(JRE_ROOT)/flow/common
JRE_TOP_HOOKS = $(JRE_ROOT)/flow/jre_top

# The project's copy of the kit has no view of the withdrawn 256x128.
export PLATFORM_DIR = $(JRE_ROOT)/build/platform/asap7
export WORK_HOME = $(JRE_ROOT)/build/flow/jre_top
export FLOW_VARIANT ?= base
# The thread count comes from make's command line (TOP_NUM_CORES in
# mk/flow_top.mk).
export NUM_CORES ?= 8

# SYNTHESIS
# The top is synthesized by the project's synthesis rule with jre_bank as a
# black box, and the flow starts from that netlist. The flow SDC leaves
# scan_en and test_mode free so that repair sees the shift paths too.
export SYNTH_NETLIST_FILES ?= $(JRE_ROOT)/build/synth/jre_top/netlist.v
export SDC_FILE = $(JRE_ROOT)/constraints/jre_top/flow.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export POST_SYNTH_TCL = $(JRE_HOOKS)/netlist_checks.tcl

# BANK VIEWS
# The bank's abstract is written from its placed database, one corner per
# session (mk/flow_top.mk). Until that database exists, a shell with the
# bank's outline, pins, supply pins and boundary registers stands in.
JRE_BANK_VIEWS ?= $(JRE_ROOT)/build/flow/jre_bank_abstract
export ADDITIONAL_LEFS = $(JRE_BANK_VIEWS)/jre_bank.lef
export ADDITIONAL_LIBS = $(JRE_BANK_VIEWS)/jre_bank_slow.lib

# CORNERS
export CORNER = WC
# The routed top missed hold only at the typical corner on two scan links
# between eviction merge stages, so repair sees that corner too once the
# bank has a typical view.
export CORNERS = slow fast $(if $(wildcard $(JRE_BANK_VIEWS)/jre_bank_typical.lib),typical)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(JRE_BANK_VIEWS)/jre_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(JRE_BANK_VIEWS)/jre_bank_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(JRE_BANK_VIEWS)/jre_bank_typical.lib

# FLOORPLAN
# The die is derived from the bank's LEF in die.tcl. Channels of at most
# 12 um run between the columns and along the west and east edges, where
# only M7 crosses a bank. The spine carries about 450 horizontal wires on M4
# (48 nm pitch) and M6 (64 nm), 36.5 tracks per um, half of them for the
# long wires: 450 / 18.2 = 24.7 um. At 26 um, global routing overflowed by
# one to four tracks a gcell along the pass-through fence's west edge, where
# the nets between the fence's flops and their inverters, hold buffers and
# port buffers outside it cross the through traffic; 28 um routed with none
# (runs record of the top's second sign-off run).
export JRE_CHANNEL_UM = 12
export JRE_SPINE_UM = 28

# Two rows along the north and south die edges stay outside the core. A
# rail on the die edge loses its vias, and pdngen also drops the via stacks
# of the next rail under the edge pins (PDN-0195), which left cells there
# unpowered. Removing those rows instead breaks the detailed placer's row
# grid (DPL-0008, DPL-0011).
export JRE_EDGE_ROWS = 2
export PRE_FLOORPLAN_TCL = $(JRE_TOP_HOOKS)/die.tcl
export IO_CONSTRAINTS = $(JRE_TOP_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(JRE_TOP_HOOKS)/banks.tcl
# The fence is made once the taps stand, so that its array avoids them.
export POST_TAPCELL_TCL = $(JRE_TOP_HOOKS)/fence.tcl

# Rows run right up to the banks' sides. The bank's abstract already keeps
# its cells 1.08 um inside its outline. The spine's row next to a bank's pin
# edge is cut under the bank (half a row of halo takes that row alone): its
# rail lies on the bank's edge, where pdngen drops the M2 to M7 via stacks
# because they would reach into the bank's blocked layers, so outside the
# channels that rail has no feed. On the first routed top, the clk_ctl
# buffers on it under u_bank0 dropped 34.9 mV.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.135
export MACRO_PLACE_HALO = 0 0

# The two stages each way of the pass-through (273 bits south, the credit
# north) are about 200 um2 of scan flops. fence.tcl places them as a fixed
# array where the middle channel crosses the spine (about 310 um2), and the
# fence widens only if they would fill more than 70 % of it, which leaves
# room for the taps.
# With JRE_FENCE_COMPANIONS, the QN inverters, port buffers and hold
# buffers of the pass-through's paths join the fence too, and count in its
# size (geometry.tcl). Every such variant overflowed more in global routing
# than the fence without them (runs record of the top's second layout
# pass), so they stay outside.
export JRE_PASSTHROUGH_INSTANCE = u_passthrough
export JRE_FENCE_DENSITY = 0.7
export JRE_FENCE_COMPANIONS = 0
export JRE_PORT_BUFFER = BUFx2_ASAP7_75t_L

# The flops of the two jre_sync instances stay off the chains, so that no
# chain ends on a first stage. Synthesis renames their second stage after
# the output (q), so they are named by instance.
export POST_FLOORPLAN_TCL = $(JRE_HOOKS)/scan_swap.tcl
export JRE_SCAN_EXCLUDE = u_csr.u_core_reset_on_ctl.* u_csr.u_ctl_reset_on_core.*

# POWER
# M7 straps of 0.544 um, VDD and VSS alternating every 2.7 um, cross every
# M6 supply strap of a bank (5.4 um pitch) and leave 1.9 um of M7 between
# them for the bank scan wires and the pass-through.
export JRE_M7_STRAP_WIDTH = 0.544
export JRE_M7_STRAP_PITCH = 5.4
export JRE_M7_STRAP_OFFSET = 1.35
# The global router's column width on this platform, read from its route
# guides. pins.tcl places each bank scan port in a column that no strap
# narrows, one port to a column (flow/jre_top/grt_layers.tcl says why).
export JRE_GCELL_UM = 0.57
export PDN_TCL = $(JRE_TOP_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(JRE_HOOKS)/pdn_checks.tcl
export PRE_FINAL_REPORT_TCL = $(JRE_TOP_HOOKS)/layer_rc.tcl

# PLACEMENT
# About 2,000 um2 of cells in 30,000 um2 of spine and channels. A density of
# 0.4 keeps the cells near the bank pins they serve while leaving M2 and M3
# room under the spine's long wires.
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(JRE_TOP_HOOKS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(JRE_TOP_HOOKS)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(JRE_HOOKS)/place_checks.tcl
export JRE_SCAN_CHAINS = 4

# ROUTING
# M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7


# Settings of the clock tree and later stages have a file of their own, so
# that a change there restarts the flow from the tree and not from the
# floorplan.
include $(JRE_ROOT)/flow/jre_top/cts_route.mk
