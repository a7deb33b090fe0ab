# Jura-JRE

Jura-JRE is the journal replay engine of a datacenter SSD controller. At
power-up it takes the last map snapshot and then the journal pages from the
flash datapath on a 128-bit AXI4-Stream, checks each page's CRC32C, epoch and
sequence, and rebuilds the logical-to-physical mapping table in DRAM through
a 128-bit AXI4 write master. Eight identical bank partitions (`jre_bank`,
placed as `u_bank0` to `u_bank7`) stage each page's records until it
verifies and then apply them through a two-way write-back cache and a
coalescing buffer. The top (`jre_top`) holds the page checks, the
dispatcher, the write master, the AXI4-Lite registers on the 400 MHz control
clock and a 256-bit pass-through bus on its own 1 GHz clock. The core runs at
800 MHz on ASAP7, on the memory release that withdraws the 256x128 SRAM.

![jre_bank after placement](doc/images/bank_placed.png)

*jre_bank after detailed placement (`make picture-bank`): the seven
fakeram_256x64 along the north edge, the logic band and the pins on the
south edge that faces the spine.*

## Status

This is the first full pass. `jre_bank` is routed, through a scripted ECO,
to GDS and **signed off** (`SIGNOFF PASS jre_bank`: the bank flow of commit 9590834, the ECO of
commit ada1422, and a whole `signoff run` at ada1422 whose figures are in
runs/signoff.csv; runs/2026-12-24_bank_route.rst).
`jre_top` is routed on the routed bank's views, with 44 router violations
left at the pass-through fence's west edge, has its GDS with the eight banks
merged, went through the timing ECO stage, and has had its first whole
`signoff run` (flow of commit 03dca4b, ECO and sign-off run at commit
7adb84e; runs/2026-12-24_top_signoff.rst): `SIGNOFF FAIL jre_top`, 20
checks passed, failed structure, routing, ir, drc, lvs, slack, clocks,
electrical and constrained. Each miss is in signoff/pending with its cause.
That run's routing and DRC misses were mostly the router's patches, lost by
the ECO stage; the stage was mended after the run (commit 7b040cf), and `signoff run --only
routing,lvs` on the mended database leaves only the router's own violations
at the fence. Structure passes with its `[[allow]]` entries (added after the
run, `--only structure`). So the design as a whole is **not signed off**.

A second layout pass of the top (runs/2026-12-24_top_second_pass.rst)
changed its flow: balanced clock groups after the tree (clk_ctl against
clk_core, the taps and gate taps of each column, the banks' clock pins on
their own buffers at the taps), port buffers for `test_mode` and the top's
`scan_out` ports, bounds on the clk_pt scan crossings in place of a clock
group, the spine's rows on the banks' edges cut, and the bank's supply pins
in pieces in its abstract. It was judged at global routing only, where it
overflowed more than the first routed top in every variant that took the
pass-through's inverters and buffers into the fence; the committed flow
keeps them outside. The constraints' clk_pt crossings now have a bound
(`signoff run --only constrained` on the first routed top passed with one
clk_pt period; the committed bound of one shift period was checked by the
early run of make ci), so that pending row is gone.

`make signoff` was then run on that flow (runs/2026-12-25_top_signoff_second.rst).
Its bank part rebuilt the bank's clock tree stage byte for byte, and the
bank's whole sign-off run inside it gave `SIGNOFF PASS jre_bank` again. Its
top part stopped at detailed routing on a guide above M7 (DRT-0155), now
lowered by the flow. The top's detailed router was then run again and
stopped by us after 18 of its 30 passes, at 56 to 274 violations, because
global routing had shown the same overflow at the fence's west edge as
before, and three floorplan trials had found its fix: a spine of 28 um in
place of 26 routed globally with no overflow (three threads). The spine is
now 28 um in the committed flow, whose global route on twelve threads is
in the table below. No top of this pass has been routed in detail or
signed off, so every other top figure below is still the first routed
top's.

Each figure names the run that gave it. The testbench figures are from the
bank's sign-off run, which runs the bench on the RTL and on the bank's
netlist inside the top's RTL.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| commit latency, trailer to first cache write | at most 9 cycles | 7 | bench `latency`, bank sign-off run (runs/signoff.csv) |
| sequential journal throughput | at least 1975 records per kcycle | 1980 | bench `workload`, same run |
| uniform-random throughput | at least 500 records per kcycle | 794 | bench `random`, same run |
| bank cells at synthesis | about 20,000 (ceiling 40,000) | 12,924 with `COALESCE_ENTRIES` = 16 | runs/2026-12-23_coalesce_sizing.rst |
| top cells at synthesis, banks as black boxes | about 17,000 (ceiling 34,000) | 20,277 | make ci at 5faa32c |
| bank setup and hold, both modes, slow, typical and fast | met | setup +110.7 ps, hold +12.2 ps | bank sign-off run |
| bank power at the workload | reported | 30.29 mW, 26.6 mW of it the SRAMs' 1.5 mW each (estimate) | bank sign-off run |
| bank static IR drop | at most 1.0 % | 0.72 % (5.07 mV), estimate on the SRAMs' given power | bank sign-off run |
| bank DRC, LVS, antenna, equivalence, crossings, gate-level bench | pass | pass (ASAP7 has no LVS deck and no antenna rules: metal traced to cell pins) | bank sign-off run |
| routed bank utilization | 52 % | 56.2 % (miss, 7,898 hold buffers) | `make check-bank-utilization` on the signed-off ECO database |
| bank clock insertion, SRAM clock against its flops | the project's clock tree check | 296 ps insertion (limit 250), SRAMs up to 55 ps after the flops (limit 50) | `make check-clock-tree` on the routed bank before the ECO |
| top placement, slow corner, ideal clocks | within about 5 % of the period | +57.1 ps, TNS 0, 22,253 top cells | runs/2026-12-24_top_place_third.rst |
| top clock tree | the project's clock tree check | clk_core insertion 794.0 ps (limit 500), skew 475.1 ps (limit 125), clk_ctl registers 351.6 ps before clk_core's (miss) | `make check-clock-tree` on the routed top, runs/2026-12-24_top_signoff.rst |
| top global route | no overflow | 67 overflowed gcells where the spine crosses the pass-through fence (miss), the 128 bank scan nets left to the detailed router; the second pass (pass 7): 50 in 35 gcells at the same column; the committed flow, spine 28 um: 0 (met at global route, not yet routed in detail) | runs/2026-12-24_top_route.rst, runs/2026-12-24_top_second_pass.rst, runs/2026-12-25_top_signoff_second.rst |
| top detailed route | no violation | 44 after 30 passes, all at the fence's west edge beside u_bank1 and u_bank5 (miss) | runs/2026-12-24_top_signoff.rst |
| top setup and hold, both modes, slow, typical and fast | met | setup +22.1 ps; hold -37.0 ps on 174 endpoints at the fast corner (miss) | top sign-off run at 7adb84e |
| withdrawn fakeram_256x128 | none at any level | none | make ci |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | runs/2026-12-25_mutant_tests.rst |
| coverage | 90 % of lines and branches | 99.78 % of lines, 99.53 % of branches | runs/2026-12-25_mutant_tests.rst, and in CI |
| SLVT share | at most 28 % | bank 3.4 % (routed ECO database), top 2.2 % (routed ECO database) | `make check-slvt` |
| top static IR drop, summed drop | 1.5 %, 2.5 % summed | top 4.99 % VDD, 2.18 % VSS (miss); summed 5.71 % VDD, 2.85 % VSS (miss) | top sign-off run at 7adb84e; `make check-ir-sum` |
| top power at the workload | reported | 254.89 mW, the banks' SRAMs at the specification's 1.5 mW each (estimate) | top sign-off run at 7adb84e |

Timing through an SRAM, and the SRAMs' power and drop, rest on the
fakeram_256x64's typical-only Liberty (derated by 10 % in timing) and the
specification's 1.5 mW per SRAM, so those figures are estimates.

The layout of the routed bank (`make picture-bank-routed`, from the ECO
database of the signed-off run):

![jre_bank routed](doc/images/bank_routed.png)

The routed top (`make picture-top`, from the ECO database of the top's
sign-off run): the eight banks, the spine between them, the bank scan nets
straight over the banks on M7, and the pass-through fence in the middle.

![jre_top routed](doc/images/top_routed.png)

The worst setup and hold paths of each mode and corner of the sign-off
runs are in runs/excerpts/jre_bank_timing.txt and
runs/excerpts/jre_top_timing.txt (`scripts/timing_excerpts.py`).

## Memory rebanking

| old macro (per bank) | replacement | contents |
|---|---|---|
| way 0 data, 256x128 | `u_apply.u_data_w0_lo`, `u_apply.u_data_w0_hi` (fakeram_256x64) | entries 0 and 1, entries 2 and 3 of way 0 |
| way 1 data, 256x128 | `u_apply.u_data_w1_lo`, `u_apply.u_data_w1_hi` (fakeram_256x64) | the same for way 1 |
| tag array | `u_apply.u_tag` (fakeram_256x64) | both ways of a set in one 64-bit word |
| staging | `u_stage.u_stage_even`, `u_stage.u_stage_odd` (fakeram_256x64) | staging slots with even and odd index |

The build copies the ASAP7 platform to `build/platform/asap7` without any
fakeram_256x128 view (`make platform`), every flow run uses that copy, and
`make check-withdrawn` fails on any netlist, DEF, LEF, GDS or database that
holds the withdrawn shape. The fakeram_256x64 has a typical Liberty view
only, so every timing and IR figure through an SRAM is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind the wrappers |
| `sim/` | the project's overwriting model of fakeram_256x64, the macro's model in every simulation |
| `tb/` | the self-checking top-level testbench (ten runs) |
| `tests/` | unit benches of the RTL engineers, test inputs and the bad inputs of the own checks |
| `model/` | the Python reference model and the Murphi models of the ordering rules |
| `constraints/` | SDC per level and mode, with the scan ports in a second file |
| `flow/` | ORFS configurations and the project's Tcl hooks (synthesis, floorplan, macros, pins, power grid, scan) |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the specification, the interface, the design review, integration notes, the protocol models |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, OpenROAD, Yosys with slang, Verilator 5, Icarus Verilog,
KLayout with its Python module, Python 3 and, for `make model` only, the
Debian package `rumur`.

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs `signoff run --only
lock,design,bench,mutants,coverage` on jre_top (signoff/jre_top_early.toml,
which reads the bank by its RTL) and `--only lock,design,bench` on
jre_bank, the bank's flow through placement with the flow's own checks and
the floorplan check (and its bad case), `signoff run --early` on the placed
bank and on the synthesized top, the withdrawn-shape check and its bad
cases, the reference model's tests, the unit benches and the spoiled-RTL
case of the testbench (`make bench-bad`). `make help` lists every target.
`make model` runs the Murphi models (outside CI). A clean clone of commit
a63e24e ran `.ci/run` with an empty HOME in 19 minutes 14 seconds, with
nothing else running.

`make signoff` rebuilds both levels from the committed files to GDS (the
bank, its port-buffer ECO, its views one corner a session, the top on
them), runs `signoff run` whole on each level with `--record`, and then the
project's own checks and their spoiled cases: the scan shift simulation
through every chain (`scan-sim-bank`, `scan-sim-top`), the four-state
reset simulation (`four-state`), SLVT share, the pass-through's two flop
stages, clock skew and insertion with the SRAM and bank clock pins, routed
bank utilization, the summed IR drop and flat timing across both levels.
Stage restarts follow the content of the committed files
(`scripts/keep_mtimes.py`), not their dates. The top alone goes to GDS on
the routed bank's views with `make top-gds TOP_BANK=routed`, and its bump
feed points are written into its sign-off configuration by
`make top-power-sources`.

## RTL freeze

The RTL is frozen at commit 4822887, the last change to `rtl/` (each core
unit's own copy of the synchronized core reset, review row I-5). The runs
of the first full pass call for no further RTL change: the top's routing
faults were in the flow and the pin placement, not in the logic. A later
RTL change needs a reason from a report, a review row or a failing test,
named in its commit message.

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the integration notes and the review table with
  DR-1 to DR-17, the second reading's R2-1 to R2-3 and the faults found
  during design (I-1 to I-5).
- Both Murphi models pass (`make model`), and their broken copies fail
  (`make model-fault`). The message model's counterexample is review row
  I-1 and the testbench's `torn` run.
- The full RTL at full size, frozen: eight `jre_bank` partitions with seven
  fakeram_256x64 each and `COALESCE_ENTRIES` = 16, and every unit of the
  top, with a local copy of the synchronized core reset for each unit
  (`jre_reset_tree`). The reference model and the unit benches pass.
- The testbench: eleven runs, all passing, with the three figures inside
  their bounds; mutants 28 of 30 and coverage 99.78 % / 99.53 %, in CI.
- `jre_bank` routed to GDS with no routing violation and signed off
  (`SIGNOFF PASS`), with the port-buffer ECO as a scripted stage.
- The top's routing to GDS: the bank scan nets run straight over their
  banks on M7 (runs/2026-12-24_top_route.rst), the top is detail-routed and
  its GDS has the banks merged, and the whole `signoff run` has been made
  on it, with every miss in signoff/pending (runs/2026-12-24_top_signoff.rst).
  Bench, coverage, mutants, gate-level simulation, equivalence, RTL match,
  crossings, SDC, exceptions, power and levels pass at the top.
- The timing ECO stage of the top (`flow/common/eco_timing.tcl`,
  `make top-eco`): threshold-voltage swaps only, each checked to keep the
  cell's outline and pins, with a bad case (`make eco-timing-bad`).
- The top's own checks on the routed top: scan shift simulation through
  all 68 chains, four-state simulation, the pass-through's two stages and
  SLVT pass; the clock tree check fails (signoff/pending).
- The project's own checks are written, each with a spoiled input on which
  it fails: scan shift simulation, four-state simulation, SLVT, the
  pass-through stages, clock tree, utilization, summed IR drop, flat
  timing, and the floorplan check's bank scan columns.
- Stage restarts follow content.

Open:

- The top's routing: 44 router violations remain after 30 passes, all at
  the pass-through fence's west edge beside the corners of u_bank1 and
  u_bank5, where global routing had left its 67 overflowed gcells. They
  are six shorts in the top's LVS trace (runs/2026-12-24_top_signoff.rst).
  The cause found since is the pass-through's QN inverters and port
  buffers, legalized in a strip just outside the fence; taking them into
  the fence, at any of three fence sizes, overflowed more (354 to 1,324),
  so the fix is still open (runs/2026-12-24_top_second_pass.rst). The
  committed flow's global route (pass 7, with the second pass's clock,
  port, constraint and grid changes) overflows in 35 gcells at that same
  column, with setup +22.6 ps and hold +19.5 ps after the tree, and its
  detailed router, stopped after 18 passes, was at 56 to 274 violations.
  Three trials then showed that the fence's crossings need more spine
  height, not other cell places or strap positions: with the spine at
  28 um (the committed flow) global routing has no overflow, with setup
  +15.1 ps and hold +19.9 ps after the tree
  (runs/2026-12-25_top_signoff_second.rst). Its detailed routing, ECO
  stage, GDS, whole sign-off run and own checks are the next runs; the
  database after global routing is kept in the build cache.
- The top's hold: -37.0 ps on 174 endpoints at the fast corner, at u_csr's
  clk_ctl to clk_core crossing, whose clk_ctl registers are clocked about
  350 ps before the clk_core ones; and the clk_core tree's insertion
  (794 ps) and skew (475 ps) with the banks late. The ECO stage has no
  means for hold: buffers need placement and routing, which the resizer
  and the detailed router could not do on a routed database (tried on
  the bank, runs/2026-12-24_top_signoff.rst), and a hold pass by threshold swaps was not finished.
  The second layout pass balances clk_ctl with clk_core after the tree
  (-7.2 ps apart at the flow's estimate, from 290 ps), not yet routed.
- On the first routed top: the slew on `test_mode` (10.36 ns at
  u_axi_master's clock gate), its four scan_out ports without a buffer, 34
  clk_core port registers off their mean, and the static drop of 4.99 % on
  VDD and 2.18 % on VSS. The second layout pass puts a fix for each in the
  flow (port buffers, balanced tap groups, the spine's edge rows cut under
  the banks and the bank's supply pins in pieces), none yet measured by
  sign-off (runs/2026-12-24_top_second_pass.rst).
- The top's DRC after the ECO stage's fix: the whole run's DRC, on the
  GDS without the router's patches, found 26,581 V1 enclosure and 1,551
  corner-spacing items where the patches were, and 11 others; it was not
  run again on the mended GDS (an hour). The summed IR drop fails: 5.71 %
  on VDD and 2.85 % on VSS against 2.5 % (`make check-ir-sum`).
- Flat timing across both levels fails: func setup -109.4 ps (slow) at
  m_axi_wready into u_axi_master, hold about -60 ps at the m_axi_wdata
  outputs, and its slow shift run ended without a hold result.
- The bank's routed utilization is 56.2 % against 52 % (DR-16), and its
  clock insertion and SRAM clock lateness miss the project's clock tree
  check (signoff/pending). Both follow from about 7,900 hold buffers, most
  at the SRAM inputs and at the inputs of late flops.
- Mutant survivors 18, 20 and 95 (runs/2026-12-25_mutant_tests.rst): each
  is out of reach of the ports with stimulus that the specification allows,
  for the reason given there. Survivor 14 is caught by the `test_mode` run's
  windows over the coalescing buffers.
- The top's flow now runs on twelve threads throughout (`TOP_NUM_CORES` in
  `mk/flow_top.mk`); the first routed top ran its stages before the
  detailed router on four.
