Testbench: test mode and control reset during replay
====================================================

Two runs were added to answer the mutant survivors of the first passing
testbench: a ``test_mode`` run, and a sweep in ``reset_alone`` that pulses
``rst_ctl_n`` 0 to 7 cycles after a counter read and after a refused START
while a replay runs. ``make bench-bad`` builds the testbench on a spoiled
copy of the RTL (no reset bypass, counters cleared by a control reset), and
both runs must fail there:

::

    test=test_mode,seed=11: failed ... (3 messages seen)
    test=reset_alone,seed=8: failed ... (1 messages seen)

``signoff run signoff/jre_top.toml --only lock,design,bench,mutants`` before
and after (the testbench of commit c1361f2, 11 runs, 12.2 s in all):

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
mutants caught              27 of 30     27 of 30
control mutants caught      19 of 20     19 of 20
bench runs                  10           11
coverage, lines             99.8 %       99.779 % (902 of 904)
coverage, branches          99.3 %       99.529 % (423 of 425)
==========================  ===========  ===========

The survivors are the same four. The tool now numbers the old survivor 19
as 20. None can be caught at the ports with legal stimulus:

- 14, a coalescing-buffer clock gate's test enable stuck at 0. It matters
  only with ``test_mode`` high, where the replay function is not defined
  (specification, section Scan and modes). The scan shift simulation on
  the netlists covers the open gates in test mode.
- 18, the core's synchronized copy of the control reset stuck at 1. A
  command is taken at the core edge after the control edge that shows it,
  and a control reset that is low at the core edge before is already low at
  that control edge, so the command flops clear anyway. Only a test-mode
  pulse of about 1.25 ns, a quarter of the minimum length, tells the two
  apart. A scratch run outside the repository showed exactly that.
- 20 and 95, ``writes_idle`` in the replay controller stuck at 1, and the
  master's held-beat valid inside it. Every write is either an eviction,
  which holds its bank's buffer entry until the response, or a snapshot
  write, which the snapshot writer counts until its response, so the banks'
  and the writer's idle flags already cover it. Only an AXI protocol
  violation by the DRAM side would break that.

Coverage is now part of CI (``--only lock,design,bench,mutants,coverage``),
about two minutes more. The lines not reached are the counters' saturation
arm in ``jre_csr`` and the ``default`` arm of the replay controller's state
case.
