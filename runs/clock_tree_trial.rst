Clock tree trial
================

The partition's clock script was tried once on the one-lane placed database
(the run "Scan budget of 50 ps"), to see the insertion delay against its
330 ps share of the budget. It is not yet part of the flow target.

The tree builder reported 13,391 sinks, 658 clock buffers in five levels, a
latency of 275.8 ps to 286.7 ps with 10.9 ps of skew, and a largest slew of
45.1 ps at a register.

==========================  ===============  =====================
Figure                      After the tree   After setup and hold
                                             repair
==========================  ===============  =====================
core_clk setup WNS          -23.9 ps (384)   +2.1 ps
core_clk hold WNS           -60.8 ps (227)   +10.7 ps
Cell area                   8,940 um2        9,020 um2
==========================  ===============  =====================

A timing session on the result read a rising-edge latency of 246.8 ps to
305.6 ps at the slow corner, with a mean register arrival of 272.5 ps. That
is under the 330 ps share inside the partition, on placement parasitics.

Not checked
-----------

The SRAM clock pins were left on the tool's own macro tree and not joined to
the register tree as the plan asks. Hold was repaired in functional mode only,
so shift-mode hold is not repaired yet. No global route or extraction was run,
and the top was not rebuilt on this tree.
