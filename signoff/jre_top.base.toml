include = "signoff/jre_top.limits.toml"
design = "design.json"
patience = 4

# clk_ctl is half of clk_core with its rising edges on every other core edge,
# and the SDC times the two together as single-cycle paths (specification,
# section Clocks and the control crossing).
related_clocks = [["clk_core", "clk_ctl"]]

[[mode]]
name = "func"
sdc = ["constraints/jre_top/func.sdc", "constraints/jre_top/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jre_top/shift.sdc", "constraints/jre_top/scan_ports.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# PORT BUDGETS BEYOND THE LOCKED ONES
# s_axis_tready and irq have no locked output budget. Scan ports take half a
# clk_core period in func and half the 100 MHz period in shift, and the
# functional ports keep their func budgets in shift (the specification,
# section Port budgets).
[[timing.port]]
name = "s_axis_tready"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "irq"
modes = ["func", "shift"]
output_ns = [0.0, 1.125]

[[timing.port]]
name = "*scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = "pt*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
# The chains are stitched in layout. Functional checks hold the test inputs
# low; shift and capture are tested by the project's scan shift simulation.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "bank_scan_in*", "bank_scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"

# RESETS AND CROSSINGS
# Each domain's reset port is asserted asynchronously and released through
# its own jre_reset_sync; the core's synchronizer feeds the asynchronous
# clear of the twelve jre_reset_tree copies, and each bank synchronizes
# rst_core_n itself (specification, section Resets). In test mode the
# synchronizers are bypassed, and shift mode only shifts the chains.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage_first_n", "u_core_reset_sync.stage_second_n", "u_core_reset_tree.g_copy[*].copy_n"]
modes = ["func"]
reason = "core reset: asynchronous assertion, release through two flops on clk_core; the reset tree copies clear with the port and release one edge after the synchronizer"

# The bank's own sign-off checks its synchronizer behind this pin.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_bank*.rst_core_n"]
modes = ["func"]
reason = "the reset pin of each bank, which releases through the bank's own two-flop jre_reset_sync on clk_core (checked by the bank's crossings check)"

[[crossing]]
scheme = "reset"
from = ["rst_ctl_n"]
to = ["u_csr.u_ctl_reset_sync.stage_first_n", "u_csr.u_ctl_reset_sync.stage_second_n"]
modes = ["func"]
reason = "control reset: asynchronous assertion, release through two flops on clk_ctl"

[[crossing]]
scheme = "reset"
from = ["rst_pt_n"]
to = ["u_passthrough.u_reset_sync.stage_first_n", "u_passthrough.u_reset_sync.stage_second_n"]
modes = ["func"]
reason = "pass-through reset: asynchronous assertion, release through two flops on clk_pt"

# The pass-through's valid and credit stages clear on the port at clk_pt
# edges, so that what a neighbour sends at the first edge after the release is
# kept (specification, section Resets).
[[crossing]]
scheme = "other"
from = ["rst_pt_n"]
to = ["u_passthrough.valid_first", "u_passthrough.valid_second", "u_passthrough.credit_first", "u_passthrough.credit_second"]
modes = ["func"]
reason = "synchronous clear of the pass-through's valid and credit stages: the chip releases rst_pt_n synchronously to clk_pt, and both outputs are gated by the synchronizer, so they are low from the assertion"

# Each reset also reaches the other synchronous domain through a plain
# two-flop jre_sync, never through an asynchronous clear (specification,
# section Resets).
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_csr.u_core_reset_on_ctl.stage_first"]
reason = "core reset seen on clk_ctl, which gates the AXI4-Lite readies"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ctl_n"]
to = ["u_csr.u_ctl_reset_on_core.stage_first"]
reason = "control reset seen on clk_core, which gates the control commands"

# STRUCTURE
# The lock-up latches sit where a top scan chain changes clock (the
# specification, section Scan and modes).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lock-up latches between scan chain segments of different clocks"

# Table writes are 16-byte lines, one beat each, and the AXI4-Lite slave
# answers only OKAY or SLVERR (the interface, AXI4 write master and AXI4-Lite
# slave).
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_wlast", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "line-aligned write addresses (TABLE_BASE + 16 x line), single-beat bursts (WLAST always 1), and responses OKAY (00) or SLVERR (10) only"

# The registers are 32-bit words on word addresses.
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the register map has only word-aligned 32-bit registers, so the two low address bits select nothing"
