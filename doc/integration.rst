Jura-JRE integration notes
==========================

Jura-JRE is delivered as one hardened top, ``jre_top``, that contains eight
placements of the hardened ``jre_bank`` partition. It sits between the LDPC
cluster to the north and host DMA to the south, takes the flash datapath's
stream on its west edge and writes the mapping table through its AXI4 master
on its east edge. The LDPC cluster's read-data bus crosses it from north to
south on a clock of its own. These notes give what the chip must provide
around the block. The ports, the page format and the registers are given in
the interface specification.

Every figure below names the run that gave it. The views and figures below
come from ``make signoff`` at commit 8488140 (run record of make signoff at
8488140, the top's clock port buffer), in which the RTL carries the
dispatch window count and the pass-through reset mends and the top's clock
trunk starts with a buffer at the ``clk_core`` port. Both levels pass the
signoff command in that run and every own check passes, the clock tree
check included (section Clocks). The only figures
from older runs are those of the hand-off views' extraction and SDC (section
Hand-off views), which name the top's fifth layout pass, built and checked by
one ``make signoff`` at commit a784731 (run record of the top's fifth pass).

Outline and pins
----------------

The top is a rectangle of four bank columns and two bank rows, with a
horizontal spine between the rows and plain channels between and beside the
columns. North banks are placed R0 and south banks MX, so every bank's pin
edge faces the spine.

.. list-table:: Floorplan (``make signoff`` at 8488140)
   :header-rows: 1
   :widths: 30 70

   * - item
     - size or position
   * - die
     - 815.184 x 182.520 um, 148,787 um2
   * - bank outline
     - 189.054 x 76.680 um
   * - west edges of the bank columns
     - x = 11.664, 212.544, 413.424 and 614.304 um
   * - channels
     - 11.664 um along the west edge, 11.826 um between the columns and along
       the east edge
   * - spine
     - y = 77.220 to 105.300 um
   * - middle channel (between columns 1 and 2)
     - x = 401.598 to 413.424 um

Every pin is 0.2 um deep and as wide as its layer's minimum wire.

.. list-table:: Pins by edge (1,123 signal ports)
   :header-rows: 1
   :widths: 10 48 8 34

   * - edge
     - ports
     - pins
     - layer and position
   * - west
     - ``s_axil_``, ``irq``, ``clk_ctl``, ``rst_ctl_n``, ``s_axis_``,
       ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 242
     - M4 at a 0.537 um pitch, the ``s_axis_`` group centred on the spine
   * - east
     - ``m_axi_``
     - 201
     - M4 at a 0.892 um pitch, centred on the spine
   * - north
     - ``ptn_``, ``clk_pt``, ``rst_pt_n``
     - 276
     - M3, M5 and M7 in the middle channel
   * - north
     - ``bank_scan_`` of ``u_bank0`` to ``u_bank3``
     - 64
     - M7, over each bank's own scan pins
   * - south
     - ``pts_``, ``clk_core``, ``rst_core_n``
     - 276
     - M3, M5 and M7 in the middle channel, each pin at the x of its
       north twin
   * - south
     - ``bank_scan_`` of ``u_bank4`` to ``u_bank7``
     - 64
     - M7, over each bank's own scan pins

``clk_core`` (M5) and ``rst_core_n`` (M7) stand at x = 407.5 um in the middle
of the south group, and ``clk_pt`` and ``rst_pt_n`` at the same x on the north
edge. ``clk_ctl`` and ``rst_ctl_n`` are on M4 at the north end of the west
edge, at y = 180.396 and 179.292 um.

The top routes signals on M2 to M7 and has its rails on M1 and M2. Over a
bank only M7 is free to it, because the bank's abstract blocks M1 to M6
(section Bank abstract). M8 and M9 carry power only. The chip should take
the whole outline as used on M1 to M9 and reach the block only at its edge
pins and, from above, at its M9 supply straps.

Power
-----

The block has one supply pair, VDD and VSS, analysed at 0.70 V.

- The supply pins are the top's M9 straps: vertical, 1.6 um wide, over the
  full height, one VDD and one VSS every 10.8 um with the two rails 5.4 um
  apart (75 VDD and 76 VSS straps). The chip connects its bumps or its own
  grid to them.
- Under them the top has horizontal M8 straps of the same size, M7 straps
  0.544 um wide with VDD and VSS alternating every 2.7 um over the whole die
  (banks included), and M1 and M2 rails. M3 to M6 carry no power in the top,
  so the spine keeps those layers for its buses.
- Each bank has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch and its
  supply pins on M6, onto which the top's M7 straps drop. Each SRAM brings
  its supply on M4 bars, which the bank's M5 straps cross.

The top's drop analysis feeds the M9 straps at the bumps that we assume:
each rail's bumps 50 um apart in x and y, the first VDD bump at (25, 25) um
and every VSS bump 25 um east of a VDD bump, each on a 16 um pad. Every M9
strap of the rail that runs under a pad is fed on the pad's centre line and
6 um to either side, which gives 276 feed points on VDD and 288 on VSS
(``make top-power-sources``, which writes them into the top's sign-off
configuration). A chip whose
bump map differs must run the top's drop analysis again with its own points.

The specification's static drop limit of 2.5 % per rail is shared between the
levels, because their drops add: 1.0 % inside a bank and 1.5 % in the top.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 22 10 20 20 28

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - ``jre_bank``
     - 1.0 %
     - 0.69 % (4.82 mV)
     - 0.49 % (3.42 mV)
     - bank sign-off run, ``make signoff`` at 8488140
   * - ``jre_top``
     - 1.5 %
     - 0.72 % (5.07 mV)
     - 0.92 % (6.46 mV)
     - top sign-off run, the same ``make signoff``
   * - bank and top summed
     - 2.5 %
     - 1.41 %
     - 1.41 %
     - ``check-ir-sum`` on those figures

The drops count from the feed points down, so the bumps, the package and any
chip grid above M9 come on top of them. They are taken at the activity of the
testbench's workload run, with each SRAM at the specification's 1.5 mW at one
access per cycle, and are estimates (section Estimates). At the same activity
a bank draws 29.96 mW and the whole top with its banks 252.10 mW (the two
sign-off runs of ``make signoff`` at 8488140).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - clock
     - port
     - period
     - what the chip provides
   * - ``clk_core``
     - south edge, middle channel, M5
     - 1.25 ns
     - the clock of the engine, the spine and all banks
   * - ``clk_ctl``
     - west edge, north end, M4
     - 2.5 ns
     - ``clk_core`` divided by two. Its rising edges must coincide at its port
       with every other rising edge of ``clk_core`` at that clock's port.
   * - ``clk_pt``
     - north edge, middle channel, M5
     - 1.0 ns
     - the LDPC cluster's read-data clock, asynchronous to both others

The sign-off times ``clk_core`` and ``clk_ctl`` as synchronous clocks with a
common waveform origin at their ports, and the paths between them have no
exception. The chip must therefore take both from one divider on ``clk_core``
and match their insertion delays to the two ports, which stand at the middle
of the south edge and at the north end of the west edge. Any skew that it leaves between the ports adds to the clocks' setup
uncertainty (35 ps on ``clk_core``, 60 ps on ``clk_ctl``) and hold uncertainty
(10 ps) on those paths, and the sign-off did not include it. In shift all
three ports run at 100 MHz and are timed together as synchronous clocks, so
the tester drives them from one source with their edges aligned at the ports.

The clock insertion delays inside the block are kept in the one table below.
In this run the project's clock tree check passes at both corners. The
latest ``clk_core`` sink is ``u_bank5``'s latest flop at 499.0 ps at the slow
corner, 1.0 ps inside the specification's 500 ps, and the skew of
``clk_core`` is 66.8 ps (slow) and 48.1 ps (fast) against 125 ps.

.. list-table:: Clock insertion (``check-clock-tree`` and the top's sign-off run in ``make signoff`` at 8488140)
   :header-rows: 1
   :widths: 11 9 24 16 18 22

   * - clock
     - corner
     - top's registers, min / mean / max (ps)
     - bank clock pins (ps)
     - banks' registers and SRAMs, max (ps)
     - port budgets count from (ps)
   * - ``clk_core``
     - slow
     - 432.2 / 453.2 / 476.7
     - 240.8 to 261.0
     - 499.0
     - 419.9
   * - ``clk_core``
     - fast
     - 297.4 / 320.9 / 342.3
     - 185.7 to 206.9
     - 345.6
     - 298.0
   * - ``clk_ctl``
     - slow
     - 450.4 / 465.3 / 478.5
     -
     -
     - 434.8
   * - ``clk_ctl``
     - fast
     - 257.1 / 273.0 / 286.8
     -
     -
     - 255.6
   * - ``clk_pt``
     - slow
     - 160.0 / 168.1 / 179.1
     -
     -
     - 156.3
   * - ``clk_pt``
     - fast
     - 98.9 / 107.3 / 118.5
     -
     -
     - 99.8

The last column is the arrival at the register that the sign-off takes as the
clock's mean, from which every port budget of its clock counts. The chip
balances its own flops at each interface against that arrival, not against
the clock port. Inside the block the ``clk_ctl`` registers lie on average
12.1 ps later (slow) and 47.9 ps earlier (fast) than the top's ``clk_core``
registers.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 34 22

   * - reset
     - clock
     - minimum assertion
     - also the reset of
     - bound from the port (slack, slow)
   * - ``rst_core_n``
     - ``clk_core``
     - 4 cycles, 5.0 ns
     - the stream source (ARESETn of ``s_axis_``) and the DRAM port
       (ARESETn of ``m_axi_``)
     - 1.25 ns (+268.6 ps)
   * - ``rst_ctl_n``
     - ``clk_ctl``
     - 2 cycles, 5.0 ns
     - the AXI4-Lite master (ARESETn of ``s_axil_``)
     - 2.5 ns (+1,935.9 ps)
   * - ``rst_pt_n``
     - ``clk_pt``
     - 2 cycles, 2.0 ns
     - both pass-through neighbours (their link reset)
     - 1.0 ns (+637.2 ps)

The minimum lengths are the interface specification's, and the specification
derives them. Each reset may be asserted alone at any time. The chip must:

- assert each reset asynchronously and release it synchronously to its own
  clock, as the AXI4 peers need,
- hold it for at least its minimum length at every corner,
- drive the same signal to the peers in the table.

The sign-off takes each release as arriving at its port with the clock edge
and bounds the path from the port to every flop by one period of its clock,
with no hold check. For ``rst_pt_n`` that bound also covers the
pass-through's valid and credit stages, which clear on the port itself at
``clk_pt`` edges (section Pass-through), and its slack in the table is the
path to ``u_passthrough.valid_second``. The slacks are from the top's sign-off
run of ``make signoff`` at 8488140. The chip's own delay from its reset source
to the port comes out of the slack in the table. After ``rst_core_n`` each
bank clears its tag array, and firmware waits for STATUS.READY before it
writes START. A control reset alone does not stop a running replay. In test
mode the reset synchronizers are bypassed, so each reset port reaches its
flops directly, and its bound is one shift period.

Pass-through
------------

The LDPC cluster's 256-bit read-data bus, its 16 sideband bits and its valid
enter on ``ptn_`` at the middle of the north edge and leave on ``pts_`` at the
middle of the south edge exactly two ``clk_pt`` cycles later. The credit
returns from ``pts_credit`` to ``ptn_credit`` through two stages of its own. No
logic of the engine touches the bus, and nothing of it crosses to another
clock. ``check-passthrough`` found exactly two ``clk_pt`` flops on every bit in
both directions in ``make signoff`` at 8488140 (274 bits, 548 stage flops).

Each bit runs straight down the middle channel on M3, M5 or M7, about 77 um
from its north pin to the flops and 77 um on to its south pin. Both stages of
each direction sit in a fenced region of the spine where the middle channel
crosses it. With the 500 ps budget outside and 30 ps of setup uncertainty, a
port has 470 ps inside the block, and the two stages have a full cycle
between them inside the fence. The port slacks of the sign-off run are in
section Port budgets.

The neighbours see a pipeline of two cycles each way, so their credit loop
grows by four ``clk_pt`` cycles, and the sender in the LDPC cluster needs
enough credits to cover that. The data and sideband stages are not reset. The
valid and credit stages clear on ``rst_pt_n`` itself at every ``clk_pt`` edge
while it is low, and ``pts_valid`` and ``ptn_credit`` fall as it asserts.
After the release the stages are empty, and a beat or a credit that a
neighbour sends for the first edge passes two cycles later. This relies on
the release being synchronous to ``clk_pt`` (section Resets), so that the
stages and both neighbours leave reset at the same edge.

Scan and modes
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - mode
     - ``test_mode``, ``scan_en``
     - clocks
   * - ``func``
     - 0, 0
     - ``clk_core`` 800 MHz, ``clk_ctl`` 400 MHz, ``clk_pt`` 1 GHz
   * - ``shift``
     - 1, 1
     - all three ports at 100 MHz from one source

In test mode every clock gate is open and the reset synchronizers pass their
ports straight through. Both test inputs are held constant in each
constrained mode, so neither is timed as a switching signal, and the tester
changes them with the clocks stopped or a full shift period before the next
edge. No capture mode is constrained. The functional mode times the capture
paths at 800 MHz with ``test_mode`` low, but not the open clock gates and the
bypassed synchronizers of test mode, so capture should run at the shift
frequency unless the chip's own analysis covers it.

.. list-table:: Scan chains (``scan-sim-bank`` and ``scan-sim-top`` in ``make signoff`` at 8488140)
   :header-rows: 1
   :widths: 14 22 30 34

   * - level
     - ports
     - chains and flops
     - edge
   * - top
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 4 chains of 1,529, 1,529, 1,528 and 1,528 flops, two lock-up latches
       on chain 0
     - west
   * - each bank
     - ``bank_scan_in[8b+7:8b]``, ``bank_scan_out[8b+7:8b]`` for ``u_bankb``
     - 8 chains, five of 444 and three of 443 flops
     - north for banks 0 to 3, south for 4 to 7

That makes 68 chains and 34,506 scan flops. Every ASAP7 scan flop has an
inverted output, so a chain inverts once per flop and its output parity
follows its length. The top's chains change clock only through lock-up
latches. The reset synchronizers and the two synchronizers between
``clk_core`` and ``clk_ctl`` are on no chain. The scan ports have half a
``clk_core`` period outside the block each way, 625 ps in ``func`` and 5 ns
in ``shift``, counted like the other port budgets.

Port budgets
------------

The external budgets are the specification's. Each counts from the arrival
in the last column of the clock insertion table, and each minimum is 0 ps, so
an input may change right after that edge and an output may change right at
it. The slacks are the worst over each group in the top's sign-off run of
``make signoff`` at 8488140, in the functional mode, setup at the slow corner
and hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - ports
     - clock
     - budget outside
     - worst setup slack
     - worst hold slack
   * - ``s_axis_`` inputs
     - ``clk_core``
     - 500 ps
     - +64.5 ps
     - +4.0 ps
   * - ``s_axis_tready``
     - ``clk_core``
     - 500 ps
     - +319.9 ps
     - +135.8 ps
   * - ``m_axi_`` inputs
     - ``clk_core``
     - 550 ps
     - +48.1 ps
     - +14.4 ps
   * - ``m_axi_`` outputs
     - ``clk_core``
     - 625 ps
     - +291.1 ps
     - +41.1 ps
   * - ``s_axil_`` inputs
     - ``clk_ctl``
     - 1,125 ps
     - +895.7 ps
     - +9.6 ps
   * - ``s_axil_`` outputs and ``irq``
     - ``clk_ctl``
     - 1,125 ps
     - +906.7 ps
     - +62.5 ps
   * - ``ptn_`` inputs and ``pts_credit``
     - ``clk_pt``
     - 500 ps
     - +245.1 ps
     - +11.9 ps
   * - ``pts_`` outputs and ``ptn_credit``
     - ``clk_pt``
     - 500 ps
     - +170.8 ps
     - +71.7 ps

The locked limits give no output budget for ``s_axis_tready`` and ``irq``.
The sign-off gives them the budget of their interface, as the table shows.
Timed flat over both levels' netlists and parasitics (``check-flat-timing``
in the same ``make signoff``), the worst setup slack of the block is at a
port, +32.1 ps from ``m_axi_awready`` to the write master's output clock gate
at the slow corner, and no path has less than +3.7 ps of hold at the fast
corner. The chip's timing of ``m_axi_awready`` should allow for the flat
figure, and its hold margin on the ``s_axis_`` bus for the +4.0 ps in the
table.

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

Bank abstract
-------------

The top is built on an abstract of the routed bank: a LEF of its outline,
pins and blockages, and a Liberty view for each corner written from its
extracted parasitics. Every routing layer that the bank uses, M1 to M6, is
blocked over the bank's whole outline of 189.054 x 76.680 um. Its 330 signal
pins lie on M5 along the edge that faces the spine, at a 0.48 um pitch, and
its supply pins are its M6 straps, written as overlapping pieces of 5.4 um so
that the drop analysis takes the current along each strap. The top reaches
the pins through the blockage and routes over the bank on M7 alone. Building
the views fails on an abstract that leaves any strip of M1 to M6 open.

An earlier abstract blocked only the bank's core area and left a ring of
1.08 um open on M1 to M6 inside the outline, where the top's router of the
fifth layout pass shorted a net to a bank's VDD. The tops of make signoff at
83b6ef8, c20e8d4, a06280e and 8488140 are built on the present abstract,
and each ended its ECO with no router violation.

Estimates
---------

The ``fakeram_256x64`` has a single typical Liberty model. The bank's
constraints derate its cell delays by 10 % (0.90 early, 1.10 late) at every
corner. These figures rest on that model and are estimates:

- every setup and hold figure of a path through an SRAM, in the bank's
  sign-off and, through the bank's views, in the top's sign-off and in flat
  timing,
- the SRAM clock lead, which stands in for hold buffers on the SRAM inputs
  (the SRAMs are clocked 82.6 to 110.4 ps ahead of the bank's flops at the
  slow corner and 34.1 to 59.1 ps at the fast corner, and no SRAM input is
  behind a hold buffer), and with it the bank's 730 hold buffers, its
  routed utilization of 51.8 % and its clock insertion of 238.0 ps (all in
  make signoff at 8488140, whose bank is that of a06280e, kept by content).

The SRAM power is the specification's 1.5 mW per SRAM at one access per
cycle, so these rest on it and are estimates as well:

- the bank's 29.96 mW and the top's 252.10 mW at the workload (``make
  signoff`` at 8488140),
- every static drop in section Power, at both levels and summed.

With a characterized memory the bank's timing at every corner, its hold
repair and views, the top's timing, flat timing and clock tree check, and the
power and drop of both levels with the summed drop must be run again.

Hand-off views
--------------

The project's Makefile writes these views under ``build/``. None is kept in
the repository.

=======  =========================  ==================================================
view     levels                     notes
=======  =========================  ==================================================
GDS      ``jre_bank``, ``jre_top``  the top's with the eight banks merged
LEF      ``jre_bank``, ``jre_top``  abstract with signal pins, supply pins and obstructions
                                    over the whole outline
Liberty  ``jre_bank``, ``jre_top``  one file per corner, slow, typical and fast
netlist  ``jre_bank``, ``jre_top``  Verilog of the final layout
SPEF     ``jre_bank``, ``jre_top``  one file per corner
SDC      ``jre_bank``, ``jre_top``  one file per mode, ``func`` and ``shift``
=======  =========================  ==================================================

Each bank's GDS references ``fakeram_256x64`` seven times without defining
it, because the kit has the memory as LEF only. The memory's own layout
must be merged at chip level.

The ``fakeram_256x64`` has a single typical Liberty model and no corners. Every
timing figure on a path through an SRAM, including the hold repair on its
inputs, rests on that model at every corner and is an estimate. The static IR
drop figures rest on the specification's assumed SRAM power and are estimates
as well.

Building the views
~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views to ``build/handoff`` and reads them back
(``make handoff-check``). They come from the routed ECO databases of both
levels, which are signed off in Release 2.0 (``make signoff`` at 8488140,
views written at 2cc48bd). ``MANIFEST.txt`` names those databases with their SHA-256, the commit
and the files that differed from it, each level's last sign-off verdict with
whether that run judged the same database, and the size and SHA-256 of every
view. ``HANDOFF_BANK_RESULTS`` and ``HANDOFF_TOP_RESULTS``, or the variables
of single files such as ``HANDOFF_TOP_GDS``, point the target at other
databases, and ``HANDOFF_BANK_VIEWS`` at another folder for the bank's LEF
and Liberty.

===========================================  ==============================================================
file                                         written from
===========================================  ==============================================================
``jre_bank.lef``, ``jre_bank_CORNER.lib``    the top flow's rule for the bank views (``TOP_BANK=routed``),
                                             one session per corner
``jre_top.lef``, ``jre_top_CORNER.lib``      the top's ECO database (``scripts/handoff/top_views.tcl``), one
                                             session per corner with that corner's kit Liberty, the bank's
                                             view of it and the final extraction
``jre_bank.gds``, ``jre_top.gds``            the ECO stage's final GDS, the top's with the eight banks merged
``jre_bank.v``, ``jre_top.v``                the ECO stage's final netlist, without fill, taps and decaps
``LEVEL_CORNER.spef``                        the ECO stage's final extraction
``LEVEL_MODE.sdc``                           ``constraints/``, read on the routed database and written back
                                             resolved (``scripts/handoff/write_sdc.tcl``)
===========================================  ==============================================================

CORNER is ``slow``, ``typical`` or ``fast``, and MODE ``func`` or ``shift``.

Notes for the integrator:

- The kit has one set of extraction rules, so the three SPEF files of a level
  hold one extraction. On the fifth pass it matched sign-off's own
  extraction of the same databases except for the date line.
- The project's SDC take each port budget from the sign-off helper, which
  names a register clock pin near the mean clock arrival as the reference.
  The hand-off SDC is read with all three corners loaded and written back by
  ``write_sdc``, so each budget refers to one fixed pin (``-reference_pin``)
  and needs no sign-off installation. Sign-off picks the pin for each corner
  alone, and on the fifth pass ours lay within 1 ps of the mean at every
  corner. Times are in ps and loads in fF (``set_units``).
- OpenSTA drops the CLK to GCLK arc of the kit's clock gates once SE is held
  at 1, which ``test_mode`` does in ``shift``. On the kit's own Liberty the
  shift SDC then leaves 2,592 endpoints of the bank and 6,186 of the top
  without a clock. Every hand-off session therefore reads a copy of the kit's
  sequential Liberty without the ``when`` condition of that arc
  (``scripts/handoff/kit_liberty.py``), as sign-off does, and the
  integrator's timer needs the same.
- In both GDS files ``fakeram_256x64`` is placed but not defined, because
  the kit has its LEF only and the flow's merge lets that one cell through
  (``GDS_ALLOW_EMPTY``). No other cell is empty or undefined.
- The Liberty views of both levels list ``VDD`` and ``VSS`` as input pins
  without timing, as ``write_timing_model`` writes them.
- Each level's Liberty views are written from its functional SDC without
  the driving cell of its inputs, with the clock tree's insertion inside
  every arc. They model the ``func`` mode only. The top's views take the
  banks from the bank's views, so every arc through a bank rests on the
  SRAM's typical model and is an estimate.
- The top's LEF blocks M1 to M9 over its whole outline, as section Outline
  and pins asks of the chip. Its signal pins are the edge pins of that
  section, and its supply pins the M9 straps of section Power.

The read-back runs every step and fails at the end if any failed.

================  ========  ==================================================================
step              tool      fails on
================  ========  ==================================================================
files             shell     a view that is missing or empty
manifest          Python    a file added, missing or changed since the manifest was written
LEF, netlists     OpenROAD  a LEF that is cut short or warns, supply pins other than ``VDD``
                            and ``VSS``, a netlist that warns while it links, LEF pins other
                            than the level's netlist ports, other than 7 SRAMs in the bank or
                            8 banks in the top, an open bank pin
top abstract      Python    any part of the top's outline that its LEF leaves open on one of
                            M1 to M9 (``scripts/check_abstract.py``)
Liberty, SPEF     sta       bank or top pins other than their LEF's, a link that warns at any
                            corner, a SPEF that warns or leaves a loaded driver unannotated
SDC               sta       any warning while reading (a name that matches nothing), any line
                            of ``check_setup``, unconstrained endpoints included
Liberty corners   Python    in either level's views, an operating point other than the kit
                            corner's, clock-to-output times not ordered fast, typical, slow
GDS               KLayout   an unreadable file, another top cell, a bank outline other than
                            the LEF's size, SRAM or bank counts, an empty or undefined cell
                            other than ``fakeram_256x64``, a bank in the top other than the
                            bank's own GDS
================  ========  ==================================================================

``make handoff-bad`` reads back a copy with the bank's LEF cut short, an
empty bank GDS, a func SDC of the top that names a missing port, no fast
SPEF of the top, a top LEF without the pin ``VSS`` and with M8 open along
its west edge, and the top's slow Liberty in place of its fast one, and must
fail on each. ``make check-withdrawn`` also reads
``build/handoff`` once it exists, its Liberty, SPEF and SDC with
``scripts/handoff/withdrawn_views.py``.
