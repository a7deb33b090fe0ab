jre_top through placement
=========================

The top was taken through floorplan and global placement with ``make
top-place``, on the placed bank's abstract (LEF and one Liberty view a
corner, each written in a session of its own), at four threads. It did not
converge, and detailed placement failed.

What the floorplan scripts gave::

    jre die: 815.184 x 179.550 um, bank 189.054 x 76.680 um, columns at 11.664 212.544 413.424 614.304 um
    jre die: spine from 76.680 to 102.870 um, middle channel from 401.598 to 413.424 um
    jre pins: all 1123 signal ports placed
    jre banks: 8 macros fixed, inside the core, on grid and on track
    jre fence: 553 cells (550 flops) of u_passthrough fixed in (401.598 76.680) (413.424 102.870), 65 % full

Global placement ended with::

    [INFO GPL-0041] Total routing overflow: 647.1597
    [INFO GPL-0042] Number of overflowed tiles: 202216 (44.89%)
    [INFO GPL-0106] Timing-driven: worst slack -1.125e-09

and detailed placement stopped::

    [ERROR PSM-0069] Check connectivity failed on VDD.

on the supply pins of the edge-row cells beside the banks. The top's own
logic (20,277 cells at synthesis, 6,114 scan flops) sits in a spine of
26.19 um by 815 um and in 11.7 um channels, and the router estimate shows
that these are far too crowded for the dispatch and eviction buses and the
pass-through. The -1.1 ns estimate comes from paths that run the length of
the spine with no repeater stage.

Not run: timing with placement parasitics, global route, the top's floorplan
check on a placed database. The run is recorded as failed; the next run
needs the spine's height derived again from the placed cell area, repeater
stages on the long spine paths (the latency budget keeps two spare edges),
and the edge-row supply connection.

Second run (commit f03cf3a)
---------------------------

Fixes: the pass-through stages are placed as an array by script under a
blockage during global placement and fenced afterwards, the edge rows that
lost their rail vias (PDN-0195) are kept out of the core, and the flow takes
the project's synthesis settings. ``make top-place``, ``make
check-floorplan-top`` (53 checks, 0 failed) and its bad case, ``make
top-timing`` and ``make top-grt`` were run.

================================  ==============  ==============
figure                            first run       second run
================================  ==============  ==============
stage reached                     global place    detailed place
top cells (banks excluded)        20,277 synth    22,332 placed
global-route overflow             44.9 % (est.)   0 (routed, no tree)
worst setup, func, slow           -1,125 (est.)   -387 ps
TNS                                               -1,350 ps
worst hold (ideal clocks)                         +10 ps
================================  ==============  ==============

The worst paths start at ``u_core_reset_sync.stage_second_n`` and end at
``m_axi_wvalid`` (-387 ps), ``m_axi_awvalid`` (-326 ps) and ``m_axi_bready``
(-258 ps): one synchronizer output gates east-edge outputs 800 um away. Not
run: the shift-mode view, the clock tree and later stages, the top's IR
drop and ``signoff --early`` on the placed top.
