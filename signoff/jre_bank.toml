include = "signoff/jre_bank.limits.toml"
design = "designs/jre_bank.json"

[files]
synth = "build/flow/jre_bank/results/asap7/jre_bank/base/1_2_yosys.v"
odb = "build/flow/jre_bank/results/asap7/jre_bank/eco/6_final.odb"
gds = "build/flow/jre_bank/results/asap7/jre_bank/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jre_bank/func.sdc", "constraints/jre_bank/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jre_bank/shift.sdc", "constraints/jre_bank/scan_ports.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Port budgets of the bank's own boundary (the specification, section Bank
# boundary budget). ev_ready alone is used before a register.
[[timing.port]]
name = "ev_ready"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
# The chains are stitched in layout. Functional checks hold the test inputs
# low; shift and capture are tested by the project's scan shift simulation.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"

# CROSSINGS
# The bank synchronizes rst_core_n itself: asynchronous assertion, release
# through two flops on clk_core (specification, section Resets). In test
# mode the synchronizer is bypassed, and shift mode only shifts the chains.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage_first_n", "u_reset_sync.stage_second_n"]
modes = ["func"]
reason = "reset synchronizer of the bank: asynchronous assertion, release through two flops on clk_core"
