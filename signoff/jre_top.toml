include = "signoff/jre_top.base.toml"
name = "jre_top"

[files]
synth = "build/synth/jre_top/netlist.v"
odb = "build/flow/jre_top/results/asap7/jre_top/eco/6_final.odb"
gds = "build/flow/jre_top/results/asap7/jre_top/eco/6_final.gds"

# The hardened bank, from its routed database (make signoff-layout). Each
# Liberty view was written in a session with its corner alone, from the
# bank's functional constraints without their driving cell.
[[macro]]
name = "jre_bank"
lef = "build/flow/jre_bank_views/jre_bank.lef"
gds = "build/flow/jre_bank/results/asap7/jre_bank/eco/6_final.gds"
lib = { slow = "build/flow/jre_bank_views/jre_bank_slow.lib", typical = "build/flow/jre_bank_views/jre_bank_typical.lib", fast = "build/flow/jre_bank_views/jre_bank_fast.lib" }

# POWER
# The chip's bumps feed the top's M9 straps: each rail's bumps 50 um apart,
# the other rail's halfway between, each on a 16 um pad, three feed points
# on every strap under a pad. The lines between the markers are generated
# from the top's floorplan database.
[power]
# BEGIN power sources, written by scripts/power_sources.tcl (make top-power-sources)
sources.VDD = [["M9", 29.700, 19.000], ["M9", 29.700, 25.000], ["M9", 29.700, 31.000], ["M9", 18.900, 19.000], ["M9", 18.900, 25.000], ["M9", 18.900, 31.000], ["M9", 29.700, 69.000], ["M9", 29.700, 75.000], ["M9", 29.700, 81.000], ["M9", 18.900, 69.000], ["M9", 18.900, 75.000], ["M9", 18.900, 81.000], ["M9", 29.700, 119.000], ["M9", 29.700, 125.000], ["M9", 29.700, 131.000], ["M9", 18.900, 119.000], ["M9", 18.900, 125.000], ["M9", 18.900, 131.000], ["M9", 29.700, 169.000], ["M9", 29.700, 175.000], ["M9", 29.700, 181.000], ["M9", 18.900, 169.000], ["M9", 18.900, 175.000], ["M9", 18.900, 181.000], ["M9", 72.900, 19.000], ["M9", 72.900, 25.000], ["M9", 72.900, 31.000], ["M9", 72.900, 69.000], ["M9", 72.900, 75.000], ["M9", 72.900, 81.000], ["M9", 72.900, 119.000], ["M9", 72.900, 125.000], ["M9", 72.900, 131.000], ["M9", 72.900, 169.000], ["M9", 72.900, 175.000], ["M9", 72.900, 181.000], ["M9", 126.900, 19.000], ["M9", 126.900, 25.000], ["M9", 126.900, 31.000], ["M9", 126.900, 69.000], ["M9", 126.900, 75.000], ["M9", 126.900, 81.000], ["M9", 126.900, 119.000], ["M9", 126.900, 125.000], ["M9", 126.900, 131.000], ["M9", 126.900, 169.000], ["M9", 126.900, 175.000], ["M9", 126.900, 181.000], ["M9", 180.900, 19.000], ["M9", 180.900, 25.000], ["M9", 180.900, 31.000], ["M9", 170.100, 19.000], ["M9", 170.100, 25.000], ["M9", 170.100, 31.000], ["M9", 180.900, 69.000], ["M9", 180.900, 75.000], ["M9", 180.900, 81.000], ["M9", 170.100, 69.000], ["M9", 170.100, 75.000], ["M9", 170.100, 81.000], ["M9", 180.900, 119.000], ["M9", 180.900, 125.000], ["M9", 180.900, 131.000], ["M9", 170.100, 119.000], ["M9", 170.100, 125.000], ["M9", 170.100, 131.000], ["M9", 180.900, 169.000], ["M9", 180.900, 175.000], ["M9", 180.900, 181.000], ["M9", 170.100, 169.000], ["M9", 170.100, 175.000], ["M9", 170.100, 181.000], ["M9", 224.100, 19.000], ["M9", 224.100, 25.000], ["M9", 224.100, 31.000], ["M9", 224.100, 69.000], ["M9", 224.100, 75.000], ["M9", 224.100, 81.000], ["M9", 224.100, 119.000], ["M9", 224.100, 125.000], ["M9", 224.100, 131.000], ["M9", 224.100, 169.000], ["M9", 224.100, 175.000], ["M9", 224.100, 181.000], ["M9", 278.100, 19.000], ["M9", 278.100, 25.000], ["M9", 278.100, 31.000], ["M9", 267.300, 19.000], ["M9", 267.300, 25.000], ["M9", 267.300, 31.000], ["M9", 278.100, 69.000], ["M9", 278.100, 75.000], ["M9", 278.100, 81.000], ["M9", 267.300, 69.000], ["M9", 267.300, 75.000], ["M9", 267.300, 81.000], ["M9", 278.100, 119.000], ["M9", 278.100, 125.000], ["M9", 278.100, 131.000], ["M9", 267.300, 119.000], ["M9", 267.300, 125.000], ["M9", 267.300, 131.000], ["M9", 278.100, 169.000], ["M9", 278.100, 175.000], ["M9", 278.100, 181.000], ["M9", 267.300, 169.000], ["M9", 267.300, 175.000], ["M9", 267.300, 181.000], ["M9", 332.100, 19.000], ["M9", 332.100, 25.000], ["M9", 332.100, 31.000], ["M9", 321.300, 19.000], ["M9", 321.300, 25.000], ["M9", 321.300, 31.000], ["M9", 332.100, 69.000], ["M9", 332.100, 75.000], ["M9", 332.100, 81.000], ["M9", 321.300, 69.000], ["M9", 321.300, 75.000], ["M9", 321.300, 81.000], ["M9", 332.100, 119.000], ["M9", 332.100, 125.000], ["M9", 332.100, 131.000], ["M9", 321.300, 119.000], ["M9", 321.300, 125.000], ["M9", 321.300, 131.000], ["M9", 332.100, 169.000], ["M9", 332.100, 175.000], ["M9", 332.100, 181.000], ["M9", 321.300, 169.000], ["M9", 321.300, 175.000], ["M9", 321.300, 181.000], ["M9", 375.300, 19.000], ["M9", 375.300, 25.000], ["M9", 375.300, 31.000], ["M9", 375.300, 69.000], ["M9", 375.300, 75.000], ["M9", 375.300, 81.000], ["M9", 375.300, 119.000], ["M9", 375.300, 125.000], ["M9", 375.300, 131.000], ["M9", 375.300, 169.000], ["M9", 375.300, 175.000], ["M9", 375.300, 181.000], ["M9", 429.300, 19.000], ["M9", 429.300, 25.000], ["M9", 429.300, 31.000], ["M9", 418.500, 19.000], ["M9", 418.500, 25.000], ["M9", 418.500, 31.000], ["M9", 429.300, 69.000], ["M9", 429.300, 75.000], ["M9", 429.300, 81.000], ["M9", 418.500, 69.000], ["M9", 418.500, 75.000], ["M9", 418.500, 81.000], ["M9", 429.300, 119.000], ["M9", 429.300, 125.000], ["M9", 429.300, 131.000], ["M9", 418.500, 119.000], ["M9", 418.500, 125.000], ["M9", 418.500, 131.000], ["M9", 429.300, 169.000], ["M9", 429.300, 175.000], ["M9", 429.300, 181.000], ["M9", 418.500, 169.000], ["M9", 418.500, 175.000], ["M9", 418.500, 181.000], ["M9", 472.500, 19.000], ["M9", 472.500, 25.000], ["M9", 472.500, 31.000], ["M9", 472.500, 69.000], ["M9", 472.500, 75.000], ["M9", 472.500, 81.000], ["M9", 472.500, 119.000], ["M9", 472.500, 125.000], ["M9", 472.500, 131.000], ["M9", 472.500, 169.000], ["M9", 472.500, 175.000], ["M9", 472.500, 181.000], ["M9", 526.500, 19.000], ["M9", 526.500, 25.000], ["M9", 526.500, 31.000], ["M9", 526.500, 69.000], ["M9", 526.500, 75.000], ["M9", 526.500, 81.000], ["M9", 526.500, 119.000], ["M9", 526.500, 125.000], ["M9", 526.500, 131.000], ["M9", 526.500, 169.000], ["M9", 526.500, 175.000], ["M9", 526.500, 181.000], ["M9", 580.500, 19.000], ["M9", 580.500, 25.000], ["M9", 580.500, 31.000], ["M9", 569.700, 19.000], ["M9", 569.700, 25.000], ["M9", 569.700, 31.000], ["M9", 580.500, 69.000], ["M9", 580.500, 75.000], ["M9", 580.500, 81.000], ["M9", 569.700, 69.000], ["M9", 569.700, 75.000], ["M9", 569.700, 81.000], ["M9", 580.500, 119.000], ["M9", 580.500, 125.000], ["M9", 580.500, 131.000], ["M9", 569.700, 119.000], ["M9", 569.700, 125.000], ["M9", 569.700, 131.000], ["M9", 580.500, 169.000], ["M9", 580.500, 175.000], ["M9", 580.500, 181.000], ["M9", 569.700, 169.000], ["M9", 569.700, 175.000], ["M9", 569.700, 181.000], ["M9", 623.700, 19.000], ["M9", 623.700, 25.000], ["M9", 623.700, 31.000], ["M9", 623.700, 69.000], ["M9", 623.700, 75.000], ["M9", 623.700, 81.000], ["M9", 623.700, 119.000], ["M9", 623.700, 125.000], ["M9", 623.700, 131.000], ["M9", 623.700, 169.000], ["M9", 623.700, 175.000], ["M9", 623.700, 181.000], ["M9", 677.700, 19.000], ["M9", 677.700, 25.000], ["M9", 677.700, 31.000], ["M9", 677.700, 69.000], ["M9", 677.700, 75.000], ["M9", 677.700, 81.000], ["M9", 677.700, 119.000], ["M9", 677.700, 125.000], ["M9", 677.700, 131.000], ["M9", 677.700, 169.000], ["M9", 677.700, 175.000], ["M9", 677.700, 181.000], ["M9", 731.700, 19.000], ["M9", 731.700, 25.000], ["M9", 731.700, 31.000], ["M9", 720.900, 19.000], ["M9", 720.900, 25.000], ["M9", 720.900, 31.000], ["M9", 731.700, 69.000], ["M9", 731.700, 75.000], ["M9", 731.700, 81.000], ["M9", 720.900, 69.000], ["M9", 720.900, 75.000], ["M9", 720.900, 81.000], ["M9", 731.700, 119.000], ["M9", 731.700, 125.000], ["M9", 731.700, 131.000], ["M9", 720.900, 119.000], ["M9", 720.900, 125.000], ["M9", 720.900, 131.000], ["M9", 731.700, 169.000], ["M9", 731.700, 175.000], ["M9", 731.700, 181.000], ["M9", 720.900, 169.000], ["M9", 720.900, 175.000], ["M9", 720.900, 181.000], ["M9", 774.900, 19.000], ["M9", 774.900, 25.000], ["M9", 774.900, 31.000], ["M9", 774.900, 69.000], ["M9", 774.900, 75.000], ["M9", 774.900, 81.000], ["M9", 774.900, 119.000], ["M9", 774.900, 125.000], ["M9", 774.900, 131.000], ["M9", 774.900, 169.000], ["M9", 774.900, 175.000], ["M9", 774.900, 181.000]]
sources.VSS = [["M9", 56.700, 19.000], ["M9", 56.700, 25.000], ["M9", 56.700, 31.000], ["M9", 45.900, 19.000], ["M9", 45.900, 25.000], ["M9", 45.900, 31.000], ["M9", 56.700, 69.000], ["M9", 56.700, 75.000], ["M9", 56.700, 81.000], ["M9", 45.900, 69.000], ["M9", 45.900, 75.000], ["M9", 45.900, 81.000], ["M9", 56.700, 119.000], ["M9", 56.700, 125.000], ["M9", 56.700, 131.000], ["M9", 45.900, 119.000], ["M9", 45.900, 125.000], ["M9", 45.900, 131.000], ["M9", 56.700, 169.000], ["M9", 56.700, 175.000], ["M9", 56.700, 181.000], ["M9", 45.900, 169.000], ["M9", 45.900, 175.000], ["M9", 45.900, 181.000], ["M9", 99.900, 19.000], ["M9", 99.900, 25.000], ["M9", 99.900, 31.000], ["M9", 99.900, 69.000], ["M9", 99.900, 75.000], ["M9", 99.900, 81.000], ["M9", 99.900, 119.000], ["M9", 99.900, 125.000], ["M9", 99.900, 131.000], ["M9", 99.900, 169.000], ["M9", 99.900, 175.000], ["M9", 99.900, 181.000], ["M9", 153.900, 19.000], ["M9", 153.900, 25.000], ["M9", 153.900, 31.000], ["M9", 143.100, 19.000], ["M9", 143.100, 25.000], ["M9", 143.100, 31.000], ["M9", 153.900, 69.000], ["M9", 153.900, 75.000], ["M9", 153.900, 81.000], ["M9", 143.100, 69.000], ["M9", 143.100, 75.000], ["M9", 143.100, 81.000], ["M9", 153.900, 119.000], ["M9", 153.900, 125.000], ["M9", 153.900, 131.000], ["M9", 143.100, 119.000], ["M9", 143.100, 125.000], ["M9", 143.100, 131.000], ["M9", 153.900, 169.000], ["M9", 153.900, 175.000], ["M9", 153.900, 181.000], ["M9", 143.100, 169.000], ["M9", 143.100, 175.000], ["M9", 143.100, 181.000], ["M9", 207.900, 19.000], ["M9", 207.900, 25.000], ["M9", 207.900, 31.000], ["M9", 197.100, 19.000], ["M9", 197.100, 25.000], ["M9", 197.100, 31.000], ["M9", 207.900, 69.000], ["M9", 207.900, 75.000], ["M9", 207.900, 81.000], ["M9", 197.100, 69.000], ["M9", 197.100, 75.000], ["M9", 197.100, 81.000], ["M9", 207.900, 119.000], ["M9", 207.900, 125.000], ["M9", 207.900, 131.000], ["M9", 197.100, 119.000], ["M9", 197.100, 125.000], ["M9", 197.100, 131.000], ["M9", 207.900, 169.000], ["M9", 207.900, 175.000], ["M9", 207.900, 181.000], ["M9", 197.100, 169.000], ["M9", 197.100, 175.000], ["M9", 197.100, 181.000], ["M9", 251.100, 19.000], ["M9", 251.100, 25.000], ["M9", 251.100, 31.000], ["M9", 251.100, 69.000], ["M9", 251.100, 75.000], ["M9", 251.100, 81.000], ["M9", 251.100, 119.000], ["M9", 251.100, 125.000], ["M9", 251.100, 131.000], ["M9", 251.100, 169.000], ["M9", 251.100, 175.000], ["M9", 251.100, 181.000], ["M9", 305.100, 19.000], ["M9", 305.100, 25.000], ["M9", 305.100, 31.000], ["M9", 294.300, 19.000], ["M9", 294.300, 25.000], ["M9", 294.300, 31.000], ["M9", 305.100, 69.000], ["M9", 305.100, 75.000], ["M9", 305.100, 81.000], ["M9", 294.300, 69.000], ["M9", 294.300, 75.000], ["M9", 294.300, 81.000], ["M9", 305.100, 119.000], ["M9", 305.100, 125.000], ["M9", 305.100, 131.000], ["M9", 294.300, 119.000], ["M9", 294.300, 125.000], ["M9", 294.300, 131.000], ["M9", 305.100, 169.000], ["M9", 305.100, 175.000], ["M9", 305.100, 181.000], ["M9", 294.300, 169.000], ["M9", 294.300, 175.000], ["M9", 294.300, 181.000], ["M9", 348.300, 19.000], ["M9", 348.300, 25.000], ["M9", 348.300, 31.000], ["M9", 348.300, 69.000], ["M9", 348.300, 75.000], ["M9", 348.300, 81.000], ["M9", 348.300, 119.000], ["M9", 348.300, 125.000], ["M9", 348.300, 131.000], ["M9", 348.300, 169.000], ["M9", 348.300, 175.000], ["M9", 348.300, 181.000], ["M9", 402.300, 19.000], ["M9", 402.300, 25.000], ["M9", 402.300, 31.000], ["M9", 402.300, 69.000], ["M9", 402.300, 75.000], ["M9", 402.300, 81.000], ["M9", 402.300, 119.000], ["M9", 402.300, 125.000], ["M9", 402.300, 131.000], ["M9", 402.300, 169.000], ["M9", 402.300, 175.000], ["M9", 402.300, 181.000], ["M9", 456.300, 19.000], ["M9", 456.300, 25.000], ["M9", 456.300, 31.000], ["M9", 445.500, 19.000], ["M9", 445.500, 25.000], ["M9", 445.500, 31.000], ["M9", 456.300, 69.000], ["M9", 456.300, 75.000], ["M9", 456.300, 81.000], ["M9", 445.500, 69.000], ["M9", 445.500, 75.000], ["M9", 445.500, 81.000], ["M9", 456.300, 119.000], ["M9", 456.300, 125.000], ["M9", 456.300, 131.000], ["M9", 445.500, 119.000], ["M9", 445.500, 125.000], ["M9", 445.500, 131.000], ["M9", 456.300, 169.000], ["M9", 456.300, 175.000], ["M9", 456.300, 181.000], ["M9", 445.500, 169.000], ["M9", 445.500, 175.000], ["M9", 445.500, 181.000], ["M9", 499.500, 19.000], ["M9", 499.500, 25.000], ["M9", 499.500, 31.000], ["M9", 499.500, 69.000], ["M9", 499.500, 75.000], ["M9", 499.500, 81.000], ["M9", 499.500, 119.000], ["M9", 499.500, 125.000], ["M9", 499.500, 131.000], ["M9", 499.500, 169.000], ["M9", 499.500, 175.000], ["M9", 499.500, 181.000], ["M9", 553.500, 19.000], ["M9", 553.500, 25.000], ["M9", 553.500, 31.000], ["M9", 542.700, 19.000], ["M9", 542.700, 25.000], ["M9", 542.700, 31.000], ["M9", 553.500, 69.000], ["M9", 553.500, 75.000], ["M9", 553.500, 81.000], ["M9", 542.700, 69.000], ["M9", 542.700, 75.000], ["M9", 542.700, 81.000], ["M9", 553.500, 119.000], ["M9", 553.500, 125.000], ["M9", 553.500, 131.000], ["M9", 542.700, 119.000], ["M9", 542.700, 125.000], ["M9", 542.700, 131.000], ["M9", 553.500, 169.000], ["M9", 553.500, 175.000], ["M9", 553.500, 181.000], ["M9", 542.700, 169.000], ["M9", 542.700, 175.000], ["M9", 542.700, 181.000], ["M9", 607.500, 19.000], ["M9", 607.500, 25.000], ["M9", 607.500, 31.000], ["M9", 596.700, 19.000], ["M9", 596.700, 25.000], ["M9", 596.700, 31.000], ["M9", 607.500, 69.000], ["M9", 607.500, 75.000], ["M9", 607.500, 81.000], ["M9", 596.700, 69.000], ["M9", 596.700, 75.000], ["M9", 596.700, 81.000], ["M9", 607.500, 119.000], ["M9", 607.500, 125.000], ["M9", 607.500, 131.000], ["M9", 596.700, 119.000], ["M9", 596.700, 125.000], ["M9", 596.700, 131.000], ["M9", 607.500, 169.000], ["M9", 607.500, 175.000], ["M9", 607.500, 181.000], ["M9", 596.700, 169.000], ["M9", 596.700, 175.000], ["M9", 596.700, 181.000], ["M9", 650.700, 19.000], ["M9", 650.700, 25.000], ["M9", 650.700, 31.000], ["M9", 650.700, 69.000], ["M9", 650.700, 75.000], ["M9", 650.700, 81.000], ["M9", 650.700, 119.000], ["M9", 650.700, 125.000], ["M9", 650.700, 131.000], ["M9", 650.700, 169.000], ["M9", 650.700, 175.000], ["M9", 650.700, 181.000], ["M9", 704.700, 19.000], ["M9", 704.700, 25.000], ["M9", 704.700, 31.000], ["M9", 693.900, 19.000], ["M9", 693.900, 25.000], ["M9", 693.900, 31.000], ["M9", 704.700, 69.000], ["M9", 704.700, 75.000], ["M9", 704.700, 81.000], ["M9", 693.900, 69.000], ["M9", 693.900, 75.000], ["M9", 693.900, 81.000], ["M9", 704.700, 119.000], ["M9", 704.700, 125.000], ["M9", 704.700, 131.000], ["M9", 693.900, 119.000], ["M9", 693.900, 125.000], ["M9", 693.900, 131.000], ["M9", 704.700, 169.000], ["M9", 704.700, 175.000], ["M9", 704.700, 181.000], ["M9", 693.900, 169.000], ["M9", 693.900, 175.000], ["M9", 693.900, 181.000], ["M9", 747.900, 19.000], ["M9", 747.900, 25.000], ["M9", 747.900, 31.000], ["M9", 747.900, 69.000], ["M9", 747.900, 75.000], ["M9", 747.900, 81.000], ["M9", 747.900, 119.000], ["M9", 747.900, 125.000], ["M9", 747.900, 131.000], ["M9", 747.900, 169.000], ["M9", 747.900, 175.000], ["M9", 747.900, 181.000], ["M9", 801.900, 19.000], ["M9", 801.900, 25.000], ["M9", 801.900, 31.000], ["M9", 801.900, 69.000], ["M9", 801.900, 75.000], ["M9", 801.900, 81.000], ["M9", 801.900, 119.000], ["M9", 801.900, 125.000], ["M9", 801.900, 131.000], ["M9", 801.900, 169.000], ["M9", 801.900, 175.000], ["M9", 801.900, 181.000]]
# END power sources
