First synthesis
===============

The first synthesis of the partition at two lanes came out about one and a
half times the planned size, and its own estimate of the layout missed the
714 ps clock by 76 ps.

=================  ==========  ===================
Figure             Plan        First synthesis
=================  ==========  ===================
Cells              56,000      85,332
Registers          not given   22,083
Cell area          8,400 um2   12,846 um2
SRAM area          6,701 um2   6,701 um2
Outline at 63%     265 x 91    344.74 x 90.99 um
Die                542 x 271   701.14 x 271.08 um
=================  ==========  ===================

Cause
-----

A quarter of the cells are flip-flops. The candidate lanes hold every
stage's records in registers, and the ingress keeps two whole request groups.

Outcome
-------

The count is below the sign-off command's capacity of about 110,000
synthesized cells per level. The floorplan kept the 63% utilization and the
91 um height and widened the partition, which widened the die to 701 um
against about 542 um in the plan. The first placements of this netlist are in
the placement records. The sizing parameter was then set to one lane, for the
reasons in `Lane count from the first synthesis <lanes_choice.rst>`_, and the
floorplan followed (see `Two lanes against one
<place_two_lanes_against_one.rst>`_): 50,933 cells, 13,384 registers and
7,800 um2 of cells give an outline of 253.15 x 90.99 um and a die of
517.97 x 271.08 um.
