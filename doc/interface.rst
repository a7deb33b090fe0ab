Jura-JRE interface
==================

This note gives everything that is seen at the ports of ``jre_top`` and of the
``jre_bank`` partition: signals, protocols, the page format, the registers and
the outcome wherever two requests can meet on one address or resource. The
testbench is written from this note and the specification alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 1.25 ns. Engine, spine and all banks.
   * - ``clk_ctl``
     - in
     - control clock, 2.5 ns, divided from ``clk_core`` outside the block.
       Its rising edges coincide with every other rising edge of ``clk_core``.
   * - ``clk_pt``
     - in
     - pass-through clock, 1.0 ns, asynchronous to both others.
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous assertion. Also ARESETn of the
       ``s_axis_`` and ``m_axi_`` interfaces.
   * - ``rst_ctl_n``
     - in
     - control reset, active low. Also ARESETn of ``s_axil_``.
   * - ``rst_pt_n``
     - in
     - pass-through reset, active low. Also the link reset of both
       pass-through neighbours.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
   * - ``rst_ctl_n``
     - 2 ``clk_ctl`` cycles
   * - ``rst_pt_n``
     - 2 ``clk_pt`` cycles

The specification derives these lengths.

Behaviour of each reset alone:

- ``rst_core_n`` aborts any replay. ``s_axis_tready``, ``m_axi_awvalid``,
  ``m_axi_wvalid`` and ``m_axi_bready`` are low from the moment the reset is
  asserted until the core has left reset, three ``clk_core`` edges after the
  release (at the release in test mode). Write responses to writes issued
  before the reset are never expected, because the DRAM controller is reset
  with the same signal. Writes issued before the reset may or may not have
  reached the table, and no write falls outside the lines of the pages
  sent. After release each bank clears its tag array (about 260 cycles)
  and the engine is idle with STATUS.STATE = IDLE. The register view on
  ``clk_ctl`` keeps TABLE_BASE, SNAP_PAGES and CTRL.IRQ_EN.
  STATUS.END_REASON, LAST_SEQ, WRITE_ERRORS and the counters read zero,
  except CNT_CYCLES, which counts from the release.
  The AXI4-Lite readies (``s_axil_awready``, ``wready``, ``arready``) fall
  at the first ``clk_ctl`` edge that samples the reset through the control
  side's two-stage synchronizer and stay low until that synchronizer sees
  the release. IRQ.DONE is cleared, and ``irq`` falls, one ``clk_ctl``
  edge after the readies, because the DONE it reported belongs to the
  aborted replay. A transfer accepted before the readies fall completes
  with OKAY: a write to CTRL.START is lost, and a read returns either the
  value from before the reset or the reset value. ``s_axil_bvalid`` and
  ``rvalid`` of transfers already accepted are still given.
- ``rst_ctl_n`` clears the register view (TABLE_BASE, SNAP_PAGES, IRQ_EN,
  IRQ pending) and drives ``irq`` low. A running replay continues, because the
  engine copied its configuration at START. The core reads no command from
  the control side while the control side's reset, seen through a two-stage
  synchronizer on ``clk_core``, is asserted. The AXI4-Lite slave accepts
  nothing while in reset, and ``s_axil_bvalid`` and ``rvalid`` fall as the
  reset asserts, so transfers in flight are abandoned (their master resets
  with the same signal). A write of CTRL.START whose AW and W handshakes
  are both done when the reset asserts is lost if the reset asserts before
  the next ``clk_ctl`` edge, and is otherwise taken with the configuration
  held before the reset, whether or not its BVALID was seen. STATUS.STATE
  after the release tells which. A replay that ends while the control side
  is in reset shows DONE in STATUS but leaves IRQ.DONE clear.
- ``rst_pt_n`` clears the pass-through: ``pts_valid`` and ``ptn_credit``
  are low from the moment it is asserted, and both flop stages are empty after
  release, whatever the neighbours send during the reset. Beats and credits in
  the stages are lost, which is correct because both neighbours reset their
  credit state with the same signal. Every beat and credit that a ``clk_pt``
  edge after the release samples, the first edge included, passes two cycles
  later, in both modes.

Every port listed above as gated is gated by its domain's synchronized reset,
which asserts at once, except the AXI4-Lite readies for a core reset, which
change only at a ``clk_ctl`` edge.

Top ports
---------

Ingress stream (``clk_core``, west edge)
""""""""""""""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``s_axis_tdata``
     - 128
     - in
     - page beat, byte 0 of the beat in bits 7:0
   * - ``s_axis_tvalid``
     - 1
     - in
     -
   * - ``s_axis_tready``
     - 1
     - out
     - low in reset, before START, until every bank is ready, after the
       end of replay, and when any bank's staging could overflow
   * - ``s_axis_tlast``
     - 1
     - in
     - marks the last beat of a page

AXI4 write master (``clk_core``, east edge)
"""""""""""""""""""""""""""""""""""""""""""

Every write is one beat of 16 bytes and covers one line, the four table
entries of LPN 4 x line to 4 x line + 3 (line = LPN[31:2]). AWLEN, AWSIZE and
AWBURST are not ports: the interface uses the protocol's default values (one
beat, 16 bytes, INCR), and the integrator ties them so at the interconnect.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``m_axi_awid``
     - 4
     - out
     - 0 to 7: bank number, line[2:0] XOR line[13:11]; 8: snapshot writer
   * - ``m_axi_awaddr``
     - 40
     - out
     - TABLE_BASE + 16 x line, modulo 2^40
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - 1 each
     - out, in
     -
   * - ``m_axi_wdata``
     - 128
     - out
     - four 32-bit table entries, entry 0 in bits 31:0
   * - ``m_axi_wstrb``
     - 16
     - out
     - four bytes for each entry whose mask bit is set. Bytes of
       ``m_axi_wdata`` outside the strobes carry no defined value and can
       hold entries of another line
   * - ``m_axi_wlast``
     - 1
     - out
     - always 1
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - 1 each
     - out, in
     -
   * - ``m_axi_bid``
     - 4
     - in
     - routes the response to its bank or to the snapshot writer
   * - ``m_axi_bresp``
     - 2
     - in
     - anything but OKAY ends replay with WRITE_ERROR
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - 1 each
     - in, out
     - ``bready`` is high whenever the core is out of reset

AW and W of one write may be accepted in any order relative to each other;
the master offers W no earlier than its AW. Writes with one AWID complete in
issue order, as the AXI4 protocol requires of the slave. No write is issued
for a line that the engine did not receive in a snapshot page or a journal
record.

AXI4-Lite slave (``clk_ctl``, west edge)
""""""""""""""""""""""""""""""""""""""""

``s_axil_awaddr[7:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``,
``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``,
``bready``, ``araddr[7:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``,
``rresp[1:0]``, ``rvalid``, ``rready``. AWPROT and ARPROT are not ports.
One write and one read can be outstanding. Writes honour ``wstrb``. A write
takes effect at the ``clk_ctl`` edge after the later of its AW and W
handshakes. Address bits 1:0 are ignored. An address outside the register map
returns SLVERR, reads as zero and writes nothing.

``irq`` (``clk_ctl``, west edge) is high while IRQ.DONE and CTRL.IRQ_EN are
both set, and changes at the same ``clk_ctl`` edge as they do.

Pass-through (``clk_pt``)
"""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - edge
   * - ``ptn_data``, ``ptn_side``, ``ptn_valid``
     - 256, 16, 1
     - in
     - north
   * - ``ptn_credit``
     - 1
     - out
     - north
   * - ``pts_data``, ``pts_side``, ``pts_valid``
     - 256, 16, 1
     - out
     - south
   * - ``pts_credit``
     - 1
     - in
     - south

``pts_data``, ``pts_side`` and ``pts_valid`` repeat ``ptn_data``, ``ptn_side``
and ``ptn_valid`` exactly two ``clk_pt`` cycles later, and ``ptn_credit``
repeats ``pts_credit`` two cycles later. Data bits are passed whatever the
valid. Nothing of the pass-through crosses to another clock.

Scan
""""

``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode`` on the west
edge, and ``bank_scan_in[63:0]``, ``bank_scan_out[63:0]``, eight of each for
each bank (bank b uses bits 8b+7 to 8b), on the north edge for banks 0 to 3
and the south edge for banks 4 to 7. In functional mode ``test_mode`` and
``scan_en`` are 0. The RTL ties the scan outputs low; the chains are stitched
in layout.

Page format
-----------

A page is 256 beats of 128 bits (4096 bytes). Byte n of the page is bits
8(n mod 16)+7 to 8(n mod 16) of beat n/16.

Header (beat 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 15:0
     - magic
     - 16'h4A52
   * - 23:16
     - type
     - 8'h53 SNAP, 8'h4A JRNL
   * - 31:24
     - reserved
     - ignored
   * - 47:32
     - record count
     - JRNL: 0 to 508. SNAP: ignored
   * - 63:48
     - epoch
     -
   * - 95:64
     - sequence
     -
   * - 127:96
     - snapshot page index
     - SNAP: k. JRNL: ignored

Payload (beats 1 to 254). A JRNL page has 508 slots of 64 bits, slot 2(b-1)
in bits 63:0 of beat b and slot 2(b-1)+1 in bits 127:64. A record is LPN in
bits 31:0 of its slot and PPA in bits 63:32. A PPA of 32'hFFFFFFFF is an
unmap. Slots from the record count up are padding and are ignored. A SNAP
page k holds table entries 1016k to 1016k+1015, four to a beat, entry
1016k+4(b-1)+e in bits 32e+31 to 32e of beat b.

Trailer (beat 255): bits 127:96 hold the CRC32C of bytes 0 to 4091 (beats 0
to 254 and bits 95:0 of beat 255). CRC32C is the Castagnoli polynomial,
reflected, with initial value and final XOR 32'hFFFFFFFF, bytes in order.
Bits 95:0 of the trailer are covered by the CRC and otherwise ignored.

Framing. A page ends at the first beat with ``tlast``, or after 256 beats,
whichever comes first. A page that ends before beat 255 (early ``tlast``) or
whose beat 255 has no ``tlast`` (missing ``tlast``) is torn. In the second
case the next beat starts the next page.

Replay
------

A replay starts when CTRL.START is written with the engine idle and every bank
ready. The engine copies TABLE_BASE and SNAP_PAGES, then raises ``tready``.
SNAP_PAGES of 0 ends the replay at once with CONFIG_ERROR.

Pages are counted from 0 in stream order. Page p is expected to be a
snapshot page for p below SNAP_PAGES and a journal page after that.

Snapshot page p (p below SNAP_PAGES) is good when its CRC and framing are
right, magic and type are SNAP, its index equals p, and, for p above 0, its
epoch and sequence equal those of page 0. Its payload is written to
TABLE_BASE + 4064 x p + 16 x (b - 1) for b from 1 to 254, with all four mask
bits set, as the beats arrive and before the CRC is known. The address
comes from the engine's own count p, never from the header. A page whose
header is wrong (magic, type, index, epoch or sequence) writes nothing. Any
snapshot page that is not good ends the replay with SNAP_ERROR; the table is
then partly written.

Journal page j (page p = SNAP_PAGES + j) is good when its CRC and framing are
right, magic and type are JRNL, its record count is at most 508, its epoch
equals the snapshot's and its sequence equals the snapshot's sequence plus
1 + j, modulo 2^32. A page that fails CRC, framing, magic, type or count is
torn (end reason TORN). A page that passes those and has the wrong epoch or
sequence is stale (STALE). Both end replay cleanly. The records of every good
journal page are applied to the table, in journal order for each LPN.

End of replay. At a torn, stale or bad snapshot page, or after a write
response error, ``tready`` falls. At a bad page, the records of that page and
of every page after it, including beats of the next page that were accepted
before ``tready`` fell, are dropped, and every earlier journal page is applied.
After a write error, the journal pages whose trailer was accepted at least
three ``clk_core`` edges before the edge that accepts the error response are
applied and the later ones are dropped. LAST_SEQ follows the same rule. The
cache is flushed so that every dirty entry reaches DRAM, and every write
response is collected. STATUS then shows DONE with the end reason, LAST_SEQ
the sequence of the last applied journal page (or the snapshot's sequence if
there is none, or 0 if snapshot page 0 never verified), and IRQ.DONE is set.
The first cause is the end reason, except that a write error after a page end
changes it to WRITE_ERROR.

Every page gets its verdict from its last beat, so a page whose header is bad
is read to its end like one with a bad CRC. The third ``clk_core`` edge after
the one that accepts a bad page's last beat is the last that can accept a
beat, so at most three beats of the next page are taken.

After DONE ``tready`` stays low and the engine takes a new START. A beat still
offered after DONE is taken by the next replay as its first beat, so a source
that stopped inside a page is reset with ``rst_core_n``, its ARESETn, before
the next START.

Journal writes are not issued until every snapshot write has its response.

Registers
---------

All registers are 32 bits. Fields not named read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ID
     - RO
     - 32'h4A524501
   * - 0x04
     - CTRL
     - RW
     - bit 0 START (write 1 starts a replay, reads 0); bit 1 IRQ_EN
   * - 0x08
     - STATUS
     - RO
     - bits 1:0 STATE (0 IDLE, 1 BUSY, 2 DONE); bit 2 READY (no bank is
       clearing or flushing its cache); bits 6:4 END_REASON (0 none, 1 TORN,
       2 STALE, 3 SNAP_ERROR, 4 WRITE_ERROR, 5 CONFIG_ERROR). READY is low
       for about 260 ``clk_core`` cycles after a core reset and during the
       flush at the end of a replay. STATE reads BUSY from the write of a
       START until the engine has taken or refused it, so a read after
       START never returns the previous replay's DONE. END_REASON is
       defined only while STATE reads DONE.
   * - 0x0C
     - IRQ
     - RW1C
     - bit 0 DONE, cleared by a write of 1 and by either reset. START leaves
       it as it is.
   * - 0x10
     - TABLE_BASE_LO
     - RW
     - bits 31:4 of the table's byte address (bits 3:0 read zero)
   * - 0x14
     - TABLE_BASE_HI
     - RW
     - bits 7:0 are address bits 39:32
   * - 0x18
     - SNAP_PAGES
     - RW
     - number of snapshot pages, bits 23:0
   * - 0x1C
     - LAST_SEQ
     - RO
     - sequence of the last applied journal page
   * - 0x20
     - WRITE_ERRORS
     - RO
     - write responses other than OKAY since START
   * - 0x40
     - CNT_RECORDS
     - RO
     - journal records applied since START; a read of this register also
       takes the snapshot that 0x44 to 0x64 return
   * - 0x44
     - CNT_PAGES
     - RO
     - journal pages applied
   * - 0x48
     - CNT_EVICTIONS
     - RO
     - bank writes issued (AW accepted)
   * - 0x4C
     - CNT_CYCLES
     - RO
     - ``clk_core`` cycles since START, or since the core reset's release if
       no START has been taken since. It counts on after DONE.
   * - 0x50
     - STAMP_LAST_APPLY
     - RO
     - CNT_CYCLES at the last record applied
   * - 0x54
     - STAMP_JOURNAL_START
     - RO
     - CNT_CYCLES at the edge that accepted the first journal beat
   * - 0x58
     - LAT_LAST
     - RO
     - commit latency of the last measured page
   * - 0x5C
     - LAT_MAX
     - RO
     - largest commit latency since START
   * - 0x60
     - CNT_BUFFER_FULL
     - RO
     - core cycles in which some bank held a record back for want of a
       coalescing-buffer entry
   * - 0x64
     - CNT_DROPPED
     - RO
     - journal pages dropped

Counters count on ``clk_core``, are cleared by START and by a core reset, and
saturate at all ones. All the values at 0x40 to 0x64 come from one
``clk_core`` edge.

Commit latency is counted in ``clk_core`` edges from the edge that accepts a
journal page's trailer (edge 0) to the edge at which a data macro samples the
write of that page's first record. The engine measures one page at a time:
it marks the first record of a page when no marked record is outstanding, and
a page with no records, or one that is dropped, is not measured.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, a check must accept every
order. Resets in the middle of a transfer are given for each reset in section
Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two records to one LPN in one page
     - the later slot wins. The two slots of one beat count in slot order
       too, lane 0 before lane 1.
   * - two records to one LPN in different pages
     - the later page wins
   * - records to one LPN, or to LPNs of one line
     - always in the same bank (line[2:0] XOR line[13:11]), which applies
       them in journal order
   * - records to one line in the coalescing cache
     - merged into one line. Each entry holds its last record, and WSTRB
       marks only the entries written since the line was allocated.
   * - records to more lines of one set than the cache has ways
     - which line is evicted, and when, is free. Every eviction follows the
       mask rule above.
   * - a record to a line whose earlier eviction still waits in the
       coalescing buffer or for its write response
     - the line is allocated again with only that record's entry in its
       mask. The waiting eviction is neither changed nor merged, so the line
       is written twice, with the bank's AWID and in issue order. DRAM ends
       with the later data in the entries of the later mask and keeps the
       earlier write's value in the others.
   * - a snapshot write and a journal eviction to one address
     - the journal write is issued only after every snapshot write has its
       response, so the journal value wins
   * - writes of different banks, or of a bank and the snapshot writer to
       different addresses
     - the order is free. Only the final table is defined.
   * - an unmap (PPA all ones)
     - written as 32'hFFFFFFFF like any other value
   * - a START written while the engine is not idle, or while STATUS.READY
       is 0
     - ignored
   * - a write of TABLE_BASE or SNAP_PAGES while a replay runs
     - reads back at once. The running replay keeps the values that it
       copied at START, and the next START takes the new ones.
   * - a read and a write of one register that overlap
     - the read returns the old value if its AR handshake is no later than
       the last of the write's AW and W handshakes, and the new value if it
       is later. A read issued after the write's BVALID returns the new
       value.
   * - a write of 1 to IRQ.DONE that takes effect at the ``clk_ctl`` edge at
       which a replay's DONE sets it
     - IRQ.DONE stays set
   * - a read of LAST_SEQ, WRITE_ERRORS or CNT_RECORDS issued after the
       BVALID of a START that is taken
     - returns the new replay's value (CNT_RECORDS takes a snapshot of the
       new replay's counters). Issued before that BVALID, it may return the
       previous replay's.
   * - a write response against a core reset
     - never seen, because the DRAM controller resets with the core

The table's final content after DONE is: for every LPN that an applied
journal page names, the PPA of its last record in journal order; for every
other LPN of a good snapshot page, the snapshot value. A snapshot page with a
good header that is torn (bad CRC, early or missing ``tlast``) has written
every payload beat that arrived, a beat with an early ``tlast`` included.
Every other address is untouched.

Bank ports
----------

``jre_bank`` is clocked by ``clk_core`` alone. All its outputs come straight
from flops, and it registers all its inputs but the clock, the reset, the
scan ports and ``ev_ready``, which the top must drive straight from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``clk_core``, ``rst_core_n``
     - 1 each
     - in
     - the bank synchronizes the reset itself
   * - ``bank_id``
     - 3
     - in
     - tied at the top; rebuilds line bits 2:0 of an evicted line
   * - ``dsp_valid``
     - 2
     - in
     - lane valids of this bank
   * - ``dsp_rec0``, ``dsp_rec1``
     - 64 each
     - in
     - records of lanes 0 and 1 (LPN in bits 31:0, PPA in 63:32)
   * - ``dsp_page_end``
     - 1
     - in
     - closes the open page after this cycle's records; seen by every bank
   * - ``dsp_mark``
     - 1
     - in
     - lane 0's record is a page's first record to be measured
   * - ``dsp_credit``
     - 2
     - out
     - bit 0: one staging slot freed; bit 1: one page-boundary entry freed
   * - ``cmt_valid``, ``cmt_apply``
     - 1 each
     - in
     - verdict for the oldest unresolved page: 1 apply, 0 drop
   * - ``ev_valid``, ``ev_ready``
     - 1 each
     - out, in
     - eviction request handshake
   * - ``ev_line``, ``ev_data``, ``ev_mask``
     - 30, 128, 4
     - out
     - line index, four entries, entries to write
   * - ``wr_valid``
     - 1
     - in
     - one write response for this bank; frees its oldest issued eviction
   * - ``ctl_flush``
     - 1
     - in
     - one-cycle request to flush and clear the cache; sent only while
       ``ctl_idle`` is high
   * - ``ctl_ready``
     - 1
     - out
     - no tag clear or flush is running
   * - ``ctl_idle``
     - 1
     - out
     - nothing staged, no unresolved page, pipeline empty and every
       eviction answered
   * - ``ctl_first_write``
     - 1
     - out
     - high for one cycle after the edge that writes a marked record
   * - ``ctl_applied``
     - 1
     - out
     - high for one cycle after the edge that writes a record
   * - ``ctl_buffer_full``
     - 1
     - out
     - a record waited for a buffer entry in the previous cycle
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - scan chains
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     -

Dispatch protocol. The top sends each journal page's records in slot order,
lane 0 before lane 1 within a cycle, and ``dsp_page_end`` once per journal
page, in the cycle of the page's last records or after them. A bank stages up
to 512 records and 8 page-boundary entries; the top keeps one credit counter
of each kind per bank, starting at 512 and 8, and never sends a record or a
page end without a credit. A page takes a boundary entry in every bank, with
or without records there. Verdicts come in page order, each in a later cycle
than its page's ``dsp_page_end``, with ``cmt_valid`` in the same cycle at every
bank. A bank returns at most one credit of each kind per cycle. It returns a
slot credit in the cycle after a record leaves staging (applied or dropped).
Boundary entries are freed oldest first: an entry is freed once it is the
oldest, its verdict has been taken (in that cycle or before) and the last
record of its page has left staging, and its credit follows in the next
cycle. A page without records behind a page whose records are still staged
therefore keeps its entry until that page's entry is freed, and two entries
that become free in one cycle return their credits in consecutive cycles.

At the end of replay the top sends the page end that closes an open page
before the drop verdicts of the unresolved pages. That page end can take a
bank's last boundary entry while every other entry is held by a page that
has not applied or has no verdict yet.

Eviction protocol. ``ev_valid`` stays high with stable data until
``ev_ready``. Writes of one bank reach DRAM in issue order and their responses
return in that order on ``wr_valid``. A bank has at most ``COALESCE_ENTRIES``
evictions issued or waiting.
