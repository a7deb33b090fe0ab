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

![jre_top routed at 83b6ef8](doc/images/top_routed.png)

*jre_top as routed by make signoff at 83b6ef8 (`make picture-top`): the
eight bank outlines with their seven SRAMs each along the edge away from the
spine, the spine across the middle, and the pass-through fence where the
middle channel crosses it.*

## Status

**Both levels pass the signoff command; the design is not signed off as a
whole**, because one of the project's own checks still fails: the top's
clock insertion at the slow corner is 533.4 ps against 500 ps
(`top_clock_tree` in signoff/pending). Release 1.0 is not made.

`make signoff` ran on a clean clone with an empty build folder and CI's
environment: started at 9322639, stopped when the top's ECO began, and
started again on the same folder at 83b6ef8, which changes only the ECO's
scripts, so every earlier stage was kept by content
(runs/2026-12-26_full_signoff.rst):

- `SIGNOFF PASS jre_bank: 27 passed` (setup +129.6 ps, hold +7.2 ps,
  29.96 mW, IR 0.69 %).
- `SIGNOFF PASS jre_top: 28 passed` (setup +49.1 ps, hold +5.8 ps,
  252.12 mW, IR 0.73 %, no router violation, drc and lvs clean; the
  `die_area_um2` goals pass).
- Own checks: scan shift (bank and top), four-state, the gate-level bench
  on both routed netlists (latency 7, 1980 and 794 records per kcycle),
  SLVT, pass-through stages, bank utilization (51.8 %), summed IR (1.42 %
  VDD, 1.22 % VSS), flat timing (setup +6.3 ps, hold +5.8 ps) and the
  withdrawn shape pass; the clock tree check fails on the top's insertion
  at the slow corner. Of the bad cases, the gate-level bench's failed to
  build in that run: Verilator's hierarchical makefile verilated the bank
  block twice at once and the compiler read a half-written header. Run
  again alone on the same databases at 83b6ef8, it built and failed on the
  late commit as it should. Every other bad case failed as it should.
- `make handoff` wrote and read back the views of both levels from these
  databases (commit 83b6ef8).

The top's router leaves three M3 spacing violations between VSS and two
scan-enable nets; the ECO stage now routes the nets of the route's report
again with its hold buffers (9322639) and ends with none. The ECO also
reads the port budgets as the signoff command does (83b6ef8): before, it
judged input hold about 10 ps too well, and a preview of the top's sign-off
found one stream input 0.9 ps short. The pending list is signoff/pending;
the runs are in runs/index.rst.

## Targets

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core, clk_ctl, clk_pt | 800, 400, 1000 MHz; setup uncertainty 35, 60, 30 ps; hold 10 ps | as constrained | both SDCs, every sign-off run |
| port budgets | the specification's table (s_axis_ 500 ps, m_axi_ 625/550 ps, s_axil_ 1125 ps, pass-through 500 ps) | met at both levels | both sign-off runs of make signoff at 83b6ef8 |
| modes | func and shift, each timed at SS and FF (TT for power) | setup +129.6 ps, hold +7.2 ps (bank); setup +49.1 ps, hold +5.8 ps (top) | the same runs |
| scan chains | 8 per bank, 4 at the top, every flop but synchronizers | 8 x 443 to 444 (bank), 4 x 1,528 to 1,529 (top); shift simulation through all 68 chains | `make check-floorplan-bank`; `scan-sim-bank`, `scan-sim-top` in make signoff at 83b6ef8 |
| SLVT share | at most 28 % | bank 5.1 % (739 of 14,522), top 2.4 % (700 of 28,804) | `check-slvt` in make signoff at 83b6ef8 |
| bank utilization, aspect | near 52 %, 2.5:1 | 51.8 % (check 47 to 52 %), 189.05 x 76.68 um | `check-bank-utilization` in make signoff at 83b6ef8 |
| outline goals | bank 14,500 um2, top 149,000 um2 | 14,497 um2; 148,787 um2 (815.2 x 182.52 um) | both sign-off runs at 83b6ef8 (goals) |
| channels, spine | 12 um, 28 um | as placed | `make check-floorplan-top` (CI) |
| pin edges, layers | bank pins on the spine edge, M1 to M6 in a bank, M7 at the top, M8 and M9 power | as placed | `make check-floorplan-bank`, `check-floorplan-top` (CI) |
| bank abstract | every bank layer blocked over the outline | M1 to M6 blocked over 189.054 x 76.68 um | `scripts/check_abstract.py` in the views rule |
| clock tree, bank | insertion 250 ps, skew 125 ps, SRAM lead 0 to 125 ps, no SRAM input behind a hold buffer | 238.0 / 138.7 ps, 35.7 / 20.3 ps, 82.6 to 110.4 / 34.1 to 59.1 ps, none (slow / fast) | `check-clock-tree` in make signoff at 83b6ef8 |
| clock tree, top | insertion 500 ps, skew 125 ps | 533.4 / 384.1 ps (miss at slow); 113.7 / 94.5 ps | `check-clock-tree` in make signoff at 83b6ef8 |
| IR drop | 1.0 % bank, 1.5 % top, 2.5 % summed per rail | bank 0.69 % / 0.49 % (VDD / VSS); top 0.73 % / 0.73 %; summed 1.42 % / 1.22 % (estimates) | both sign-off runs and `check-ir-sum` in make signoff at 83b6ef8 |
| placed cells, SRAMs | about 177,000 cells, 56 SRAMs | 14,522 per bank (730 hold buffers) and 28,804 at the top (5,256 hold buffers): 144,980 in all without taps, fill and decap, 162,828 with taps (1,285 a bank, 7,568 at the top); 56 SRAMs | sign-off's count in both runs at 83b6ef8 |
| commit latency | at most 9 cycles | 7 | `gate-bench` on both routed netlists (the top's with eight of the bank's) in make signoff at 83b6ef8 |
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

- Top clock insertion: 533.4 ps at the slow corner at
  `u_evict_merge2.south_held` (limit 500 ps; skew passes at 113.7 ps slow,
  94.5 ps fast), `top_clock_tree`. The top's registers are aimed 25 ps
  ahead of the banks' output flops, which sit about 210 ps behind a bank
  pin reached at 244 to 262 ps, so the top's flops average 453 ps; the
  latest hang on clock split buffers over long wires (76 ps in one stage)
  behind 88 ps of tap delay buffers. A fix changes the top's tree stage and
  reruns the top from there.
- Release 1.0 (`make release`) waits for the clock insertion above: the
  release bars allow nothing open.
- Top hold buffers: 5,256, 18 % of the top's cells, not a few percent. The
  tree stage puts 3,490 there; global route's repair adds 1,745 for links a
  few ps inside its 10 ps margin, since the routed hold came out up to
  13 ps worse than its estimate at 601007f.
- The ECO's threshold-voltage swaps check 20 ps of setup at a cell's output
  before the swap, not after it: in this run they took the ECO's own setup
  figure from +42.0 to +10.0 ps (sign-off +49.1 ps).
- The gate-level builds use Verilator's hierarchical mode, whose generated
  makefile gives the bank block's verilation a rule with two targets; under
  `-j 4` it can run twice at once (seen in both builds of this run, and
  fatal in one). Not mended yet.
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
