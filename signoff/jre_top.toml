include = "signoff/jre_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/jre_top/results/asap7/jre_top/base/1_2_yosys.v"
odb = "build/flow/jre_top/results/asap7/jre_top/base/6_final.odb"
gds = "build/flow/jre_top/results/asap7/jre_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jre_top/func.sdc", "constraints/jre_top/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jre_top/shift.sdc", "constraints/jre_top/scan_ports.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
