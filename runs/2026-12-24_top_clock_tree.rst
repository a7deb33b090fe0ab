jre_top clock tree and global route, first full pass
=====================================================

The top's placement of commit 9590834 (+57.1 ps at the slow corner with
ideal clocks, runs record of the third top placement) was taken into the
clock tree on the routed bank's views, and then into global routing. The
clock tree needed three tries. Global routing did not converge.

Clock tree
----------

Each try was run as ``do-4_1_cts`` on the same placed database. The skew is
OpenROAD's ``report_clock_skew`` for clk_core over the top's own registers,
with placement parasitics, and the slacks are those of the post-tree repair
in ``cts_post.tcl`` at the slow corner, with the flow's constraints.

==============================  ===============  ===============  ==================
figure                          macro tree       banks on leaf    trunk, gates on
                                (stock)          buffers          taps of their own
==============================  ===============  ===============  ==================
clk_core latency of the flops   653 to 3,118 ps  249 to 722 ps    205 to 530 ps
skew                            2,464 ps         473 ps           325 ps
setup after repair              not finished     -162 ps          -228.5 ps
hold after repair               not finished     -183 ps (stuck)  +18.8 ps
hold buffers                                     48               10,258
==============================  ===============  ===============  ==================

- The stock tree put the 25 clock gates and the eight bank clock pins on one
  macro tree, an H-tree across a die that the banks cover almost entirely.
  On the placed bank's views the bank clock pin also had 651 fF, because the
  placed bank has no tree of its own. That run was stopped, and the top's
  clock is judged only on the routed bank's views since then.
- With the banks' clock pins on buffers at the register tree's leaf level
  (``cts_pre.tcl``, ``cts_post.tcl``), the tree builder's own H-tree still
  landed its buffers over the banks and legalization moved them into the
  spine at uneven distances.
- ``clock_trunk.tcl`` runs clk_core from the spine centre east and west to
  a tap at the middle of each bank column, with the clock gates on taps of
  their own, and the tree builder builds only below the taps and the gates.
  The latest flops are now the ones behind the eviction merge's clock gates
  (``u_evict_merge1.out_word``), whose gated trees span a long stretch of the
  spine.

The setup misses after the tree are almost all at the ``SE`` pins of scan
flops (2,662 endpoints, worst ``u_evict_merge3.last_grant[2]/SE``). The flow
constraints leave ``scan_en`` free with half a core period of input delay,
so the flow times the scan-enable network at 800 MHz, which sign-off never
asks (``func`` holds ``scan_en`` at 0, ``shift`` runs at 100 MHz). That
budget is a fault of the flow constraints and is open.

Global route
------------

Both the run without the trunk and the trunk run stopped in global routing
with congestion (``GRT-0116``), with about 9,000 overflowed gcells:

::

    M2   1,915   M3   4,056   M4   737   M5   1,939   M6   122   M7   154
    Total 8,923 (run without the trunk; 9,109 with it)

Of the congestion report's 8,772 markers in the trunk run, 8,705 name the
64 bank scan nets (``bank_scan_in``, ``bank_scan_out``), with horizontal
capacity 0 over the north banks between y = 100 and 180 um. These nets run
from their ports on the north and south die edges over the banks on M7 and
now end at port and hold buffers in the spine, not at the bank pins as in
the placed top. Why the global router routes them across the banks is not
found yet. The next run lets global routing go on with the congestion
(``-allow_congestion``) so that the detailed router's tracks decide
(``flow/jre_top/route.mk``).

Global route with the congestion allowed
----------------------------------------

The run of commit 173712a (``flow/jre_top/route.mk``, the trunk's clock
tree copied from the trial) routed globally in 1,473 s with 9,148
overflowed gcells, about the same as before. The flow's repair after it
then failed:

::

    [INFO RSZ-0034] Found 94 slew violations.
    [INFO RSZ-0038] Inserted 108 buffers in 62 nets.
    [ERROR DPL-0036] Detailed placement failed.

The cells that could not be legalized are ``wire*`` buffers that the
repair put on long nets, among them the bank scan nets, at points over the
banks where there are no rows. The bank scan nets are the cause of both
faults: each runs about 77 um on M7 over a bank between its port and its
buffers in the spine. The next run should keep the repair off those nets
(or give them their buffers on the die edge side of the spine) and find
why the global router routes them against zero horizontal capacity. No
detailed route of the top was run.
