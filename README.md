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

![jre_top routed at c20e8d4](doc/images/top_routed.png)

*jre_top as routed by make signoff at c20e8d4 (`make picture-top`): the
eight bank outlines with their seven SRAMs each along the edge away from the
spine, the spine across the middle, and the pass-through fence where the
middle channel crosses it.*

## Status

**Release 1.0 is made from the routed databases of make signoff at
c20e8d4, and the design is not signed off.** Both levels pass the signoff
command there, its release bars included, but the project's clock tree check
fails: clk_core's insertion at the slow corner is 522.8 ps against 500 ps, at
the latest flop of `u_bank4` (runs/2026-12-26_top_clock_insertion.rst).

The clock trunk has since been changed at that cause (137215e): one centre
buffer again, now inside the pass-through fence at its centre, and the clock
nets above the leaves on M5 to M7, so that the trunk runs on M6. A clean
`make signoff`, started at 4d0b276 and moved to 137215e and 358c3d0 before
any stage that reads a changed file, gave (runs/2026-12-27_top_clock_trunk.rst):

- `SIGNOFF PASS jre_bank: 27 passed` (setup +129.6 ps, hold +7.2 ps,
  29.96 mW, IR 0.69 %, 14,522 cells), and `signoff run --release` on the
  same bank: `SIGNOFF PASS jre_bank: 29 passed`.
- The top routed with the trial's figures exactly: the tree stage took
  2,796 hold buffers and global routing's repair 1 (1,217 at c20e8d4), no
  overflow, and the detailed router left one violation after 1 h 44 min at a
  41.5 GB peak on twelve threads.
- The clock tree check's script, run by hand on that routed top before its
  ECO, passes at both corners: insertion 495.0 ps at `u_bank5`'s latest flop
  (the banks' clock pins at 235.4 to 257.0 ps, the top's registers at 417.7
  to 473.3 ps), skew 77.2 ps (slow) and 54.2 ps (fast).
- The top's ECO was still routing when these figures were recorded (its
  router's second run, after one violation), so the top's sign-off run, the
  own checks and the top's release steps have not run on this run.

The pending list is signoff/pending; the runs are in runs/index.rst.

## Targets

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core, clk_ctl, clk_pt | 800, 400, 1000 MHz; setup uncertainty 35, 60, 30 ps; hold 10 ps | as constrained | both SDCs, every sign-off run |
| port budgets | the specification's table (s_axis_ 500 ps, m_axi_ 625/550 ps, s_axil_ 1125 ps, pass-through 500 ps) | met at both levels | both sign-off runs of make signoff at c20e8d4 |
| modes | func and shift, each timed at SS and FF (TT for power) | setup +129.6 ps, hold +7.2 ps (bank); setup +71.7 ps, hold +5.2 ps (top) | the same runs |
| scan chains | 8 per bank, 4 at the top, every flop but synchronizers | 8 x 443 to 444 (bank), 4 x 1,528 to 1,529 (top); shift simulation through all 68 chains | `make check-floorplan-bank`; `scan-sim-bank`, `scan-sim-top` in make signoff at c20e8d4 |
| SLVT share | at most 28 % | bank 5.1 % (739 of 14,522), top 2.5 % (702 of 27,788) | `check-slvt` in make signoff at c20e8d4 |
| bank utilization, aspect | near 52 %, 2.5:1 | 51.8 % (check 47 to 52 %), 189.05 x 76.68 um | `check-bank-utilization` in make signoff at c20e8d4 |
| outline goals | bank 14,500 um2, top 149,000 um2 | 14,497 um2; 148,787 um2 (815.2 x 182.52 um) | both sign-off runs at c20e8d4 (goals) |
| channels, spine | 12 um, 28 um | as placed | `make check-floorplan-top` (CI) |
| pin edges, layers | bank pins on the spine edge, M1 to M6 in a bank, M7 at the top, M8 and M9 power | as placed | `make check-floorplan-bank`, `check-floorplan-top` (CI) |
| bank abstract | every bank layer blocked over the outline | M1 to M6 blocked over 189.054 x 76.68 um | `scripts/check_abstract.py` in the views rule |
| clock tree, bank | insertion 250 ps, skew 125 ps, SRAM lead 0 to 125 ps, no SRAM input behind a hold buffer | 238.0 / 138.7 ps, 35.7 / 20.3 ps, 82.6 to 110.4 / 34.1 to 59.1 ps, none (slow / fast) | `check-clock-tree` in make signoff at c20e8d4 |
| clock tree, top | insertion 500 ps, skew 125 ps | 522.8 / 366.3 ps (miss at slow, at a bank's flop); 90.5 / 65.0 ps. With the new trunk, 495.0 / 337.2 ps and 77.2 / 54.2 ps on the routed top before its ECO | `check-clock-tree` in make signoff at c20e8d4; the check's script by hand on the routed top of make signoff at 358c3d0 |
| IR drop | 1.0 % bank, 1.5 % top, 2.5 % summed per rail | bank 0.69 % / 0.49 % (VDD / VSS); top 0.73 % / 0.74 %; summed 1.41 % / 1.23 % (estimates) | both sign-off runs and `check-ir-sum` in make signoff at c20e8d4 |
| placed cells, SRAMs | about 177,000 cells, 56 SRAMs | 14,522 per bank (730 hold buffers) and 27,788 at the top (4,129 hold buffers): 143,964 in all without taps, fill and decap, 161,812 with taps (1,285 a bank, 7,568 at the top); 56 SRAMs | sign-off's count in both runs at c20e8d4 |
| commit latency | at most 9 cycles | 7 | `gate-bench` on both routed netlists (the top's with eight of the bank's) in make signoff at c20e8d4 |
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

- Sign-off of the new trunk: make signoff at 358c3d0 had not finished (top
  ECO, top sign-off run, own checks, top release steps), so
  `top_clock_tree` stays in signoff/pending. On the routed top before its ECO
  the latest bank flop keeps 5.0 ps of the 500 ps limit: the trunk's west
  half still changes between M5 and M6 (87 vias against 24 on the east), and
  the west banks' pins come 2 to 20 ps after the east ones.
- Release 1.0 is made but not signed off, because of the clock insertion
  of c20e8d4 above.
- The top's detailed router peaked at 41.5 GB on twelve threads (29.3 GB
  at c20e8d4), which leaves less than the 8 GB that its thread count is
  meant to leave on this 47 GB machine.
- Top hold buffers: 4,129 at c20e8d4, 15 % of the top's cells, not a few
  percent. With the new trunk the tree stage takes 2,796 and global route 1;
  by class on that global-route database, scan links within a tap 1,091,
  clk_ctl to clk_core 348, scan links between taps 71, bank inputs 19,
  other 1,576 (642 chains after input ports).
- From the readings of the clocking plan (design review rows C-8 to C-22):
  a far-sink buffer behind a clock gate would stay on the gate's tree; the
  balancing rounds never pull a late group back; the tree stage does not
  check slew on the tap and gate tap nets; clk_ctl is balanced at the slow
  corner only; the tree stage balances on placement's estimate while the
  inner clock nets now route on M6; the centre buffer's spot in the fence
  is not reserved.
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
