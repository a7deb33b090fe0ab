Coalescing-buffer sizing at first synthesis
===========================================

The bank was synthesized for four values of ``COALESCE_ENTRIES`` with the
project's synthesis settings (``make sizing``: ORFS yosys from slang, ASAP7
LVT, RVT and SLVT at the slow corner, no DFFHQx4, clock gates mapped to ICG).
Each run synthesizes a copy of the RTL whose default is changed, because the
top instantiates the bank without overrides.

=================  ===============  =====  ===========  ============  ======
COALESCE_ENTRIES   standard cells   flops  clock gates  area (um2)    SLVT
=================  ===============  =====  ===========  ============  ======
4                  6,644            1,599  4            919           14.1 %
8                  8,608            2,251  8            1,220         10.9 %
12                 11,128           2,901  12           1,568         10.8 %
16                 12,924           3,551  16           1,846         7.8 %
=================  ===============  =====  ===========  ============  ======

The plan estimated about 20,000 cells for the bank with 8 entries (2,600
scan flops at 0.36 um2 and the rest small gates). The RTL gives 8,608, so
the estimate was 2.3 times too high. Each entry costs about 540 cells (162
flops of line, data and mask, their share of the 16-way output mux and the
clock gate). The count rises monotonically with the entries, so every value
from 4 to 16 lies below 20,000 and the nearest is the largest that meets
both throughput bounds. More entries only raise both throughput figures,
and the review showed that 7 or more are needed. We therefore set
``COALESCE_ENTRIES`` to 16. The testbench figures at 16 entries are
recorded in the runs table.

Nothing was padded or cut to approach the estimate. The locked size limit
(40,000 cells, with signoff allowing 1.5 times that at synthesis) is far from
binding, and the bank outline is sized from its real area, not from the
estimate.
