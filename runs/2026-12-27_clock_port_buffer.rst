Make signoff at 8488140: the top's clock port buffer
====================================================

In make signoff at a06280e (runs record of make signoff with the dispatch and
pass-through mends) the project's clock tree check failed at the top's slow
corner on two counts:

- ``u_evict_merge0.out_word[97]`` came at 520.9 ps against 500 ps, 59.8 ps
  after the mean of the other registers of ``u_evict_merge0.u_out_gate``
  (461.1 ps) and 40.1 ps after the top's next latest register. The tree
  stage had given it a far-sink buffer, ``clk_split_1``, 78.0 um from its
  leaf driver, and a far-sink buffer behind a clock gate stayed on the leaf
  net of the gate's tree (design review row C-8): a whole level late.
- The banks' latest flops in the two west columns came at 500.3 to
  503.8 ps. The banks' clock pins came at 244.2 to 265.8 ps, and each
  bank's latest flop 238.0 ps after its pin.

Both databases of a06280e were read with the clock tree check's own
extraction and OpenSTA at the slow corner. Along the trunk to ``u_bank4``:
the port's driving cell in the constraints (a BUFx4 at RVT) drove the
90 um of M5 to the centre buffer itself, whose input saw the edge at
44.9 ps with 106.3 ps of slew; the three spans of trunk wire took 17.9,
22.0 and 32.9 ps in the west half and 19.6, 15.7 and 21.7 ps to column 3,
where the column net carries no M4 (the west nets 9.6 to 11.8 um of M4 in
short pieces, the column 0 net 2.6 kohm against 1.9 kohm for column 3).

Changes (8488140)
-----------------

- ``flow/jre_top/cts_post_top.tcl``: each far-sink buffer behind a clock
  gate is hung in turn on each net of the gate's tree, from its leaf net up
  to the gate's output, and stays on the one where the mean of its
  registers comes nearest the mean of the gate's other registers, on the
  stage's placement estimate. The stage prints every try.
- ``flow/jre_top/clock_trunk.tcl``: a buffer of the trunk's kind (SLVT
  BUFx24) at the ``clk_core`` port drives the wire to the centre buffer, so
  the port's driving cell sees one buffer's input.

Tried and left out, each judged on the routed top of a06280e before any
layout run:

=========================================  ===============================================
idea                                       result
=========================================  ===============================================
trunk wires on M6 and M7 at 0.16 um (the   global routing stopped with GRT-0228 ("Horizontal
next width of their width tables), first   edge usage exceeds the maximum allowed", usage
run of make signoff at ab2afb0             65455, a counter below zero in the router's
                                           cost of non-default rules); the make was stopped
the same rule set only on the 16 trunk     the detailed router's first pass ended with 568
nets of the routed top, then global and    violations (183 M6 spacing, 80 M6 rect-only, 52
detailed routing of those nets alone       M6 shorts); stopped after 16 min
banks' clock buffers beside the column     bank pins 262 to 275 ps and 144 to 184 ps of
drivers (placement estimate)               slew, against 240 to 245 ps and 23 to 32 ps
no column drivers, the repeaters 200 um    3 ps later at every bank pin
out (placement estimate)
banks' clock buffers at their pins         2.5 ps later on average, taps 3.7 ps later
(placement estimate)
a buffer at the port (placement estimate)  8.2 ps earlier at every bank pin and tap
=========================================  ===============================================

The run
-------

``make signoff`` was first started at 17:30 UTC on a fresh clone of 8e167e6
with ab2afb0 committed on it (the far-sink change with the wide trunk rule), with ``build`` a link to a
copy of the build folder of make signoff at a06280e and the environment cut
down to what CI passes (``env -i`` with PATH, an empty HOME, FLOW_HOME,
PDK_ROOT and PYTHON_EXE). Every bank stage and the top up to its placement
were kept by content; the top's global route stopped with GRT-0228 at
17:36, and the make was stopped at 17:48 during the bank's sign-off run.
The trial of the wide rule on the 16 trunk nets ran beside it from 17:29
to 17:51, in the same build folder under a results variant of its own.
The clone was set back to 8e167e6, 8488140 was
committed on it (the far-sink change and the port buffer, no wide rule),
and ``make signoff`` was started again at 17:54:42. It ran to its end in
108 min 59 s with no further stop. Its stages kept by content: every bank
stage and the bank's views, and the top's synthesis and placement.

==================================  ========  =======================================================
stage                               ended     note
==================================  ========  =======================================================
top clock tree                      17:59:42  2,842 hold buffers, 140 delay buffers; setup +4.0 ps,
                                              hold +9.9 ps
top global route and repair         18:02:57  no overflow (M6 12.98 %); setup +0.3 ps after one
                                              resize, 3 hold buffers
bank sign-off run (3 jobs)          18:09:16  SIGNOFF PASS jre_bank: 27 passed
top detailed route                  18:38:08  35 min 12 s on ten threads, 26.8 GB peak; 0 violations
                                              after 19 passes (11,738, 2,252, 1,673, 125, 30, 16,
                                              16, 3, 3, 2 for five passes, 5, 3, 3, 3, 0)
top fill, final report, GDS         18:41:48
top ECO hold round                  18:58:44  worst hold 0.9 ps before; 19 hold buffers, 39 nets
                                              routed again, 0 violations
top ECO swaps                       19:00:21  358 swaps (359 for hold, 1 flop of the pass-through to
                                              SLVT for slew); its own reading setup +8.2 ps, hold
                                              +7.3 ps
top sign-off run (14 jobs)          19:18:35  SIGNOFF PASS jre_top: 28 passed
own checks and their spoiled cases  19:43:41  every check passed; every spoiled case failed as it
                                              should
==================================  ========  =======================================================

The tree stage's log shows the far-sink tries. ``clk_split_1`` moved one
level up, from +51.5 ps (62.5 ps of slew at its input) to -6.0 ps (77.8 ps);
on the gate's output it would have been -64.2 ps. ``clk_split_6``, ``_7``
and ``_8`` behind the gates of ``u_evict_merge2`` moved one level up too,
to +17.2, +0.7 and +6.5 ps (from +36.8, +23.3 and +30.7 ps). The port
buffer stands at x = 406.674 um, y = 0.540 um.

Figures
-------

======================================  ====================================
check                                   make signoff at 8488140
======================================  ====================================
signoff, jre_bank                       PASS, 27 passed (setup +129.6 ps,
                                        hold +7.2 ps, 29.96 mW, IR 0.69 %,
                                        14,522 cells), the same bank
signoff, jre_top                        PASS, 28 passed (setup +48.1 ps,
                                        hold +4.0 ps, 252.1 mW, IR 0.92 %,
                                        26,946 cells, 0 router violations,
                                        0 DRC)
gate-level bench, final netlists        latency 7 cycles, sequential 1980,
                                        random 793 records per kcycle
scan shift                              68 chains (bank 8 x 443 to 444, top
                                        4 x 1,528 to 1,529)
four-state                              bank 8, top 13 control bits known
                                        for 400 cycles after reset
floorplan of the final top              55 of 55 items
clock tree, bank                        238.0 / 138.7 ps insertion, 35.7 /
                                        20.3 ps skew (slow / fast)
clock tree, top                         PASS: 499.0 / 345.6 ps insertion at
                                        ``u_bank5``'s latest flop, 66.8 /
                                        48.1 ps skew; top registers 432.2
                                        to 476.7 ps at the slow corner
SLVT share                              bank 5.1 %, top 3.0 % (809 of
                                        26,946)
bank utilization                        51.8 %
IR summed per rail                      VDD 1.41 %, VSS 1.41 %
flat timing                             setup +32.1 ps (slow), hold +3.7 ps
                                        (fast)
withdrawn shape                         none in 137 built files
======================================  ====================================

The trunk at the slow corner, from the clock tree check's extraction of
each routed top (a06280e after its ECO, 8488140 before it; the ECO changes
no clock net):

==================================  ==================  ==================
pin                                 a06280e             8488140
==================================  ==================  ==================
port buffer, output                 none                30.1 ps
centre buffer, input (slew)         44.9 ps (106.3 ps)  47.0 ps (53.6 ps)
centre buffer, output               84.8 ps             80.4 ps
west and east repeaters, inputs     102.7, 104.4 ps     98.4, 99.9 ps
column drivers 0 and 3, inputs      157.4, 154.1 ps     151.9, 149.9 ps
register taps 0 and 3, inputs       223.4, 206.8 ps     216.6, 203.1 ps
banks' clock pins                   244.2 to 265.8 ps   240.8 to 261.0 ps
banks' latest flop                  503.8 ps            499.0 ps
top registers                       435.5 to 520.9 ps   432.2 to 476.7 ps
==================================  ==================  ==================

The port buffer gained 4.4 ps at the centre buffer's output and 4.8 to
5.3 ps at the west banks' pins, not the 8.2 ps of the placement estimate.
The west column nets still take 31.5 to 31.8 ps of wire to their taps
against 21.2 ps to column 3. The latest bank flop keeps 1.0 ps of the
limit, so a later layout that routes the west half of the trunk worse can
miss it again.

Release 2.0
-----------

``signoff run --release`` ran on the same databases from a clone of a128906
(its ``build`` the same folder, each run with its own ``--out``),
beside the lock, with signoff/pending empty and the run's sign-off record
committed (e79525b), both levels side by side from 19:45 UTC:

=========  ====================================  ============  =========================================
level      verdict                               time          not applicable
=========  ====================================  ============  =========================================
jre_bank   SIGNOFF PASS jre_bank: 29 passed      10 min 46 s   frozen, antenna, rebuilt, levels, faults
jre_top    SIGNOFF PASS jre_top: 30 passed       20 min 31 s   frozen, antenna, rebuilt, faults
=========  ====================================  ============  =========================================

The lock and the record were compared at both levels. ``make handoff`` in
that clone first stopped at once: its kit settings, kept by content from
the clone of a06280e's release, named the platform copy under that clone's
path, which was gone. After 2cc48bd, which makes those settings again when
the checkout's path changes, ``make handoff`` at 2cc48bd (20:11 to 20:17
UTC) wrote and read back every view of both levels from these databases
(manifest: commit 2cc48bd, no local changes, both levels signed off), the
top's LEF with M1 to M9 blocked over 815.184 x 182.52 um and 1,123 signal
pins, and its Liberty at slow, typical and fast with 1,125 pins each (mean
clock-to-output 465.9, 355.7 and 293.4 ps at the smallest load).
``make handoff-bad`` failed as it should (the spoiled view holds the
withdrawn shape), and ``make check-withdrawn`` read the 16 hand-off views
and found the shape in none.

After the release: the bank's mutant survivor 27
------------------------------------------------

Every bench run drew its LPNs below 2^22 (``random_lpn_in_bank`` with a
width of 20 or 22), so no line bit from 20 up carried a one, and the bank's
survivor 27 (``u_buffer.g_entry[13].line[22]`` stuck at 0) could not be
caught. In fd82be6 the first part of the ``single_bank`` run draws bank 0's
LPNs from all 32 bits, with one draw each as before. With that entry's bit
stuck at 0 in the RTL of every bank, ``single_bank`` fails::

    BENCH FAIL: 24050.625 ns single_bank: write outside the lines sent: LPN 04821341 holds ed4a2c2f

and the testbench before fd82be6 passes on the same RTL. ``make bench`` on
fd82be6 gave the same figures as before (1980, 794 and 7), and
``signoff run signoff/jre_bank.toml --only bench,mutants`` on it passed
both (bench 14 of 14 items, mutants 2 of 2) with survivors 94 and 95.

Not run or not read
-------------------

- The mutant checks of both sign-off runs ran on the testbench with the
  stronger ``latency`` run (23629ab), which catches the top's survivor 16
  of a06280e. The top's survivors are 18, 20 and 95, the bank's 27, 94 and
  95, as at a06280e; the sign-off command's mutants check passed on both.
- The fast-corner clock tree check was not run by hand before the ECO; the
  own check ran it on the final database.
- The first start at ab2afb0 wrote a global route database that failed
  (``5_1_grt-failed.odb``); the restart overwrote the tree stage and every
  later stage.
