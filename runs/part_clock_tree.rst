Partition clock tree
====================

This run built the one-lane partition's clock tree with ``make route-part
NUM=6`` (which runs ``cts-part`` first) at commit 91cca07, from the placed
database of 55,080 cells, and then repaired setup and hold at the slow (SS)
and fast (FF) corners together. The clock stage took 46 s and wrote
``build/kitwe_part/cts.odb``. Earlier runs on the netlist before that commit
(55,294 placed cells) found the two faults described below.

Tree
----

The seven SRAM clock pins are taken off ``core_clk`` while the tree is built,
so that the builder makes one register tree and no macro tree. Each SRAM clock
pin then gets a copy of the leaf buffer that stands nearest it, driven from
the same parent net and placed just outside the SRAM's halo, and the tree is
evened out once more. The leaves found were 4.4 um to 16.4 um away, and
29.0 um for ``g_mf[3]``, whose pin edge faces the east bank channel. Skew is
bounded at 40 ps, because without a bound the builder spends skew on data
paths and the port registers could drift from the mean arrival. Clock wires
are estimated on M5, as in the trial, and the tree is BUFx4, BUFx8 and BUFx12
in RVT with a BUFx12 root. The builder reported 601 clock buffers, a latency
of 261.0 ps to 269.9 ps and 8.9 ps of its own skew.

After the tree, the constraints are read again with the tree marked as built,
so the port budgets count from the reference register that ``at_mean_arrival``
picks. The first report then showed the tree's own skew on data paths:

.. code-block:: text

   clock slow setup wns -22.589843 tns -1370.0 failing 272
   clock slow hold wns -58.509979 tns -9930.7 failing 237
   clock fast hold wns -39.772659 tns -7135.6 failing 285

Setup repair resized 16,307 cells and inserted 753 buffers while removing 500,
with 25 hold buffers of its own. Hold repair with a 6 ps margin, over both
corners in one session, inserted 1,106 hold buffers. After the port buffers
below, a second setup repair resized 21,176 cells (most of them to another
threshold voltage) and inserted 197 buffers while removing 204, and hold
needed nothing more.

======================  ======================  ======================
Figure                  After the tree          After repair
======================  ======================  ======================
Setup WNS, slow         -22.6 ps (272 ends)     +3.5 ps
Setup TNS, slow         -1,370 ps               0
Hold WNS, slow          -58.5 ps (237 ends)     +23.2 ps
Hold WNS, fast          -39.8 ps (285 ends)     +7.5 ps
Cells                   55,688                  57,376
Cell area               9,189 um2               9,353 um2
Free row space          n/a                     31.5%
======================  ======================  ======================

SRAM clock pins
---------------

The first version hung each SRAM clock pin directly on its nearest leaf net.
A sign-off run on a routed database of that version passed its clock checks,
but with the clock slew at one register on the limit:

.. code-block:: text

   slew/func/TT: 59.977 ps (at most 60), u_commit.run_queue[0][36]$_DFFE_PP_/CLK

That register shared the leaf ``clkbuf_leaf_124_core_clk`` with
``u_line_high``. An SRAM clock pin is 25 fF, about as much as 55 register
clock pins, so the BUFx8 of that leaf drove 24 pins and 37.7 fF with an
84 ps edge at the slow corner. The kit update's extra wire capacitance would
have broken the limit. With a copy of the leaf buffer for each SRAM, the SRAM
pins arrive at the same depth as the registers, and their leaves keep their
own load. Both columns below are routed runs on the earlier netlist.

=============================  ==================  ==================
Routed figure, slow corner     SRAM on the leaf    Copy of the leaf
=============================  ==================  ==================
Register arrival               259.4 to 295.6 ps   260.5 to 284.0 ps
Port registers from mean       -8.0 to +16.1 ps    -4.7 to +6.2 ps
SRAM clock pins, late          304.7 to 316.6 ps   298.8 to 304.0 ps
Setup WNS                      +11.3 ps            +25.1 ps
Hold WNS, fast                 +9.0 ps             +8.9 ps
Clock slew at TT (sign-off)    n/a                 27.4 ps
=============================  ==================  ==================

Port buffers
------------

An early sign-off run on a routed database failed one electrical item:

.. code-block:: text

   fail port_buffers: 8 ports meet logic with no buffer or pad between: cmt_valid,
   core_rst_n, ls_data_valid, ls_wr_ready, req_data[0] and 3 more

The placed database already showed these ports wired straight into gates
(``cmt_valid`` into an AND2x6), because repair at placement had merged their
buffers into the logic behind them. Hold repair buffers most other inputs.
The stage now keeps port buffers through every later repair, and after hold
repair it puts a BUFx2 on each input port that still meets logic directly
(25 ports in this run), then repairs setup and hold once more. Putting the
buffers in before the hold repair was tried first, but then nearly every
input got one, and routed setup missed by 9.6 ps on ``col_data`` inputs.

Arrival
-------

Arrivals are the midpoint of the early and late figures at each register
clock pin, on placement estimates (``build/kitwe_part/reports/cts.clock``).
The SRAM figures are the late arrival at the ``clk`` pin.

===========================  ==================  ==================
Figure                       Slow                Fast
===========================  ==================  ==================
Mean register arrival        259.5 ps            138.5 ps
All registers                253.5 to 285.0 ps   131.3 to 155.9 ps
Port registers (996)         255.6 to 269.7 ps   133.4 to 147.9 ps
Port registers from mean     -3.9 to +10.2 ps    -5.1 to +9.4 ps
SRAM clock pins, late        292.0 to 305.6 ps   154.0 to 167.1 ps
===========================  ==================  ==================

The port registers sit within 30 ps of the mean at both corners, and every
sink is within the 330 ps share. Once routed and extracted the latest late
arrival is 286.5 ps (`Partition route`_).

Core-port balance
-----------------

Once routed, the core-port registers arrive 242.8 ps to 254.8 ps after the
partition's clock pin. With 250 ps from the top's clock pin they see 493 ps to
505 ps, about 115 ps to 127 ps short of the 620 ps lower bound. This
partition cannot meet that bound alone. It needs about 370 ps inside, which is
40 ps over its 330 ps share. About 127 ps of delay at the root would move
every sink alike: the port registers would reach 620 ps to 632 ps and the
latest register 644 ps, but the SRAM pins, whose late arrival is up to 44 ps
after the earliest port register, would reach about 664 ps and break the
650 ps cap. The bound can be met only if the plan gives that delay to one of
the levels (the partition or the top's path to its pin) and the SRAM pins are
also pulled at least 14 ps earlier against the port registers. This tree is
built to the 330 ps share.

Not checked
-----------

Shift mode was not repaired in this stage. Its hold was checked on the routed
database instead (`Partition route`_). Hold inside the partition is not yet
checked in flat timing with the top, and the top has not been rebuilt on this
tree.

.. _Partition route: part_route.rst
