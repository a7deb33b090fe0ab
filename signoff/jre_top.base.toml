include = "signoff/jre_top.limits.toml"
design = "design.json"
patience = 4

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
