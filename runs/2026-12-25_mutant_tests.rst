Testbench: test-mode windows over the coalescing buffers
========================================================

The mutant check on the top left the four survivors of the earlier record
(runs record of the test-mode bench). The check simulates a flattened copy
of ``jre_top`` in which every internal net is renamed, and the sign-off rules
keep the testbench at the ports, so a check on an internal signal cannot even
build there. A probe that reads ``dut.u_replay_ctrl.writes_idle``,
linted against the check's own copy::

    %Error: probe.sv:4:30: Can't find definition of 'u_replay_ctrl' in dotted scope/variable: 'dut.u_replay_ctrl'

Every answer therefore had to be a port-level test. The specification states
that with ``test_mode`` high every gated register loads at every edge of its
clock, and survivor 14 (a buffer entry's gate in ``u_bank1`` that stays shut
in test mode) breaks exactly that. The ``test_mode`` run now checks it in
every bank. One bank at a time, a journal page of 296 records is applied,
one for each of two lines in every set from 0 to 147. The DRAM model takes
the 254 snapshot writes and then stalls, so the flush at the end of the
replay fills the eviction chain and all 16 buffer entries. Four edges of
test mode follow, and the line allocated second to last before them must
never reach the DRAM, because its entry was loaded from the eviction bus. At
most 12 of the 16 held lines fit in the chain, so that line is always still
in its entry. Between windows the DRAM takes and answers 17 writes, which
moves the checked line on by one entry, and 16 windows cover every entry.
Lines allocated after the last window must be written as sent, the replay
must end STALE, and CNT_EVICTIONS must equal the writes taken.

The DRAM model gained a handshake budget for AW and W and a switch that
lifts its hold rules during the windows, because the master's output
register reloads in test mode too. Every replay now also fails if DONE is
read while AW or W is still offered. ``make bench-bad`` spoils the buffer's
test enable as well and requires the new message from the ``test_mode`` run.
On that copy all 128 windows (16 in each bank) report their line::

    test=test_mode,seed=11: failed on the spoiled RTL as expected (4 messages seen)
    test=reset_alone,seed=8: failed on the spoiled RTL as expected (1 messages seen)
    SUMMARY test_mode: 66516 core cycles, 136 bench errors, 0 DRAM, 0 AXI4-Lite, 4 pass-through, 54403 pass-through beats

``signoff run signoff/jre_top_early.toml --only lock,design,bench,mutants,coverage``
on the changed testbench, against the same check on commit e2efbe8 in the
table below (RTL unchanged, so the draw is the same)::

    PASS  mutants      2 of 2 items passed, 1206 s
            note: survivor 18 (all): rtl/jre_sync.sv:11: u_csr.u_ctl_reset_on_core.stage_first stuck at 1
            note: survivor 20 (all): rtl/jre_top.sv:302: u_replay_ctrl.writes_idle stuck at 1
            note: survivor 95 (control): rtl/jre_axi_master.sv:191: u_axi_master.held_valid stuck at 0 in '!held_valid', in the logic of u_axi_master.writes_idle

and the run that caught 14::

    BENCH FAIL: 24155.625 ns test_mode: line 31024a10 of bank 1 waited in the buffer through test mode and still reached the DRAM

==========================  =============  =============
figure                      before         after
==========================  =============  =============
mutants caught              27 of 30       28 of 30
control mutants caught      19 of 20       19 of 20
bench runs                  11             11
bench run time              9.4 s          14.2 s
``test_mode`` run           3,566 cycles   66,640 cycles
coverage, lines             99.779 %       99.779 % (902 of 904)
coverage, branches          99.529 %       99.529 % (423 of 425)
==========================  =============  =============

The other three survivors stay. None can be reached at the ports with
stimulus that the specification allows, so no test was written for them:

- 18, the core's copy of the control reset stuck at 1. A control reset of
  the specified length clears the command flops at a control edge before
  the core would take a command. After a release in test mode the only
  command that can arrive before the copy rises is a counter read, and the
  counter snapshot loads at every edge in test mode anyway. Only a pulse
  shorter than the minimum shows the mutant.
- 20 and 95, the replay controller's write-idle input and the master's held
  beat inside it. A bank holds each buffer entry and the snapshot writer
  counts each write until its response, so the banks' and the writer's idle
  flags rise only after the master and the chain are empty. Only a DRAM that
  answers a write before taking it, or with another ID, breaks that, which
  AXI4 forbids. The new DONE check does not catch 20 for that reason.

The gate-level runs of the new windows were not made here: they need the
netlists, and ``make signoff`` repeats the ``test_mode`` run on them. The
first version of the eviction count expected 295 lines, where the page
rounds up to whole sets and holds 296, and failed on the real RTL until
that was fixed.
