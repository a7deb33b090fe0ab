First synthesis of both levels
==============================

Both levels were synthesized with ORFS yosys from slang, on the project's
copy of the ASAP7 platform (``make platform``, which leaves out the three
views of fakeram_256x128). The settings are those of ``SYNTH_SETTINGS`` in
``mk/synth.mk``: Vt list LVT RVT SLVT at the slow corner, ``DFFHQx4`` barred
so that flops map to ``DFFHQNx1``, an empty adder map, ``SYNTH_ARGS = -noabc``
and ``ABC_CLOCK_PERIOD_IN_PS = 1250``. Every ``jre_clock_gate`` became an
``ICGx2_ASAP7_75t_R`` and every reset synchronizer flop a ``DFFASRHQNx1``.
The top was synthesized with ``jre_bank`` as a black box.

::

    make platform synth-bank synth-top check-sdc check-withdrawn check-withdrawn-fault

Counts
------

The bank was run first with ``COALESCE_ENTRIES`` at 8, and again at 16 once
the sizing run had raised the default. The top does not depend on it.

==========================  ============  ============  ============
figure                      jre_bank, 8   jre_bank, 16  jre_top
==========================  ============  ============  ============
standard cells              8,608         12,924        18,732
without buffers and ties    7,991         11,999        17,257
flops                       2,251         3,551         4,818
clock gates                 8             16            17
SRAM or bank instances      7             7             8
standard-cell area (um2)    1,220         1,846         2,743
SLVT share                  10.9 %        7.8 %         7.4 %
plan estimate               20,000        20,000        17,000
locked limit                40,000        40,000        34,000
==========================  ============  ============  ============

Both levels lie well under their limits and under the 28 % SLVT bound. The
top is 10 % above the plan's estimate, and the bank is far below it (see the
sizing record of the same day). The counts come from ``yosys stat`` on the
written netlist, in ``build/synth/LEVEL/report.txt``.

Black-box parameters
--------------------

The first read of the top netlist in openroad stopped::

    [ERROR STA-0171] /work/main/build/synth/jre_top/netlist.v line 99055, syntax error

slang writes the default of every parameter onto a black-box instance, so
each ``jre_bank`` instance carried ``#(.COALESCE_ENTRIES(...))``, which
neither OpenSTA nor the OpenROAD netlist reader accepts. The bank is hardened
with its defaults and the top instantiates it without overrides, so the
synthesis hook now drops those values. The synthesis report also fails on any
instance with a parameter list, and failed on the old netlist::

    FAIL 8 instances with a parameter list, which OpenSTA cannot read

Clock gates held open
---------------------

In shift the SDC holds ``test_mode`` at 1, and the first check of the top
found 2,016 unconstrained endpoints, all fed by registers behind a clock
gate. In the kit's ICG the arc that falls while the gate is held open has a
``when`` condition that disables its default arc, so OpenSTA passes no rising
edge through a gate with SE tied high. ``check-sdc`` now reads copies of the
three sequential libraries without that condition. The flow is not affected,
because its SDC keeps ``test_mode`` at 0.

==================================  ===========  ===========
check of the top, shift             before       after
==================================  ===========  ===========
unconstrained endpoints             2,016        0
==================================  ===========  ===========

Constraint check
----------------

Every SDC set (func, shift and the flow's) was read against the synthesized
netlists, once as placed and once again with ``::clock_tree_built`` set. No
name failed to match and ``check_setup -verbose`` printed nothing. With ideal
clocks and no wires, the worst setup slack in func was 126 ps in the bank and
238 ps at the top, and hold was -16.5 ps at both levels before any repair.

Not checked
-----------

- ``signoff run --early`` was not run on these netlists.
- The scan chains were not stitched, so the scan port budgets and whether the
  ``clk_pt`` clock group matches any path were not seen. Before stitching no
  path joins ``clk_pt`` to the other two clocks.
- The top was counted on the RTL of its first integration, so its figure will
  move as the units change.
