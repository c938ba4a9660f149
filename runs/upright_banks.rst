Upright line-store banks at the ends of the band
================================================

The eight ``fakeram_256x128`` banks of the line store lay turned by 90
degrees in the band. A FinFET SRAM of this kit cannot be laid in R90 or
R270 (design review case 34), and the top reached the turned banks' pins only
through a copy of the bank view with M4 cleared for 0.3 um along the pin edge,
so that 4,817 of its M4 shapes lay over the kit view's obstruction, 325 of
them across its supply pins (``make check-bank-m4``, case 35). Two upright
arrangements had been judged in the 107.46 um band before (run `Outline twice
as wide as tall`_): pairs spread across the band missed setup by 260 ps at the
global route, because the buses to the NoC queues at the west end crossed
every pair on slow layers, and holding the queues by their partitions
overflowed the global route.

This run tried a third arrangement. The banks stand upright in pairs, each
pair's pins facing a 16 um channel that holds its crossbar stage, with two
pairs at the west end of the band next to the NoC buffers and two at the east
end. The middle 300 um of the band then holds no bank, so the crossbar's buses
cross it on every layer, and only the NoC-bound nets pass a group of banks, on
M6 and in the 11.7 um above and below it.

.. _Outline twice as wide as tall: outline.rst

Runs
----

Every run started from the project's build of commit ``1fc57b8``, whose final
DEFs are byte-identical to those of the release run of ``ad177e4``, and
redid the top from its floorplan. The partition is unchanged.

* Reference: the flat banks, as built.
* P: the top's second global placement (``-timing_driven``) keeps none of the
  buffers of the placer's own repair, so the design repair and the setup
  repair that follow add what the limits and the paths need.
* U: the upright banks, read through the kit's own bank view, with dense M5
  straps across each bank joined to its M4 supply stripes.
* P and U together: committed as ``cdd865e`` and ``9966b2c``.

Figures
-------

Core_clk slack in ps at the slow corner from the flow's reports (hold is the
worse corner). The top's cells count every instance but fill, as the flow's
report does.

======================================  ===============  ===============  ===============  ===============
Figure                                  Reference        P                U                P and U
======================================  ===============  ===============  ===============  ===============
Placement: setup                        +53.8            +21.2            +40.2            +33.9
Global route, repaired: cells           53,171           46,768           55,068           51,876
Global route, repaired: setup, hold     +22.7, +5.9      +33.0, +7.3      +6.3, +5.3       +7.9, +7.7
Global route: overflow                  0                0                0                0
Detailed route: setup, hold             +19.6, +6.7      +22.9, +7.3      +5.1, +5.7       -13.7, +5.6
Router markers                          0                0                0                0
Partition-edge stage: setup, hold       +11.6, +6.7      +14.1, +7.3      +36.2, +5.7      +15.7, +5.6
Top cells after it                      53,180           46,777           55,077           51,885
SLVT share of the top                   24.05%           20.12%           39.50%, fails    27.95%
Flat func SS setup, FF hold             +7.7, +6.2       +10.0, +7.3      +5.2, +5.2       +5.8, +5.6
Bank view, shapes over / near it        4,817 / 366      4,844 / 408      0 / 0            0 / 0
======================================  ===============  ===============  ===============  ===============

The flat check of the bank view now takes the pin edge from the pins where the
router read the kit's view itself. In U and in P and U, four shapes (two
vias and their patches) stand 7 to 35 nm outside the pin edge in line with a
pin of their own net, on the wire that enters the pin; the query counts them
as on their own pin.

The U layout used far more SLVT cells than the limit allows, because the
repair at the global route sized 21,888 cells for slack on the longer band
wires. Without the placer's buffers the same repair started from fewer and
weaker cells and stayed at 27.95%. The P and U layout's detailed route left
-13.7 ps on core inputs into ``u_part1``: its partition clock pins came
37 ps earlier than the global route's aim, and the clock trim that follows
the route took the worst path to +15.7 ps. The route check now judges the
top after that trim and the partition-edge stage (``7152fc9``).

ECO
---

The ECO of the P and U layout first missed its targets, as that of P alone
did: the ECO's clock stage removed each partition's frozen trim stage, which
took ``u_part1`` to 617.3 ps, under the 620 ps window, and left it there,
while ``u_part3`` ended at 652.1 ps. With the clock stage of ``eb9b706``,
which gives such a branch a delay stage back sized to its aim, every
partition's core-port registers came within the window.

=========================================  ====================  ====================
ECO top of P and U                         Clock stage before    Clock stage after
=========================================  ====================  ====================
Flat func SS setup                         -7.1 ps               -0.7 ps
Flat func FF hold                          +8.3 ps               +8.3 ps
Insertion                                  652.6 ps              647.2 ps
Core-port registers                        617.3 to 652.1 ps     625.4 to 646.3 ps
=========================================  ====================  ====================

The remaining miss is one core input, ``enc2_cmt_data[103]`` through its port
buffer and three hold buffers of ``u_part2`` into the commit word register.
It is listed in ``signoff/pending`` as ``eco_targets``.

Sign-off of the trial top
-------------------------

``signoff run signoff/kitwe_mvx.toml --only
macros,grid,ir,drc,slack,electrical,routing,placement`` on the P and U build
passed all eight groups: setup +40.1 ps and hold +5.7 ps, the deck's DRC on
its windows, the macro and grid checks with the kit's own bank view, routing,
and static IR drop. Its drop, 1.67% on VDD and 1.33% on VSS, leaves out the
partitions' power, since that folder held no run of the partition; the
release run, which has it, reads 1.94% and 1.39%. The whole sign-off of the committed layout, and of its ECO,
comes from the release run (`Release sign-off`_). The upright banks in the
spread pairs of the earlier trial were not built again with the placer's
buffers left out.

The remaining ECO miss points at the partition: ``u_part2/input6``, the
partition's own buffer of ``cmt_data[103]``, stands 42 um from its pin, so
the top's ``BUFx2`` port buffer drives 9 fF with a 75 ps edge. Placing the
partition's core-port input buffers at their pins was not tried.

.. _Release sign-off: release.rst
