jre_bank through placement
==========================

The bank was taken from synthesis through detailed placement with
``make check-floorplan-bank-bad`` (ORFS, four threads, slow and fast
corners, scan swap after floorplan and chain stitch after global placement).
Two runs decided something.

First run (RTL at 16 entries, every bank input budgeted at 850 ps)
------------------------------------------------------------------

Every check of the hooks and the floorplan check passed, but setup missed at
the slow corner after detailed placement::

    start unit -> end unit                   endpoints      worst
    (bank) -> u_buffer                            161    -19.400     (global placement)
    worst slack max -69.8                                            (detailed placement)

All failing paths started at ``ev_ready``. The bank uses it before a register,
to enable the eviction output register of the coalescing buffer, because a
registered ready would offer a line twice. With 850 ps of input delay it had
about 300 ps for a fanout of about 170 enables. Reading the top's merge stage
showed a second fault: its ready to the bank came from the round-robin grant,
which depends on the banks' ``ev_valid``, so the path closed a loop over the
spine (review row I-3).

Second run (commit 5faa32c, clean checkout under make ci)
---------------------------------------------------------

Fix: each merge stage takes a bank's request into an entry of its own and
drives the bank's ready from that entry's empty flag, and the bank's
constraints give ``ev_ready`` 500 ps outside and 750 ps inside.

==================================  ============  ============
figure                              first run     second run
==================================  ============  ============
cells at synthesis                  12,931        12,931
instances after placement           14,346        14,344
scan flops on 8 chains              3,549         3,549 (443 to 444 a chain)
utilization (cells and macros)      50.9 %        51 %
worst setup, slow, ideal clocks     -69.8 ps      +129.0 ps
TNS                                 -1,613 ps     0
worst path                          ev_ready      u_flush.ready to ctl_ready
==================================  ============  ============

The outline is 189.05 x 76.68 um (ratio 2.47), sized from the synthesized
area with scan plus 16 % growth to routing and the seven macros at 52 %.
``signoff run --early`` on the placed database passed lock, placement
(taps), sdc, constrained and exceptions.

Not run: clock tree, routing, hold repair (the hold slack of -10.7 ps is
with ideal clocks and no repair), IR drop, the routed utilization and the
scan shift simulation. The global placer's estimate showed 3.7 % of tiles
overflowed; no global route was run.
