Make signoff on a clean checkout with the dispatch and pass-through mends
=========================================================================

Two faults of the frozen RTL were mended in one new run of both levels:

- The dispatcher allowed ``tready`` only while every bank had six slot
  credits, whatever the three beats in flight could carry. A bank that holds
  508 (507) records of the open page has 4 (5) credits, which come back only
  with that page's verdict, so a pause of the source before the trailer, or a
  stall inside the page, held the trailer back for good. The window now
  counts two slots for a beat at a payload position and none for a header or
  a trailer (dbc4a6d). The boundary count stays at one entry a beat, because
  any beat can end a page and an entry comes back with its own page's
  verdict.
- The pass-through's valid and credit stages cleared on the synchronizer's
  output, which rises two ``clk_pt`` edges after the port's release, so what
  a neighbour sent at the first two edges after its own release was lost.
  They now clear on ``rst_pt_n`` at ``clk_pt`` edges, and the outputs stay
  gated by the synchronizer (dbc4a6d, 1274295 for the crossing entry).

The testbench run ``hot_page`` and the pass-through checks (the top-level
checker and the unit bench) fail on the RTL before the mends and pass after
them (ca96c26, 6ba417a).

The run
-------

``make signoff`` was started at 11:48 UTC on a fresh clone of b25774f with
``build`` a link to an empty folder under /var/cache and the environment cut
down to what CI passes (``env -i`` with PATH, an empty HOME, FLOW_HOME,
PDK_ROOT and PYTHON_EXE). The bank's stages read none of the files that the
mends change. The clone was moved to ca96c26 at 12:50, but the top's
synthesis had begun at 12:43 on the old RTL, so the make was stopped at
13:02, in the top's global route, and started again on ca96c26. Every bank
stage was kept by content, and the bank's sign-off run and the whole top ran
again. At 14:00 the clone was moved to 98ca6c1 (the own checks' floorplan
check of the final top and the top's hand-off views), which no layout stage
reads.

The top's sign-off run then failed on two open nets and one slew (below), so
the make was stopped at 15:05 in its own checks and started a third time on
a06280e, which changes only the top's ECO scripts. The bank and every stage
of the top up to its routed database were kept, and the bank's sign-off run,
the top's ECO, the top's sign-off run and the own checks ran again. The
figures below are from that last pass, at a06280e, except where a table says
otherwise.

The top on the old RTL, before it was stopped, gives a comparison at the
first stages:

===========================  =======================  =======================
top                          b25774f (stopped)        ca96c26 and a06280e
===========================  =======================  =======================
placement, setup             +29.2 ps                 -78.3 ps, TNS -223 ps
tree stage, setup / hold     +3.2 / +9.9 ps           -0.2 / +9.9 ps
tree stage hold buffers      not read                 2,809
global route                 stopped                  +0.3 ps after 2 swaps,
                                                      454 hold buffers, no
                                                      overflow (M4 35.4 %)
===========================  =======================  =======================

At placement the worst path runs from ``u_evict_merge0.south_held`` across
the die to ``u_replay_ctrl.phase[1]`` through five placement buffers and an
AND tree of every unit's idle flag (1,270 ps against 1,192). It does not
touch the dispatcher. The tree stage's repair takes it to -0.2 ps and global
route's to +0.3 ps.

The detailed router took 52 min 47 s on twelve threads at a 20.0 GB peak
(1 h 44 min and 41.5 GB at 358c3d0). Its violations by pass were 11,618,
2,186, 1,830, 107, 30, 15, 14, 14, then 2 for eight passes, and 0.

Top ECO: two open nets and a slew
---------------------------------

The first sign-off run of the top (ca96c26) failed routing, lvs, parasitics,
electrical and slack::

    fail opens: 2 of 28397 signal nets open: _05640_ (hold9711/A on M1 at 327.861 91.125 um does not reach _21196_/B2), _05667_ (...)
    fail slew/func/SS: 1 pins over; worst place8323/Y 0.3386 ns (at most 0.32)
    fail hold/func/FF: -9.3e-05 ns (at least 0), u_evict_merge0.out_word[17]$_DFF_P_/QN to u_evict_merge0.skid_word[28]$_DFF_P_/SI

- Both open nets had their wires in the routed database and none in the
  hold round's output, though their pins had not changed. The resizer drops
  the wire of a net that it edits, and these two kept their old pins, so the
  round held them as unchanged and never routed them. The hold miss lay on
  one of them (no parasitics). The round now routes every net that had a
  wire before the repair and has none after it. At a06280e that was 15 nets,
  13 of which had changed pins anyway, and the router ended clean after
  routing 28 nets.
- ``place8323`` is a BUFx2 (LVT) that drives ``u_bank2``'s ``dsp_valid[1]``
  137 um away. The flow repairs slew last after global routing, and its own
  extraction read the same 338.6 ps as sign-off. The timing ECO now swaps the
  driver of each pin over the Liberty's limit to the next faster threshold
  voltage. At a06280e it took ``place8323`` to BUFx2_ASAP7_75t_SL and left no
  slew over its limit.

The ECO added 13 hold buffers and made 311 swaps for hold and 1 for slew
(307 cells changed). Its own reading after the swaps was setup +9.2 ps and
hold +7.0 ps.

Figures
-------

======================================  ====================================
check                                   make signoff at a06280e
======================================  ====================================
signoff, jre_bank                       PASS, 27 passed (setup +129.6 ps,
                                        hold +7.2 ps, 29.96 mW, IR 0.69 %,
                                        14,522 cells), identical to 358c3d0
signoff --release, jre_bank             PASS, 29 passed (lock compared)
signoff, jre_top                        PASS, 28 passed (setup +43.5 ps,
                                        hold +4.4 ps, IR 0.91 %, 26,858
                                        cells, 0 router violations, 0 DRC)
signoff --release, jre_top              PASS, 30 passed (lock compared,
                                        after the record was committed)
gate-level bench, final netlists        latency 7 cycles, sequential 1980,
                                        random 793 records per kcycle
scan shift                              68 chains (bank 8 x 443 to 444, top
                                        4 x 1,528 to 1,529)
floorplan of the final top              55 of 55 items
clock tree, bank                        238.0 ps insertion, 35.7 ps skew
                                        (slow)
clock tree, top                         FAIL at slow: 520.9 ps at
                                        ``u_evict_merge0.out_word[97]``,
                                        banks' flops up to 503.8 ps, skew
                                        85.4 ps; fast 368.2 ps, 75.3 ps
SLVT share                              bank 5.1 %, top 3.0 %
IR summed per rail                      VDD 1.41 %, VSS 1.40 %
flat timing, slow corner                setup +34.5 ps, hold +24.0 ps
spoiled cases of the own checks         each fails as it should
make handoff                            every view read back, the top's
                                        LEF (M1 to M9 blocked, 1,123 pins)
                                        and Liberty at three corners
                                        included, 7 min
======================================  ====================================

The top's clock pins of the banks came at 244.2 to 265.8 ps at the slow
corner (235.4 to 257.0 ps on the routed top of 358c3d0 before its ECO) and
its registers at 435.5 to 520.9 ps (417.7 to 473.3 ps). The placement moved
with the new netlist, and the latest register is now a top register of
``u_evict_merge0``, not a bank's flop. This stays open in the pending list.

The top's mutant check in this run left survivor 16 (``u_bank5.dsp_mark_q``
inverted) besides 18, 20 and 95. The mended pass-through checker draws from
the runs' random generator, so the runs' stimulus changed and no measured
page of the ``latency`` run began in bank 5. After the run the ``latency``
run was given pages that start in every bank and an exact 7 cycles where a
commit meets no collision (23629ab). With the mutant it reads 879 cycles and
fails, and the mutant check on that testbench, run alone, catches 16 and
leaves 18, 20 and 95. The sign-off runs above used the testbench before that
change.

Not run or not read: the top's clock tree check was not run by hand on the
routed top before its ECO in this run. The design review has no row of its
own for the dispatch fault.
