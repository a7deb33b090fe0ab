jre_top placement, third run
============================

The second placed top (commit f03cf3a) missed setup by 387 ps at the slow
corner on paths from the core reset synchronizer to the AXI4 valids on the
east edge. Two changes went into this run:

- RTL: ``jre_reset_tree`` gives each of the twelve core units of the top its
  own copy of the synchronized reset, one flop with the same asynchronous
  clear (specification, section Resets). The testbench passes all ten runs
  on it, with the same three figures.
- Scan: the top's chains were cut west to east, so the last chain ended
  about 600 um from its ``scan_out`` pin on the west edge. Each chain now
  takes a band of the core's flops by height, runs east along one half and
  comes back west along the other.

``make top-place`` and ``make top-timing`` (commit 9590834, four threads,
the placed bank's views):

::

    jre timing: worst setup slack 57.1 ps, TNS 0.0 ps
    jre timing: worst hold slack 0.3 ps (slow corner, ideal clocks)
    jre timing: clk_core worst 57.1 ps, m_axi_wready -> u_axi_master.outstanding[7]$_SDFF_PN0_/D
    jre timing: clk_ctl worst 704.7 ps, rst_core_n -> u_csr.u_core_reset_on_ctl.stage_first$_DFF_P_/D
    jre timing: clk_pt worst 72.9 ps, u_passthrough.u_reset_sync.stage_second_n$_DFF_PN0_/QN -> pts_valid

===========================  ====================  ====================  ================
figure                       second run (f03cf3a)  reset copies only     this run
===========================  ====================  ====================  ================
worst setup, func, slow      -387 ps               -197.8 ps             +57.1 ps
TNS                          -1,350 ps             -197.8 ps             0
worst path                   reset sync to         last flop of chain 3  m_axi_wready to
                             m_axi_wvalid          to scan_out[3]        outstanding count
top cells                    22,332                22,274                22,253
===========================  ====================  ====================  ================

The middle column is the run with the reset copies and the old chain order,
read from the same ``make top-timing``. The top is now within 5 % of each
period at placement with ideal clocks, as the trial netlist asks.

Not run here: the shift-mode view at placement and the fast corner, which
the whole sign-off runs on the routed top cover.
