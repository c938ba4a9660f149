Two lanes against one
=====================

A later two-lane RTL placed at -137.2 ps in the partition and -138.3 ps at the
top, on the same ingress and bank-address groups as in `Repair settings
<place_repair_settings.rst>`_, with 86,744 cells. The sizing parameter was
then set to one lane in the RTL, and the next run of the flow failed.

What failed
-----------

.. code-block:: text

   floorplan: the core-side pin order covers 1562 of 846 ports

The floorplan wrote the core-side pin order for exactly two lanes. The make
recipe also lost the tool's exit status behind its log, so make went on and
placed the old floorplan with the new netlist. The check of the floorplan
still passed on that placement, since the old floorplan was consistent.

Fix
---

The pin order is built from the number of ``req_valid`` bits, with the first
half of the lanes west of the commit port. The recipe now stops when a stage
fails.

Result
------

=======================  ======================  ======================
Figure                   Two lanes               One lane
=======================  ======================  ======================
Partition cells          86,744                  50,933
Partition registers      22,311                  13,384
Partition outline        349.49 x 90.99 um       253.15 x 90.99 um
Die                      710.64 x 271.08 um      517.97 x 271.08 um
Partition core_clk       -137.2 ps, 415          -3.2 ps, 2
Top core_clk             -138.3 ps, 24           +5.5 ps
Top noc_clk              +109.7 ps               +161.5 ps
Partition utilization    68.6%                   67.6%
=======================  ======================  ======================

The one-lane column is the run with the 50 ps functional scan budget. The run
before it, with a zero budget, gave -1.4 ps and +4.8 ps. Both levels now meet
the placement targets of -36 ps on core_clk and -50 ps on noc_clk. The two
failing partition endpoints are in the MV scaling multiply
(``g_lane[0].u_lane.u_cand.g_scale[*].u_scale.row_q`` to ``product_q``).

Not checked
-----------

Hold is shown with ideal clocks only (-9.1 ps in the partition on 89
endpoints), because the clock tree is not built yet. No global route was run,
so routing overflow is unknown.
