make signoff on a clean checkout of 4d0b276 to 358c3d0: the top's clock trunk
=============================================================================

``make signoff`` was started at 23:03 UTC on a fresh clone of commit 4d0b276,
with ``build`` a link to an empty folder under /var/cache and the environment
cut down to what CI passes (``env -i`` with PATH, an empty HOME, FLOW_HOME,
PDK_ROOT and PYTHON_EXE). The clone was moved forward twice while the make
ran, each time before the first stage that reads a changed file: to 137215e
(the top's trunk, tree stage and global routing) at 23:30, while the bank
was being routed, and to 358c3d0 (the top's ECO swaps, the design review) at
23:53. No stage was run twice, and no stage read a file that changed after
it ran: between 4d0b276 and 358c3d0 only ``flow/jre_top/clock_trunk.tcl``,
``grt_layers.tcl``, ``cts_post_top.tcl``, ``flow/common/eco_timing.tcl``
and documents differ, and the top's tree stage began after 01:00.

Cause: the trunk of c20e8d4
---------------------------

In make signoff at 73d10a5 and c20e8d4 the clock tree check failed at
522.8 ps at the slow corner, at ``u_bank4``'s latest flop. The banks' clock
pins came 20 ps later than at 83b6ef8 for two reasons. The port's driving
cell in the constraints drove two centre buffers, whose outputs came 13 ps
later. And the trunk's nets ran on M2 to M5 in pieces of about 4 um joined
by vias. The platform gives clock nets M4 to M7 at the floorplan, so the
trunk had M4 guides, and the detailed router moved it between layers around
the spine's other wires (``clk_core_trunk_west_net``: 11 M2, 49 M3, 50 M4
and 18 M5 segments).

Fix (137215e)
-------------

- One centre buffer again. It is a member of the pass-through fence's group
  and is placed at the fence's centre, so the legalizer keeps it there
  (x = 406.728 um, 100.06 um to the west repeater and 100.82 um to the
  east). At 83b6ef8 the one centre buffer outside the fence's group was
  legalized to the fence's east edge, 5.8 um off the centre.
- Global routing keeps the clock nets above the leaves on M5 to M7
  (``set_routing_layers -clock M5-M7``). The trunk runs east to west, so it
  takes M6, which has about 60 % of M4's resistance per um in the
  platform's layer table and a quarter of M2's.
- The tree stage prints the centre buffer's position.
- In the top's ECO (358c3d0), a swap for hold is kept only if the cell's
  output keeps the asked setup slack with the slower cell in place;
  otherwise it is undone and the next cell of the path is tried. Before, the
  slack was read before the swap only. On the hold round's database of
  c20e8d4, with 20 ps (the top's setting) and 60 ps kept, the swaps were the
  same 361 cells and none was undone; with 400 ps, as a bad case, 17 were
  undone in three rounds.

Trial on the placed top of c20e8d4, in a copy of that run's build folder:
the tree stage and global route on six threads, then detailed routing on
twelve beside make signoff's bank stages (2 h 11 min, 40.5 GB peak), and the
project's clock tree check on the routed database (slow corner):

=================================  ===================  ===================  ===================
top                                83b6ef8 (routed)     c20e8d4 (routed)     trial (routed)
=================================  ===================  ===================  ===================
centre buffer output               81.7 ps              94.5 to 94.8 ps      78.6 ps
west and east repeater inputs      not read             not read             98.2, 97.7 ps
column drivers 1 and 2, inputs     not read             not read             155.9, 146.1 ps
banks' clock pins                  243.9 to 261.6 ps    263.6 to 284.8 ps    235.4 to 257.0 ps
banks' latest flop                 499.6 ps             522.8 ps             495.0 ps
top registers, min / mean / max    419.7 / 453.1 /      432.3 / 472.8 /      417.7 / 447.5 /
                                   533.4 ps             501.8 ps             473.3 ps
skew, slow and fast                113.7, 94.5 ps       90.5, 65.0 ps        77.2, 54.2 ps
clk_ctl against clk_core (fast)    -54.3 ps             -66.6 ps             -40.1 ps
hold buffers, tree stage, GRT      3,490, 6             2,870, 1,217         2,796, 1
=================================  ===================  ===================  ===================

The trial's global route had no overflow (M6 at 12.70 % of its capacity,
11.89 % before), and its estimate of the banks' pins was 239.0 to 245.1 ps.
The routed trunk runs on M6 (``clk_core_trunk_east_net``: M6 99.9 um, 24
vias), but the west half still changes layer where M6 is taken
(``clk_core_trunk_west_net``: M6 100.2 um and M5 14.2 um, 87 vias), and its
100 um to column driver 1 took 24.5 ps of wire against 15.0 ps on the east.
So the west banks' pins (254.6 to 257.0 ps) stay 2 to 20 ps behind the east
ones (235.4 to 252.0 ps), and the latest bank flop keeps 5 ps of the limit.

The run
-------

Stage ends (UTC, from the databases' dates in the build folder):

=======================================  ============  ===============================================
stage                                    ended         note
=======================================  ============  ===============================================
bank synthesis                           23:05:11
bank placement                           23:13:42      twelve threads
bank clock tree                          23:20:26
bank detailed route                      00:00:47      beside the trial's detailed route
bank ECO (port buffers), final report    00:35:14
bank views (slow, typical, fast)         00:39:32      one session a corner
top synthesis                            00:42:51
top placement                            01:04:11      ten threads
top clock tree                           01:13:35      2,796 hold buffers, 179 delay buffers
top global route and repair              01:22:27      no overflow, 1 hold buffer
bank sign-off run (3 jobs, beside)       01:16:44      SIGNOFF PASS jre_bank
top detailed route                       03:16:32      1 h 54 min with a pause of 10 min, 1 violation
top fill, final report, GDS              03:18:56
top ECO hold round                       not ended     router's second run at 04:40
=======================================  ============  ===============================================

The bank's sign-off run gave the figures of the last three clean runs
(``SIGNOFF PASS jre_bank: 27 passed``, setup +129.6 ps, hold +7.2 ps,
shift setup +4,762.5 ps, 29.96 mW, IR 0.69 %, 14,522 placed cells). The
top's tree stage and global route gave the trial's figures exactly, and so
did the detailed router, pass by pass::

    12303 2365 1853 160 46 35 34 34 10 6 6 5 5 4 4 4 4 3 3 1 1 1 1 1 1 1 1 1

It ran on twelve threads with nothing beside it, except for 10 min 18 s
from 01:22:41, when it was stopped (SIGSTOP) until the trial's router had
ended, so its own time was 1 h 43 min 48 s. Its peak was 41.5 GB by its own
count (29.3 GB in the last record, on twelve threads as well), which left about 5.5 GB
of the machine's 47 GB free, less than the 8 GB that the router's thread
count is meant to leave. The peak came in its last passes, as in the trial,
when a single violation was left.

The clock tree check on the routed top
--------------------------------------

The top's ECO had not ended when this record was written, so make signoff's
own clock tree check has not run. The check's script was run by hand on the
routed top before its ECO (``final/6_final.odb``; the ECO adds hold buffers
on data paths and swaps data cells, and no clock cell), with its own
extraction, at both corners::

    PASS jre_top/slow/clk_core/insertion: 495.0 ps at u_bank5/u_buffer.g_entry[12].data[74]$_DFF_P_/CLK (at most 500 ps, 40 % of 1250 ps)
    PASS jre_top/slow/clk_core/skew: 77.2 ps over 5430 registers and the flops of 8 banks, from 417.7 ps at u_evict_merge2.skid_word[71]$_DFF_P_/CLK to 495.0 ps at u_bank5/u_buffer.g_entry[12].data[74]$_DFF_P_/CLK (at most 125 ps)
    PASS jre_top/fast/clk_core/skew: 54.2 ps over 5430 registers and the flops of 8 banks, from 283.0 ps at u_evict_merge2.north_word[75]$_DFF_P_/CLK to 337.2 ps at u_evict_merge0.skid_word[47]$_DFF_P_/CLK (at most 125 ps)
    PASS jre_top/slow/clk_ctl/against_clk_core: the mean of the clk_ctl registers lies +13.3 ps from that of the clk_core registers (within 125 ps)
    PASS jre_top/fast/clk_ctl/against_clk_core: the mean of the clk_ctl registers lies -40.1 ps from that of the clk_core registers (within 125 ps)
    check_clock_tree: PASS

It gave the trial's figures to the tenth of a ps. By bank, at the slow
corner (clock pin, then the bank's flops and SRAMs inside):

=======  =========  ===================
bank     pin (ps)   inside (ps)
=======  =========  ===================
u_bank0  255.9      370.6 to 493.9
u_bank1  254.6      369.3 to 492.6
u_bank2  235.4      350.1 to 473.4
u_bank3  247.2      361.9 to 485.2
u_bank4  256.0      370.7 to 494.0
u_bank5  257.0      371.7 to 495.0
u_bank6  238.8      353.5 to 476.8
u_bank7  252.0      366.7 to 490.0
=======  =========  ===================

The top's ECO
-------------

The hold round found the routed top's worst hold at -9.6 ps against its
5 ps margin (c20e8d4: -5.9 ps), added 41 hold buffers and routed 83 nets
again while holding 28,238. The router's first run ended with one violation
after twelve passes (38 8 5 3 3 1 1 1 1 1 1 1). A held net in that
violation, ``_07782_``, was released and the router started again, as the
stage does up to four times. That second run was in its second pass, with 3
violations after its first, when this record was written (04:40), at
16.8 GB peak.

Release steps
-------------

``signoff run --release`` ran on the bank's databases of this run from a
second clone of 358c3d0 (its ``build`` the same folder, its own ``--out``),
beside the top's ECO on three jobs: ``SIGNOFF PASS jre_bank: 29 passed``
(lock compared, 35 min 53 s, 4.6 GB peak). The top's release run and
``make handoff`` need the top's final database and were not run.

Not run or not checked
----------------------

- The top's ECO had not ended when this record was written, so the top's
  sign-off run, the own checks of make signoff (scan shift, four-state,
  gate-level bench, SLVT, pass-through stages, clock tree, bank utilization,
  summed IR, flat timing, withdrawn shape and the bad cases) and the top's
  release steps did not run on this run's databases. The done criterion,
  every own check passing in one make signoff, is not met.
- The clock tree figures above are the check's script run by hand on the
  database before the ECO, not make signoff's own check on the final one.
- The router's 41.5 GB peak on twelve threads leaves less than 8 GB of the
  machine free. The thread count was not lowered, so that the run matches
  the trial; the next run should measure ten threads.
- The trunk's west half still changes between M5 and M6 (87 vias against 24
  on the east half), and the latest bank flop keeps 5.0 ps of the 500 ps
  limit.
- The top's hold buffers were classed (``make hold-classes``) on the trial's
  global-route database only: 3,105 in 2,156 chains, of which scan links
  within a tap 1,091, clk_ctl to clk_core 348, scan links between taps 71,
  bank input pins 19 and other 1,576 (642 chains start at an input port).
