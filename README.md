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

![jre_top routed at 8488140](doc/images/top_routed.png)

*jre_top as routed by make signoff at 8488140 (`make picture-top`): the
eight bank outlines with their seven SRAMs each along the edge away from the
spine, the spine across the middle, and the pass-through fence where the
middle channel crosses it.*

## Status

The RTL carries two mends of faults found after the freeze (dbc4a6d):

- The dispatcher's credit window counts what the beats in flight can carry,
  two slots for a beat at a payload position and none for a header or a
  trailer, so a page with all of its 507 or 508 records in one bank now
  verifies however the source pauses before its trailer. Before, such a
  page hung the replay (testbench run `hot_page`).
- The pass-through's valid and credit stages clear on `rst_pt_n` at
  `clk_pt` edges, so a beat or a credit that a neighbour sends at the first
  or second edge after the release passes two cycles later. Before, both
  were lost (the pass-through checker and its unit bench).

Both levels were built again for them (the runs record of make signoff
with the dispatch and pass-through mends), and that layout missed the
specification's top clock insertion at the slow corner (520.9 ps against
500 ps). The top's clock tree now has a buffer at the `clk_core` port,
which drives the wire to the spine's centre, and each far-sink buffer behind
a clock gate hangs on the level of the gate's tree that meets the gate's
mean (8488140). One `make signoff` on a clean checkout of 8488140 then ran
to its end in 109 minutes, keeping by content the bank and the top's
synthesis and placement from the earlier run (runs record of make signoff
at 8488140, the top's clock port buffer). Its figures:

- `SIGNOFF PASS jre_bank: 27 passed` (setup +129.6 ps, hold +7.2 ps,
  29.96 mW, IR 0.69 %, 14,522 cells).
- `SIGNOFF PASS jre_top: 28 passed` (setup +48.1 ps, hold +4.0 ps,
  252.1 mW, IR 0.92 %, 26,946 cells of which 2,864 hold buffers). The
  detailed router took 35 min on ten threads at a 26.8 GB peak and left no
  violation.
- Every own check passes: the clock trees at both levels and corners (the
  top's slow insertion 499.0 ps against 500 ps, at `u_bank5`'s latest flop;
  the top's registers 432.2 to 476.7 ps; skew 66.8 ps slow, 48.1 ps fast),
  scan shift through all 68 chains, four-state at both levels, the
  gate-level bench on the final netlists (commit latency 7 cycles, 1980
  sequential and 793 random records per kcycle), the top's floorplan check
  on its final database (55 of 55), the SLVT share, the pass-through
  stages, the bank's utilization (51.8 %), the summed drop (1.41 % VDD,
  1.41 % VSS), flat timing (+32.1 ps setup, +3.7 ps hold) and the withdrawn
  shape, and each spoiled case fails as it should.

Release 2.0 is made from these databases, in a clone that stands beside
the lock (runs record of make signoff at 8488140, section Release 2.0):

- `signoff run --release` at a128906, with nothing pending and the run's
  sign-off record committed (e79525b): `SIGNOFF PASS jre_bank: 29 passed`
  and `SIGNOFF PASS jre_top: 30 passed`, the lock compared at both levels.
- `make handoff` at 2cc48bd wrote and read back every view of both levels
  (manifest: signed off), the top's LEF abstract (M1 to M9 blocked, 1,123
  signal pins) and its Liberty at three corners included (integration
  notes, section Hand-off views); `make handoff-bad` failed as it should,
  and `make check-withdrawn` found the withdrawn shape in none of the 16
  views.

Both levels are signed off: SIGNOFF PASS at both, with the release bars,
and every own check passes. Release 1.0 (c20e8d4) was not signed off and is
superseded.

Commits after 8488140 change documents, the sign-off record, the pending
list, the hand-off's and own checks' kit settings (2cc48bd) and, after the
release, the testbench's `single_bank` run (fd82be6), none of them an input
of a layout stage. On fd82be6 the bank's bench and mutants checks were run
again (bench 14 of 14, mutants passed, survivors 94 and 95), and CI runs
the top's bench, mutants and coverage; the release's sign-off runs used the
testbench before it.

The pending list is signoff/pending, now empty; the runs are in
runs/index.rst.

## Targets

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core, clk_ctl, clk_pt | 800, 400, 1000 MHz; setup uncertainty 35, 60, 30 ps; hold 10 ps | as constrained | both SDCs, every sign-off run |
| port budgets | the specification's table (s_axis_ 500 ps, m_axi_ 625/550 ps, s_axil_ 1125 ps, pass-through 500 ps) | met at both levels | both sign-off runs of make signoff at 8488140 |
| modes | func and shift, each timed at SS and FF (TT for power) | setup +129.6 ps, hold +7.2 ps (bank); setup +48.1 ps, hold +4.0 ps (top) | the same runs |
| scan chains | 8 per bank, 4 at the top, every flop but synchronizers | 8 x 443 to 444 (bank), 4 x 1,528 to 1,529 (top); shift simulation through all 68 chains | `make check-floorplan-bank`; `scan-sim-bank`, `scan-sim-top` in make signoff at 8488140 |
| SLVT share | at most 28 % | bank 5.1 % (739 of 14,522), top 3.0 % (809 of 26,946) | `check-slvt` in make signoff at 8488140 |
| bank utilization, aspect | near 52 %, 2.5:1 | 51.8 % (check 47 to 52 %), 189.05 x 76.68 um | `check-bank-utilization` in make signoff at 8488140 |
| outline goals | bank 14,500 um2, top 149,000 um2 | 14,497 um2; 148,787 um2 (815.2 x 182.52 um) | both sign-off runs at 8488140 (goals) |
| channels, spine | 12 um, 28 um | channels 11.664 um (west) and 11.826 um (between the columns and east); spine 28.080 um | `check-floorplan-top-final` in make signoff at 8488140 |
| pin edges, layers | bank pins on the spine edge, M1 to M6 in a bank, M7 at the top, M8 and M9 power | 1,123 top pins on their edges and layers, bank scan pins on M7 over their banks, none of the top's 28,477 routed nets on M8 or M9 | `make check-floorplan-bank` (CI); `check-floorplan-top-final` in make signoff at 8488140 |
| bank abstract | every bank layer blocked over the outline | M1 to M6 blocked over 189.054 x 76.68 um | `scripts/check_abstract.py` on the views of make signoff at a06280e, which make signoff at 8488140 kept, run by hand (the views rule then checked M1 only; it checks M1 to M6 since 5ffcb49) |
| top abstract | every top layer blocked over the outline, every port a pin | M1 to M9 blocked over 815.184 x 182.52 um, 1,123 signal pins against 1,123 ports, VDD and VSS; Liberty at slow, typical and fast with 1,125 pins each | `make handoff` of Release 2.0 at 2cc48bd on the databases of make signoff at 8488140 (every view read back; `make handoff-bad` fails as it should) |
| clock tree, bank | insertion 250 ps, skew 125 ps, SRAM lead 0 to 125 ps, no SRAM input behind a hold buffer | 238.0 / 138.7 ps, 35.7 / 20.3 ps, 82.6 to 110.4 / 34.1 to 59.1 ps, none (slow / fast) | `check-clock-tree` in make signoff at 8488140 |
| clock tree, top | insertion 500 ps, skew 125 ps | 499.0 / 345.6 ps, at `u_bank5`'s latest flop (the top's registers up to 476.7 / 342.3 ps); 66.8 / 48.1 ps | `check-clock-tree` in make signoff at 8488140 |
| IR drop | 1.0 % bank, 1.5 % top, 2.5 % summed per rail | bank 0.69 % / 0.49 % (VDD / VSS); top 0.72 % / 0.92 %; summed 1.41 % / 1.41 % (estimates) | both sign-off runs and `check-ir-sum` in make signoff at 8488140 |
| placed cells, SRAMs | about 177,000 cells, 56 SRAMs | 14,522 per bank (730 hold buffers) and 26,946 at the top (2,864 hold buffers): 143,122 in all without taps, fill and decap, 160,970 with taps (1,285 a bank, 7,568 at the top); 56 SRAMs | sign-off's count in both runs at 8488140, hold buffers counted on the final databases |
| commit latency | at most 9 cycles | 7 | `gate-bench` on both routed netlists (the top's with eight of the bank's) in make signoff at 8488140 |
| sequential throughput | at least 1975 records per kcycle | 1980 | the same run |
| uniform-random throughput | at least 500 records per kcycle | 793 (794 on the RTL) | the same run |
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

- Top clock insertion margin: the own clock tree check passes at the slow
  corner with 499.0 ps against 500 ps, at `u_bank5`'s latest flop. The west
  half's column nets still take 31.5 ps of wire to their taps against
  21.2 ps on the east, so a later layout that routes the west half worse
  can miss the limit again (runs record of make signoff at 8488140).
- A build folder shared by checkouts at different paths: the top's flow
  settings (the bank's settings and the Liberty lists that the top's stages
  read) name the kit by absolute path and are kept by content, so a top
  stage that runs again from a checkout at another path reads the earlier
  path. The hand-off's and the own checks' settings are made again when the
  path changes (2cc48bd). make signoff on a fresh build folder is not
  affected.
- Mutant survivors: at the top 18, 20 and 95 stay out of reach with the
  stimulus that the specification allows (runs record of the test-mode
  windows over the coalescing buffers); survivor 16 of a06280e is caught by
  the `latency` run since 23629ab. The bank's mutant check left 27
  (`u_buffer.g_entry[13].line[22]` stuck at 0), 94 and 95 in make signoff
  at 8488140. Every run drew LPNs below 2^22, so no line bit from 20 up
  carried a one; the `single_bank` run now fills bank 0's cache with LPNs
  of all 32 bits (fd82be6, after the release), and the bank's bench and
  mutants checks run again on it catch 27. Survivors 94 (`dsp_page_end_q`
  stuck at 0 in `u_stage.empty`) and 95 (`u_buffer.ev_ready` stuck at 0 in
  `u_buffer.load`) have no better test yet. From the RTL, 95 puts a
  one-cycle gap after each eviction that the buffer issues, which changes
  no value that the bench reads, and no specified figure bounds the rate of
  a bank's evictions; 94 makes the bank report idle in a cycle in which a
  page end reaches its staging. Neither was tried further. The sign-off
  command's mutants check passes at both levels.
- Top hold buffers: 2,864, 10.6 % of the top's cells (tree stage 2,842,
  global route 3, ECO 19), not a few percent.
- From the readings of the clocking plan (design review rows C-10 to
  C-22): the balancing rounds never pull a late group back; the tree stage
  does not check slew on the tap and gate tap nets; clk_ctl is balanced at
  the slow corner only; the tree stage balances on placement's estimate
  while the inner clock nets route on M6; the centre buffer's spot in the
  fence is not reserved.
- The detailed router's peak was 26.8 GB on ten threads in this run and
  41.5 GB in make signoff at 358c3d0, which left less than the 8 GB that its
  thread count is meant to leave on this 47 GB machine.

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
