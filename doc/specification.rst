Jura-JRE specification
======================

Jura-JRE rebuilds the logical-to-physical mapping table of the SSD controller
at power-up. It takes the last map snapshot and then the journal pages from the
flash datapath on a 128-bit AXI4-Stream, checks every page, and writes the
table in DRAM through a 128-bit AXI4 write master. Snapshot pages are written
straight to the table. Journal records are held in their bank until their page
verifies, and are then applied through a two-way write-back cache and a
coalescing buffer. Eight identical bank partitions (``jre_bank``, placed as
``u_bank0`` to ``u_bank7``) do the applying. The top (``jre_top``) holds the
page checks, the dispatcher, the write master, the registers and a pass-through
bus that belongs to the neighbouring blocks. The core runs at 800 MHz on ASAP7,
and each bank uses seven 256x64 SRAMs in place of the withdrawn 256x128.

The ports, the page format, the replay rules and the registers are given in
the interface specification and are not repeated here. The Murphi models of the
ordering rules are described in `Protocol models <protocol_model.rst>`_, and
the faults found in this plan are listed in the design review.

Units
-----

=====  =======================  ================================================================
level  unit                     job
=====  =======================  ================================================================
top    ``jre_ingress``          stream input register, beat count, page framing, ``tready``
top    ``jre_crc32c``           CRC32C of 128 bits a cycle in two stages (data term, then fold)
top    ``jre_page_check``       header decode, page type, epoch, sequence, count and CRC
                                verdicts
top    ``jre_dispatch``         bank hash, two-record broadcast, slot and boundary credit
                                counters
top    ``jre_replay_ctrl``      replay phases, commit and drop verdicts, flush, end reason
top    ``jre_snapshot_writer``  snapshot payload to the table, addressed from the page count
top    ``jre_evict_merge``      one registered stage of the eviction chain per bank column
top    ``jre_axi_master``       AW, W and B channels, response routing by BID
top    ``jre_csr``              AXI4-Lite registers and ``irq`` on ``clk_ctl``
top    ``jre_passthrough``      two flop stages of the LDPC read-data bus on ``clk_pt``
bank   ``jre_stage``            staging FIFO, page boundaries and verdicts, credits
bank   ``jre_apply``            apply pipeline A0 to A3, tag compare, merge and bypass
bank   ``jre_coalesce_buf``     ``COALESCE_ENTRIES`` line buffers held until their write
                                response
bank   ``jre_flush``            set walk that evicts dirty lines and clears the tag array
both   wrappers                 ``jre_sram_256x64``, ``jre_clock_gate``, ``jre_reset_sync``,
                                ``jre_sync``
=====  =======================  ================================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers. No data signal crosses between unrelated clocks.

Top pipeline
------------

Ingress registers every beat together with ``tlast`` and counts beats within the
page. The CRC unit registers the data term of a beat in its first stage and
folds it into the running CRC in the second. The page check decodes the header
when beat 0 is registered and compares type, count, epoch and sequence against
what the replay expects next, so that only the CRC is left at the trailer. Its
verdict is registered two cycles after the trailer is accepted.

The dispatcher forms the line of each record (``line = LPN[31:2]``) and its
bank (``line[2:0] ^ line[13:11]``), so that sequential lines visit all eight
banks and power-of-two strides still spread. Both records of a beat go out on
one broadcast bus along the spine, with a valid for each bank and lane and a
page-end marker that every bank sees. The verdict leaves as ``cmt_valid`` and
``cmt_apply`` to all banks in the same cycle.

The snapshot writer takes payload beats of snapshot pages as they are accepted
and issues one single-beat write per beat with AWID 8. It enters the eviction
chain at its west end. The chain has one ``jre_evict_merge`` stage per bank
column, west to east. Each stage grants round-robin between its two banks and
the upstream bus and registers the winner, and the last stage feeds the AXI4
master at the east edge. Write responses return along the spine to the bank
that BID names, or to the snapshot writer.

Bank pipeline
-------------

Staging is one 512-slot FIFO over ``u_stage_even`` and ``u_stage_odd``.
Record i of the bank is written to the even or odd macro by i mod 2 at address
(i / 2) mod 256, so two records can be written in one cycle and are read in
arrival order. Page boundaries (the slot after each page's last record, and its
verdict) are kept in eight flop entries, used and freed in page order. An
entry of a page with no records in the bank is freed when it reaches the head
with its verdict, so an empty page behind a long one holds its entry. The
first records of the oldest unresolved page are also kept in flops when they
are written, because staging writes have priority over the staging read.

=====  =========================================================================================
stage  work
=====  =========================================================================================
A0     staging read of the next record, or the head record from its flops
A1     set index to ``u_tag`` and the four data macros (read). Set match against A2 and A3 for
       bypass
A2     read cycle. Both tag compares, hit and way select, victim choice and merge of the new
       entry, all registered
A3     write of the tag word and of the chosen 64-bit data half. A dirty victim line goes to the
       coalescing buffer
=====  =========================================================================================

The set is ``line[10:3]`` and the tag ``line[29:11]``. Because the macros are
single-port, a record cannot read in the cycle in which the record ahead of it
writes, and the issue logic leaves those cycles free. A bank therefore applies
at most one record every two cycles. A record to a set that is still in A2 or
A3 takes the pending tag word and data half by bypass instead of the stale
SRAM output.

On a miss the victim is an invalid way, or else the way that the set's
replacement bit names. A new line starts with only the written entry's mask bit
set, because the master is write-only and the mask becomes WSTRB. A buffer
entry holds the line index, the data and the mask from the A3 write until its
write response returns. A record enters A1 only with a buffer entry reserved
for it, counting the records already in A1 to A3, because the macro outputs are
valid only in the cycle after the read and a stall after A1 would lose them.
Nothing stalls after A1.

Memories
--------

Every bank holds seven ``fakeram_256x64`` (16.72 x 42.0 um, pins on one long
edge in M4, typical Liberty only). The top holds none. The fakeram has no write
mask, so every SRAM write is a read-modify-write of one 64-bit half.

====================  ==================================  ======================================
old macro (per bank)  replacement                         contents
====================  ==================================  ======================================
way 0 data, 256x128   ``u_data_w0_lo``, ``u_data_w0_hi``  entries 0 and 1, entries 2 and 3 of
                                                          way 0
way 1 data, 256x128   ``u_data_w1_lo``, ``u_data_w1_hi``  entries 0 and 1, entries 2 and 3 of
                                                          way 1
tag array             ``u_tag``                           both ways of a set in one word
staging               ``u_stage_even``, ``u_stage_odd``   even and odd staging slots
====================  ==================================  ======================================

Within a data word the lower entry is in bits 31:0. A tag word holds way 0 in
bits 23:0 and way 1 in bits 47:24, each as a valid bit, the 19-bit tag and the
4-bit dirty mask, with the replacement bit in bit 48.

The SRAMs power up with any contents. After reset each bank walks its 256 sets
writing zero tag words before it raises ``ctl_ready``, and every flush ends
with the same walk, so the cache is empty at the start of every replay. Staging
needs no clearing because a slot is always written before it is read. The kit's
behavioural model ORs a write into the old word, so the project keeps its own
overwriting model of ``fakeram_256x64`` and names it as the macro's model at
both levels.

The build copies the ASAP7 platform under ``build/`` without any view of
``fakeram_256x128``, so an instance of the withdrawn shape cannot link.

Replay phases
-------------

========  ======================================================================================
phase     what the engine does
========  ======================================================================================
idle      ``tready`` is low. A START with every bank ready starts a replay.
start     TABLE_BASE and SNAP_PAGES are copied into core registers. SNAP_PAGES of zero ends the
          replay at once.
snapshot  pages 0 to SNAP_PAGES - 1 are checked and their payload is written.
journal   pages are staged in the banks, verified, and committed or dropped.
drain     ``tready`` is low. The open page is closed, unresolved pages are dropped, committed
          pages are applied, every bank is flushed and every write response is collected.
done      STATUS, LAST_SEQ and IRQ.DONE are set. A new START is taken.
========  ======================================================================================

The copy at start is what lets a control reset alone leave a running replay
untouched. Journal evictions are held at the chain until every snapshot write
has its response, so a journal value always lands after the snapshot value of
the same entry.

Snapshot pages
""""""""""""""

The engine is told how many snapshot pages to expect and counts them itself.
Every page inside that count must be a good snapshot page, and anything else
inside it ends the replay with SNAP_ERROR. An engine that took the first
journal page as the end of the snapshot would report a clean end over a partly
written table whenever snapshot pages were lost. Two cases must end with
SNAP_ERROR:

- a garbage page inside the count that happens to read JRNL, with a good CRC,
- a lost snapshot page, which makes the journal's first page arrive inside the
  count.

The write address of snapshot page p comes from the engine's own count p and
never from the header. The header's index must equal p, and a page whose index
differs writes nothing. A flipped high bit of the index would otherwise send
254 beats to an address gigabytes above the table. The header is complete at
beat 0, so the decision is made before the first payload beat. The CRC and the
framing are known only at the page's last beat, so a torn page with a good
header has already written every payload beat that arrived when it ends the
replay.

Journal pages
"""""""""""""

A journal page's records are staged as its beats arrive. The verdict is one of
apply, torn or stale, and only the first verdict that is not apply ends the
replay. A page's verdict is sent to the banks even when it holds no records for
some of them, because each bank matches verdicts to its boundary entries in
order.

Ordering per LPN
----------------

The table is right when, for every LPN, the last record in journal order wins.
We do not require that pages apply in order across banks, because banks with
different backlogs apply different pages at the same time and nothing outside
can tell. The rule is per LPN:

- A page's records apply only after that page and every earlier page have
  verified. Verdicts are sent in page order and a bank applies its staged
  records in FIFO order.
- Every LPN lives in one bank, so all records of one LPN pass through one
  staging FIFO and one apply pipeline in journal order.
- The apply pipeline reads the tag and data of a set only after every earlier
  record to that set has written them, or takes them by bypass.
- A bank writes to DRAM with one AWID, so two evictions of one line complete
  in issue order.
- Journal evictions wait for every snapshot write response.

The Murphi models check this rule against the dispatcher and bank protocol and
against the apply pipeline cycle by cycle.

End of replay
-------------

A bad page or a write error lowers ``tready`` and starts the drain:

#. The dispatcher closes the open page with a page-end marker if any beats of
   the page after the ending one were accepted before ``tready`` fell.
#. The ending page and every later page receive drop verdicts. Their records
   leave staging without being applied and return their slot credits.
#. Committed pages finish applying.
#. Once every bank reports ``ctl_idle``, each bank receives ``ctl_flush``. It
   evicts every dirty line and then clears its tag array.
#. The engine waits until every bank is ready again and every write response,
   of banks and snapshot writer, has returned.
#. STATUS shows DONE with the end reason.

A write error during the drain changes the end reason but not the drain. A bank
treats an error response like any other response and frees the buffer entry,
so the drain always completes.

Credits
-------

The dispatcher keeps two credit counters per bank, one for staging slots and
one for page-boundary entries. ``tready`` is raised for a cycle only if every
bank can take the worst case of everything already accepted but not yet
counted, plus the beat that the cycle may accept. That window holds three
beats: the one in the ingress register and the stream's next two. Each beat
counts what a beat at its place in the page can carry, in every bank:

- two slots for a payload beat, because both records of a beat can go to one
  bank, and none for a header or a trailer,
- one boundary entry for any beat, because any beat can end a page, and the
  drain's closing marker takes the place of a beat.

A page whose 508 records all go to one bank thus leaves that bank four slots,
and the trailer, which needs none, is still accepted however the stream pauses
before it. The boundary count needs no such refinement, because a boundary
entry comes back with its own page's verdict and never waits for a later beat.

The slot count of 512 is the two staging macros. A page's verdict needs its
trailer, and the trailer is accepted only once every record before it has a
slot, so a bank must hold a whole page of 508 records. Otherwise a page with all
its records in one bank would never verify. A sequential journal uses far
less, about 64 records per bank per page.

The eight boundary entries are set by the single-bank page. With the cache full,
a page of 508 records on 127 lines of one bank evicts 127 dirty lines. Each
holds a buffer entry for about 105 cycles, so with 8 entries the page takes
about 127 x 105 / 8 = 1,667 cycles to apply. Pages without records for that
bank keep streaming at one per 256 cycles, and each still takes a boundary
entry there, so six more page ends arrive before the large page frees its entry.
Eight entries hold those seven pages with one spare. A longer backlog holds
``tready`` low through the boundary credit, which is a stall and not an
overflow.

Clocks and the control crossing
-------------------------------

``clk_core`` clocks the engine, the spine and every bank. ``clk_ctl`` clocks
only the AXI4-Lite slave, the register view and ``irq``. It arrives as its own
port so that the AXI4-Lite interface has its clock at the boundary, and its
rising edges coincide with every other rising edge of ``clk_core``. Transfers
between the two are synchronous and timed as single-cycle paths of 1.25 ns, with
no exception. ``clk_pt`` clocks only the pass-through, and nothing crosses to
or from it.

A toggle flop on ``clk_ctl`` changes at every control edge and is sampled on
``clk_core``. A core edge at which the sampled value has changed is the first
core edge after a control edge, and the core acts on control commands only at
that edge. A command that the control side holds for one ``clk_ctl`` cycle is
thus acted on once, though it is visible for two core cycles. In the other
direction the core holds a pulse for the two core cycles that end at a control
edge, so that the control side samples it once.

The toggle flop is reset with the control domain. It stands still during a
control reset, so the core sees no control edges then.

The event counters count on ``clk_core``. The control side reads them through a
snapshot register bank that the core loads in one cycle, because a counter that
counts on ``clk_ctl`` would see only half of the core edges.

Clock trees
-----------

Each level builds its own tree for ``clk_core``, and the project's clock tree
check holds both levels at the slow and the fast corner to these limits:

=====================  ===================================================  ==============
figure                 counted over                                         limit
=====================  ===================================================  ==============
bank insertion         latest arrival at any flop or SRAM of a bank         250 ps (20 %)
top insertion          latest arrival at any flop, counted flat through     500 ps (40 %)
                       each bank's clock pin
skew                   spread of the arrivals at every flop of the level,   125 ps (10 %)
                       the banks' flops included at the top
SRAM lead              mean of the bank's flops less the SRAM's arrival     0 to 125 ps
SRAM hold buffers      SRAM inputs driven through a hold buffer             none
=====================  ===================================================  ==============

A bank's figures count from its clock pin. The bank's constraints put a
driving cell on ``clk_core``, whose delay the top's arrival at the pin
already holds, so the check takes the arrival at the first cells on the
pin's net off every figure of the bank.

The bank's tree is built from LVT BUFx4 to BUFx12f. Left to choose any
buffer, the tree builder took BUFx24 for nearly every clock buffer of the
bank (400 of them, 175 um2, 1.3 points of the bank's utilization) at about
nine sinks each, and their input load slowed the level above them.

The bank's 250 ps follows from its boundary budget. Of the 365 ps left inside
the bank on the output side, an SDFH flop and the output buffer take about
115 ps at the slow corner. The top's 500 ps keeps the derates small, because
5 % late on the launch branch and 5 % early on the capture branch cost at most
50 ps on a path whose branches part at the root.

SRAM clock lead
"""""""""""""""

Each ``fakeram_256x64`` needs 50 ps of hold on every input at every corner,
since its view is typical only. A bank flop's QN changes about 27 ps after
its clock at the fast corner (29 ps less the 5 % early derate), and hold
uncertainty is 10 ps. Clocked together with the flops, each of the 518 SRAM
inputs (address, write data, chip and write enable) therefore missed hold by
about 35 ps and took about five hold buffers. We clock each SRAM ahead of the
bank's flops instead. The tree stage feeds each macro's clock buffer from the
tree net, between the leaf level and the clock port, that brings the pin
nearest 60 ps ahead of the mean of the flops at the fast corner. Its hold
slack is then 60 + 27 - 50 - 10 = 27 ps less the spread of the launching flops,
with no buffer.

At the slow corner the same tree gives about 1.5 times the lead. The
flop-to-SRAM paths pay it, and they had 395 ps of setup slack at the slow
corner in the first routed bank. The read paths from the SRAM to the flops gain
the same amount, and their worst had 191 ps.

The lead must stay below 125 ps at both corners, because beyond that it
costs the flop-to-SRAM paths more than the skew limit allows between any two
registers. The SRAMs are therefore left out of the skew figure. No fixed lead
is taken as enough for hold: that depends on the arrival of the flops that
launch into each SRAM and on the derates of their branches, which a lead
over the mean of all flops does not see. The check therefore requires that
no SRAM input is driven through a hold buffer, and sign-off's timing checks
the hold itself.

Core clock trunk
""""""""""""""""

``clk_core`` enters at the middle of the south edge, where it drives one
buffer of the trunk's kind, and that buffer drives the 90 um to the centre
of the spine, where it drives one buffer. Without the port's buffer the
port's driving cell in the constraints (a BUFx4 at RVT) drove that wire
itself, and the clock reached the centre buffer 44.9 ps after its edge with
106.3 ps of slew (make signoff at a06280e); with it, 47.0 ps after the edge
with 53.6 ps of slew, and the centre buffer's output came 4.4 ps earlier
(make signoff at 8488140). That buffer is a member of the
pass-through fence's group and stands at the fence's centre. It drives both
halves: 100 um east or west to a repeater, and another 100 um to a driver
for each bank column. Outside the fence's group, one centre buffer placed at
the centre was legalized to the fence's east edge, and the west half ran
about 14 um longer and its column drivers were clocked 11 ps after those of
the east (make signoff at 9322639 and 83b6ef8). Two centre buffers, one at
each edge of the fence, brought every bank pin about 20 ps later in c20e8d4,
because the port's driving cell then drives both. The clock nets above the
leaves, the trunk among them, route on M5 to M7, where the trunk takes M6:
in c20e8d4 the trunk's wires ran on M2 and M4 in pieces of about 4 um joined
by vias, and M6 has about 60 % of M4's resistance per um and a quarter of
M2's. The drivers stand in pairs in the channels at about x = 207 and 609
um, and each feeds, about 100 um further along the spine at the middle of
its column, three kinds of load: the clock buffers of the column's two
banks, a tap for the top's free registers of that column and a tap for the
column's clock gates. The tree builder builds only below the taps and the
gates. The trunk's buffers are SLVT BUFx24 (34 to 41 ps a stage at the slow
corner against 43 to 51 ps for LVT), and its wires have twice the spacing of
their layers and are kept from repair. They keep their layers' width, since
M4 to M7 allow only the widths of their width tables and rectangles only,
and at twice the width the detailed router stopped on 89 violations on the
trunk's nets. On the fifth routed top the trunk ran on M4 at default width,
and 120 to 140 ps of the 335 ps to a bank's clock pin was wire.

A bank's flops arrive at its clock pin's latency plus the bank's own
insertion. The top therefore hangs the banks one level above its own taps,
and balances each group of its registers (one group per clock gate and per
register tap) at the slow corner to the mean arrival at the banks' clock
pins plus the mean, after the pin, of the bank's flops that launch its
outputs, less 25 ps. Those flops sit ahead of the bank's other flops: in the
bank of commit 10348f5 they averaged 210.0 ps after the pin and all flops
225.1 ps, so the aim is 185.0 ps. Aimed at all flops less 17 ps (208.1 ps),
the top's registers captured the banks' outputs at about their launch, and
the tree stage took 5,369 hold buffers, 1,264 chains of them behind the
banks' outputs; at 185.1 ps it took 3,490 (363). The views of each routed
bank carry these means, measured at the slow corner by the clock tree
check's own script, and the top's tree stage reads them from there. On a
trial of the tree stage balanced to
the full mean, the top's registers came about 20 ps after the banks' flops,
and the eviction outputs of the banks into the merge stages took 3,400 more
hold buffers. The bank's latest flop follows its clock pin by about 238 ps
at the slow corner, so the top's 500 ps insertion limit leaves the trunk
about 260 ps to the banks' pins. The global route's estimate on the placed
top of c20e8d4 with this trunk gave 239.0 to 245.1 ps (293.1 to 306.0 ps
with two centre buffers and the trunk on M4), and the top's registers 424.6
to 486.8 ps. Routed, the pins came at 235.4 to 257.0 ps and the latest
bank flop at 495.0 ps, because the trunk's west half still changes between
M5 and M6 (make signoff at 358c3d0, before the top's ECO). On the RTL with
the dispatch and pass-through mends the placement moved, and the final top
of make signoff at a06280e had the pins at 244.2 to 265.8 ps, the latest
bank flop at 503.8 ps and the top's registers up to 520.9 ps, over the
limit. With the port's buffer and the far-sink buffers behind clock gates
hung anew (below), the routed top of make signoff at 8488140 has the pins at
240.8 to 261.0 ps and the latest bank flop at 499.0 ps, 1.0 ps inside the
limit; the west half's column nets still take 31.5 ps of wire to their
taps against 21.2 ps on the east.

Below a register tap the tree builder hangs a small group of registers that
stands apart on the nearest branch of its tree, however far. The tree stage
gives each such group a buffer of its own (a far-sink buffer, for clock pins
more than 55 um from their tree buffer), and one on a register tap's tree is
fed from the nearest register tap through a delay chain of its own and
balanced as a group of its own. The tree builder also moves clock gates
towards their registers, up to 62 um in that top, so the tree stage hangs
each gate, where the tree builder left it, on the nearest gate tap, and takes
away a buffer that the tree builder's wire repair had put ahead of ten gates;
each gate is then a group of its own. The groups are balanced in rounds, each
giving a group as many delay buffers as its gap holds steps, so that none
ends more than half a step from the target. Fed over the tree's long wire instead, these
buffers held every top register after 496 ps in the routed top of commit
83b6ef8, the latest at 533.4 ps: 138.6 um of wire took 47.0 ps and left a
slew at which the far-sink buffer took 49.5 ps. A far-sink buffer behind a
clock gate stays on the gate's tree, whose edges it must keep, but the tree
stage hangs it on the net of that tree, from its leaf net up to the gate's
output, where the mean of its registers comes nearest the mean of the
gate's other registers. Left on its leaf net, ``clk_split_1`` put its one
register of ``u_evict_merge0.u_out_gate`` 59.8 ps after the gate's others
and at 520.9 ps, the top's latest (make signoff at a06280e). One level up,
the tree stage's estimate puts it 6.0 ps before them, with 77.8 ps of slew
at the buffer's input, where the Liberty limit holds and not the clock pin
limit.

Hold repair
"""""""""""

The bank's flow repairs hold to 10 ps beyond the sign-off limits, because hold
inside a bank reads 4 to 6 ps worse in flat timing than in the bank alone; at
6 ps the bank routed at 6903913 read only +3.3 ps of hold at sign-off. The
top's flow repairs to 10 ps, because its worst hold fell by about 20 ps from
the tree stage to the routed top on the fifth pass. The few endpoints that
end short on the routed top are mended by its ECO stage, with hold buffers
on the routed database and threshold-voltage swaps. The scan
links set this margin. An SDFH's SI input has a hold time of -3 to +6 ps, so a
link between two flops that share a branch of the tree has about 15 to 20 ps
of slack before skew. Each chain keeps the flops behind one clock gate
together, in placement order, because two neighbours behind different gates
part at the root of the tree and carry the early and late derates of the
whole tree on their link. At the top the groups are the clock gates and, for
free registers, the bank column whose tap they hang on.

Resets
------

Each domain is reset alone by its own port, asserted asynchronously and
released through its own ``jre_reset_sync``. The synchronizer output falls at
once and rises two edges of its clock after the port is released. Every other
flop but the pass-through's valid and credit stages has a synchronous reset
from that output, because the ASAP7 scan flops have no reset pin. Each bank
synchronizes ``rst_core_n`` itself.

In the top the core synchronizer does not drive the units itself. A
``jre_reset_tree`` gives each of the twelve units that the core reset clears
its own copy: one more flop with the same asynchronous clear, so every copy
falls at once with the port and rises one edge after the synchronizer, three
edges after the port's release, in the same edge as the others. The placer
puts each copy beside its unit. The first placed top, with one flop for the
whole core, missed setup by 387 ps on the path from that flop to the AXI4
valids on the east edge, 800 um away (the runs record of the placed top).

- Clock-gate enables are forced on while the domain's synchronized reset is
  asserted, so gated flops see the reset.
- The port handshakes of a domain in reset are gated by its synchronized reset
  (in a core unit of the top, the unit's own copy), which asserts at once, and
  not by a flop that clears at the next edge.
- With ``test_mode`` high each synchronizer passes its port straight through,
  so that test controls the reset from the port.

The pass-through link has no ready, and both neighbours leave reset with
``rst_pt_n``, so a neighbour may send a beat or a credit that the first
``clk_pt`` edge after the release samples. Stages held by the synchronizer
would lose what the first two edges sample. The valid and credit stages
therefore clear on ``rst_pt_n`` itself, at every ``clk_pt`` edge inside the
pulse and in both modes, and the synchronizer output only gates ``pts_valid``
and ``ptn_credit``, so both fall as the reset asserts. The port can act as a
synchronous clear because the chip releases it synchronously to ``clk_pt``
(the integration notes, section Resets). The data and sideband stages have no
reset.

Two crossings carry a reset between the synchronous domains, and both use a
plain two-flop ``jre_sync`` and never an asynchronous clear:

- ``rst_core_n`` reaches the control side only through a ``jre_sync`` on
  ``clk_ctl``. The AXI4-Lite readies are gated by its output, so a core reset
  changes them only at a control edge and never while the master is in the
  middle of a cycle.
- ``rst_ctl_n`` reaches the core through a ``jre_sync`` on ``clk_core``, and
  the core takes control commands only while that copy is released. The
  command flops are not gated by the control reset, which would change them
  between core edges.

Minimum reset lengths
"""""""""""""""""""""

Flops that clear from a synchronizer do so for any pulse in functional mode,
because the synchronizer stretches it to at least two edges. Two things set
the minimum lengths in the interface specification, section Clocks and resets:

- A reset that the other synchronous domain samples through ``jre_sync`` must
  contain one edge of the sampling clock that is at least one core cycle away
  from either end. The assertion is asynchronous, and the release is
  synchronous to the reset's own clock, which shares every other edge with the
  other clock.
- A flop that clears on the port itself needs an edge of its own clock inside
  the pulse, at least half a cycle from either end. In test mode the
  synchronizers are bypassed, so every flop clears on its port, and the
  pass-through's valid and credit stages do so in both modes.

Each length is one period of the sampling clock plus the margin at both ends.
The peers of each interface reset with the same signal and must accept these
lengths.

==============  ==================================  ===============================================
reset           sampled by                          length
==============  ==================================  ===============================================
``rst_core_n``  ``clk_ctl``, for the readies        2.5 + 2 x 1.25 = 5.0 ns, or 4 ``clk_core``
                                                    cycles
``rst_ctl_n``   ``clk_core``, for the command gate  1.25 + 2 x 1.25 = 3.75 ns, rounded up to 2
                                                    ``clk_ctl`` cycles because its release is
                                                    synchronous to ``clk_ctl``
``rst_pt_n``    its valid and credit stages, in     1.0 + 2 x 0.5 = 2.0 ns, or 2 ``clk_pt`` cycles
                both modes
==============  ==================================  ===============================================

After a core reset each bank clears its tag array before ``ctl_ready``
rises. That time follows the reset and is not part of its length.

Scan and modes
--------------

The modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift``
(both high, every clock port at 100 MHz). The design is full scan with clock
gating. Every flop but the synchronizers is a scan flop, and every clock gate
has its test enable tied to ``test_mode``. The reset synchronizers use
DFFASRHQNx1, which has no scan twin, and ``jre_sync`` flops are kept off the
chains as well, so that no chain ends on a synchronizer's first stage. The
reset copies of ``jre_reset_tree`` use the same flop and stay off the chains
too.

With ``test_mode`` high every clock gate is open, so every gated register
(a coalescing-buffer entry, the counter snapshot) loads at every edge of its
clock. The replay function is then not defined. Only the reset bypass, the
pass-through stages and that load are specified in that mode, and the
testbench run ``test_mode`` checks all three at the ports. The load is seen
through the coalescing buffer. At most 12 of a bank's 16 held lines fit in
the eviction chain (the buffer's output register, the merge stages and the
master), so with the DRAM stalled the last four lines allocated are still in
buffer entries. A few edges of test mode replace them with the eviction bus,
and the line allocated second to last must then never reach the DRAM.

============  ======  ==========================================================================
level         chains  ports
============  ======  ==========================================================================
``jre_bank``  8       ``scan_in[7:0]``, ``scan_out[7:0]``, reaching the top's ``bank_scan_in``
                      and ``bank_scan_out``
``jre_top``   4       ``scan_in[3:0]``, ``scan_out[3:0]``
============  ======  ==========================================================================

Chains are balanced within a level to one flop. The top's chains cross between
``clk_core``, ``clk_ctl`` and ``clk_pt``, and a lock-up latch (DLLx1) is placed
at every change of clock. The ASAP7 scan flop has only an inverted output, so
each chain inverts once per flop, and the shift simulation expects the parity
of the chain length.

Floorplan
---------

The block sits between the LDPC cluster to the north and host DMA to the south,
and data flows west to east. A horizontal spine runs the full width. Four banks
lie north of it (``u_bank0`` to ``u_bank3``, west to east) and four south
(``u_bank4`` to ``u_bank7``). North banks are placed R0 and south banks MX, so
every bank's pin edge faces the spine.

=========================================================  =====================================
item                                                       size
=========================================================  =====================================
bank outline                                               190 x 76 um
channels between banks, and along the west and east edges  12 um
spine                                                      28 um
die                                                        4 x 190 + 5 x 12 = 820 um by 2 x 76 +
                                                           28 = 180 um
=========================================================  =====================================

The west and east channels exist because only M7 is free to the top over a
bank, and the interface pins on those edges must reach the spine. The banks'
scan ports sit on the die edge beside their bank and reach it on M7. There is
no channel along the north and south edges.

Pins by edge:

=====  =========================================================================================
edge   ports
=====  =========================================================================================
west   ``s_axis_``, ``s_axil_``, ``irq``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
       ``clk_ctl``, ``rst_ctl_n``
east   ``m_axi_``
north  ``ptn_`` at the middle channel, ``clk_pt`` and ``rst_pt_n`` beside it, ``bank_scan_`` of
       banks 0 to 3 beside each bank
south  ``pts_`` at the middle channel, ``clk_core`` and ``rst_core_n`` beside it, ``bank_scan_``
       of banks 4 to 7 beside each bank
=====  =========================================================================================

The pass-through enters the north edge at the middle channel (between columns
1 and 2), runs down that channel on M3, M5 and M7, and leaves the south edge
through the south middle channel. Its two flop stages sit in a fenced region of
the spine where the channel crosses it. The core clock trunk runs from the
south pin to the spine centre and out along the spine to each column.

Bank
""""

Inside a bank the seven macros stand upright in one row along the edge away
from the spine, west to east in the order ``u_stage_even``, ``u_data_w0_lo``,
``u_data_w0_hi``, ``u_tag``, ``u_data_w1_lo``, ``u_data_w1_hi``,
``u_stage_odd``. The tag sits in the middle so that the read-cycle compare
spans the shortest wires. The fakeram's pins are on its west edge, so macros
west of the tag are mirrored (MY) and all pin edges face the tag, each with a
6 um pin channel. The band between the macro row and the pin edge holds the
pipeline, the coalescing buffer and the staging control. Every bank pin is on
the long edge that faces the spine.

Layers and power
""""""""""""""""

The banks route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. Each bank has M1 rails, M5 and M6 straps, and its supply pins on M6.
The fakeram obstructs M1 to M4 and has its supply on M4, which the bank's M5
straps reach. The top's M7 straps drop onto the banks' M6 pins and rise to M8
and M9.

The static drop limit of 2.5 % per rail is shared as 1.0 % inside a bank and
1.5 % at the top, because the two drops add. The analysis takes 1.5 mW per
SRAM at one access per cycle.

Sizes and margins
-----------------

Latency
"""""""

The commit latency is counted as the interface specification defines it. With
the bank idle the first record's write is at edge 7:

====  ==================================================
edge  event
====  ==================================================
0     trailer beat accepted
1     CRC data term of the trailer registered
2     CRC folded and compared, verdict registered
3     ``cmt_valid`` registered at the top's spine driver
4     ``cmt_valid`` registered at the bank input
5     tag and data read (A1) from the head-record flops
6     compare and merge registered (A2)
7     tag and data write (A3)
====  ==================================================

The bound of 9 leaves two edges, for a repeater stage on the spine or one more
staging collision. No stage can be added between edges 5 and 7, because the
compare and way select must stay in the read cycle. The spine path from edge 3
to edge 4 runs about 300 um from the spine centre to the farthest bank's pins,
which the top's share of the cycle (below) covers.

Sequential throughput
"""""""""""""""""""""

A page carries 508 records in 256 beats, so the format caps the rate at 1984
records per kcycle. Over N pages the measured rate is 1000 x 508 N / (256 N +
T), where T is the tail from the last beat to the last record applied. The
bound of 1975 then needs T <= 1.215 N.

The tail is the verdict (3 cycles), the commit (1) and about 64 records of the
last page in each bank at two cycles a record, or about 134 cycles. Buffer
stalls on the evictions stretch it to about 180. That needs N of at least 149,
so we measure over at least 256 pages, which allows a tail of 311 cycles. Over
64 pages the same journal reads about 1963 and fails although the hardware
keeps up (DR-1).

Random throughput
"""""""""""""""""

With uniform-random LPNs every record misses once the cache is full, and holds
a buffer entry for about 105 cycles: the eviction request, the chain and the
master (about 6 cycles), the bench's DRAM response delay of 96 cycles after the
W beat, and the response's return along the spine (about 3). A bank then
applies ``COALESCE_ENTRIES`` / 105 records per cycle.

=======  ==========================  =============================================
entries  random, records per kcycle  sequential eviction bound, records per kcycle
=======  ==========================  =============================================
8        610                         2438
7        533                         2133
6        457                         1829
4        305                         1219
=======  ==========================  =============================================

The sequential column is 4 records per evicted line times the eviction rate,
because once the cache is full a sequential journal evicts one line per four
records. Six entries miss both bounds, so ``COALESCE_ENTRIES`` is at least 7.
It is set after trial synthesis to the value from 7 to 16 that comes nearest
20,000 cells per bank (DR-13). The random figure starts late enough that the
cache is full and the staging backlog of 8 x 512 records has drained, because
records that waited behind that backlog would count at the backlog's rate
(DR-2).

Bank size
"""""""""

=====================================================================  ===========
flop group                                                             flops
=====================================================================  ===========
coalescing buffer, 8 entries of line, data, mask and state             1,312
input registers (records, valids, page end, mark, verdict, responses)  137
head-record flops, staging pointers, 8 boundary entries                195
apply pipeline A1 to A3 with the victim line and bypass copies         566
eviction output register                                               163
buffer issue order, flush walk, outputs                                60
total                                                                  about 2,430
=====================================================================  ===========

We size with 2,600 scan flops at 0.36 um2 and 17,400 other cells at 0.075 um2,
or about 2,250 um2 at synthesis. Repair, the clock tree and hold buffers on the
SRAM inputs add about 16 % to routing, giving about 2,600 um2. The seven macros
add 7 x 702.24 = 4,916 um2. At 52 % utilization the routed bank needs about
14,450 um2, hence 190 x 76 um (ratio 2.5). The macro row takes 7 x (16.72 +
6) = 159 um of the 190 um width and 42 um of the 76 um height. The top adds
about 17,000 cells, about 2,000 um2.

Spine and channels
""""""""""""""""""

=======================================================================  =========
horizontal wires at the densest cut of the spine                         wires
=======================================================================  =========
dispatch bus (two records, 16 lane valids, page end, mark, verdict)      148
eviction chain (line, data, mask, bank, handshake)                       167
per-bank credits, control and responses, 9 for each bank beyond the cut  54 to 72
ingress and status between the west end and the controller               about 60
total                                                                    about 450
=======================================================================  =========

M2 serves mostly the spine's own cells, so the long wires go on M4 (48 nm
pitch) and M6 (64 nm pitch), which give 36.5 tracks per um of height. Taking
half of them for the long wires leaves the rest for local routing and power,
and 450 wires then need 25 um. We first used 26 um. The nets between the
pass-through fence's flops and the cells outside it cross the same spine at
the fence's west edge, and global routing overflowed there by one to four
tracks a gcell, so the spine is 28 um.

The middle channel carries the pass-through, 274 wires each side of the spine,
on M3, M5 and M7. Its 12 um hold 770 tracks on those layers, so it is about
36 % full. The west channel brings about 245 west pins to the spine on the same
layers.

Port budgets
""""""""""""

The external budgets are the specification's. The time left inside the top is
the period less the budget and the setup uncertainty.

====================  ============  ===========================  ============  ==============
ports                 clock         external budget              uncertainty   left inside
====================  ============  ===========================  ============  ==============
``s_axis_``           ``clk_core``  input 500 ps                 35 ps         715 ps
``m_axi_``            ``clk_core``  output 625 ps, input 550 ps  35 ps         590 ps, 665 ps
``s_axil_``, ``irq``  ``clk_ctl``   1125 ps both ways            60 ps         1315 ps
``ptn_``, ``pts_``    ``clk_pt``    500 ps both ways             30 ps         470 ps
scan ports            all, shift    5.0 ns both ways             as the clock  about 5 ns
====================  ============  ===========================  ============  ==============

Hold uncertainty is 10 ps on every clock. Timing is signed off at SS, 0.63 V,
100 C with 5 % OCV, and hold also at FF. Every stream and master port is
registered in a flop placed near its pin, and the pass-through ports connect
only to its two stages. ``test_mode`` and ``scan_en`` are constant in ``func``.

Bank boundary budget
""""""""""""""""""""

A bank registers every input but its clock, reset, scan ports and
``ev_ready``, and drives every output from a flop. ``ev_ready`` enables the
eviction output register directly, because a registered ready would offer
an evicted line a second time. The bank's own constraints therefore give it a small
fixed share of each crossing:

- input and output delay of 850 ps on ``clk_core`` for every bank port but the
  clock, reset and scan ports, with 0 ps as the minimum,
- 1250 - 850 - 35 = 365 ps inside the bank, which holds a pin-to-flop wire on
  the input side, and on the output side the bank's clock insertion, the
  clock-to-output and the wire to the pin.

The top then has 850 ps, 68 % of the cycle, for the driving flop's clock to
output or the receiving flop's setup, the spine wire of up to 300 um, and the
skew between the top's and the bank's clock trees. The exception is
``ev_ready``, which the top drives straight from the skid register of its
merge stage: it gets 500 ps outside the bank and 715 ps inside, where it
fans out to the enables of the eviction output register. Flat timing over both
netlists checks the sum, since each level alone sees only its own share.

Test plan
---------

The reference model (``model/jre_ref.py``, run by ``make refmodel``) gives the
end reason, LAST_SEQ, the counters and the DRAM image for any beat stream.
The self-checking testbench ``jre_tb`` runs the top with every bank in place.
Its DRAM model takes one AW and one W beat per cycle and returns BVALID 96 core
cycles after the W beat unless a run varies it. Its stream source, DRAM model
and AXI4-Lite master reset with the ports they share. The bench's scoreboard
applies the replay rules as the reference model does. In every run it checks
the final DRAM against them, every write's line and strobes against the lines
that the accepted pages name, the AXI protocol rules, and that no response or
transfer from before a reset arrives after it. Its pass-through neighbours
send a beat and a credit for the first and the second ``clk_pt`` edge after
every release of ``rst_pt_n``, and the bench checks the pass-through's two
cycles in every cycle outside that reset.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - stimulus
     - checks and findings covered
   * - ``workload``
     - snapshot, then the sequential journal of its figure. Gives the activity
       for power.
     - ``seq_records_per_kcycle``, counters against the records sent (DR-1,
       DR-9), reused slots and replaced tags (DR-10)
   * - ``random``
     - the random journal of its figure
     - ``random_records_per_kcycle``, CNT_BUFFER_FULL above zero (DR-2,
       DR-4, DR-10)
   * - ``latency``
     - the measured pages of its figure in pairs, each pair starting in the
       next bank. The first page of a pair is followed at once by records of
       the second for the same bank.
     - ``commit_latency_cycles`` from LAT_MAX (DR-5), LAT_LAST of 7 after
       every page whose commit meets no collision
   * - ``torn``
     - torn pages (CRC, early and missing ``tlast``, magic, type, count) and
       stale pages (epoch, sequence), each followed by beats of another page
     - end reason, LAST_SEQ, drops, banks idle, a second replay (DR-12)
   * - ``snapshot``
     - a payload CRC error, a JRNL-typed page inside the count, a lost
       snapshot page, a flipped high bit of the index, SNAP_PAGES of 0
     - SNAP_ERROR or CONFIG_ERROR, no write outside the allowed lines (R2-1,
       R2-2)
   * - ``wrerr``
     - error responses to bank and snapshot writes, DRAM delay and ready
       stalls varied
     - WRITE_ERROR, WRITE_ERRORS, every response collected
   * - ``regs``
     - every register, ``wstrb``, SLVERR, RW1C, START while busy, counter
       snapshots, ``irq``, and the pass-through with random traffic
     - register values, pass-through data and credit after two ``clk_pt``
       cycles (DR-9)
   * - ``reset_alone``
     - each reset alone at its minimum length in mid-traffic, in each cycle
       of a control command's transfer, and an access in the first cycle
       after release
     - no transfer accepted in reset, readies change only at their edges,
       replay continues through a control reset (DR-6, DR-7, DR-14, R2-3,
       R2-4)
   * - ``reset_together``
     - all three resets at their minimum lengths from a random state, in both
       phases of ``clk_ctl``, then a full replay
     - clean start after every reset (DR-14, R2-4)
   * - ``single_bank``
     - a 508-record page on 127 lines of bank 0 with the cache full, followed
       by pages with no bank-0 records
     - no boundary overflow, table image (DR-8)
   * - ``test_mode``
     - each reset alone in test mode, then in every bank a flush against a
       stalled DRAM with sixteen windows of test mode, one for each buffer
       entry
     - reset bypass and pass-through release (DR-14, R2-4), the buffer's
       load at every edge, lines allocated after the windows written as sent
   * - ``hot_page``
     - a journal page of 508 records on 127 lines of bank 0, four to a
       line, with the source idle for 2 to 20 cycles before its trailer, then
       a torn page. A second replay sends 507 records to another bank in the
       same way. A third sends 35 records in bank 3 and at once 508 on 127
       lines of bank 3, which stream in while bank 3 still applies the 35.
     - in each replay the large page's trailer accepted, DONE, END_REASON
       TORN, LAST_SEQ of the large page, table image

A trailer that is never accepted leaves ``tready`` low with no write
outstanding, so only the bench's own bounds end such a replay. ``hot_page``
sets them at about four times the expected time and clears a hung replay with
all three resets, so that the next replay still runs. The first replay reaches
its trailer about 530 cycles after START, then applies 508 records at one
every two cycles (1,016 cycles) and flushes 127 dirty lines at eight per 105
cycles (about 1,670), which is about 2,700 cycles to DONE. The trailer must
therefore be accepted within 2,000 cycles of START and DONE must follow within
10,000. In the third replay the large page is one page later in the stream and
the 35 records add to the flush, so the bounds are 3,000 and 12,000 cycles.

Bench figures
"""""""""""""

The bench prints each figure as a FIGURE line and fails itself when a bound is
missed, so the gate-level runs check the bounds too. The counters are read as
one snapshot.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - FIGURE line
     - measured as
     - bound
   * - ``commit_latency_cycles``
     - LAT_MAX after at least 8 measured pages, each with its bank idle
     - at most 9
   * - ``seq_records_per_kcycle``
     - 1000 x CNT_RECORDS / (STAMP_LAST_APPLY - STAMP_JOURNAL_START), over at
       least 256 pages of 508 sequential LPNs, the source offering a beat every
       cycle
     - at least 1975
   * - ``random_records_per_kcycle``
     - 1000 x the change of CNT_RECORDS / the change of CNT_CYCLES between two
       snapshots, the first after 24,576 records have been applied and the
       second at least 8,192 records later, with uniform-random LPNs over 2^24
       LPNs and the source offering a beat whenever ``tready`` allows
     - at least 500

Gate-level runs
"""""""""""""""

The sign-off command repeats every run on the synthesized and on the final
netlists, from three random starts and from all ones, which is where a missing
tag clear shows (DR-3). It also measures line and branch coverage and catches
mutants over the same runs, to its own bars.

Murphi models
"""""""""""""

``make model`` runs ``jre_messages``, the dispatcher and bank protocol with
an unexpected message as an error, and ``jre_apply_pipe``, the apply pipeline
cycle by cycle with its tables, stalls and bypasses. They check ownership,
data, order and deadlock at the smallest size where requests collide (DR-4,
DR-8, DR-11).

Project checks
""""""""""""""

These checks are the project's own scripts. They cover what the sign-off
command does not measure.

=====================  =========================================================================
check                  passes when
=====================  =========================================================================
scan shift simulation  a pattern shifts through every chain of both levels on the final netlists
                       with the expected length and inversion
four-state simulation  a short Icarus run from an unknown state leaves no control output unknown
                       after reset
flat timing            both levels' netlists and parasitics timed together meet setup and hold
                       at every corner and mode
pass-through stages    every path from ``ptn_`` to ``pts_`` and from ``pts_credit`` to
                       ``ptn_credit`` has exactly two flops
SLVT share             SLVT cells are at most 28 % of the cells of each level
floorplan              bank utilization near 52 %, pin sides, macro order and orientation,
                       keep-outs, chains and routing layers as above
skew and insertion     clock skew and insertion at the top, with the banks' registers and macro
                       pins included
summed IR drop         a bank's drop plus the top's drop is within 2.5 % on each rail
withdrawn shape        no ``fakeram_256x128`` in any netlist, DEF, GDS or the build's copy of
                       the platform
=====================  =========================================================================

Two flow results serve as checks too. Global routing of the top must end
without overflow in the channels, and the trial synthesis of the bank at the
candidate ``COALESCE_ENTRIES`` values is kept as a run record in ``runs/``.
