jre_top, second layout pass: fence, clock balance, ports and edge rows
======================================================================

The first routed top (runs record of the top's sign-off) left router
violations at the pass-through fence, hold misses at u_csr's clk_ctl to
clk_core crossing, port registers far from their clock's mean, slew on
``test_mode``, four ``scan_out`` ports with no buffer, unbounded scan
crossings and 4.99 % of static drop. We changed the top's flow for each of
these and ran it again from the floorplan on the routed bank's views
(``make top-eco TOP_BANK=routed``, twelve threads). Every pass below was
judged at global routing, and none has been routed in detail yet.

Fence
-----

The first routed top's 67 overflowed gcells lay in one column, x = 401.3
to 401.9 um, along the whole spine (horizontal capacity 18 to 19, demand
20), and its 44 router violations lay there too. Reading its database
showed why: 151 of the scan swap's QN inverters and 188 of the port buffers
of ``ptn_`` and ``pts_`` stood in a strip at x = 399 to 401.6 um, just
outside the fence, because they are not named after ``u_passthrough`` and
so joined no group. Every one of their nets crossed the fence's edge, which
also lay on the corner of u_bank1.

We made such cells companions of the fence (``geometry.tcl``: a cell that
is not sequential and whose every signal net reaches only the fence's cells,
other companions and the pass-through's ports, and every buffer on those
ports). The passes, all at global routing:

=====  ==========================================  =============  ======================================
pass   fence                                       overflow       where
=====  ==========================================  =============  ======================================
1      11.8 um, 553 cells, companions outside      67 gcells      x = 401.3 to 401.9 um (routed top)
2      17.0 um, companions inside, legalized       1,248          in and around the fence, M2 to M7
4      17.0 um, QN inverters arrayed beside their  354 (171       x = 380 to 420 um
       flops, hold buffers outside                 gcells)
5      as 4, repair's 757 hold buffers inside      1,124 (390     x = 390 to 420 um, 520 on M2
                                                   gcells)
6      29.1 um at 35 %, about 42 % with the        1,324 (453     x = 390 to 420 um, vertical at the
       hold buffers                                gcells)        middle channel's mouths
7      as pass 1 (11.8 um, companions outside),    50 (35         x = 399.0 to 402.4 um, as in pass 1
       with every other change of this pass        gcells)
=====  ==========================================  =============  ======================================

In pass 2 the legalizer scattered the inverters among the array, so the
bus no longer ran straight. In pass 4 the placed top had 298 hold buffers in
the 4 um west of the fence (55 % of that strip's area) and the fence itself
at 82 to 103 % between x = 400 and 408 um. Taking the hold buffers in (pass
5, ``cts_post_top.tcl``) moved the overflow into the fence, mostly M2, so
we took the fence to be too small for its cells' wiring. Pass 6 sized it so
that its cells fill about as much of it as the spine's 40 %, and overflowed
more, now mostly vertical where the middle channel meets the spine (x = 400
to 410 um, y = 70 to 80 and 100 to 110 um) and horizontal at the fence's
west corners. So the fence's size was not the cause, and every variant
with the companions inside did worse than the first routed top. What draws
the demand to the channel's mouths was not found in this pass. Pass 7 goes
back to the first fence, with the companions outside
(``JRE_FENCE_COMPANIONS`` = 0), and keeps the other changes below.

The flow's slack after the tree in pass 6 was setup +30.6 ps and hold
+19.8 ps.

Pass 7 (commit f4d1eb8) overflowed in 35 gcells, 50 in all (M6 20, M4
11, M2 9), in the same column at the fence's west edge as pass 1, after the
tree at setup +22.6 ps and hold +19.5 ps (9,427 hold buffers), clk_ctl
+8.8 ps from clk_core and the tap groups +2.4 to +40.9 ps from the
target group. It is the committed flow; its detailed routing was started and not
finished in this session.

Pass 3 took the spine's edge rows off with extended placement blockages
(below); the detailed placer then failed (DPL-0033, 64 taps no longer in
rows), so the rows are cut by the tap cell step's macro halo instead.

Clock balance
-------------

``clock_trunk.tcl`` builds the core trunk to a tap and a gate tap in each
column, and the tree builder builds each below them on its own. After the
tree, ``cts_post_top.tcl`` now hangs each bank's clock pin on a BUFx24 of
its own fed from its column's tap (before, at the leaf level, the banks'
flops came 92 to 233 ps after the top's), then adds buffer chains at the
head of the tap and gate tap nets, and at clk_ctl's root, until each
group's mean arrival at the slow corner meets the latest group's (pass 4,
placement estimate):

====================  ==============  ==============
group                 before (ps)     after (ps)
====================  ==============  ==============
tap 0                 430.1           +41.4
gate tap 0            438.2           (not changed)
tap 1                 395.1           +6.3
gate tap 1 (target)   454.0           0
tap 2                 363.5           -7.7
gate tap 2            402.2           +7.0
tap 3                 329.3           -6.8
gate tap 3            414.6           +23.6
clk_ctl vs clk_core   171.9 vs 462.6  -7.2
====================  ==============  ==============

A chain has at least one strong and two small buffers (17.5 ps each), so
a group that needs less than about 45 ps overshoots, as tap 0 did by 41 ps.
The flow's slack after the tree and its repair, in pass 4: setup +1.4 ps,
hold +19.8 ps (9,786 hold buffers), against -16.4 ps and +19.7 ps on the
first routed top. These are the flow's estimates, not sign-off figures.

Ports and constraints
---------------------

- ``test_mode`` is held at 0 in the flow's constraints, so port buffering
  passed it by. ``pre_resize.tcl`` gives it a buffer and frees it for that
  stage's design repair alone, which in pass 6 strung seven repeaters along
  its net to its 37 loads.
- A chain whose ``scan_out`` port had no port buffer gets one from
  ``scan_stitch.tcl``. All four top chains got one in pass 6.
- In func, the clock group between clk_pt and the pair clk_core and clk_ctl
  left the scan chains' crossings unbounded. The group is replaced by
  ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` both
  ways. With a bound of one clk_pt period, ``signoff run --only
  constrained,exceptions,crossings,sdc`` on the first routed top passed all
  four (constrained 19 of 20, the one miss being its pending row, now
  removed), but the flow then read -519.6 ps from ``scan_in[0]`` to
  ``u_passthrough.pts_data[0]``'s scan input, because the port's input
  delay counts from the reference register's clock arrival. Those links
  carry data only in shift, so the bound is now one shift period (10 ns).
  With it, the early sign-off on the synthesized top passes constrained,
  exceptions and sdc (make ci at commit 011b743); the routed top has not
  been checked with it.

Static drop
-----------

The drop map of the first routed top, read from its database and with
OpenROAD's grid analyzer outside sign-off, has two causes:

- The rails of the spine's two rows next to the banks' pin edges have M2 to
  M7 via stacks only in the channels (12 and 13, against 151 on every other
  rail): the stacks would reach into the banks' blocked layers. The clk_ctl
  buffers on that row under u_bank0 dropped 34.9 mV. That row is now cut
  under each bank (``MACRO_ROWS_HALO_Y`` = 0.135 um).
- The analyzer joins each pin shape to the grid at its middle, so each
  bank's 186.9 um M6 supply straps drew its 43 mA at the bank's centre (15
  to 20 mV there, and the worst VSS point). The bank's abstract now writes
  each strap as overlapping 5.4 um pieces of the same metal (1,015 pieces).

With both changes made in memory, the analyzer read 0.75 % on VDD and 0.93 %
on VSS. Sign-off has not measured a layout with them yet.

What is open
------------

- The cause of the overflow at the fence and the middle channel's mouths.
  The first routed top's 67 gcells remain the best global route.
- Detailed routing, the ECO stage and a whole ``signoff run`` on a top of
  this pass; until then the top's sign-off figures are those of the first
  routed top.
- The chain overshoot of small groups, and the insertion delay (the
  balance lifts every group to the latest).
