jre_top to global placement
===========================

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
