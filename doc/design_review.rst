Jura-JRE design review
======================

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. They worked ordinary traffic, limits,
errors, mode changes and budgets through it, and reported only faults that they
could show with a failing case. Each finding was fixed in the plan unless the
fix column gives the reason for none. A second reading of the fixed plan found
the four R2 rows. The I rows were found later, during design, by the
Murphi models, the testbench, the flow and reading the RTL and the interface
specification. The C rows come
from a reading of the changed clocking plan (the specification's Clock trees
section: the SRAM clock lead, the core clock trunk and the hold margins) by a
reader who had no part in it, with only the requirements and that section.
Rows C-8 to C-15 come from a second such reading, after the top's tree stage
was changed (two centre buffers, far-sink groups fed from the register taps,
clock gates hung on their nearest gate tap, balancing in rounds). That
reader also had the top's tree scripts and the commit message of the change.
Rows C-16 to C-22 come from a third reading, after the trunk went back to one
centre buffer, now inside the pass-through fence, and the clock nets above
the leaves were given M5 to M7. That reader had the trunk and global routing
scripts and read the databases of make signoff at c20e8d4.

The covering runs are named as in the specification, section Test plan: the
testbench runs, the gate-level runs, the Murphi models ``jre_messages`` and
``jre_apply_pipe``, and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Over 64 sequential pages the apply tail of the last page weighs too
       much. 32,512 records in at least 16,518 cycles is 1968 records per
       kcycle, and about 1963 once buffer stalls stretch the tail, below 1975
       on hardware that keeps up.
     - The figure is measured over at least 256 pages, to the stamp of the last
       record applied (about 1979).
     - ``workload``
   * - DR-2
     - serious
     - The random window opened behind a full staging backlog, so the measured
       records had waited behind about 3,800 older ones. The figure read about
       415 per kcycle for a design that applies 0.6 records per cycle.
     - The figure is the rate of CNT_RECORDS between two counter snapshots,
       the first after 24,576 records.
     - ``random``
   * - DR-3
     - serious
     - Nothing cleared the tag array. Gate-level simulation starts the SRAMs at
       all ones, so every set held two valid dirty ways, and the first miss to
       each set wrote 32'hFFFFFFFF over table entries.
     - After reset and at the end of every flush each bank writes zero tag
       words to its 256 sets. ``tready`` stays low until every bank is ready.
     - gate-level runs from random and all-ones starts, and the bench's check
       that no write falls outside the lines of the accepted pages
   * - DR-4
     - serious
     - A record stalled in A2 with the buffer full left the next record's SRAM
       read unused. The fakeram drives X when not enabled, so that record
       compared unknown or stale tags about 100 cycles later.
     - A record enters A1 only with a buffer entry reserved for it. Nothing
       stalls after A1.
     - ``jre_apply_pipe``, and ``random`` with CNT_BUFFER_FULL above zero
   * - DR-5
     - serious
     - Staging writes win over the A0 read. Two back-to-back beats carrying
       records for an idle bank pushed its first write from edge 8 to edge 10.
     - The first records of the oldest unresolved page are held in flops, so
       A1 starts at edge 5 and the write is at edge 7.
     - ``latency`` with colliding records of the next page
   * - DR-6
     - serious
     - A reset of one domain left its outside peers mid-handshake. Responses
       to writes from before a core reset arrived after it and broke the
       outstanding counts, an accepted AW paired with a later W, and the
       pass-through lost credits.
     - Each reset is also the reset of its interfaces' peers (ARESETn of
       ``s_axis_`` and ``m_axi_``, of ``s_axil_``, and the pass-through link
       reset). The bench's models reset with it.
     - ``reset_alone``
   * - DR-7
     - serious
     - A control reset alone set TABLE_BASE to zero under a running replay,
       and a core reset alone left AXI4-Lite accepting reads of logic in reset.
     - The engine copies its configuration at START and ignores the control
       side while that is in reset. The AXI4-Lite readies are low while the
       core is in reset.
     - ``reset_alone``
   * - DR-8
     - serious
     - A 508-record page all in bank 0 takes about 1,667 cycles to apply while
       later pages with no bank-0 records stream in. Bank 0's page-boundary
       queue overflowed and a drop verdict hit the wrong page.
     - Page-boundary entries have their own credit counter in the dispatcher.
     - ``single_bank``, ``jre_messages``
   * - DR-9
     - serious
     - Records applied and cycles were to be counted on ``clk_ctl``, which sees
       half of the core edges, and a one-cycle control command lasts two core
       cycles, so the core acted on it twice.
     - The event counters count on ``clk_core`` and are read as one snapshot.
       A ``clk_ctl`` toggle flop gives the core the control phase.
     - ``regs``, and the counter cross-check against the records sent in
       ``workload`` and ``random``
   * - DR-10
     - moderate
     - The kit's fakeram model ORs a write into the old word, so a reused
       staging slot or a replaced tag read wrong in any simulation that used
       it.
     - The project keeps an overwriting model of ``fakeram_256x64`` and names
       it as the macro's model at both levels.
     - ``workload`` and ``random``, which reuse every slot and replace tags
       many times, and the four-state simulation
   * - DR-11
     - moderate
     - "A later page is never applied before an earlier one" is false across
       banks with different backlogs, so a bench or model built on it fails on
       correct hardware.
     - The ordering rule is per LPN, as the specification states it in
       section Ordering per LPN.
     - ``jre_messages``, and the bench's table check in every run
   * - DR-12
     - moderate
     - At the end of replay, beats of the next page that were accepted before
       ``tready`` fell stayed staged with no page end and no verdict. The bank
       never went idle, or applied them in the next replay.
     - The dispatcher closes the open page and every unresolved page is
       dropped.
     - ``torn``, where every bad page is followed by beats of another page and
       then by a second replay
   * - DR-13
     - moderate
     - Fewer than 7 coalescing-buffer entries miss both throughput bounds with
       the 96-cycle DRAM response (6 entries give about 460 random records
       per kcycle).
     - ``COALESCE_ENTRIES`` takes the value nearest 20,000 cells per bank among
       those that meet both bounds.
     - trial synthesis run record, ``workload``, ``random``
   * - DR-14
     - moderate
     - No ASAP7 scan flop has a reset, so the reset synchronizers cannot be
       scan flops. Gated flops missed the reset, and a port handshake completed
       on the edge after the reset was asserted.
     - The synchronizers use DFFASRHQNx1 with a ``test_mode`` bypass and stay
       off the chains. Clock-gate enables are forced on in reset, and port
       handshakes are gated by the synchronized reset itself.
     - ``reset_alone``, ``reset_together``, the scan shift simulation and the
       sign-off crossing check
   * - DR-15
     - moderate
     - About 376 west pins had only the spine's 24 um to reach the logic,
       because only M7 is free to the top over a bank.
     - Plain 12 um channels run along the west and east edges, and the banks'
       scan ports move to the north and south edges beside each bank.
     - floorplan check, global route overflow of the top: none at the west
       and east edges on the routed bank's views, 67 gcells where the spine
       crosses the pass-through fence (runs record of the top route)
   * - DR-16
     - moderate
     - A bank outline at 52 % of the synthesized area leaves no room for the
       8 to 24 % growth to routing, so the routed bank lands at 53 to 56 %.
     - The outline is sized from the routed area, about 190 x 76 um, and the
       die becomes about 820 x 178 um.
     - floorplan check on the placed bank, and the routed bank utilization
       check, which reads 56.2 % on the first routed bank: a miss, from about
       7,900 hold buffers (runs record of the bank to GDS)
   * - DR-17
     - minor
     - The locked cell counts are twice the estimates, so the size check would
       pass a bank that the outline cannot hold.
     - None. The cell count is a synthesis ceiling at twice the estimate,
       because synthesis settings alone move the count by half. The outline is
       held by the die-area goal at RTL freeze and by the floorplan check.
     - sign-off size check, floorplan check
   * - R2-1
     - serious
     - A snapshot that lost pages, or held a garbage page reading JRNL, let the
       first journal-typed page end the snapshot, and the replay reported a
       clean end over a partly written table.
     - The engine is given SNAP_PAGES. Every page inside that count must be a
       good snapshot page, or the replay ends with SNAP_ERROR.
     - ``snapshot``, and the reference model's self-tests
   * - R2-2
     - serious
     - A snapshot writer addressed from the header would send 254 beats
       gigabytes above the table when a high bit of the index flipped.
     - The address comes from the engine's own page count. A header whose
       index differs from it writes nothing.
     - ``snapshot``, and the bench's check that no write falls outside the
       lines of the accepted pages
   * - R2-3
     - serious
     - A core reset that gated the AXI4-Lite readies directly would change them
       between ``clk_ctl`` edges while their master is in the middle of a
       cycle. A control reset that gated the command flops would change them
       between core edges.
     - The core reset reaches the control side only through a two-flop
       synchronizer on ``clk_ctl``. The core reads control commands only
       through a synchronized copy of the control reset.
     - ``reset_alone`` with a core reset during AXI4-Lite traffic and each
       reset in each cycle of a control transfer, and the sign-off crossing
       check
   * - R2-4
     - serious
     - The pass-through link has no ready, and both neighbours leave reset
       with ``rst_pt_n``. With the valid and credit stages cleared from the
       synchronizer, which releases two ``clk_pt`` edges after the port, a
       beat or a credit that a neighbour sent for the first or second edge
       after the release was lost.
     - The valid and credit stages clear on ``rst_pt_n`` itself, whose release
       is synchronous to ``clk_pt``. The synchronizer output still gates
       ``pts_valid`` and ``ptn_credit``, so both fall as the reset asserts.
     - the pass-through unit bench (``make unit-csr``): a beat and a credit
       offered for the first and the second edge after each release, just
       after an edge and in mid-cycle, in both modes, come out two cycles
       later. The bench's pass-through checker requires the same at every
       release in every run, with pulses of the minimum length in
       ``reset_alone``, ``reset_together`` and ``test_mode``.
   * - I-1
     - serious
     - Found by the Murphi message model. At the end of replay the dispatcher
       had to close the open page with a page end, but a bank whose boundary
       entries were all held by pages without a verdict had no credit, and
       the drop verdicts that would free one were sent only after the close.
       In the model's trace two empty pages held both entries of each bank
       and one record of a third page was staged when the replay ended. The
       replay never reached DONE.
     - The dispatcher counts a window of three beats below its ``tready``
       threshold (one boundary entry for each beat in every bank), so the
       closing page end never waits for a credit.
     - the engine unit bench's case ``close_last_entry`` (``make unit-top``,
       in CI): the closing page end takes the last boundary entry of bank 0,
       both pages behind the torn one are dropped after it, and the replay
       ends TORN with six pages applied. The case fails on a dispatcher
       that counts one entry too few (``make unit-top-fault``, part of
       ``make unit-top``). ``jre_messages`` checks its own order, with the
       drops before the close, which the RTL does not use. ``torn`` with a
       following page.
   * - I-2
     - moderate
     - Found by the testbench. A STATUS read right after a START could still
       return the previous replay's DONE, because START takes a few control
       cycles to reach the core, so firmware that polls for DONE would read
       IRQ.DONE before the new replay had ended.
     - STATUS.STATE reads BUSY from the write of START until the core has
       taken or refused it.
     - ``reset_alone``, ``snapshot``
   * - I-3
     - moderate
     - Found at bank placement. The bank enables its eviction output register
       with ``ev_ready`` directly, and the merge stage derived that ready from
       its grant, which depends on the banks' ``ev_valid``. The path closed a
       loop over the spine and missed setup by 70 ps inside the bank alone.
     - Each merge stage takes a bank's request into an entry of its own, and
       the bank's ready is that entry's empty flag, so it comes from a flop.
       The bank budget of ``ev_ready`` is 500 ps outside and 750 ps inside.
     - the merge unit bench, bank placement, flat timing (not yet run)
   * - I-4
     - moderate
     - Found by reading the top's RTL. The AXI master held journal writes only
       while snapshot writes that had reached it were unanswered. A snapshot
       write still in a west merge stage during a long DRAM stall could be
       overtaken by a bank eviction entering further east.
     - The master also waits for the snapshot writer's idle, which counts
       each write from issue to response.
     - the DRAM model's check that no journal write is offered while
       snapshot writes are unanswered, ``jre_messages``
   * - I-5
     - serious
     - Found at top placement. One core reset synchronizer cleared every
       unit of the top and gated the AXI4 valids on the east edge, 800 um
       away, and placed setup missed by 387 ps.
     - ``jre_reset_tree`` gives each of the twelve units its own copy of
       the synchronized reset, one more flop with the same asynchronous
       clear, so all copies assert at once and release in the same edge.
     - top placement timing (+57.1 ps), ``reset_alone``, ``reset_together``
   * - I-6
     - moderate
     - Found by reading the interface specification. A replay that ends
       while its source is held in the middle of a page leaves a beat
       offered, which AXI4-Stream does not let the source withdraw, and the
       engine does not discard it. The next START takes that beat as the
       first beat of snapshot page 0, so the next replay reads the rest of
       the old page as its page 0 and ends with SNAP_ERROR.
     - None in the design. The interface specification (section Replay)
       states that a beat still offered after DONE is taken by the next
       replay, so a source that stopped inside a page is reset with
       ``rst_core_n``, its ARESETn, before the next START.
     - none. The bench's stream source withdraws the beat that it still
       offers at DONE instead of being reset.
   * - C-1
     - moderate
     - The top's 500 ps insertion limit is on the latest late arrival, but the
       trunk is balanced on means. On the tree-stage trial of the trunk the
       bank pins arrived at 272.5 to 280.3 ps and the top's registers at a
       mean of 494.0 ps, so their 63 ps of spread above the mean put the
       latest at 556.8 ps. A bank pin at 280 ps plus the bank's own 250 ps
       limit is 530 ps.
     - Open. The limits stay. The routed top with the changed bank is judged
       against them, and a miss stays in the pending list with its cause.
     - ``check-clock-tree`` on the routed top
   * - C-2
     - moderate
     - The trunk's target, the banks' pin plus 200 ps, was set 40 ps below the
       old bank's flop mean (242.7 ps). The changed bank's flops sit closer
       to its pin, so the same target could put the top's registers after
       the banks' flops, as on the trial that took 3,400 more hold buffers.
     - The target is measured on each routed bank by the views rule (the
       clock tree check's script at the slow corner) and read by the top's
       tree stage, which fails without it. Since ef77b05 it is the mean of
       the flops that launch the bank's outputs, less 25 ps: on the bank of
       10348f5 those averaged 210.0 ps after the pin against 225.1 ps for all
       flops, and an aim at all flops less 17 ps took 5,369 hold buffers at
       the top's tree stage where 185.1 ps took 3,490 (runs record of the
       clean make signoff at 10348f5).
     - the top's tree stage on the changed bank's views
   * - C-3
     - moderate
     - The bank's figures were taken with the driving cell of its
       constraints on ``clk_core`` (about 40 ps at the slow corner), which
       the top's arrival at the bank's pin already holds. The top's check
       added them to the pin's arrival, so a skew of about 144 ps flat read
       104 ps.
     - The bank's figures count from its clock pin: the check takes the
       arrival at the first cells on the pin's net off each of them.
     - ``check-clock-tree``
   * - C-4
     - moderate
     - A lead of 40 ps over the mean of the bank's flops does not cover the
       macro's hold. The earliest launching flop arrives 10.4 ps before the
       mean at the fast corner, and the derates on a branch that parts near
       the port cost about 13 ps, so an SRAM 40 ps ahead still misses hold by
       about 3 ps with the real pin load. The reverse also happens: the
       staging SRAMs at 33 and 36 ps needed no buffer.
     - The check no longer takes any lead as enough. It holds the lead to 0
       to 125 ps and requires that no SRAM input is driven through a hold
       buffer (on the first routed bank 414 were). Sign-off's timing judges
       the hold itself.
     - ``check-clock-tree``, its spoiled bank, sign-off timing
   * - C-5
     - moderate
     - The cut hold margins leave little for routing. The first routed bank
       lost about 8 ps of hold from its 20 ps repair to sign-off, and the
       fifth routed top about 20 ps, so 6 ps in the bank and 10 ps at the top
       may end a few ps short at sign-off.
     - The bank at 6 ps read +3.3 ps of hold at sign-off (6903913), so the
       bank's margin is 10 ps from 10348f5, whose routed bank read +7.2 ps.
       The top stays at 10 ps; a miss is mended on the routed database by
       the ECO stage.
     - sign-off timing, ``check-flat-timing``
   * - C-6
     - minor
     - The tree stage aims the SRAM lead at the fast corner only. The slow
       corner's lead is about 0.14 times the flop mean plus 1.5 times the
       fast lead, so a fast lead above about 70 ps breaks 125 ps at slow, and
       only ``make signoff`` would show it.
     - The tree stage measures every SRAM's lead at both corners after its
       choice and fails outside 0 to 125 ps. On the bank's placement it
       passed with 83 to 105 ps slow and 44 to 62 ps fast, and failed as it
       should with the aim set 100 ps behind the flops (-29.6 ps slow).
     - the bank's tree stage, ``check-clock-tree``
   * - C-7
     - minor
     - The ``ev_ready`` budget inside the bank is 1250 - 500 - 35 = 715 ps,
       not 750. The trunk's drivers stand in pairs at x = 207 and 609 um, not
       at the columns' middles. The fakeram derate applies to cell delays
       only, not to its setup and hold checks.
     - The specification's figures are corrected. The comment in the bank's
       constraints and a check derate on the fakeram are left for the next
       change of the bank's constraints, which rebuilds the bank.
     - none
   * - C-8
     - serious
     - A far-sink buffer behind a clock gate stays on the gate's tree, at the
       end of the long wire, and only the gate's mean is balanced. With the
       figures of ``clk_split_5`` (96.5 ps after its leaf) its registers
       would come at about 540 to 560 ps at the slow corner.
     - Found on the routed top of a06280e: ``clk_split_1`` stayed on the
       leaf net of ``u_evict_merge0.u_out_gate`` 78.0 um from its driver,
       and its register came at 520.9 ps, 59.8 ps after the gate's other
       registers, and failed the insertion. Since 8488140 the tree stage
       hangs each far-sink buffer behind a gate on the net of the gate's
       tree, from the leaf net to the gate's output, where its registers'
       mean comes nearest the gate's other registers (one level up for
       ``clk_split_1``, -6.0 ps in the stage's estimate), and prints each
       try. On the routed top of 8488140 the top's latest register is at
       476.7 ps.
     - ``check-clock-tree``, the tree stage's log
   * - C-9
     - serious
     - The top's insertion is the latest bank pin plus the bank's latest flop
       after it. The routed top of 83b6ef8 gave 261.6 + 238.0 = 499.6 ps. A
       bank at its own 250 ps limit would put the top over 500 ps, and no
       budget is set at the banks' pins. The reader also took the change's
       figure of 331 to 496 ps from its commit message as the top's
       registers. The 331 ps is a clock gate's clock pin. The registers were
       454.0 to 495.6 ps at the placement estimate, which read 17 to 32 ps
       above the routed arrivals in 83b6ef8.
     - None that holds. The two centre buffers of c20e8d4 were to take the
       trunk's east-west offset away, but the trunk came about 20 ps later
       and the check failed at 522.8 ps at a bank's flop (runs record of
       make signoff at 73d10a5 and c20e8d4). At a06280e the latest bank flop
       came at 503.8 ps. Since 8488140 a trunk buffer at the port takes the
       90 um to the centre buffer off the port's driving cell, and the
       routed top of 8488140 has the banks' pins at 240.8 to 261.0 ps and
       the latest bank flop at 499.0 ps, 1.0 ps inside the limit. No pin
       budget is set, and the bank's 238 ps stays as built. The clock tree
       check reads every bank pin and the bank's own figures.
     - ``check-clock-tree``
   * - C-10
     - moderate
     - The rounds add buffers only to early groups, so a late group keeps
       its error, and a group's first buffer, which drives its load, may
       move it more than the 17.5 ps step. The reader's examples end 13 to
       23 ps late.
     - None. On the placed top of 83b6ef8 every group ended within 8.4 ps of
       the target after two rounds. A group more than 30 ps off is reported.
     - the tree stage's log, ``check-clock-tree``
   * - C-11
     - moderate
     - The far-sink check reads only nets of the tree builder's buffers and
       the far-sink buffers. The new feeds put wires of up to 94 um on the
       register taps, and gates up to 67 um from their gate tap, where no
       check of the stage looks.
     - None in the stage. Tap and gate tap nets carry the trunk's wire rule
       (twice the spacing). Sign-off's slew check reads every routed clock
       net.
     - sign-off ``timing`` (max slew)
   * - C-12
     - moderate
     - clk_ctl is brought to clk_core's mean at the slow corner only. Its chain
       is cells and clk_core's path is partly wire, so at the fast corner
       clk_ctl leads. The tree stage's comment said that the chains slow with
       the corner as the trunk does.
     - The comment is corrected. clk_ctl led by 54.3 ps at the fast corner in
       83b6ef8 and by 66.6 ps in c20e8d4, and hold repair covered the
       crossing paths. Balancing at both corners was not tried.
     - ``check-clock-tree`` (clk_ctl against clk_core), sign-off timing
   * - C-13
     - moderate
     - The top repairs hold to 10 ps while its worst hold fell about 20 ps
       from the tree stage to the routed top, and the plan did not name the
       step that closes the rest.
     - The Hold repair section names the top's ECO stage.
     - sign-off timing
   * - C-14
     - minor
     - The bank's figures take off the arrival at the first cells on its clock
       pin's net, which holds the wire inside the bank from the pin to them
       as well as the driving cell.
     - None. The flat count at the top adds the bank's figures to the pin's
       arrival, so that wire is left out of the top's insertion. Its size was not
       measured.
     - none
   * - C-15
     - minor
     - The specification and the trunk script cited different commits for the
       west half's lag.
     - Both cite make signoff at 9322639 and 83b6ef8, one run restarted at
       its ECO.
     - none
   * - C-16
     - serious
     - The platform already gave clock nets M4 to M7 at the floorplan, so the
       trunk of c20e8d4 had M4 guides, and the detailed router still cut its
       nets into pieces on M2 to M5 (``clk_core_trunk_west_net``: 11 M2, 49
       M3, 50 M4 and 18 M5 segments). M5 to M7 in global routing does not
       by itself keep the detailed router on M6. The estimate without the
       new range (293.1 to 306.0 ps at the banks' pins) was taken with M4
       to M7, not with no range.
     - The global routing script names the platform's range. The routed
       top of the next make signoff shows the trunk's layers.
     - the run record's trunk layers, ``check-clock-tree``
   * - C-17
     - moderate
     - No figure showed the limit met. The one estimate with the new range
       was taken with two centre buffers (bank pins 265.6 to 272.7 ps, with
       the bank's 238.0 ps 503.6 to 510.7 ps).
     - On the placed top of c20e8d4 with this trunk, the global route's
       estimate gave the banks' pins 239.0 to 245.1 ps (483.1 ps at the
       latest bank flop) and the top's registers up to 486.8 ps.
     - ``check-clock-tree``
   * - C-18
     - moderate
     - The tree stage balances on placement's estimate, with clock wires at
       M5's resistance. Routed on M6 at double spacing the inner tree nets
       are faster, while a bank's delay after its pin is fixed in its view,
       so the top's groups may land early against the banks by different
       amounts, and clk_ctl, a chain of cells, may trail clk_core at the
       slow corner.
     - None in the stage. On the trial, the repair after global route took
       1 hold buffer (1,217 before).
     - ``check-clock-tree`` (clk_ctl against clk_core), ``hold-classes``,
       sign-off timing
   * - C-19
     - moderate
     - M6 is the only horizontal layer of the clock range, and the spine's
       long wires already use it. Every tree buffer and clock gate now needs
       a via stack to M5.
     - None. The trial's global route had no overflow, with M6 at 12.70 %
       of its capacity (11.89 % before).
     - the global route's congestion report, the detailed router's
       violations
   * - C-20
     - minor
     - The bank's timing view marks ``clk_core`` as a register clock, so the
       nets from the banks' clock buffers to their pins are leaves and take
       the signal layers, while the text said they route on M5 to M7. The
       tree stage's common script still says that the views mark no pin as
       a clock.
     - The global routing script's comment is corrected. The common script
       is an input of the bank's tree stage and is left as it is until the
       bank is built again.
     - none
   * - C-21
     - minor
     - Nothing keeps the centre buffer's spot in the fence free or reports
       where it lands. The fence is 60 % full, and the row at the spine's
       middle has a gap of 2.8 um for the 1.62 um buffer.
     - The tree stage prints the buffer's position and its distance to each
       repeater (406.728 um, 100.06 and 100.82 um on the trial). The spot
       is not reserved.
     - the tree stage's log
   * - C-22
     - minor
     - The specification said that one buffer was placed outside the fence,
       the global routing script named a file that does not exist, and the
       clock layer range is set in two places (M4 to M7 by the platform,
       M5 to M7 in the global routing script). The placed top's congestion
       probe keeps the platform's range.
     - The wording and the file name are corrected, and the global routing
       script says that it replaces the platform's range.
     - none
