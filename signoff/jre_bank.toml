include = "signoff/jre_bank.limits.toml"
design = "designs/jre_bank.json"

[files]
synth = "build/flow/jre_bank/results/asap7/jre_bank/base/1_2_yosys.v"
odb = "build/flow/jre_bank/results/asap7/jre_bank/base/6_final.odb"
gds = "build/flow/jre_bank/results/asap7/jre_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jre_bank/func.sdc", "constraints/jre_bank/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jre_bank/shift.sdc", "constraints/jre_bank/scan_ports.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
