make signoff on a clean checkout of 73d10a5 and c20e8d4: the top's clock insertion
==================================================================================

``make signoff`` was started at 16:36 UTC on a fresh clone of commit 73d10a5,
with ``build`` a link to an empty folder under /var/cache and the environment
cut down to what CI passes (``env -i`` with PATH, an empty HOME, FLOW_HOME,
PDK_ROOT and PYTHON_EXE). When the top's tree stage had begun (18:13), that
make was stopped and started again on the same folder at c20e8d4, which
changes the top's tree stage, the gate-level builds and documents. Every
stage before the top's tree stage found its inputs unchanged by content and
was kept. The bank's sign-off run, which runs beside the top's layout, was
stopped with that make and ran again in full.

Cause: far-sink buffers fed over the tree's wire
------------------------------------------------

In make signoff at 9322639 and 83b6ef8 the clock tree check failed on the
top's insertion at the slow corner: 533.4 ps at
``u_evict_merge2.south_held`` against 500 ps. A trace of that register's
clock on the signed-off top (slow corner, the check's own extracted
parasitics) reads::

    clk_split_5                      BUFx24_ASAP7_75t_L  at (590.9,90.0)  out 533.4 -> sink 533.4
    clkbuf_3_1_0_clk_core_tap_2_net  BUFx24_ASAP7_75t_L  at (461.2,100.0) out 436.9 -> sink 483.9  138.6 um
    clkbuf_0_clk_core_tap_2_net      BUFx24_ASAP7_75t_L  at (504.5,97.1)  out 375.3 -> sink 394.8
    clk_delay_57 ... clk_delay_13    five BUFx2 of the tap's chain         265.3 -> 345.9
    clk_core_tap_2                   BUFx24_ASAP7_75t_SL at (504.5,97.3)  out 244.1

The far-sink buffer ``clk_split_5`` stood at its one flop, fed over 138.6 um
of the tree's wire, which took 47.0 ps and left an edge at which the BUFx24
took 49.5 ps to drive a flop 1.4 um away. Every top register after 496 ps
hung behind one of the nine far-sink buffers (497 to 533 ps), all of them on
register taps' trees.

Below them the latest registers were those of ``u_evict_merge0``'s
``u_out_gate`` and ``u_skid_gate`` (492.4 ps). The tree builder moves clock
gates towards their registers: between placement and the tree those two
went from x = 204 um to 255 to 261 um, and ``u_evict_merge1``'s two from
393 um to 452 to 455 um, so they hung on a gate tap 100 to 150 um away. The
tree builder's wire repair then put one buffer (``wire9219``) between gate
tap 0 and ten gates, and the ten were balanced as one group on their mean,
which the tree stage's estimate had 9 ps early while the routed top had the
two far gates' registers 25 to 35 ps after the top's mean.

The bank side was at the limit too: the latest bank flop came at 499.6 ps
(``u_bank5``'s pin at 261.6 ps plus the bank's 238.0 ps). The one centre
buffer of the trunk had been legalized to the pass-through fence's east edge
(413.4 um, the fence spans 401.6 to 413.4 um), so the west column drivers
were clocked 11 ps after the east ones (189.5 against 178.4 ps).

Fix (f99a64d, c20e8d4)
----------------------

- A far-sink buffer on a register tap's tree is taken off the tree and fed
  from the nearest register tap, and becomes a group of its own with its own
  delay chain (``flow/jre_top/cts_post_top.tcl``, FAR GROUPS). One behind a
  clock gate would stay on the gate's tree; none did.
- Each clock gate is hung, where the tree builder left it, on the nearest
  gate tap, and a buffer left driving nothing goes (13 gates moved,
  ``wire9219`` removed). Each gate is a group of its own.
- Groups are balanced in rounds: each round gives a group that is more than
  half a step early as many delay buffers as its gap holds steps, with the
  step measured on the group in the round before (17.5 ps before that).
  Before, every group more than 10 ps early took three buffers to measure
  the step, and ``u_evict_merge2.u_skid_gate``, 13.8 ps early, ended 33.1 ps
  late.
- The clock port drives two centre buffers, one at each edge of the fence,
  each driving its half of the trunk (``flow/jre_top/clock_trunk.tcl``).

Trials on the placed top of the last run, in a copy of its build folder
(the tree stage alone, three threads), measured at the slow corner with the
placement estimate (the platform's wire values, clock nets at M5's, and the
constraints' derates), over the 5,430 registers of clk_core:

=================================  ===========  ===========  ===========
tree stage                         83b6ef8      trial 1      c20e8d4
=================================  ===========  ===========  ===========
far-sink groups fed from a tap     no           yes          yes
gates on their nearest gate tap    no           no           yes
two centre buffers                 no           no           yes
registers, earliest                447.1 ps     not read     454.0 ps
registers, mean                    480.3 ps     482.0 ps     479.4 ps
registers, latest                  565.4 ps     537.3 ps     495.6 ps
latest bank pin                    281.1 ps     281.1 ps     280.5 ps
delay buffers                      76           143          179
hold buffers of the stage          3,490        3,215        2,870
setup, hold after repair           +6.1, +9.8   +4.1, +10.0  +5.5, +9.7
=================================  ===========  ===========  ===========

In trial 1 (far-sink groups only) the latest register moved to
``u_evict_merge0.u_skid_gate``'s (537.3 ps), whose shared group with
``wire9219`` took one buffer in the first round. The same estimate read the
routed top of 83b6ef8 17 to 32 ps above its routed arrivals group by group
(latest 565.4 against 533.4 ps). The commit message of f99a64d gives the
registers as 331 to 496 ps; the 331 ps there is a clock gate's clock pin,
not a register.

The run
-------

Stage ends (UTC, from the databases' dates in the build folder):

=======================================  ============  ==========================
stage                                    ended         note
=======================================  ============  ==========================
bank synthesis                           16:38:10
bank placement                           16:47:47      twelve threads
bank clock tree                          16:56:57
bank detailed route                      17:25:05
bank ECO (port buffers), final report    17:46:38
bank views (slow, typical, fast)         17:50:17      one session a corner
top synthesis                            17:51:53
top placement                            18:06:57      ten threads
restart at c20e8d4                       18:13:52      stages kept by content
bank sign-off run (3 jobs, beside)       18:44:15      SIGNOFF PASS jre_bank
top clock tree                           18:22:03      2,870 hold buffers
top global route and repair              18:34:42      no overflow, 1,217 hold buffers
top detailed route                       20:00:33      1 h 25 min 53 s, 2 violations
top fill, final report, GDS              20:08:51
top ECO hold round                       20:36:47      42 hold buffers, 0 violations
top swaps, final report, GDS             20:47:35      361 cells swapped
top sign-off run (14 jobs)               21:19:28      SIGNOFF PASS jre_top
=======================================  ============  ==========================

The bank's stages and figures equal those of the last two clean runs
(14,522 placed cells, 730 hold buffers, its sign-off figures below). The
top's tree stage gave the trial's figures exactly (179 delay buffers, 2,870
hold buffers, setup +5.5 ps and hold +9.7 ps after repair). The detailed
router's counts after each pass::

    13301 2286 1855 146 43 31 30 30 10 7 7 3 3 2 2 2 2 1 1 1 1 1 1 1 2 2 2 2

ending on two M3 spacing violations between VSS and ``net8817``, the
scan-enable net of the last record. Its peak was 29.3 GB by its own count on
twelve threads (34.6 GB in the last record), in 1 h 25 min 53 s (1 h 34 min
46 s). The first version of this record said ten threads: the flow loads the
database on ten, and the router's own script sets twelve (its log's second
ORD-0030 line).

The top's ECO (``6_0_hold.log``, ``6_0_eco.log``):

====================================  ==========================================
top ECO at c20e8d4                    figure
====================================  ==========================================
route's violations read               2, on net8817
setup, hold before (own view)         +37.9 ps, -5.9 ps
hold buffers added (5 ps margin)      42
nets routed again, nets held          85, 29,220
router passes, violations after each  97, 14, 3, 1, 1, 0
router time, peak                     23 min 29 s, 16.6 GB
swaps for hold (10 ps margin)         361 cells to a slower threshold voltage
setup, hold after (own view)          +27.7 ps, +7.3 ps
====================================  ==========================================

Sign-off
--------

Both runs are make signoff's own, in the clone (``build/signoff/``; the
figures went to runs/signoff.csv by ``--record``):

=============================  ===========================  ===========================
figure                         jre_bank                     jre_top
=============================  ===========================  ===========================
verdict                        SIGNOFF PASS, 27 passed      SIGNOFF PASS, 28 passed
setup, worst (func, SS)        +129.6 ps                    +71.7 ps
hold, worst (FF)               +7.2 ps                      +5.2 ps
shift mode setup, hold         +4,762.5 ps, +7.2 ps         +4,334.7 ps, +5.2 ps
placed cells                   14,522                       27,788
power (workload, TT)           29.96 mW                     252.21 mW
static IR drop                 0.69 % (4.8 mV)              0.74 % (5.2 mV)
router violations, DRC         0, 0                         0, 0
clock mean, skew, slew         225.8 ps, 32.6 ps, 27.7 ps   438.0 ps, 64.0 ps, 55.0 ps
=============================  ===========================  ===========================

The top's drc took 1,911 s on 14 jobs.

The clock tree check: the trunk came 20 ps later
------------------------------------------------

The check failed again on clk_core's insertion at the slow corner, now at a
bank's flop::

    FAIL jre_top/slow/clk_core/insertion: 522.8 ps at u_bank4/u_buffer.g_entry[12].data[74]$_DFF_P_/CLK (at most 500 ps, 40 % of 1250 ps)
    PASS jre_top/slow/clk_core/skew: 90.5 ps over 5430 registers and the flops of 8 banks, from 432.3 ps at u_evict_merge2.skid_word[71]$_DFF_P_/CLK to 522.8 ps at u_bank4/u_buffer.g_entry[12].data[74]$_DFF_P_/CLK (at most 125 ps)

================================  ===================  ===================
routed top, slow corner           83b6ef8              c20e8d4
================================  ===================  ===================
top registers, earliest           419.7 ps             432.3 ps
top registers, mean               453.1 ps             472.8 ps
top registers, latest             533.4 ps             501.8 ps
banks' clock pins                 243.9 to 261.6 ps    263.6 to 284.8 ps
banks' latest flop                499.6 ps             522.8 ps
skew, slow and fast               113.7, 94.5 ps       90.5, 65.0 ps
clk_ctl against clk_core (fast)   -54.3 ps             -66.6 ps
================================  ===================  ===================

The top's registers narrowed from 113.7 to 69.5 ps as the trial showed,
but every clk_core sink moved about 20 ps later with the trunk. Traced
stage by stage on the routed tops (slow corner, the check's extracted
parasitics), output arrival of each trunk buffer:

============================  ====================  ========================
trunk stage                   83b6ef8               c20e8d4
============================  ====================  ========================
centre buffer output          81.7 ps               94.8 (west), 94.5 (east)
west repeater                 135.3 ps              142.0 ps
column driver 0               189.5 ps              210.3 ps
east repeater                 127.5 ps              144.1 ps
column driver 2               178.4 ps              194.1 ps
bank clock pins, columns 0/1  258.9 to 261.6 ps     279.2 to 284.8 ps
bank clock pins, columns 2/3  243.9 to 251.2 ps     263.6 to 267.8 ps
============================  ====================  ========================

Two causes show. The port's driving cell in the constraints (a BUFx4) now
drives two centre buffers 13.5 um apart instead of one, and their outputs
came 13 ps later. And the wire from the west repeater to column driver 0
took 31.7 ps against 21.0 ps. The routed trunk nets run on M2 and M4 in
pieces of about 4 um joined by vias (``clk_core_trunk_west_net`` in the
DEF of c20e8d4), so their delay follows the router's layer changes around
the spine's other wires. Neither the tree stage's placement estimate nor a
global-route estimate on both tops (``estimate_parasitics -global_routing``
after ``global_route`` with the flow's layers) showed the difference: the
latest bank pin read 281.1 and 280.5 ps at placement, 308.4 and 306.0 ps at
global route, against 261.6 and 284.8 ps routed.

Next: one centre buffer again, as in 83b6ef8, and the trunk's nets kept on
the upper layers, judged on a routed top. The top's own registers, at
501.8 ps with the 20 ps, would be near 482 ps on the trunk of 83b6ef8,
whose banks' latest flop was at 499.6 ps, so that trunk alone leaves no
margin.

Own checks
----------

Run by make signoff after the two sign-off runs, on the same databases.
make signoff ended at 22:09:55 with ``own checks failed: check-clock-tree`` (second make 3 h 56 min 3 s, peak 29.3 GB by
``/usr/bin/time``;
with the first, 5 h 34 min from the empty folder):

==========================  ======  ==============================================================
check                       result  figures
==========================  ======  ==============================================================
scan-sim-bank               pass    8 chains shifted through
scan-sim-top                pass    68 chains (4 at the top, 8 in each bank)
four-state                  pass    every control bit of both levels known 400 cycles after reset
gate-bench                  pass    latency 7 cycles, 1980 and 794 records per kcycle
check-slvt                  pass    bank 5.1 % (739 of 14,522), top 2.5 % (702 of 27,788)
check-passthrough           pass    every pass-through bit through exactly 2 clk_pt flops
check-clock-tree            fail    clk_core insertion 522.8 ps at the slow corner (limit 500)
check-bank-utilization      pass    51.8 % (47 to 52 %)
check-ir-sum                pass    VDD 0.688 + 0.725 = 1.41 %, VSS 0.488 + 0.738 = 1.23 %
check-flat-timing           pass    setup +13.6 ps (slow, func), hold +7.2 ps (fast)
check-withdrawn             pass    129 files, none with the shape
bad cases                   pass    every bad case failed as it should
==========================  ======  ==============================================================

The gate-level builds now verilate first and build the bank block's
makefile alone before the parallel build (644684a), and built without the
race of the last record in scan-sim-top, gate-bench and gate-bench-bad.

Release 1.0
-----------

``signoff run --release`` ran on the same databases from a second clone of
c20e8d4 (its ``build`` the same folder, each run with its own ``--out``),
the bank's beside the top's ECO on three jobs and the top's beside the own
checks on eight:

=========  ====================================  ==================
level      verdict                               time, peak
=========  ====================================  ==================
jre_bank   SIGNOFF PASS jre_bank: 28 passed      26 min 50 s, 4.6 GB
jre_top    SIGNOFF PASS jre_top: 29 passed       48 min 40 s, 9.6 GB
=========  ====================================  ==================

Both read the lock as N/A, because the clone stood in a folder with no lock
folder beside it; CI's clean checkout judges the lock. The pending row
``top_clock_tree`` is the project's own and names no check of the signoff
command, so the release bars did not see it. The design is not signed off
while the project's clock tree check fails.

``make handoff`` then ran in that clone (22:13 to 22:22 UTC) and wrote and
read back the views of both levels from these databases (manifest: commit
c20e8d4, no local changes); ``make check-withdrawn`` afterwards read the 13
hand-off views, none with the withdrawn shape.

Not run or not checked
----------------------

- The trunk with one centre buffer and the tree stage's other changes
  together were not routed; the figures of 83b6ef8's trunk are from that
  run only.
- No routed trial moved the trunk's nets to the upper layers. One
  global-route estimate on this run's top, with every clock net held to M5
  to M7 (``set_routing_layers -clock M5-M7``), put the banks' clock pins at
  265.6 to 272.7 ps and the top's registers at 453.0 to 490.8 ps, where the
  flow's layers gave 293.1 to 306.0 ps and 490.2 to 536.0 ps in the same
  estimate. Its overflow was not read, and the global-route estimate missed
  the routed pins by 21 to 47 ps in both runs, so it only points the way.
- The hold buffers were counted by stage, not classed by cause
  (``make hold-classes``) on this run's top.
- The own clock tree check was run by hand on the final top, outside make
  signoff, before make signoff ran it; both gave the same figures.
