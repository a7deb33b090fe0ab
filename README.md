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

*jre_bank after detailed placement, first placement run of runs/2026-12-23_bank_place.rst (`make picture-bank`): the seven
fakeram_256x64 along the north edge, the logic band and the pins on the
south edge that faces the spine.*

## Status

This is the trial-netlist stage: the RTL, the testbench, the constraints and
both levels' flows through placement. Nothing is routed yet and the design is
**not signed off**: no whole `signoff run` has been made at either level.

The figures below come from the run named beside each. "make ci at
5faa32c" is the continuous-integration command run on a clean checkout of
that commit; the testbench figures are from RTL simulation only, since no
gate-level run has been made yet.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| commit latency, trailer to first cache write | at most 9 cycles | 7 | testbench run `latency`, make ci at 5faa32c |
| sequential journal throughput | at least 1975 records per kcycle | 1980 | testbench run `workload`, make ci at 5faa32c |
| uniform-random throughput | at least 500 records per kcycle | 794 | testbench run `random`, make ci at 5faa32c |
| bank cells at synthesis | about 20,000 (ceiling 40,000) | 12,924 with `COALESCE_ENTRIES` = 16 | runs/2026-12-23_coalesce_sizing.rst |
| top cells at synthesis, banks as black boxes | about 17,000 (ceiling 34,000) | 20,277 | make ci at 5faa32c |
| SLVT share | at most 28 % | bank 7.8 %, top 6.3 % (synthesis) | make ci at 5faa32c |
| bank outline | about 2.5:1, 52 % once routed | 189.05 x 76.68 um (2.47:1), 51 % placed | runs/2026-12-23_bank_place.rst |
| bank setup slack at 1.25 ns, slow corner, placed | within about 5 % of the period | +129 ps, TNS 0 (ideal clocks) | runs/2026-12-23_bank_place.rst |
| top placement | placed at full size, setup within about 5 % | placed through detailed placement: 815.2 x 180.6 um die, 22,332 top cells, 0 global-route overflow; func setup at the slow corner -387 ps (TNS -1.35 ns) from the core reset synchronizer to east-edge outputs | runs/2026-12-23_top_place.rst, second run |
| withdrawn fakeram_256x128 | none at any level | none in 75 files read | make ci at 5faa32c |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | signoff --only mutants at 5de4ba7, runs/2026-12-23_function.rst |
| coverage | 90 % of lines and branches | 99.8 % of lines, 99.3 % of branches | signoff --only coverage at 2ccc71a (not in CI) |
| static IR drop | 1.0 % bank, 1.5 % top | not run (no routed database) | |
| hold, clock skew, routing, DRC, LVS | sign-off | not run | |

Timing through an SRAM rests on the fakeram_256x64's typical-only Liberty
(derated by 10 %), so those slacks are estimates.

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
lock,design,bench,mutants` on jre_top and `--only lock,design,bench` on
jre_bank, the bank's flow through placement with the flow's own checks and
the floorplan check (and its bad case), `signoff run --early` on the placed
bank and on the synthesized top, the withdrawn-shape check and its bad
cases, the reference model's tests and the unit benches. `make help` lists
every target. `make model` runs the Murphi models (outside CI).

## What is closed and what is open

Closed in this stage:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the integration notes and the review table with
  DR-1 to DR-17, the second reading's R2-1 to R2-3 and the faults found
  during design (I-1 to I-4).
- Both Murphi models pass (`make model`: jre_apply_pipe 2,084,636 states,
  jre_messages 3,309,252 states, each under five minutes), and their broken
  copies fail (`make model-fault`). The message model's counterexample is
  review row I-1.
- The full RTL at full size: eight `jre_bank` partitions with seven
  fakeram_256x64 each and `COALESCE_ENTRIES` = 16, and every unit of the
  top. The reference model (`make refmodel`) and the unit benches pass.
- The testbench: ten runs, all passing on the RTL in 9.8 s, with the three
  figures inside their bounds.
- Constraints for `func` and `shift` at both levels, and `signoff run
  --early` passing on the placed bank and the synthesized top.
- The bank's flow through detailed placement on its designed floorplan,
  with scan swap and eight stitched chains, held to its targets by the
  floorplan check.

Open:

- The placed top misses setup by 387 ps at the slow corner: one core reset
  synchronizer drives the whole core's reset and gates the AXI4 valids on
  the east edge 800 um away. It needs local copies of the synchronized reset
  (runs/2026-12-23_top_place.rst). The pass-through fence is placed by
  script, because the placer diverged on a fence beside the fixed banks.
- Mutant survivors 14, 18, 19 and 95 (runs/2026-12-23_function.rst). The
  bars pass, but each is a weakness of the testbench: 14 needs a run with
  `test_mode` high, and 18, 19 and 95 sit on logic that other logic already
  covers.
- No gate-level simulation, equivalence, crossing, clock tree, routing,
  IR-drop, DRC or LVS run has been made at either level, and the project's
  own scan shift simulation, four-state simulation and flat timing scripts
  are not written yet. The design is not signed off.
- The bank flow's stage restarts follow file dates, so a fresh checkout
  rebuilds every stage.
- The figures of the README come from RTL simulation; the gate-level runs
  that hold the rebanked netlists to them are still to come.
