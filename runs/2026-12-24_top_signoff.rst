jre_top routed, to GDS, and its first whole sign-off run
=======================================================

The top of the first full pass, on the routed bank's views, went through
detailed routing, fill, the final report and the GDS with the eight banks
merged (``make top-gds TOP_BANK=routed``, flow of commit 03dca4b), then
through the timing ECO stage (``make top-eco``, commit 7adb84e), and
``signoff run`` was made whole on the ECO database (``make signoff-top``,
commit 7adb84e). The figures below are from those runs.

Detailed routing
----------------

The router ran all 30 passes that ``DETAILED_ROUTE_END_ITERATION`` allows,
on twelve threads, in 3 h 31 min (``5_2_route``, from the global route of
commit bee25ca):

==========  ==========  ==========  ==========  ==========  ==========
pass        violations  pass        violations  pass        violations
==========  ==========  ==========  ==========  ==========  ==========
0           12,938      10          107         20          48
1           2,526       11          107         21          47
2           2,008       12          85          22          47
3           326         13          84          23 to 24    47
4           208         14 to 15    84          25          50
5           181         16          45          26 to 27    47
6           185         17          72          28 to 30    44
7 to 9      142 to 113  18 to 19    49
==========  ==========  ==========  ==========  ==========  ==========

The router's last tally::

    Viol/Layer          M2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      2      0      1      0      0
    EOL                  0      0      0      1      0      0      0
    Metal Spacing        2      3      0      2      0      1      0
    Short                3     20      0      3      0      1      2
    eolKeepOut           0      0      0      3      0      0      0

All 44 lie at x = 400.1 to 402.1 um, the west edge of the pass-through
fence, 41 of them at y = 101.5 to 104.3 um beside the south-east corner of
``u_bank1`` and 3 at y = 76.7 to 77.2 um beside ``u_bank5``: the gcells
where global routing had left its 67 overflowed gcells (runs record of the
top's route). Sixteen of the M3 shorts are signal wires against a VSS
strap. So this is a floorplan fault, where the spine's buses and the
pass-through's nets cross the fence edge next to a bank corner and a
strap, and the router cannot mend it by more passes (pass 16 reached 45,
and passes 18 to 30 stayed between 44 and 50).

Timing ECO
----------

``flow/common/eco_timing.tcl`` is the ECO stage on the routed database.
It read the top's final database with the parasitics extracted from its
routes (OpenRCX, the platform's rules):

::

    jre eco: slacks before
    worst slack max 22.1
    worst slack min -34.8
    [INFO RSZ-0098] No setup violations found
    jre eco: 0 cells swapped to another threshold voltage, each with the same outline and pins

So the setup of the routed top is met in the flow's own view, and the
stage wrote the database unchanged. Its hold is not, and the stage has no
means for hold (below).

Two ways were tried on the routed bank before the stage took its form
(``JRE_ECO_SETUP_MARGIN`` = 150 ps to make work for it):

- Repair with sizing and buffers: the resizer stopped with RSZ-0074
  ("Failed to build tree from global routes"), because the global router
  keeps no routes for nets that have detailed routes, and a full
  ``global_route`` on the routed bank routed 0 nets.
- Sizing only, then the changed cells legalized with the rest locked, their
  nets' wires removed, incremental global routing and the detailed router:
  the detailed router found pins without guides ("pin not visited") on
  772 nets and stopped with a segmentation fault.
- Threshold-voltage swaps only, which keep each cell's outline and pins in
  ASAP7, so nothing is placed or routed again: 204 swaps took the bank's
  setup from +96.6 ps to +149.8 ps in that probe. The stage compares each
  swapped cell's outline and pin shapes with its old master's and fails on
  any difference; ``make eco-timing-bad`` gives it a sequence that sizes
  cells up, and it stops with ``place2545 went from BUFx10_ASAP7_75t_L to
  BUFx24_ASAP7_75t_SL, which differ in outline or pins``.

A hold pass that would swap the cells of hold-violating paths from the
low and super-low thresholds to the regular one was written, crashed in
its first form (stale timing paths after a swap), and was taken out before
it had run on the top; it is not in the repository.

Sign-off, first whole run at the top
------------------------------------

``make signoff-top`` (``signoff run -j 8 --record``), on the ECO database
and GDS of commit 7adb84e. The lines it printed, in the order the checks
ended:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    FAIL  structure    3 of 6 items passed, 68 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  bench        16 of 16 items passed, 155 s
    PASS  crossings    8 of 8 items passed, 288 s
    PASS  macros       7 of 7 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  parasitics   3 of 3 items passed, 303 s
    FAIL  electrical   3 of 13 items passed, 303 s
    FAIL  slack        32 of 36 items passed, 312 s
    PASS  corners      11 of 11 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  power        5 of 5 items passed, 494 s
    FAIL  lvs          5 of 7 items passed, 752 s
    FAIL  ir           0 of 2 items passed, 818 s
    FAIL  clocks       17 of 22 items passed, 864 s
    FAIL  constrained  18 of 19 items passed, 865 s
    PASS  exceptions   3 of 3 items passed, 865 s
    PASS  sdc          22 of 22 items passed, 869 s
    PASS  gatesim      22 of 22 items passed, 922 s
    FAIL  routing      4 of 28 items passed, 1246 s
    PASS  rtl          7 of 7 items passed, 1762 s
    PASS  mutants      2 of 2 items passed, 1887 s
    FAIL  drc          2 of 9 items passed, 3627 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jre_top (not signed off): 20 passed; failed: structure, routing, ir, drc, lvs, slack, clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record

The run took 61 minutes on eight cores; DRC ended last, at 3,627 s (the
deck on 312 of the die's 1,558 windows). Its figures are in runs/signoff.csv (17 rows
for ``jre_top``): setup +22.1 ps, hold -37.0 ps, power 254.89 mW, 28,062
timed endpoints, wire 492,646 um. ``mutants`` passed (27 of 30, 19 of 20,
the survivors 14, 18, 20 and 95 of the runs record of the bench's test-mode
run), and ``levels`` passed: the bank's whole run stands for this GDS and
RTL.

The misses, with their causes:

- ``structure``: the two lock-up latches of the top's chains, the
  line-aligned and single-beat AXI4 outputs (``m_axi_awaddr[3:0]``,
  ``m_axi_wlast``), the response bits that are always 0 and the low
  AXI4-Lite address bits were not listed. They are all as the interface
  states, and are now listed under ``[[allow]]`` with their reasons;
  ``signoff run --only structure`` after that: 7 of 7 items passed. No
  pending row is needed for it.
- ``electrical``: 174 pins over the slew limit, worst the scan enables of
  ``u_axi_master``'s clock gates at 10.36 ns, a slew that only an
  unbuffered net of large fanout gives. The net behind them was not read
  in this run, and why the flow's repair left it so was not found (the
  flow SDC leaves ``scan_en`` free, with a zero input delay). One output is
  over its capacitance limit in shift (``_24330_/Y``, 138.7 fF against
  92.16). The four top ``scan_out`` ports meet logic with no buffer between, as the bank's did before its port-buffer ECO; the
  top's flow has no such stage yet.
- ``slack``: hold at the fast corner, -37.0 ps on 174 endpoints in
  ``func`` (172 in ``shift``), -8.6 ps on 4 at the typical corner. Nearly
  all are in ``u_csr``'s clk_ctl to clk_core crossing: the clk_ctl
  registers' clocks arrive about 350 ps before the clk_core registers'
  (own clock tree check, below), the crossing's paths are single-cycle by
  the specification, and the flow's hold after the clock tree stage was
  +19.7 ps on its own parasitic estimate (runs record of the top's route),
  so the routed parasitics took more than that margin. Setup is met
  everywhere.
- ``clocks``: 34 of 411 port registers of clk_core lie more than 62.5 ps
  from their mean (worst ``u_axi_master.evt_eviction`` 173.6 ps early at
  the slow corner), and one clock pin's slew is 65.1 ps at the typical
  corner (limit 60).
- ``constrained``: two scan crossings between clocks have no bound, clk_core
  to clk_pt into ``u_passthrough.pts_data[0]``'s scan input and clk_pt to
  clk_ctl into ``u_csr.s_axil_rdata[6]``'s; the SDC bounds the functional
  crossings but not the scan chain's, which run through lock-up latches.
- ``lvs``: six shorts, which are the router's violations at the fence
  edge above; and four M2 wires of the database that the GDS lacked, at
  (56.994, 82.503), (152.754, 86.517), (132.816, 96.003) and (372.216,
  101.637) um, where KLayout's DEF reader had warned that it joins paths
  with short-edged segments. With the ECO stage's fix below, the GDS
  written again from the database with its patches, ``signoff run --only
  routing,lvs`` (own ``--out``) found those four no longer: 6 of 7 items
  passed, the shorts alone left. So the missing pieces came with the lost
  patches, not with the GDS writer as first thought.
- ``routing``: 26,486 ``Min Area`` items on M2 and 2,542 ``Corner
  Spacing`` items on M2 to M6 beside the router's own 44. The check notes
  that no wire of the database has a patch, and that extraction drops
  them. The ECO stage had extracted parasitics and then written its
  database, so the router's minimum-area patches were lost there; the
  router's own tally after its last pass had none of these. The stage now
  writes only the list of its swaps, and a second session
  (``flow/common/eco_apply.tcl``) puts them on the routed database as it
  was read (an empty list for this top). On the bank's database, 204 swaps
  from a probe with a 150 ps margin went on that way. With the top's ECO
  database made again so (``make top-eco``), ``signoff run --only
  routing,lvs`` (own ``--out``) found neither the minimum-area nor the
  corner-spacing items: what is left is the router's own violations at
  the fence edge (14 of 18 items fail, all at x = 400.4 to 402.4 um).
- ``drc``: on the GDS of the first ECO database, the one without the
  router's patches: 26,581 ``V1.M2.EN.2`` (V1 enclosure by M2), 1,361
  ``M3.S.6`` and 190 ``M2.S.6`` (corner-to-corner spacing), 8 ``V1.S.3``,
  1 ``M2.S.2`` and 2 ``M4.S.2`` at (611.6, 94.6) um on the clock net
  ``clknet_4_12_0_u_evict_merge2.out_clk``, where the router's own check
  has an end-of-line miss too; and the four wires missing from the GDS.
  The enclosure and corner items are where the lost patches were; DRC was
  not run again on the GDS of the mended ECO database, which needs
  another hour.
- ``ir``: static drop 4.99 % on VDD (34.9 mV at a clk_ctl buffer at 65.5,
  103.4 um) and 2.18 % on VSS, against 1.5 %, with the supply fed at the
  517 bump points of ``power.sources``. The worst VDD point is in the
  spine and the worst VSS point on ``u_bank0``; the drop map was not read
  further in this run, so the cause is open.

Own checks on the routed top
----------------------------

=========================  =====================================================
check                      result
=========================  =====================================================
``check-slvt``             pass: top 746 of 33,856 cells SLVT, 2.2 %; bank 3.4 %
``check-passthrough``      pass: 256 + 16 + 1 bits forward and 1 back through
                           exactly two clk_pt flops
``scan-sim-top``           pass: 68 chains (4 top, 64 through the banks'
                           netlists)
``four-state-top``         pass: 13 control bits known for 400 clk_core cycles
                           after reset
``check-clock-tree``       fail: top clk_core insertion 794.0 ps (limit 500),
                           skew 475.1 ps (limit 125), seven banks' flops 125 to
                           233 ps after the top's; clk_ctl registers 351.6 ps
                           before clk_core's (within 125); clk_ctl and clk_pt
                           skew and insertion pass
``check-flat-timing``      fail: func setup -109.4 ps at the slow corner
                           (m_axi_wready to u_axi_master.outstanding[9]),
                           hold -59.9 ps slow and -59.7 ps fast (u_axi_master
                           out_word to m_axi_wdata); shift setup met at the
                           slow corner, func setup +175.8 ps at the fast;
                           the slow shift run's log ends after its setup
                           line, with no hold result and no verdict line,
                           so that part failed to run
``check-ir-sum``           fail: VDD 0.725 % in the bank + 4.99 % at the top
                           = 5.71 %, VSS 0.67 % + 2.18 % = 2.85 % (at most
                           2.5 %)
=========================  =====================================================

What is open
------------

- The 44 router violations at the fence edge: the fence's west edge and
  the corners of ``u_bank1`` and ``u_bank5``, with the VSS strap there,
  leave too few tracks for the spine and pass-through nets that cross it.
  The floorplan needs a wider gap at that edge, and the global route must
  show no overflow there before detailed routing is run again.
- Hold at the clk_ctl to clk_core crossing and the clk_core tree's
  insertion and skew at the top: the trunk to the banks arrives late, and
  the clk_ctl tree is not balanced with it. A clock tree stage that
  balances clk_ctl against clk_core's registers, before hold repair, is
  the fix; a hold ECO by threshold swaps was not finished.
- The slew on ``scan_en``'s pins, the top's scan_out port buffers, and bounds on
  the scan chain's clock crossings in the SDC.
- The top's static drop, 4.99 % on VDD and 2.18 % on VSS against 1.5 %.
