jre_bank to GDS and its first whole sign-off
============================================

The bank was taken from placement through the clock tree, global and
detailed routing, fill and GDS with ``make bank-gds`` (flow of commit
9590834, four threads), then through the port-buffer ECO (``make
bank-eco``), and ``signoff run`` was made whole on it.

Clock tree
----------

The tree builder put the seven SRAMs on a macro tree of their own. The
hooks take their clock pins off the tree before it is built and hang each
on a buffer of its own afterwards. Three placements of that buffer were
tried, judged by ``report_clock_latency`` in ``cts_post.tcl`` (slow corner,
placement parasitics):

================================  ==============  =================  ===================
figure                            on the nearest  own buffer at the  own buffer beside
                                  leaf net        SRAM pin           the leaf driver
================================  ==============  =================  ===================
SRAM clock, latest                413 ps          290 to 311 ps      310 ps
flops                             101 to 248 ps   101 to 248 ps      125 to 248 ps
hold after repair                 stopped at the  -1.8 ps, buffer    +16.2 ps
                                  buffer limit    limit reached
hold buffers                      2,991           5,987              7,455
================================  ==============  =================  ===================

In the first try four SRAMs shared one leaf net and its driver. An early
version of the leaf search also walked through clock gates and hung two
SRAMs behind a coalescing entry's gate, which would have stopped their
clock; the search now ends at a clock gate. The SRAMs still arrive up to
about 55 ps after the flops of their bank (the project's clock tree check),
and the fakeram inputs need about 50 ps of hold at every corner, so the
hold repair added 7,455 buffers (+7.5 % of cell area). ``-balance_levels``
did not bring the gated and free branches of the coalescing buffer
together.

Routing
-------

Global routing had no overflow. Repair after it added 443 hold buffers and
left setup at +103.6 ps. Detailed routing took 69 minutes at four threads
(5,850, 656, 423, 8 and 0 violations after the first five iterations). The
flow's own drop analysis read 6.38 mV worst on VDD.

Sign-off, first whole run
-------------------------

``make signoff-bank`` on the routed bank before the ECO:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_reset_sync.stage_second_n (clk_core)
    ERROR record       runs/signoff.csv has no row for jre_bank
    SIGNOFF FAIL jre_bank (not signed off): 25 passed; failed: crossings, electrical, record

Every other check passed, with these figures: setup slack +110.4 ps, hold
+12.2 ps, 15,597 timed endpoints, power 30.29 mW, cell area 2,905.6 um2,
signal wire 136,870 um. Drc, lvs (metal traced to the cell pins, as the
kit has no LVS deck), equiv, gatesim, power, ir and mutants passed.

Fixes:

- The scan stitch connects each chain's last flop straight to its
  ``scan_out`` port, and that flop also feeds logic. ``eco_port_buffers.tcl``
  is a scripted stage on the routed database: each output port whose driver
  also feeds logic gets a BUFx2 beside the driver, the fillers and decaps
  go, only the new cells are legalized, the changed nets lose their wires,
  and global and detailed routing run incrementally. ORFS then writes the
  final report and GDS of the results variant ``eco``. The first ECO left
  the old net on ``scan_out[2]`` and ``scan_out[7]`` under the port's name,
  which the netlist read as a loop through the buffer. The script now
  renames that net. The ECO database of this run got the rename in a
  second pass on its fill database, with the same code.
- The bank's reset synchronizer is listed as a ``reset`` crossing in
  ``func`` mode.
- ``make signoff-bank`` records its figures (``--record``) in
  ``runs/signoff.csv``.
