make signoff on a clean checkout of 9322639 and 83b6ef8
=======================================================

``make signoff`` was started at 09:56 UTC on a fresh clone of commit
9322639, with ``build`` a link to an empty folder under /var/cache and the
environment cut down to what CI passes (``env -i`` with PATH, an empty HOME,
FLOW_HOME, PDK_ROOT and PYTHON_EXE). A first start at 09:53 on 6d3ad05 was
stopped after three minutes, in the bank's floorplan, once 9322639 was
committed; its folder and clone were deleted and the run above began on a
new empty folder. The clone stood in a folder with no lock folder beside it,
so the signoff command's ``lock`` check reads N/A in its runs (CI's clean
checkout judges it).

When the top's ECO stage began, that make was stopped and started again on
the same folder at 83b6ef8, which changes only the ECO's scripts (see below):
every stage before the ECO found its inputs unchanged by content and was
kept, and the ECO, the top's final report and GDS, both sign-off runs and
the own checks ran at 83b6ef8.

Before the run: the ECO takes up the route's violations (9322639)
-----------------------------------------------------------------

The top routed at 601007f (runs record of make signoff at 10348f5) ended its
30 router passes with 3 violations, M3 spacing between VSS and two
scan-enable nets, ``net8817`` at (28.19, 77.78) and (28.19, 78.27) um and
``net8969`` at (811.37, 107.48) um. In each, a vertical M3 piece of the net
(``( 28197 77805 ) ( * 78255 )`` in the DEF) ends 14 nm short of the M3
landing of a VSS via stack of the power grid. The ECO stage routed again
only the nets whose pins its hold round changed and the held nets that a
changed net ran into, so violations older than the round stayed.

Fix: the hold round (``flow/common/eco_hold.tcl``) reads the route stage's
report (``5_route_drc.rpt``, by ``flow/common/eco_drc_nets.tcl``) and routes
the signal nets named in it again in the same router call; a power or
ground net in a violation is never rerouted, only the signal net beside it.
A database whose route left a violation is no longer written as read when
its hold already meets the margin. ``make eco-drc-nets-bad`` (CI and the
own checks' bad cases) reads the top's three violations as ``net8817
net8969`` and fails on a report that names a net the database lacks, on a
violation without its source line and on a missing report.

Trial, on the top routed at 601007f (the clone of the last record, three
threads, beside make signoff):

====================================  ==========================================
hold round on the top of 601007f      figure
====================================  ==========================================
route's violations read               3, on net8817 and net8969
hold before the round (own view)      -3.5 ps
hold buffers added                    12
nets routed again, nets held          26 (24 changed, 2 from the report), 30,286
router passes, violations after each  132, 7, 3, 2, 2, 0
router time, peak                     1 h 10 min 56 s, 14.3 GB (three threads)
whole stage, peak                     1 h 28 min 21 s, 14.7 GB (/usr/bin/time)
====================================  ==========================================

The signoff command on that database (``--only routing,drc,lvs,timing``,
two jobs, in the clone): routing and lvs passed (their only failures were
the clone's stale pending rows ``jre_top:routing`` and ``jre_top:lvs``,
which 9322639 and an earlier commit removed), but hold failed by 0.9 ps at
the fast corner, in func and in shift, on one path:
``s_axis_tdata[74]`` to ``u_ingress.beat_data[74]``.

Cause found in the preview: the ECO's port budgets (83b6ef8)
-------------------------------------------------------------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` of the signoff command's SDC procedures), chosen when the
SDC is read. The ECO read the SDC that the flow wrote, ``6_final.sdc``,
which names the register chosen at the tree stage on placement parasitics:
``u_csr.lat_count[17]``. With the routed parasitics at the fast corner its
clock arrives at 308.5 ps, 10.4 ps after the mean of 298.0 ps; the signoff
command, one corner a session, chose
``u_snapshot_writer.g_entry[1].stored_data[11]`` at 298.05 ps. The ECO so
judged every input's hold about 10 ps better than sign-off (a probe in
``sta`` on the sign-off run's own database, parasitics and libraries).

Fix (83b6ef8): both ECO sessions (hold round and swaps) read the routed
database without an SDC, then its parasitics, then the flow's SDC with the
tree built (``flow/common/eco_load.tcl``), so the reference register is
chosen on the routed parasitics. On the database after the trial's hold
round, the swaps stage then read hold -3.5 ps and setup +42.8 ps, where it
had read +5.2 ps and +29.7 ps; swaps alone left 26 endpoints under 10 ps
whose data cells are all RVT already, so the hold round has to take them.
A load test of the hold round (margin -100 ps, two threads) read the same
-3.5 ps.

The run
-------

Stage ends (UTC, from the databases' dates in the build folder):

=======================================  ============  =======================
stage                                    ended         note
=======================================  ============  =======================
bank synthesis                           09:58:31
bank placement                           10:05:55      twelve threads
bank clock tree                          10:12:46
bank detailed route                      10:38:58
bank ECO (port buffers), final report    10:57:37
bank views (slow, typical, fast)         11:00:02      one session a corner
bank sign-off run (3 jobs, beside)       about 11:45   SIGNOFF PASS jre_bank
top synthesis                            11:02:48
top placement                            11:18:14      ten threads
top clock tree                           11:24:29      3,490 hold buffers
top global route and repair              11:43:52      no overflow
top detailed route                       13:19:25      1 h 34 min 46 s
top fill, final report, GDS              13:27:14
restart at 83b6ef8                       13:27:31      stages kept by content
top ECO hold round                       14:23:41      53 min, ten threads
top swaps, final report, GDS             about 14:36
top sign-off run (14 jobs)               about 15:06   SIGNOFF PASS jre_top
=======================================  ============  =======================

The bank's stages and figures equal those of the clean run at 10348f5:
14,522 placed cells (730 hold buffers), no router violation, its flops at
225.1 ps after the clock pin on average (outputs' flops 210.0 ps, inputs'
214.0 ps, latest 238.0 ps), and its sign-off figures below. The top's
tree stage (3,490 hold buffers), its global route (no overflow, 1,657 hold
endpoints under the 10 ps margin, 5,235 hold buffers in all) and its
detailed router's counts after each of its 30 passes were those of the top
at 601007f in the last record::

    13778 2422 1948 130 45 31 30 30 10 9 9 6 6 6 6 5 9 5 5 5 4 4 4 4 5 5 3 3 3 3

with the same three violations (VSS against net8817 and net8969 on M3).
The router's peak was 34.6 GB by ``/usr/bin/time`` (33.8 GB by its own
count) on ten threads, with the two-job preview above beside it.

The top's ECO at 83b6ef8 (``6_0_hold.log``, ``6_0_eco.log``):

====================================  ==========================================
top ECO at 83b6ef8                    figure
====================================  ==========================================
route's violations read               3, on net8817 and net8969
setup, hold before (own view)         +42.8 ps, -5.2 ps
hold buffers added (5 ps margin)      21
nets routed again, nets held          44 (42 changed, 2 from the report), 30,277
first router run                      145, 8, 4, 3, 3, then 1 to its 17th pass
held net released, second router run  net7684; 28, then 0
router time, peak                     about 27 min and 23 min 28 s; 16.7 GB
swaps for hold (10 ps margin)         270 cells to a slower threshold voltage
setup, hold after (own view)          +10.0 ps, +8.1 ps
====================================  ==========================================

The swaps cost setup in the ECO's own view (42.0 to 10.0 ps): a cell is
swapped only while its output keeps 20 ps of setup slack, but the swap then
spends part of it, and several swaps can fall on one path. Sign-off's setup
is +49.1 ps, so nothing failed; the check reads the slack before the swap,
which is a weakness of the stage.

Sign-off
--------

Both runs are make signoff's own, in the clone (``build/signoff/``; the
figures went to runs/signoff.csv by ``--record``):

=============================  ===========================  ===========================
figure                         jre_bank                     jre_top
=============================  ===========================  ===========================
verdict                        SIGNOFF PASS, 27 passed      SIGNOFF PASS, 28 passed
setup, worst (func, SS)        +129.6 ps                    +49.1 ps
hold, worst (FF)               +7.2 ps                      +5.8 ps
shift mode setup, hold         +4,762.5 ps, +7.2 ps         +4,356.1 ps, +5.8 ps
placed cells                   14,522                       28,804
power (workload, TT)           29.96 mW                     252.12 mW
static IR drop                 0.69 % (4.8 mV)              0.73 % (5.1 mV)
router violations, DRC         0, 0                         0, 0
clock mean, skew, slew         225.8 ps, 32.6 ps, 27.7 ps   425.8 ps, 107.8 ps, 56.5 ps
=============================  ===========================  ===========================

The top's drc took 1,910 s on 14 jobs (312 windows), where the two-job
preview took 9,678 s. The whole top run took about 30 minutes.

Own checks
----------

Run by make signoff after the two sign-off runs, on the same databases.
make signoff ended at 16:11 with ``own checks failed: check-clock-tree
gate-bench-bad`` (second make 2 h 43 min 25 s, peak 17.1 GB by
``/usr/bin/time``; with the first, 6 h 15 min from the empty folder):

==========================  ======  ==============================================================
check                       result  figures
==========================  ======  ==============================================================
scan-sim-bank               pass    8 chains shifted through
scan-sim-top                pass    68 chains (4 at the top, 8 in each bank)
four-state                  pass    8 control bits (bank), 13 (top) known 400 cycles after reset
gate-bench                  pass    latency 7 cycles, 1980 and 794 records per kcycle
check-slvt                  pass    bank 5.1 % (739 of 14,522), top 2.4 % (700 of 28,804)
check-passthrough           pass    every pass-through bit through exactly 2 clk_pt flops
check-clock-tree            fail    top clk_core insertion 533.4 ps at the slow corner (limit 500)
check-bank-utilization      pass    51.8 % (47 to 52 %)
check-ir-sum                pass    VDD 0.688 + 0.732 = 1.42 %, VSS 0.488 + 0.727 = 1.22 %
check-flat-timing           pass    setup +6.3 ps (slow, func), hold +5.8 ps (fast)
check-withdrawn             pass    134 files and 13 hand-off views, none with the shape
bad cases                   fail    gate-bench-bad did not build (below); every other bad case failed
==========================  ======  ==============================================================

The clock tree check, in full for the top at the slow corner: skew 113.7 ps
(limit 125) from ``u_dispatch.dsp_rec0[40]`` at 419.7 ps to
``u_evict_merge2.south_held`` at 533.4 ps; the banks' pins at 243.9 to
261.6 ps, their flops and SRAMs 358.6 to 499.6 ps; the top's flops average
453.1 ps. At the fast corner every item passes (insertion 384.1 ps, skew
94.5 ps). The clock path of ``u_evict_merge2``'s registers in sign-off's
own parasitics (a probe on the preview's database, which has the same tree):
trunk and column to 156.5 ps, the column's tap 55.4 ps, five delay buffers
of the tap 88.1 ps, the gate tap's tree 70.9 ps, and a clock split buffer
(BUFx24 on a long wire) 76.1 ps to 447.0 ps at ``skid_valid``. The delay
buffers aim the top's registers 25 ps ahead of the banks' output flops,
which sit 210 ps behind a bank's pin. Meeting 500 ps needs the top's tree
stage changed (earlier bank pins, or shorter split wires); it stays in
signoff/pending as ``top_clock_tree``.

The flat timing's worst setup path at the slow corner runs from a bank's
``u_flush.ready`` to ``u_replay_ctrl.phase[2]`` at +6.3 ps, where sign-off
of the top with the bank's Liberty view reads +49.1 ps; the cause of the
difference was not looked into in this run. The hold figures agree
(+5.8 ps at the fast corner both ways).

The gate-level bench's bad case did not reach its verdict: its build
stopped on ``Vjre_bank___024root.h:5: error: unterminated #ifndef``. The
build log shows the bank block verilated twice (two ``verilator -f
.../Vjre_bank__hierMkArgs.f`` lines), and the same two lines stand in the
passing gate-bench's log. Verilator 5.046's hierarchical makefile
(``Vjre_tb_hier.mk``) gives that verilation one rule with two targets,
``Vjre_bank/jre_bank.sv Vjre_bank/Vjre_bank.mk``; under ``-j 4`` make can run
such a recipe once for each target at the same time, and here the bank's
library began to compile while the second run rewrote its header. The
project's build is not mended yet. ``make gate-bench-bad``, run again
alone at 83b6ef8 on the same databases (a second clone with ``build``
linked to the run's folder, 16:05 to 16:17), built in 655 s, again with
the bank block verilated twice, and failed as it should: the latency run
on its bound (10 cycles, at most 9), the verdict and the port check on
their spoiled inputs.

Hand-off views
--------------

``make handoff`` ran in the clone after the top's sign-off (``env -i`` as
above, 15:10 to 15:18): build/handoff with each view of both levels, the
manifest naming commit 83b6ef8 with no local changes, and every view read
back (``handoff-check``).

Open after this run
-------------------

- The top's clock insertion at the slow corner (above).
- Release 1.0: ``make release`` was not run; its release bars allow nothing
  open, and the clock insertion is open.
- The top's hold buffers: 5,256 of its 28,804 cells.
- The ECO swaps' setup check reads the slack before the swap.
