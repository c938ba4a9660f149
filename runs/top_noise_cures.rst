Top repeaters: noise cures at the global route
==============================================

A study of the top's repair buffers, the largest class of cells above the
logic (`Closing both levels`_, cells by class: 30,471 of the top's 73,779
routed cells). It was judged at the global route and carried through the
detailed route, the clock trim, the final stage, the ECO and a whole
sign-off of the top. After a fix of the partition-edge stage (`Taken into
the design`_ below), commit ``ad177e4`` made ``TOP_NOISE_CURES=0`` the
flow's default; the release run of ``0ced660`` was built with the cures.

.. _Closing both levels: closure.rst

Runs
----

* Reference: the project's build of commit ``13af471``, whose final DEFs are
  byte-identical to those of the clean ``make signoff`` of ``0ced660``
  (`Release sign-off`_).
* Study: the same commit with the top's global route run with the noise cures
  off, the stages before it taken unchanged from the reference, 8 threads. In
  the committed flow this is ``make NUM=8 TOP_NOISE_CURES=0``. The study
  ran the same setting from a one-line change of the global-route script, at
  the place where the switch's hook now runs; ``make NUM=8 TOP_NOISE_CURES=0
  build/kitwe_mvx/final.gds`` on commit ``5dab5e4`` rebuilt both levels and
  gave the study's final DEF of the top byte for byte, and ``make NUM=8
  TOP_NOISE_CURES=0 eco-top`` that of the ECO top.
* ECO of the study: ``make NUM=4 eco-top`` on the study's frozen top and the
  project's partition.

.. _Release sign-off: release.rst

Diagnosis
---------

The top's repair buffers come mostly from the first round of slew and load
repair on the global routes. That round buffered 17,105 nets with 19,296
buffers, and the second round 2,872 nets with 3,129 more. Its report gives the
reason: 18,298 nets (2,864 in the second round) run into the partitions or
over hardened blocks, and the repair cures them against noise from switching
neighbours, while it found only one slew violation. No limit of the
specification and no check of sign-off asks for these cures: sign-off reads
slew, capacitance and fanout limits, and timing, and has no noise check.
`tools/README.rst` gives the tool's own terms. With the cures off, the
same round buffered one net with 5 buffers, for the one slew violation.

Figures
-------

Core_clk slack at the slow corner from the flow's reports. The cells of the
global route count every instance of the top as the flow's report does; the
final counts leave out fill and decap cells and the four partition instances.

================================  ==============  ==============
Figure                            Reference       Study
================================  ==============  ==============
Buffers of the first repair       19,296          5
Global route, repaired: cells     67,089          53,171
Global route: setup, hold         +17.1, +7.3 ps  +22.7, +5.9 ps
Detailed route: setup, hold       +17.6, +7.5 ps  +19.6, +6.7 ps
Detailed route: router markers    0               0
Clock trim: setup, hold           +10.0, +7.5 ps  +12.1, +6.7 ps
Repair buffers, final             30,471          15,460
Top cells, final                  73,775          58,578
Design cells as placed            317,531         302,334
Flat timing, func SS setup        +10.0 ps        +7.7 ps
ECO top: setup, hold (flow)       +12.0, +7.7 ps  +6.1, +9.7 ps
================================  ==============  ==============

The design's count is four partitions of 60,939 and the top's own cells.

Project checks on the study (``make NUM=4``): ``check-flat-timing`` passed
(func and shift at SS and FF, worst setup +7.7 ps at func SS),
``check-insertion`` passed (642.5 ps at most, the core-port registers of
every partition within 620 to 650 ps), ``check-targets`` passed (top SLVT
24.05%), ``check-route`` passed with no marker, and ``check-bank-m4`` found
4,817 and 366 shapes against 4,962 and 411, the listed miss. On the ECO of
the study (``make NUM=2``), ``check-eco-targets`` (flat timing of the ECO
levels included), ``check-eco-banned`` and ``check-eco-frozen`` passed.

Sign-off of the study top
-------------------------

``signoff run signoff/kitwe_mvx.toml -j 8`` on the study's top, in a folder
of its own holding the study's top and the project's partition, with no run
of the partition in it. It took 3,180 s and ended ``SIGNOFF FAIL``: 26
passed, failed ``drc``, ``levels`` and ``record``, ``goals`` open.

* Passed, among others: ``slack`` (setup +14.8 ps, hold +6.2 ps, against
  +11.6 and +7.4 ps of the frozen top), ``electrical``, ``parasitics``,
  ``ir``, ``routing``, ``lvs``, ``clocks``, ``corners``, ``equiv``,
  ``gatesim`` and ``mutants``.
* ``drc`` found two markers of one rule, where the frozen top's sign-off found none::

     fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (371.05, 87.50) in kitwe_mvx, (371.05, 87.54) in kitwe_mvx

  Both lie between the end of one top M5 wire (from 87.564 um up at x
  371.052 um) and a partition supply shape outside the partition's outline,
  which the partition-edge stage keeps as a routing blockage (``LAYER M5 RECT
  ( 371004 87480 ) ( 371124 87503 )`` in the final DEF): the wire's end
  stands 0.038 um above it, under the 0.040 um of the rule. The deck ran on
  325 of the die's 1,624 windows, so the rest of the die was not judged by
  it.
* ``levels`` failed because no run of the partition had judged its GDS in
  that folder, as the study did not run one; the partition is unchanged.
* ``record`` compares with ``runs/signoff.csv`` of the frozen top: cell area
  6,879.9 against 7,650.9 um2 and wire length 957,280 against 980,020 um,
  both from the changed layout, and power 114.65 against 464.26 mW. The
  power figure is not a gain: the whole difference lies in the blocks' share
  (447.91 against 98.35 mW), and it equals four times the partition's own
  sign-off power of 87.39 mW, which the study's folder lacked. The internal,
  switching and leakage power of the top's own cells differ by under 0.3 mW
  each.
* ``goals`` stays open on the line-handoff ``tool:`` row, as at every level.

Outcome
-------

Turning the cures off takes 13,918 cells out of the top at the global
route and 15,197 at the final stage, brings the design from 317,531 to
302,334 cells, and keeps setup and hold met in the flow, in flat timing and
in sign-off's ``slack``. The ECO keeps setup met with less in hand: +6.1 ps
in the flow and +0.5 ps in flat timing at SS (``check-eco-targets``), against
+12.0 and +2.1 ps.

It was not taken into the frozen layout at first: the study top had two
sign-off DRC markers that needed a fix first, and taking it needs the top
and the ECO top signed off again in a clean ``make signoff``.

Wire ends at the partition edge
-------------------------------

The two DRC markers of the study led to a probe of every top M5 wire end
near the partition-edge blockages, ``make probe-edge-eol``
(``scripts/edge_eol_probe.py``). It takes a wire's end to reach past its end
point by the via's enclosure (0.023 um) where a via stands there, else by
half the wire's width, and lists ends under 0.040 um from a blockage.
``make probe-edge-eol-bad`` shows it failing an end 0.030 um from a
blockage and passing one at 0.041 um.

==========================  ============================================
Final DEF                   Wire ends under 0.040 um
==========================  ============================================
Frozen top (``13af471``)    1: net ``_08020_`` (``u_part2/ls_wr_data[47]``),
                            end at (78.588, 87.564) um, 0.038 um
ECO top (``13af471``)       1: the same wire
Study top                   2: the two sign-off markers' wire at x 371.052
                            um, and one at x 89.388 um
==========================  ============================================

The frozen and ECO tops each hold one M5 wire end 0.038 um from a partition
supply shape, the geometry of the study's two markers. Whether sign-off's
deck counts it is not settled: the clean run of ``0ced660`` drew a window
over that spot for the ECO top (window 216 holds the wire, its via and the
partition's M5 strap from 1.597 to 87.503 um), and reported no marker
there, while neither of the frozen top's windows reached it. The deck was
not run by hand on it. The router keeps its side spacing to these blockages
but not an end spacing at a via's end. The mend follows below.

The crosstalk noise that the cures address is not judged by sign-off or by
any project check, with the cures or without them.

Taken into the design
---------------------

Commit ``eab933b`` makes each partition-edge obstruction 20 nm longer at
both ends along its layer's routing direction, routes again every net with
a wire within 60 nm of a shape, and measures the probe against the shapes
themselves (`Partition edge`_, end margin). Commit ``ad177e4`` sets
``TOP_NOISE_CURES ?= 0``.

Build: a copy of the study's build folder, with ``make gds-top eco-top
NUM=8 TOP_NOISE_CURES=0`` on ``eab933b``; only the partition-edge stage and
the stages after it ran again, the ECO of both levels included.

=======================================  ==================  ==================
Figure                                   Study               With the margin
=======================================  ==================  ==================
Nets routed again by the edge stage      128                 183
Router markers after the edge stage      0                   0
``make probe-edge-eol``: top, ECO top    2, not run          0, 0
``check-route``: setup, hold (route)     +19.6, +6.7 ps      +19.6, +6.7 ps
``check-flat-timing`` func SS setup      +7.7 ps             +7.7 ps
``check-flat-timing`` func FF hold       n/a                 +6.2 ps
ECO top: setup, hold (flow)              +6.1, +9.7 ps       +5.4, +9.7 ps
ECO flat timing, func SS setup           +0.5 ps             +1.9 ps
=======================================  ==================  ==================

``check-route``, ``check-flat-timing``, ``check-insertion`` (642.5 ps;
646.1 ps on the ECO levels), ``check-targets`` (top SLVT 24.05%),
``check-eco-banned`` (0 of 60,456 and 0 of 55,178), ``check-eco-frozen``
and ``check-eco-targets`` passed (``NUM=3``).

``signoff run ... --only drc,slack,routing -j 6`` on each top of that
build, two runs side by side: both ``SIGNOFF PARTIAL`` with the three
groups passed. ``drc`` found no marker on the same 325 windows as the
study's run, which include the two former markers; ``slack`` read setup
+14.5 ps and hold +6.2 ps at the top, +18.8 and +9.2 ps at the ECO top.

The clean ``make signoff`` of ``ad177e4`` is in `Release sign-off`_.

.. _Partition edge: partition_edge.rst
