jre_top, third layout pass: routed on the 28 um spine, and its sign-off run
===========================================================================

We ran ``make signoff`` once end to end on the committed flow with the
28 um spine (commit e2efbe8), from 03:49 to 07:34. The bank's stages were
current, so its part only merged its GDS again and ran its whole
``signoff run``. The top went from its global route through detailed
routing, fill, the final report and the ECO stage to GDS, then through its
whole ``signoff run`` and the own checks. The testbench changes of the
mutant tests record and a fix of two runs tables (commits e5b2faf and
e26b69f) landed while the top was being routed, so the top's sign-off run
used that testbench and the bank's run inside ``make signoff`` the earlier
one. ``make signoff-bank`` on commit e26b69f then gave
``SIGNOFF PASS jre_bank: 27 passed`` again, with the same figures.

Detailed routing
----------------

The router ran its 30 passes on twelve threads in 1 h 44 min (peak
memory 35.3 GB). Its tallies (``Number of violations`` after each pass)::

    pass   0      1     2     3    4   5   6   7  8  9  10  11 to 29
           12922  2536  2115  185  60  29  29  8  5  4  4   2

The two left are M3 spacing between scan enable nets of the eviction merge
stages and VSS::

    violation type: Metal Spacing
        srcs: net:VSS net:net8961
        bbox = (568.5120, 104.1890) - (568.5300, 104.2030) on Layer M3
    violation type: Metal Spacing
        srcs: net:VSS net:net8971
        bbox = (746.4600, 87.9890) - (746.4780, 88.0030) on Layer M3

Neither lies at the pass-through fence, where the first routed top kept its
44. The ECO stage found setup met and nothing to swap::

    jre eco: slacks before
    worst slack max 22.1
    worst slack min -32.4
    jre eco: 0 cells swapped to another threshold voltage, each with the same outline and pins

Sign-off run of the top
-----------------------

``make signoff-top`` on the ECO database and GDS, in the order the checks
ended::

    OPEN  electrical   7 of 13 items passed, 338 s
    OPEN  slack        32 of 36 items passed, 341 s
    PASS  power        5 of 5 items passed, 650 s
    FAIL  lvs          7 of 8 items passed, 734 s
    OPEN  clocks       20 of 22 items passed, 766 s
    OPEN  routing      5 of 6 items passed, 1396 s
    FAIL  ir           2 of 3 items passed, 1468 s
    PASS  gatesim      22 of 22 items passed, 1506 s
    PASS  mutants      2 of 2 items passed, 2310 s
    FAIL  drc          3 of 4 items passed, 3925 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL jre_top (not signed off): 21 passed; failed: ir, drc, lvs, levels; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The other 21 checks passed. The failures of
``lvs``, ``ir`` and ``drc`` were each the same item::

    fail pending/*: nothing fails under the pending row jre_top:lvs: remove the row

so the layout now passes all three: the trace finds no short (the first
routed top had six), and DRC found nothing outside the 18 rules that stock
blocks break too, on the 312 windows that the deck drew of 1,558. The rows
are removed.

``levels`` failed, and ``power`` counted no bank, because of our own
ordering. The second bank run above started at 05:37 and emptied the
bank's sign-off folder, so when the top's run began at 05:50 no bank
report was there (``fail jre_bank: no run of its own has judged this
GDS``), and the power note read ``the power of jre_bank is only what
Liberty and power.macro_mw state``. The top's power of that run, 12.52 mW,
and its drop are therefore without the banks. Once the bank's run had
ended, ``signoff run signoff/jre_top.toml --only power,ir,levels`` gave::

    PASS  power        5 of 5 items passed, 254 s
            note: each jre_bank counts with the 30.29 mW of its own run
    FAIL  ir           2 of 3 items passed, 773 s
            fail pending/*: nothing fails under the pending row jre_top:ir: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=254.85

with a static drop of 0.76 % on VDD and 0.80 % on VSS. The first routed top
had 4.99 % and 2.18 %: the second layout pass's grid changes (no cells on
the spine's two edge rows against the banks, and the bank's supply pins in
short pieces in its abstract) are in this flow, and the drop is now within
the 1.5 % of the specification.

With the pending rows rewritten (commit fef323f) and the bank's report in
place, ``make signoff-top`` was run whole again on the same database, in
54 min::

    OPEN  slack        32 of 36 items passed, 434 s
    PASS  power        5 of 5 items passed, 645 s
    PASS  lvs          7 of 7 items passed, 819 s
    PASS  ir           2 of 2 items passed, 980 s
    PASS  drc          3 of 3 items passed, 3266 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN jre_top (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (runs/signoff.csv) are those above: setup +27.0 ps, hold
-34.6 ps, power 254.85 mW, drop 0.76 % and 0.80 %.

What is still missed
--------------------

- Hold at the fast corner, -34.6 ps on 69 endpoints. The worst paths run
  from u_csr's clk_ctl registers to its clk_core registers
  (``table_base`` to ``cfg_table_base``), where clk_ctl arrives at 244 ps
  and clk_core at 378 ps. The flow balanced clk_ctl's mean with clk_core's
  at the slow corner (+2.9 ps) with a chain of BUFx2, whose delay falls
  with the corner more than the clk_core trunk's long wires do. Others
  are scan links from u_evict_merge3 to u_evict_merge2 (-24.2 ps) and from
  a lock-up latch into u_ingress (-21.8 ps). At the typical corner, which
  the flow does not time, two of those scan links miss by 7.7 ps.
- Clock slew at the typical corner, 141.4 ps against 60 ps on 21 clock
  pins, all on one 114 um branch of column 2's tree that a single BUFx24
  drives.
- Slew on scan enable nets of up to 44 flops in the eviction merge stages,
  0.359 ns against 0.32 ns on 39 pins at the slow corner. Repair sized
  them on placement's wire estimate, and the routes came out longer.
- The two routing violations above.

All four share one cause in the flow: the repair after global routing is
skipped (``SKIP_INCREMENTAL_REPAIR``), which was set when global routing
still overflowed at the fence, so hold and slew were last repaired on
placement's estimate. With the 28 um spine global routing has no overflow,
and that reason is gone.

Flow changes for the next pass
------------------------------

The fixes went into a copy of the checkout and were judged at global
routing, on three threads, from the committed synthesis:

- the repair after global routing runs again (``SKIP_INCREMENTAL_REPAIR``
  = 0), and ``grt_layers.tcl`` leaves the incremental passes to the flow's
  router when it does;
- the flow's corners are slow, fast and typical, with the bank's typical
  view;
- 60 ps more hold uncertainty from clk_ctl to clk_core in the flow's
  constraints only (sign-off keeps 10 ps);
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 %, and
  ``-distance_between_buffers 50`` for the tree builder.

With the first four but the repair still skipped, the clock tree stage
gave setup +12.0 ps and hold +19.8 ps with 9,905 hold buffers (9,295 in the
routed pass), and global routing had no overflow. With the repair after
global routing, that stage found on global routing's parasitics::

    [INFO RSZ-0034] Found 25 slew violations.
    [INFO RSZ-0038] Inserted 23 buffers in 20 nets.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0046] Found 1024 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 165 hold buffers.

It ended with setup +3.5 ps (from -21.5 ps, by four resizes) and hold
+20.0 ps at the margin, no overflow after its incremental passes, in
17.5 min. These changes are committed as the next pass's flow. Its
detailed routing, clock tree slew and sign-off have not been run, so none
of the figures above come from it.

Own checks
----------

==============================  =======  =====================================================
check                           result   figure
==============================  =======  =====================================================
scan-sim-bank, scan-sim-top     pass     8 and 68 chains, no pattern bit wrong
four-state                      pass     bank and top, no control output unknown after reset
check-slvt                      pass     bank 3.4 %, top 2.2 % (at most 28 %)
check-passthrough               pass     2 clk_pt flops on every bit in both directions
check-withdrawn                 pass     162 files, none with fakeram_256x128
check-ir-sum                    pass     1.48 % VDD, 1.47 % VSS (at most 2.5 %), on the
                                         ``--only power,ir`` run; 1.29 % on the whole run,
                                         which had no bank current
check-clock-tree                fail     top clk_core insertion 675.4 ps (500), skew 192.7 ps
                                         slow and 150.2 ps fast (125); bank as before
check-bank-utilization          fail     56.2 % against 52 % (DR-16), as before
check-flat-timing               fail     func setup -3.8 ps slow (s_axis_tlast to
                                         u_ingress.snap_page), hold -34.6 ps fast
==============================  =======  =====================================================

Every bad case failed as it should (``own-checks-bad``, ``scan-sim-bad``,
``four-state-bad``).

Before and after
----------------

==================================  ======================  ======================
figure                              first routed top        this pass
                                    (7adb84e)
==================================  ======================  ======================
router violations                   44                      2
traced shorts (lvs)                 6                       0
static drop, VDD / VSS              4.99 % / 2.18 %         0.76 % / 0.80 %
setup, worst of modes and corners   +22.1 ps                +27.0 ps
hold, worst                         -37.0 ps on 174         -34.6 ps on 69
top clk_core insertion, slow        794.0 ps                675.4 ps
top clk_core skew, slow             475.1 ps                192.7 ps
clk_core port registers off mean    34 of 411               0 of 410
top power at the workload           254.89 mW               254.85 mW
die                                 815.18 x 180.60 um      815.18 x 182.52 um
==================================  ======================  ======================
