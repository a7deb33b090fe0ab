jre_top, second layout pass: routed, and its sign-off run
=========================================================

We ran ``make signoff`` on the committed flow of the second layout pass
(commit 9b1c5e5, the flow of pass 7 in the runs record of the top's second
layout pass). The bank came through unchanged and signed off again. The
top stopped at detailed routing on a guide above M7, and after that fix
(commit 6eb3fb8) its remaining steps ran as their own targets:
``make TOP_BANK=routed top-eco``, ``make signoff-top`` and
``make own-checks``. Alongside, three floorplan changes were tried up to
global routing on three threads in a copy of the checkout.

The bank
--------

``flow/common/cts_pre.tcl`` had changed after the bank was signed off
(commit a5be1c7, which removes buffers that placement put ahead of a
macro's clock pin), so the bank's stage restarts rebuilt its clock tree
stage. It found no such buffer in the bank::

    jre cts: 7 macro clock pins taken off the tree, 0 buffers before them removed

and wrote a ``4_1_cts.odb`` byte for byte equal to the signed-off one (MD5
546f47f9671f3666d6c9b380333c30ad, both). The later stages have that
database as their only changed input, so they were kept: the run was
stopped in global routing, and the dates of the bank's later results, its
ECO, its views and the top's results were renewed in their old order
(a list of every file with both dates was kept with the run's logs). The
bank's whole ``signoff run`` inside ``make signoff`` then gave
``SIGNOFF PASS jre_bank: 27 passed``, with figures equal to those of
runs/signoff.csv, which it left unchanged.

Two faults of the top's make rules
----------------------------------

- Started from a netlist, ORFS copies it with its own date
  (``cp -p``) and leaves its 0-byte canonical RTLIL stand-in as it is. Once
  the bank's views were newer than the netlist, each of the five ORFS
  calls of ``top-gds`` synthesized and placed the top again: the run above
  did synthesis to detailed placement three times before its clock tree
  stage. ``TOP_SYNTH_KEEP`` now dates the stand-in and the copy just before
  ``1_synth.odb`` whenever that is newer than the netlist, the views and
  the clock period. After the fix, ``make -n`` of the finish call lists
  only the stages from detailed routing on.
- The detailed router stopped before its first pass::

      [ERROR DRT-0155] Guide in net ptn_data[115] uses layer M8 (16) that is
      outside the allowed routing range [M2 (4), M7 (14)]

  It was the only guide above M7 in the database, a pin access guide in
  the gcell of the pin on the north edge. ``drt_prepare.tcl`` now lowers
  any guide above ``MAX_ROUTING_LAYER`` to it (1 in this run).

Global routing was the same as pass 7: 50 overflow in 35 gcells, setup
+22.6 ps and hold +19.5 ps after the tree, with 9,427 hold buffers (the
flow is deterministic on twelve threads).

Detailed routing of pass 7
--------------------------

With the guide lowered, the router ran on twelve threads from 23:45. We
stopped it during its 19th pass, after 2 h 40 min, since it was following
the first routed top (44 violations left after 30 passes at the same
fence edge) and the trials below had found the floorplan fault. Its tallies
(``Number of violations`` after each pass)::

    pass   0      1     2     3    4    5    6    7    8    9   10  11  12
           11902  2302  1775  321  207  187  181  161  156  142 97  90  90
    pass   13  14  15  16  17
           64  64  64  56  274

So no routed database, GDS or sign-off run of this pass exists, and the
top's ECO stage, its whole ``signoff run`` and the own checks of the top
were not run in this session.

Floorplan trials at global routing
----------------------------------

Each trial started from the committed flow's synthesis or floorplan
results, on three threads (the routed run had twelve), so its placement is
not the same as the routed run's. The overflowed gcells are listed by the
congestion report of ``5_1_grt``.

=========================================  =========  ====================================
trial                                      overflow   where
=========================================  =========  ====================================
pass 7 (committed flow, twelve threads)    50         x = 401.3 to 401.9 um, whole spine
pass-through port buffers and output       269        the same column, two to four a gcell
inverters placed in the middle channel
next to the fence
M7 straps moved by 0.189 um so that no      152        the same column
strap stands beside a fence edge
spine of 28 um instead of 26 (die 182.52   0          none
um high)
=========================================  =========  ====================================

The column lies just inside the fence's west edge, where the nets between
the fence's flops and the cells outside it (150 QN inverters, 142 hold
buffers and 49 port buffers in the 5.6 um west of the fence, against 77,
96 and 31 in the 5.6 um east) cross the spine's through traffic. Moving
the port buffers into the channel did not shorten those crossings, and the
strap next to the west edge was not the cause either. Two more um of spine
give the crossings about 66 more tracks, and the overflow was gone, with
setup +15.1 ps and hold +19.9 ps after the tree (three threads). The spine
of 28 um is the flow change for the next layout pass; it is not in the
routed top below.

The committed flow with the 28 um spine
---------------------------------------

``make TOP_BANK=routed top-cts`` and the global route stage, on twelve
threads, from the floorplan (commit of this record):

::

    jre die: 815.184 x 182.520 um, bank 189.054 x 76.680 um, columns at 11.664 212.544 413.424 614.304 um
    jre die: spine from 77.220 to 105.300 um, middle channel from 401.598 to 413.424 um
    [INFO RSZ-0032] Inserted 9295 hold buffers.
    worst slack max 15.09
    worst slack min 19.87
    Total          5352407        834697           15.59%             0 /  0 /  0

==================================  ==============  ==============
figure                              spine 26 um     spine 28 um
                                    (pass 7)
==================================  ==============  ==============
global route overflow               50 (35 gcells)  0
setup after the tree (flow, slow)   +22.6 ps        +15.1 ps
hold after the tree (flow)          +19.5 ps        +19.9 ps
hold buffers                        9,427           9,295
clk_ctl from clk_core               +8.8 ps         +2.9 ps
die height                          180.60 um       182.52 um
==================================  ==============  ==============

The three-thread trial gave the same slacks. ``make check-floorplan-top``
passes 54 of 54 on the placed top, with the specification's spine now
28 um, and fails its spoiled copy as before. ``make top-power-sources``
wrote the feed points for the taller die into the top's sign-off
configuration. Detailed routing of this flow, the ECO stage, the GDS, the
top's whole ``signoff run`` and the top's own checks are not yet run.

