Jura-JRE integration notes
==========================

Jura-JRE is delivered as one hardened top, ``jre_top``, that contains eight
placements of the hardened ``jre_bank`` partition. It sits between the LDPC
cluster to the north and host DMA to the south, takes the flash datapath's
stream on its west edge and writes the mapping table through its AXI4 master
on the east edge. These notes cover what the chip must provide around it. The
ports, the page format and the registers are given in the interface
specification, and the floorplan and timing budgets in the specification.

Clocks
------

============  ==================================================================
clock         what the chip provides
============  ==================================================================
``clk_core``  the core clock of the engine and all banks
``clk_ctl``   the control clock, divided by two from ``clk_core``
``clk_pt``    the LDPC cluster's read-data clock, asynchronous to both others
============  ==================================================================

``clk_core`` and ``clk_ctl`` are timed together as synchronous clocks, so
``clk_ctl`` must come from a divider on ``clk_core`` and reach its port with
its rising edges aligned to every other rising edge of ``clk_core`` at its
port. The insertion delays from the divider to the two ports must be matched,
and any remaining skew counts against the control clock's setup uncertainty.
``clk_core`` enters at the middle of the south edge and ``clk_pt`` at the
middle of the north edge, beside the pass-through pins.

Resets
------

Each of ``rst_core_n``, ``rst_ctl_n`` and ``rst_pt_n`` may be asserted alone
at any time. The chip must:

- assert each reset asynchronously and release it synchronously to its own
  clock,
- hold it for at least the minimum length in the interface specification,
  section Clocks and resets, at every corner,
- drive the same signal to the peers that the interface specification names
  (the stream source and the DRAM port for ``rst_core_n``, the AXI4-Lite
  master for ``rst_ctl_n``, both pass-through neighbours for ``rst_pt_n``).

After ``rst_core_n`` the banks clear their tag arrays, and firmware must wait
for STATUS.READY before it writes START. A control reset alone does not stop a
running replay. In test mode the reset ports reach the flops directly, because
the reset synchronizers are bypassed.

AXI4 write master
-----------------

Every write is a single 16-byte beat. The burst and attribute signals are not
ports, and the interconnect must tie them as follows.

=========  ========  ====================================================
signal     value     meaning
=========  ========  ====================================================
AWLEN      8'h00     one beat
AWSIZE     3'b100    16 bytes, the full data width
AWBURST    2'b01     INCR
AWLOCK     1'b0      normal access
AWCACHE    system    normal memory, as the chip's DRAM map requires
AWPROT     system    as the chip's security map requires for the table
AWQOS      4'h0      unless the chip gives the replay a priority
=========  ========  ====================================================

The block uses IDs 0 to 7 for ``u_bank0`` to ``u_bank7`` and ID 8 for the
snapshot writer, and never issues IDs 9 to 15. The interconnect must carry all
four ID bits, return BID unchanged and complete writes of one ID in issue
order. The block relies on one more property of the slave. Once a write's
response has been given, a later write to the same address from any ID must
land after it, because journal writes wait for the snapshot's responses and
carry other IDs.

The table region starts at TABLE_BASE. It must cover four bytes for every LPN
that the journal can name, and the snapshot pages that SNAP_PAGES counts.
Addresses wrap at 40 bits.

Pass-through
------------

The LDPC cluster's 256-bit read-data bus, its 16 sideband bits and its valid
enter on ``ptn_`` at the middle of the north edge and leave on ``pts_`` at the
middle of the south edge, two ``clk_pt`` cycles later. The credit return runs
the other way with the same two stages. No logic of the engine touches the bus.
The neighbours' credit loop therefore grows by four ``clk_pt`` cycles, and the
sender in the LDPC cluster needs enough credits to cover that.

Scan and modes
--------------

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are tied
low. In ``shift`` both are high and all three clock ports run at 100 MHz. Only
these two modes are constrained, and capture uses the functional timing.

=====  =====================================================  ========================================
level  ports                                                  edge
=====  =====================================================  ========================================
top    ``scan_in[3:0]``, ``scan_out[3:0]``                    west
bank   ``bank_scan_in[8b+7:8b]``, ``bank_scan_out[8b+7:8b]``  north for banks 0 to 3, south for 4 to 7
=====  =====================================================  ========================================

Each bank has eight chains and the top four. Every ASAP7 scan flop has an
inverted output, so a chain inverts once per flop. The chain lengths come from
the scan shift simulation of the final netlists. The top's chains change clock
only through lock-up latches. The reset synchronizers and the other
synchronizers are not on any chain.

Hand-off views
--------------

The project's Makefile writes these views under ``build/``. None is kept in
the repository.

=======  =========================  =========================================
view     levels                     notes
=======  =========================  =========================================
GDS      ``jre_bank``, ``jre_top``  SRAMs are empty cells of their outline
LEF      ``jre_bank``, ``jre_top``  abstracts with pins and obstructions
Liberty  ``jre_bank``, ``jre_top``  one file per corner, slow and fast
netlist  ``jre_bank``, ``jre_top``  Verilog of the final layout
SPEF     ``jre_bank``, ``jre_top``  one file per corner
SDC      ``jre_bank``, ``jre_top``  one file per mode, ``func`` and ``shift``
=======  =========================  =========================================

The GDS leaves each ``fakeram_256x64`` as an empty cell of its outline, and
the memory's own layout must be merged at chip level.

The ``fakeram_256x64`` has a single typical Liberty model and no corners. Every
timing figure on a path through an SRAM, including the hold repair on its
inputs, rests on that model at every corner and is an estimate. The static IR
drop figures rest on the specification's assumed SRAM power and are estimates
as well.
