Partition route
===============

This run took the partition from ``cts.odb`` through global routing, repair on
the global routes, detailed routing and repair on the extracted wires with
``make route-part NUM=6`` at commit 91cca07. The global-route stage took 16 s
and the detailed-route stage 16 s. The result is
``build/kitwe_part/routed.odb`` and ``routed.def``, 253.6 um x 91.0 um, with
59,071 cells and 29.9% of the row area free. The faults described further on
were found by earlier runs on the netlist before that commit.

Global route
------------

Signals route on M2 to M6 and the clock trunks on M5 and M6, which is where
their estimates put them. Both full global routes of the run ended with no
overflow. The second, made for the detailed router's guides, reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              495733         88359           17.82%             0 /  0 /  0
   M3              761455        203503           26.73%             0 /  0 /  0
   M4              575302        207185           36.01%             0 /  0 /  0
   M5              764246        140927           18.44%             0 /  0 /  0
   M6              530271        173945           32.80%             0 /  0 /  0
   Total          3127007        813919           26.03%             0 /  0 /  0

The router's densest spot (120% of what detailed routing can fill, 3.3% of the
die over 100%) lies at the west end of the collocated SRAM by the inner edge,
at about x = 142 um, y = 4 um. Detailed routing cleared it without markers.

On the global routes, setup fell from +3.5 ps to -24.2 ps (61 ends). The worst
paths are in the commit engine, where a select from ``u_commit.stage_bank[1]``
fans out through nets of fanout 13 to 24 into ``u_commit.packed_record``, and
at its ``cm_data`` outputs:

.. code-block:: text

    24   18.0  119.6   68.0  538.8 ^ _054578_/Y (AND2x2_ASAP7_75t_L)
    18   22.9  105.1   82.2  620.9 ^ rebuffer2087/Y (BUFx3_ASAP7_75t_L)
    20   17.5  113.8   80.9  701.8 ^ rebuffer7593/Y (BUFx2_ASAP7_75t_L)
     1   15.3  244.9  173.4  875.3 ^ _054619_/Y (AO221x1_ASAP7_75t_R)
   ...
                               -24.2   slack (VIOLATED)

The repair runs in two rounds inside an incremental global route, so that only
the nets that it changed are routed again. On a trial database, the 626 hold
buffers of the first round and the legalizing after them left one end at
-5.9 ps, and the second round closed it. The setup repair aims 15 ps past
zero, to leave room for the kit update's extra wire capacitance.

======================  ==================  ==================
Figure                  Before repair       After two rounds
======================  ==================  ==================
Setup WNS, slow         -24.2 ps (61)       +13.7 ps
Setup TNS, slow         -341.6 ps           0
Hold WNS, slow          +21.8 ps            +25.8 ps
Hold WNS, fast          +5.8 ps             +8.5 ps
Overflow                0                   0
Cells                   57,376              59,071
Cell area               9,353 um2           9,575 um2
======================  ==================  ==================

Detailed route
--------------

The detailed-route script routes again globally from the repaired placement
for its guides, then routes on the tracks up to M6. The router's violation
count went 7,888, 2,405, 1,258, 261 and 93 in its first passes, and then 0.
It is followed by one round of repair on the extracted wires, which routes
its changes again, and by a last count of the markers.

Two faults of earlier runs shaped this stage:

- The first timing after extraction read a clock latency of 177 ps and 381
  hold misses at the fast corner, because the timer does not take the
  extracted wires straight from the extraction. Only a SPEF file written and
  read back brings them in, and before that the timer saw no wire at all. The
  script now writes ``routed.spef`` and reads it back. With it, that first
  route read +7.7 ps of setup slack and +6.6 ps of hold slack, with no
  marker.
- With the 15 ps setup margin at global route and no repair after routing,
  one run (before the SRAM clock change of `Partition clock tree`_) missed
  setup at one end by 7.7 ps. The line-store write-data registers drive about
  20 fF to their pins in the gap between the window SRAMs, and the global
  route had priced that wire lower:

  .. code-block:: text

       3   22.9  135.1  124.7  412.8 v u_commit.ls_wr_data[60]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
       1   19.8  167.3  122.9  535.8 ^ rebuffer12614/Y (INVx2_ASAP7_75t_L)
                                  -7.7   slack (VIOLATED)

  The repair on extracted wires, with 10 ps of setup margin and 4 ps of hold
  margin, took that run to +11.3 ps.

In this run the routed design already met both margins (setup +18.5 ps, hold
+8.3 ps), so the repair changed nothing, and the last count found no marker.
On the earlier netlist the same flow added 105 hold buffers there.

======================  ==================  ==================
Figure                  Global route        Routed, repaired
======================  ==================  ==================
Setup WNS, slow         +13.7 ps            +18.5 ps
Setup TNS, slow         0                   0
Hold WNS, slow          +25.8 ps            +27.0 ps
Hold WNS, fast          +8.5 ps             +8.3 ps
Overflow                0                   0
DRC markers             n/a                 0
Cells                   59,071              59,071
Cell area               9,575 um2           9,575 um2
======================  ==================  ==================

The worst setup path is ``u_commit.cm_data[31]`` to its output (+18.5 ps),
and the worst hold path is ``g_lane[0].u_lane.u_cand.s1_col[22]`` to
``g_scale[4].u_scale.fine_q[3]`` at the fast corner (+8.3 ps). Setup into the
SRAMs has 41.1 ps or more, and hold into them 14.8 ps or more at the fast
corner. No slew, capacitance or fanout limit is broken at either corner, no
antenna violation is left, and no wire is open or dangling.

Clock after routing
-------------------

===========================  ==================  ==================
Figure                       Slow                Fast
===========================  ==================  ==================
Mean register arrival        247.7 ps            130.3 ps
All registers                238.4 to 267.0 ps   124.4 to 142.4 ps
Port registers (996)         242.8 to 254.8 ps   126.9 to 136.9 ps
Port registers from mean     -4.8 to +7.1 ps     -3.4 to +6.6 ps
SRAM clock pins, late        278.7 to 286.5 ps   145.9 to 152.7 ps
===========================  ==================  ==================

The latest late arrival inside the partition is 286.5 ps, under the 330 ps
share. For the core-port balance against the 620 ps lower bound, see
`Partition clock tree`_.

Shift mode
----------

The routed database was also timed with the shift-mode constraints and the
same SPEF, outside the flow. Hold was met at both corners (worst +8.3 ps at
the fast corner), so the stage has no shift-mode repair of its own.

Sign-off checks
---------------

The sign-off command was run on ``routed.def`` with its layout and timing
groups only (``--only slack,clocks,electrical,parasitics,routing,antenna,placement``,
from a copy of the partition's configuration that names ``routed.def``). It
ended SIGNOFF PARTIAL with every one of those checks passed and antenna not
applicable, because the kit has no antenna rules:

.. code-block:: text

   setup/func/SS 0.030029 ns (at least 0), g_lane[0].u_lane.u_cand.g_scale[2].u_scale.row_q[0][0]$_DFF_P_/QN
       to g_lane[0].u_lane.u_cand.g_scale[2].u_scale.product_q[19]$_DFF_P_/D
   hold/func/FF 0.00833 ns (at least 0), g_lane[0].u_lane.u_cand.s1_col[22]$_DFF_P_/QN
       to g_lane[0].u_lane.u_cand.g_scale[4].u_scale.fine_q[3]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.0075031 ns (at most 0.0357) ... 0 of 1513 port registers over
   slew/func/TT 27.573 ps (at most 60), scale_factors[234]$_SDFFE_PP0P_/CLK; 0 of 13387 pins over

Its setup slack is 11.6 ps above the flow's own figure, on a different path,
and its hold slack is the flow's to within 0.1 ps, on the same path. The flow
was run again from placement afterwards and wrote a ``routed.def`` identical
to the one checked.

Not checked
-----------

The other sign-off checks (function, logic, power, IR drop, DRC and LVS on a
GDS) were not run on this database, and no GDS was written. No filler cells
are placed. The SRAM views are typical only, so every figure is an estimate.
The top has not been placed on an abstract of the routed partition, and the
abstract that ``make abstract-part`` writes still comes from the placed
database.

.. _Partition clock tree: part_clock_tree.rst
