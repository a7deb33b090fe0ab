Function checks of the first full RTL
=====================================

``signoff run signoff/jre_top.toml --only lock,design,bench,mutants`` was run
on the committed RTL and testbench, and ``--only coverage`` once beside it.

Testbench
---------

The first run of all ten testbench runs failed in three of them::

    BENCH FAIL: ... reset_alone: register 0c reads 00000000, expected 00000001
    BENCH FAIL: ... snapshot: irq 0 with IRQ.DONE set and IRQ_EN 1
    BENCH FAIL: ... wrerr: LAST_SEQ 00000000 outside the good pages sent

A START with SNAP_PAGES = 0 after an earlier DONE went from DONE to DONE, so
IRQ.DONE was never raised, and a STATUS read right after START still showed
the previous DONE (review row I-2). Both were fixed in the RTL. The third was
a gap in the interface: a write error taken before snapshot page 0 verified
leaves LAST_SEQ at 0, which the interface now states and the testbench
accepts.

================================  ===========  =========  ======
figure                            bound        measured   run
================================  ===========  =========  ======
commit_latency_cycles             at most 9    7          latency
seq_records_per_kcycle            at least     1980       workload
                                  1975
random_records_per_kcycle         at least     794        random
                                  500
simulation time of all ten runs   40 s         9.8 s
================================  ===========  =========  ======

Mutants and coverage
--------------------

The first passing testbench caught 26 of 30 mutants and 19 of 20 in control
logic. Survivor 27 (bit 25 of LAT_LAST stuck at 1 after a measurement that
was cancelled) led to a new check that LAT_LAST never exceeds LAT_MAX, which
now catches it (27 of 30). A check that DONE comes only after every write
response was added for survivors 19 and 95, but they survive it, because each
bank's ``ctl_idle`` already waits for its own responses, so the replay
controller's ``writes_idle`` adds only the snapshot's, which the snapshot
writer's idle also covers.

Survivors left, each a weakness of the testbench:

- 14: a clock gate's test enable stuck at 0. It shows only with
  ``test_mode`` at 1, which no testbench run drives. The scan shift
  simulation (not written yet) is to cover it.
- 18: the core's synchronized copy of the control reset stuck at 1. The
  control side's command flops clear on the same reset, so no run can see the
  gate. It stays as the specification requires it.
- 19 and 95: redundant with each bank's idle, as above.

Coverage over all ten runs: 99.8 % of lines and 99.3 % of branches
(measured on commit 2ccc71a, not part of CI until RTL freeze).

Not run: gate-level simulation, equivalence, crossings and every layout
check.
