# Jura-JRE

Jura-JRE is the journal replay engine of a datacenter SSD controller. At
power-up it takes the last map snapshot and then the journal pages from the
flash datapath on a 128-bit AXI4-Stream, checks each page's CRC32C, epoch and
sequence, and rebuilds the logical-to-physical mapping table in DRAM through
a 128-bit AXI4 write master. Eight bank partitions (`jre_bank`, `u_bank0` to
`u_bank7`) stage each page's records until it verifies and apply them
through a two-way write-back cache. The top (`jre_top`) holds the page
checks, the dispatcher, the write master, the AXI4-Lite registers on the
400 MHz control clock and a 256-bit pass-through bus on its own 1 GHz clock.
The core runs at 800 MHz on ASAP7, on the memory release that withdraws the
256x128 SRAM.

![jre_top routed, fifth pass](doc/images/top_routed.png)

*jre_top as routed in the fifth pass (`make picture-top`): the eight bank
outlines with their seven SRAMs each along the edge away from the spine, the
spine across the middle, and the pass-through fence where the middle channel
crosses it.*

## Status

**Not signed off.** The figures below name their run. `make signoff` was
started on a clean checkout of 10348f5 with an empty build folder
(runs/2026-12-26_clean_signoff.rst). Its bank, rebuilt from synthesis with
a BUFx4 to BUFx12f clock tree and a 10 ps hold margin, routed with no
violation, passes its clock tree check at both corners and the utilization
check (51.8 %), and its sign-off run failed only on a pending row that no
longer held; with the row removed (07293a9) the same databases give
`SIGNOFF PASS jre_bank: 27 passed`. The top's detailed router stopped
making progress at 89 violations, all on the clock trunk's wires, whose
double width is not in M4 to M7's width tables; that run was stopped. The
trunk now keeps its layers' width with double spacing (601007f), and the
top aims its registers 25 ps ahead of the bank's output flops (ef77b05),
which cut the tree stage's hold buffers from 5,369 to 3,490. The top was
then rebuilt on the same bank to global route (no overflow, setup +0.8 ps,
5,235 hold buffers after repair) and routed in 1 h 30 min on ten threads
(peak 34.6 GB, nothing beside it), ending its 30 passes with 3 violations:
M3 spacing between VSS and two scan-enable nets at the die's west and east
edges. The ECO stage's extraction of it read setup +29.7 ps and hold
-3.5 ps; the ECO's hold round (12 buffers), the sign-off run and the own
checks on it are not done.
The last whole `signoff run` of the top is still the fifth pass's:
`SIGNOFF OPEN jre_top: 27 passed; open: routing, lvs`, on the old trunk,
abstract and bank. The pending list is
signoff/pending; the runs are in runs/index.rst.

## Targets

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core, clk_ctl, clk_pt | 800, 400, 1000 MHz; setup uncertainty 35, 60, 30 ps; hold 10 ps | as constrained | both SDCs, every sign-off run |
| port budgets | the specification's table (s_axis_ 500 ps, m_axi_ 625/550 ps, s_axil_ 1125 ps, pass-through 500 ps) | met at both levels | bank sign-off run on the bank of 10348f5 (at 07293a9), top sign-off run of the fifth pass |
| modes | func and shift, each timed at SS and FF (TT for power) | setup +129.6 ps, hold +7.2 ps (bank); setup +50.3 ps, hold +8.6 ps (top, fifth pass) | the same runs |
| scan chains | 8 per bank, 4 at the top, every flop but synchronizers | 8 x 443 to 444 (bank), 4 x 1,528 to 1,529 (top); shift simulation through all 68 chains | `make check-floorplan-bank` at 6903913; `scan-sim-top`, fifth pass |
| SLVT share | at most 28 % | bank 3.4 %, top 1.9 % | `make check-slvt`, fifth pass |
| bank utilization, aspect | near 52 %, 2.5:1 | 51.8 % (check 47 to 52 %), 189.05 x 76.68 um | `scripts/check_utilization.tcl` on the bank of 10348f5 |
| outline goals | bank 14,500 um2, top 149,000 um2 | 14,497 um2; 148,790 um2 (815.2 x 182.52 um) | bank sign-off run on the bank of 10348f5; top floorplan |
| channels, spine | 12 um, 28 um | as placed | `make check-floorplan-top` (CI) |
| pin edges, layers | bank pins on the spine edge, M1 to M6 in a bank, M7 at the top, M8 and M9 power | as placed | `make check-floorplan-bank`, `check-floorplan-top` (CI) |
| bank abstract | every bank layer blocked over the outline | M1 to M6 blocked over 189.054 x 76.68 um | `scripts/check_abstract.py` in the views rule |
| clock tree, bank | insertion 250 ps, skew 125 ps, SRAM lead 0 to 125 ps, no SRAM input behind a hold buffer | 238.0 / 138.7 ps, 35.7 / 20.3 ps, 82.6 to 110.4 / 34.1 to 59.1 ps, none (slow / fast) | the clock tree check's script on the bank of 10348f5 |
| clock tree, top | insertion 500 ps, skew 125 ps | 633.8 ps; 183.4 / 137.0 ps (miss) | `check-clock-tree`, fifth pass |
| IR drop | 1.0 % bank, 1.5 % top, 2.5 % summed per rail | bank 0.69 % (4.8 mV); top 0.81 % / 0.86 %; summed 1.54 % / 1.53 % with the fifth pass's bank (0.72 %), not run on the new bank (estimates) | bank sign-off run on the bank of 10348f5; top sign-off run and `check-ir-sum` of the fifth pass |
| placed cells, SRAMs | about 177,000 cells, 56 SRAMs | 14,522 per bank (730 hold buffers) and 28,783 at the top (5,235 hold buffers, at global route): 144,959 in all without taps, fill and decap, 162,807 with taps; 56 SRAMs | bank of 10348f5 (sign-off's count), top at 601007f at global route (runs/2026-12-26_clean_signoff.rst) |
| commit latency | at most 9 cycles | 7 | `make gate-bench` on both routed netlists, fifth pass (runs/2026-12-25_gate_bench.rst) |
| sequential throughput | at least 1975 records per kcycle | 1980 | the same run |
| uniform-random throughput | at least 500 records per kcycle | 794 | the same run |
| withdrawn fakeram_256x128 | none in any netlist, DEF, GDS or view | none | `make check-withdrawn` (CI, make signoff, hand-off views) |

Timing through an SRAM, the SRAMs' power and the drop rest on the
fakeram_256x64's typical-only Liberty and the specification's 1.5 mW per
SRAM, so they are estimates.

## Memory rebanking

| old macro (per bank) | replacement | contents |
|---|---|---|
| way 0 data, 256x128 | `u_apply.u_data_w0_lo`, `u_apply.u_data_w0_hi` (fakeram_256x64) | entries 0 and 1, entries 2 and 3 of way 0 |
| way 1 data, 256x128 | `u_apply.u_data_w1_lo`, `u_apply.u_data_w1_hi` | the same for way 1 |
| tag array | `u_apply.u_tag` | both ways of a set in one 64-bit word |
| staging | `u_stage.u_stage_even`, `u_stage.u_stage_odd` | staging slots with even and odd index |

The build copies the ASAP7 platform to `build/platform/asap7` without any
fakeram_256x128 view (`make platform`).

## Open

- Top: 3 router violations left at 601007f (`jre_top:routing`); the ECO
  stage must take up violations that predate it. Then the ECO, the sign-off
  run and the routed clock tree check (review row C-1 expects the insertion
  near 500 ps: a bank's pin near 260 ps and its latest flop 238 ps later;
  `top_clock_tree`). The old `jre_top:lvs` row (a short in the bank's old
  abstract strip) is removed; the new top has not been traced.
- Top hold buffers: 5,235 at global route, 18 % of the top's cells, most of
  them on links with a few ps of hold short after the tree (the tree
  stage's estimate put 3,490 there; global routing's wires moved arrivals
  by a few ps and repair added 1,745).
- A `make signoff` on a clean checkout at one commit that ends with both
  levels signed off and every own check passing has not run yet: the run at
  10348f5 was stopped at the top's detailed route.
- Mutant survivors 18, 20 and 95 are out of reach with the stimulus that the
  specification allows (runs/2026-12-25_mutant_tests.rst).

## Tools

The installed `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with slang, Verilator 5, Icarus Verilog, KLayout
with its Python module, Python 3 and, for `make model` only, Debian's
`rumur`.

## Test command

    make ci

`.ci/run` calls it on a clean checkout: `signoff run --only
lock,design,bench,mutants,coverage` on the top and `--only lock,design,bench`
on the bank, the bank's flow through placement with the floorplan check,
`signoff run --early` on both levels, the withdrawn-shape check, the
reference model, the unit benches and the testbench's spoiled-RTL case.
`make signoff` rebuilds both levels from the committed files to GDS, runs
`signoff run` whole on each and then the project's own checks and their
spoiled cases; stages restart when their inputs' content changes.
`make handoff` writes the hand-off views to `build/handoff` and reads them
back. `make help` lists every target.
