make signoff on a clean checkout of 10348f5
============================================

``make signoff`` was started at 03:28 UTC on a fresh clone of commit
10348f5, with ``build`` a link to an empty folder under /var/cache, the
environment cut down to what CI passes (``env -i`` with PATH, an empty HOME,
FLOW_HOME, PDK_ROOT and PYTHON_EXE), and nothing else running on the
machine but the probes named below. The clone stood in a folder with no lock
folder beside it, so the signoff command's ``lock`` check read N/A in both
runs (CI's clean checkout judges it).

What 10348f5 changed before the run
-----------------------------------

- The bank's clock tree is built from LVT BUFx4 to BUFx12f. ``CTS_ARGS``
  stands in for the flow's own buffer list, and without ``-buf_list`` the
  tree builder had taken BUFx24 for 400 of the bank's clock buffers at
  6903913 (175 of 197 um2 of clock cells, about nine sinks each). A trial on
  the bank's placement at 6903913 (tree stage and global route, four
  threads) gave:

  ===========================  ==============  ==============  ================
  tree stage trial             clock cells     insertion slow  hold buffers
  ===========================  ==============  ==============  ================
  any buffer (6903913)         612, 197.3 um2  267.5 ps        639 at 6 ps
  BUFx4 to BUFx12f             717, 116.2 um2  244.8 ps        641 at 10 ps
  BUFx8 to BUFx16f             612, 152.6 um2  not measured    820 at 10 ps
  ===========================  ==============  ==============  ================

  Insertion here is the clock tree check's script on the tree stage's
  database with placement parasitics, so it reads higher than on a routed
  bank. The first list was kept; at global route it added 82 hold buffers,
  with no overflow and no setup miss.
- The bank's hold margin went from 6 to 10 ps, since the bank at 6903913
  read only +3.3 ps of hold at sign-off, and flat timing reads hold inside a
  bank 4 to 6 ps worse than the bank alone.
- The top balances its registers to the bank's flop mean that the views
  measure (``clock_slow.txt``, written by the clock tree check's script on
  the routed bank) instead of a constant, less 17 ps as before.
- Threads are pinned at twelve for the bank's layout, which runs alone, and
  ten for the top's (the detailed router had peaked at 43.8 GB on twelve).

The bank
--------

Stage times from the logs' own lines (twelve threads):

=======================================  ===========  ===========
stage                                    time         peak memory
=======================================  ===========  ===========
synthesis to detailed placement          5 min 26 s   1.1 GB
clock tree                               6 min 50 s   1.2 GB
global route and repair                  1 min 45 s   1.3 GB
detailed route (0 violations)            22 min 56 s  10.9 GB
fill, final report, GDS                  2 min 8 s    1.2 GB
port-buffer ECO (four threads)           35 min       7.0 GB (router)
views (three corners) and clock figures  about 5 min
=======================================  ===========  ===========

The ECO's router call ran several times: it reroutes a held net that it
finds in a violation with a routed net (``flow/common/eco_route.tcl``), here
a clock leaf and one signal net, and ended with 0 violations after 12 nets
were routed again. It ran on four threads; from ef77b05 it takes the bank's
twelve.

Figures of the routed bank (``eco/6_final.odb``):

=============================================  ================================  ===============================
figure                                         6903913                           10348f5
=============================================  ================================  ===============================
hold buffers                                   769                               730
hold buffers: SRAM inputs, scan, gated, other  0, 98, 4, 667                     0, 236, 6, 488
clock cells                                    612, 197.3 um2                    720, 116.7 um2
placed cells (signoff's count)                 14,452 + 7 SRAMs                  14,522 + 7 SRAMs
utilization (own check)                        52.5 % (FAIL)                     51.8 % (PASS)
insertion from the pin, slow / fast            246.9 / 163.7 ps                  238.0 / 138.7 ps
skew, slow / fast                              28.0 / 25.0 ps                    35.7 / 20.3 ps
SRAM lead, slow / fast                         84 to 113 / 42 to 62 ps           82.6 to 110.4 / 34.1 to 59.1 ps
setup, hold (sign-off, worst)                  +87.7, +3.3 ps                    +129.6, +7.2 ps
worst slew (sign-off, limit 320 ps)            333.5 ps at FF on SE pins (FAIL)  316.9 ps at SS, 279.6 ps at FF
power, IR drop                                 30.25 mW, 0.93 %                  29.96 mW, 0.69 %
=============================================  ================================  ===============================

The hold buffers by class are from ``make hold-classes`` on the routed
bank; the clock figures from the clock tree check's script at each corner
on the same database.

The bank's sign-off run inside make signoff ended::

    SIGNOFF FAIL jre_bank (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the one failed item of ``electrical`` was the pending list's own::

    nothing fails under the pending row jre_bank:electrical: remove the row

Every slew and capacitance item passed at SS, TT and FF in both modes. The
row (and the utilization row) were removed at 07293a9, and the signoff
command was run again, whole, on the same databases from a second clone of
07293a9 (three jobs, beside the top's router)::

    SIGNOFF PASS jre_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those in runs/signoff.csv.

The top
-------

The bank's flops averaged 225.1 ps after its clock pin, so the top aimed
its registers at 208.1 ps after the pins (467.6 ps at the slow corner).

Tree stage: 5,369 hold buffers, against 3,571 on the bank of 6903913 with
an aim of 217 ps. By class (``scripts/hold_classes.tcl`` on the tree
stage's database): bank input pins 0, scan links between taps 85, clk_ctl
to clk_core 334, scan links within a tap 982, other 3,968. A walk of the
chains back to their heads put 1,264 of them behind the banks' outputs,
nearly all into the eviction merges' word registers.

Cause. The flops that launch a bank's outputs are ahead of its other flops.
The clock tree check's script now records them (ef77b05): in this bank, the
170 flops behind its outputs average 210.0 ps after the pin and the 311
flops behind its inputs 214.0 ps, where all 3,551 average 225.1 ps. An aim
of 17 ps below the mean of all flops therefore put the top's registers at
about the time of the banks' output flops, and every direct bank-to-merge
path needed a buffer. A timing report of one such path at the fast corner
(placement parasitics) shows the capture clock of
``u_evict_merge0.north_word[122]`` 67 ps after the launch at the bank's pin
plus its clock-to-output.

Trial, on this run's placement and views, with the aim 23 ps earlier
(185.1 ps after the pins; variant ``ahead40``, three threads):

==========================  ============  ============  ==============
tree stage aim              208.1 ps      185.1 ps      note
==========================  ============  ============  ==============
hold buffers, tree stage    5,369         3,490
chains behind bank outputs  1,264         363
other class                 3,968         2,082
setup after the tree        +12.4 ps      +6.1 ps
hold buffers, global route  6             371
setup, hold after repair    +1.4, +7.5    +2.5, +10.0   global route
overflow                    0             0
==========================  ============  ============  ==============

ef77b05 makes the top aim 25 ps ahead of the mean of the bank's output
flops (185.0 ps for this bank), and the tree stage fails on views that lack
the figure (seen on this run's ``clock_slow.txt``). make signoff here ran on
with the aim of 10348f5.

Top stage times (ten threads):

=======================================  ===========  ===========
stage                                    time         peak memory
=======================================  ===========  ===========
synthesis                                33 s         1.1 GB
floorplan, four steps                    2 min 19 s   1.1 GB
placement                                11 min 30 s  3.2 GB
clock tree                               7 min 6 s    2.0 GB
global route and repair                  8 min 11 s   3.3 GB
=======================================  ===========  ===========

Global route ended without overflow; repair took setup to +1.4 ps and hold
to +7.5 ps with 6 more hold buffers (RSZ-0064: not every endpoint reached
the 10 ps margin).

Detailed route, and why the run was stopped
-------------------------------------------

On ten threads (the bank's second sign-off run, three jobs, ran beside it
until 05:53 and the trial above until about 06:10), the router's counts
after each pass were 14,534, 2,784, 2,356, 315, 164, 138, 128, 117, 110, 96,
89 and 89 (peak 17.6 GB by its own count). Its report after the 10th pass put
every violation on a trunk net (``clk_core_column_*``, ``clk_core_gate_tap_*``,
``jre_bank_clknet_u_bank*``, ``clk_core``)::

    Viol/Layer          M3     M4     M5
    Metal Spacing        4     15      7
    Rect Only            0     12     48
    Short                3      0      0

Cause: the trunk's non-default rule gave its wires twice the layer's width
on M4 to M7, 0.048 um on M4 and M5 and 0.064 um on M6 and M7. The
technology's width tables allow 0.024, 0.12, 0.216 um and up on M4 and M5
and 0.032, 0.16 um and up on M6 and M7, and M4 and M5 take rectangles only,
so a wide wire meeting a via of the layer's own width left a shape that no
pass could mend. With 18 passes to go at about three minutes each and no
progress, make signoff was stopped at 07:00, after 3 h 32 min.

Fix (601007f): the trunk keeps the layers' width, with twice their
spacing (``JRE_TRUNK_SPACING``).

The top at 601007f
------------------

The top was rebuilt on the same checkout, moved to 601007f, with
``make TOP_BANK=routed top-eco``: the bank's stages were up to date, its
views were written again (the clock tree check's script had changed), and
the top ran from synthesis on ten threads with nothing beside it.

- Tree stage: the aim 185.0 ps after the pins, 3,490 hold buffers, setup
  +6.1 ps, hold +9.8 ps, the same as the trial.
- Global route: no overflow; setup +0.8 ps after repair; hold repair found
  1,657 endpoints short, nearly all by a few ps (worst -18.9 ps, total
  -571 ps), and added 1,745 buffers, 5,235 in all. With the trunk at twice
  the width the trial had found 365 and added 371: the narrower trunk's
  wires moved the arrivals by a few ps, and thousands of links sit within
  a few ps of the 10 ps margin.
- Placed cells at global route: 28,783 at the top (23,496 logic, 5,235 hold
  buffers, 52 ties) and 7,568 taps; with the bank's 14,522 that is 144,959
  in all, 162,807 with taps, against the specification's estimate of about
  177,000.

Detailed route at 601007f, on ten threads with nothing beside it: 1 h 29 min
33 s, peak 34.6 GB by ``/usr/bin/time`` (33.8 GB by the router's own count,
in its last passes; 15.9 GB in the first three), which left 12 GB of the
machine's 47 GB free. The counts after each pass::

    13778 2422 1948 130 45 31 30 30 10 9 9 6 6 6 6 5 9 5 5 5 4 4 4 4 5 5 3 3 3 3

No violation is on a trunk net now. The three left are M3 spacing between
VSS and two scan-enable nets, each a BUFx5 into about 45 SE pins:
``net8817`` (``u_csr``'s snapshot and latency registers) at (28.19, 77.78)
and (28.19, 78.27) um, and ``net8969`` (``u_axi_master``'s word registers)
at (811.37, 107.48) um, both near the die's edge. The ECO stage routes again
only the nets it changes and the held nets that a changed net runs into, so
it does not yet take up a violation that was there before it.

Not done at 601007f in this session: the top's hold ECO, its routed clock
tree check, its sign-off run and the own checks on the new top. The top's
router run above and the global route figures are the record's latest.

The ECO stage's own extraction of that routed top (``6_0_hold.log``, all
three corners) read setup +29.7 ps and hold -3.5 ps before its hold round,
which added 12 hold buffers and began to route 24 nets again; the session
ended the run there, inside the ECO's router call.
