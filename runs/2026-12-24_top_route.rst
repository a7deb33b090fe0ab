jre_top route: the bank scan nets over the banks
=================================================

The first full pass stopped in the top's global routing with 9,148
overflowed gcells, nearly all on the 64 bank scan nets (runs record of the
top's clock tree and global route). This run found why, changed the flow
and the constraints, and took the top from the floorplan to GDS on the
routed bank's views (``make top-gds TOP_BANK=routed``).

Why the global router went round the banks
-------------------------------------------

Probes on the top's databases, each with every signal net deleted but the
bank scan nets (OpenROAD ``global_route`` in a session of its own, the
platform's 25 % adjustment on M2 to M7; scripts kept outside the
repository, so these are observations, not a check):

=========================================================  ==============================
probe                                                      overflowed gcells
=========================================================  ==============================
tree-built top, M7 as the router's top layer               4,729 (M2 to M7, over the banks)
same, with the banks deleted                               0 (straight down M7)
same, with every supply wire deleted                       still round the banks
tree-built top, M8 on top with no capacity on M8            513
floorplan, ports one to a strap-free column, M8 on top      728, all over the north banks
floorplan, M9 on top, no capacity on M8 and M9              0
tree-built top, M9 on top, no capacity on M8 and M9         602, all over the north banks
one bank's 16 nets alone, or one net alone                  0, straight down its column
=========================================================  ==============================

- With M7 as its top layer, the global router gave M7 over a macro no
  capacity: the total M7 resource rose from 680,334 to 1,635,487 tracks
  once M8 was allowed. The flow's global routing now gets M9 as its top
  layer with no capacity on M8 and M9 (``flow/jre_top/grt_layers.tcl``),
  so no signal uses them, and the detailed router is set back to M2 to M7.
- The ports had been placed on the M7 track nearest the bank pin. pdngen
  centres each M7 strap on its offset, and ``pins.tcl`` took the offset for
  the strap's edge, so some ports sat in a column that a strap narrows. Each
  bank scan port now takes a global-route column of its own that no strap
  narrows (``JRE_GCELL_UM`` = 0.57 um, read from the route guides), and the
  floorplan check holds that (``bank scan columns``, with a spoiled port in
  its bad case). The pass-through pins' strap test had the same error and
  was corrected with it.
- Even so, with all 128 nets and their hold and port buffers in the spine,
  the router still sent some north-bank nets sideways on M6 over the bank,
  though each routes straight down alone, and one bank's 16 nets route
  clean. The cause inside the router was not found. A flow run that let
  global routing go on with that congestion (899 overflowed gcells, 864 of
  them on M6 over the north banks) then spent over 25 minutes in one
  incremental pass after repair, and was stopped.
- So global routing and repair now leave the 128 bank scan nets out: they
  are marked special and dont_touch for that stage, which the global router
  skips and repair does not buffer (``flow/jre_top/grt_layers.tcl``; a
  buffer over a bank had stopped legalization with DPL-0036). Before
  detailed routing they become ordinary nets again with guides along the
  straight path: the port's column on M7 from the die edge to the bank's
  spine edge, then a box on M1 to M7 in the spine to the buffer
  (``flow/jre_top/drt_prepare.tcl``, ``scan_guides.tcl``). A probe that
  detail-routed the tree-built top with only these nets and those guides
  laid 9,900 um of their 10,197 um on M7 (128 columns of about 77 um) and
  had 4 violations after the first pass; it was stopped there.

Scan enable in the flow constraints
-----------------------------------

The flow constraints gave ``scan_en`` half a core period of input delay, so
the flow repaired 2,662 setup misses at ``SE`` pins after the tree, paths
that no sign-off mode times (``func`` holds ``scan_en`` at 0, ``shift`` at
1). The flow now gives it no input delay and no hold check
(``constraints/jre_top/flow.sdc``). The hold false path is taken from the
sign-off constraints themselves: both modes hold ``scan_en`` constant by
case analysis, so sign-off times no path from it.

Clock tree
----------

On the routed bank's views (written again from the bank's ECO database,
one corner a session), with ``scan_en`` no longer timed by the flow, the
flow's own figures after ``cts_post.tcl`` at the slow corner:

============================  ==================  ======================
figure                        first full pass     this run
============================  ==================  ======================
clk_core latency (flops)      205 to 530 ps       165 to 534 ps
setup after repair            -228.5 ps           -16.4 ps
hold after repair             +18.8 ps            +19.7 ps
hold buffers                  10,258              10,554
============================  ==================  ======================

The setup misses left are five endpoints of ``u_axi_master.outstanding``
(-16.4 ps, TNS -41 ps). ``report_clock_skew`` reads 369 ps for clk_core,
between ``u_axi_master.evt_eviction`` (165 ps) and the eviction merge's
gated ``skid_word`` registers (534 ps); clk_ctl 102 ps, clk_pt 89 ps. The
hold repair starts from 6,763 endpoints, the worst -239.6 ps at
``u_csr.toggle_seen`` (clk_ctl to clk_core) and at scan inputs between
flops on different taps of the trunk.

Global route
------------

With the bank scan nets left out, global routing (the flow of commit
bee25ca) took 4.5 minutes after 4.7 minutes of pin access, and left 67
overflowed gcells:

::

    M2  14   M3  4   M4  19   M5  6   M6  22   M7  2   M8, M9  0
    Total 67; 35,374 nets, 539,499 um

All of them lie where the spine's buses cross the pass-through fence at the
middle channel, at the fence's west edge (43 markers in the congestion
report, x 399.0 to 401.9 um, y 75.8 to 104.9 um). Thirty rounds, against the
ten now, did not clear them. The flow's incremental passes stopped the stage
twice on them (GRT-0232 after repair, GRT-0116 after power recovery, with no
net changed), and a pass made to allow the congestion left no routes for the
parasitic estimate after it (EST-0005). So the repair after global routing
is skipped, and with it every change between the start and the end of an
incremental pass; ``grt_layers.tcl`` turns those passes into nothing and
fails if a cell was added or removed in between. Antenna repair is skipped
too: ASAP7 has no antenna rules and the platform no diode cell (GRT-0246),
and ``check_antennas`` found no violation (``flow/jre_top/route.mk``).

Detailed route
--------------

The detailed router (twelve threads, ``drt_prepare.tcl``) laid the bank
scan nets on their straight guides and routed everything on M2 to M7: after
its first pass, 493,317 um of wire, none on M8 or M9, 13,871 um on M7 (of
which about 9,900 um are the bank scan nets' columns), and 12,938
violations, most of them on M2 and M3 in the spine:

::

    Viol/Layer      M1     M2    V2     M3    V3    M4    V4    M5    V5    M6    V6   M7
    CutSpcTbl        0      0     0      0   282     0   172     0    21     0     6    0
    EOL              0    365     0    131     0    89     0    32     0     4     0    0
    Metal Spacing   10    214     0    475     0   297     0   230     0   677     0    2
    Recheck         16   2241     0   1262     0   315     0    48     0    51     0    1
    Short            0    967    35   1540    11   329    20    63     3    93     1    5
    eolKeepOut       0   2058     0    263     0   424     0   110     0    66     0    9

The later passes, each with its elapsed time:

==========  ==========  ============
pass        violations  elapsed
==========  ==========  ============
0           12,938      19 min
1           2,526       23 min
2           2,008       8 min
3           326         6 min
4           208         3 min
5           181         3 min
6           185         3 min
7           142         2 min
8           134         2 min
9           113         3 min
10          (running)
==========  ==========  ============

When this record was written the router was in its eleventh pass, with at
most 30 allowed (``DETAILED_ROUTE_END_ITERATION``). That run was cut off
by the end of its session and was made again from the same global route;
it ended with 44 violations after 30 passes, and fill, the final report,
the GDS, the timing ECO and the whole sign-off run followed (runs record of
the top's sign-off).

What is open
------------

- The top's detailed routing, its fill, final report and GDS with the
  banks merged, and then the whole ``signoff run`` at the top, with every
  miss in ``signoff/pending``; then the project's own checks on the routed
  top (flat timing, summed IR drop, scan shift and four-state simulations,
  pass-through stages, clock tree, SLVT), the layout picture and the timing
  excerpts.
- Timing after routing: the repair after global routing is skipped, so the
  routed top's setup and hold come from the tree stage's repair; the last
  misses are for an ECO stage on the routed database, as at the bank.
- The cause inside the global router of the bank scan nets' sideways routes
  was not found; the straight guides stand in for it.
