include = "signoff/jre_top.base.toml"
name = "jre_top"

# The function checks and the early timing of the synthesized top, which
# read the bank by its RTL's ports and need none of its views.
[files]
synth = "build/synth/jre_top/netlist.v"

[[macro]]
name = "jre_bank"
