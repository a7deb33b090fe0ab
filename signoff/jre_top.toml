include = "signoff/jre_top.base.toml"
name = "jre_top"

[files]
synth = "build/synth/jre_top/netlist.v"
odb = "build/flow/jre_top/results/asap7/jre_top/final/6_final.odb"
gds = "build/flow/jre_top/results/asap7/jre_top/final/6_final.gds"

# The hardened bank, from its routed database (make signoff-layout). Each
# Liberty view was written in a session with its corner alone, from the
# bank's functional constraints without their driving cell.
[[macro]]
name = "jre_bank"
lef = "build/flow/jre_bank_views/jre_bank.lef"
gds = "build/flow/jre_bank/results/asap7/jre_bank/eco/6_final.gds"
lib = { slow = "build/flow/jre_bank_views/jre_bank_slow.lib", typical = "build/flow/jre_bank_views/jre_bank_typical.lib", fast = "build/flow/jre_bank_views/jre_bank_fast.lib" }
