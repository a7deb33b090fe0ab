# DESIGN
export DESIGN_NAME = jre_bank
export PLATFORM = asap7

JRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
JRE_HOOKS = $(JRE_ROOT)/flow/common

# The project's copy of the kit has no view of the withdrawn 256x128, so an
# instance of it cannot link.
export PLATFORM_DIR = $(JRE_ROOT)/build/platform/asap7
export WORK_HOME = $(JRE_ROOT)/build/flow/jre_bank
export FLOW_VARIANT ?= base
# The thread count comes from make's command line (BANK_NUM_CORES in
# mk/flow_bank.mk).
export NUM_CORES ?= 4

# The RTL list is the design file's, which sign-off reads too
export VERILOG_FILES = $(addprefix $(JRE_ROOT)/, $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(JRE_ROOT)/designs/jre_bank.json))
export SDC_FILE = $(JRE_ROOT)/constraints/jre_bank/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# The fakeram has a typical view only, so it goes into both lists.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# These repeat the project's synthesis settings, which make also passes on
# the command line, so that a direct ORFS run synthesizes alike.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(JRE_HOOKS)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# LVT first gives LVT flops and clock buffers. SLVT stays available to
# repair, within the specification's 28 %.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at the slow corner, so adders
# are left to ABC.
export ADDER_MAP_FILE =

# SDC names and check_setup on the netlist
export POST_SYNTH_TCL = $(JRE_HOOKS)/netlist_checks.tcl

# FLOORPLAN
# Outline, from the synthesis at COALESCE_ENTRIES = 16: 1,746 um2 of
# standard cells with 3,549 flops, which their scan twins take to 2,005 um2
# (0.073 um2 more a flop). About 16 % growth to routing gives 2,326 um2 and
# the seven macros add 4,916 um2, so 7,242 um2 at 52 % needs a core of
# 13,927 um2. At 2.5:1 that is 276 rows (74.52 um) by 3461 sites
# (186.894 um). The macro row with the tag at the middle needs 165 um of the
# width. A 1.08 um ring outside the core keeps rows and end caps off the pins.
export CORE_AREA = 1.08 1.08 187.974 75.60
export DIE_AREA = 0 0 189.054 76.68

# Every pin is placed and fixed by script, so the I/O placer finds nothing
# left to place.
export IO_CONSTRAINTS = $(JRE_HOOKS)/pins.tcl

# The bank holds no jre_sync, so every DFFHQN goes onto a chain
export POST_FLOORPLAN_TCL = $(JRE_HOOKS)/scan_swap.tcl
export JRE_SCAN_EXCLUDE =

# MACROS
# The rows in the 6 um channel beside each macro are cut, and so are four
# rows (1.08 um) below the macro row.
export MACRO_PLACEMENT_TCL = $(JRE_HOOKS)/macros.tcl
export JRE_PIN_CHANNEL_UM = 6.0
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 1.08

# The macro placer only finds every macro fixed and stops. A halo of its own
# would count the pin channels twice and make it fail on the fit.
export MACRO_PLACE_HALO = 0 0

# Each fakeram input needs about 50 ps of hold at every corner, about five
# buffers. Room for them is kept below each pin channel.
export JRE_HOLD_BUFFERS_PER_INPUT = 5

# POWER GRID
export PDN_TCL = $(JRE_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(JRE_HOOKS)/pdn_checks.tcl

# PLACEMENT
# Standard cells fill only about a third of the area left beside the
# macros. A target density of 0.55 keeps them together near the pins and the
# macro channels, with room for repair, the tree and hold buffers.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(JRE_HOOKS)/scan_stitch.tcl
export JRE_SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(JRE_HOOKS)/place_checks.tcl

# ROUTING
# The top routes M7 over the bank, and M8 and M9 carry its power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6


# Settings of the clock tree and later stages have a file of their own, so
# that a change there restarts the flow from the tree and not from synthesis.
include $(JRE_ROOT)/flow/jre_bank/cts_route.mk
