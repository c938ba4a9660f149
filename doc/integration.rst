Kitwe-MVX integration notes
===========================

Kitwe-MVX sits between the four encoder cores of one cluster and the NoC.
Cores 0 and 1 abut the north edge of the block, cores 2 and 3 abut the south
edge, and the NoC connects on the west edge. The chip has two clusters, so
you place the block twice. Ports and word formats are given in the
Kitwe-MVX interface, and the behaviour behind them in the Kitwe-MVX plan.

Outline
-------

The block is hardened as two levels. The partition ``kitwe_part`` is
hardened once and placed four times inside the top. The die is 551.664 x
282.420 um, an aspect ratio of 1.95, as the top's floorplan stage reports.
Each partition is 270.000 x 86.130 um. ``u_part0`` and ``u_part1`` are
placed in R0 on the north side, and ``u_part2`` and ``u_part3`` are
mirrored about the x axis (MX, written FS in the DEF) on the south side, so
that every partition's core pins face its own core. The two partitions of
each pair are 11.664 um apart. These channels have no cell rows and carry
the ``core_clk`` trunk.

Four rows of port buffers and one empty row, 1.35 um in all, lie between
each long die edge and its partitions. Every encoder-core pin passes
through one ``BUFx2_ASAP7_75t_R`` placed under it and fixed there, 3,384
buffers in all. The empty row keeps the rail of the last buffer row out of
the partition abstract. The middle band between the two pairs is
107.460 um high (398 rows) and holds the top's own logic: the line store,
the scoreboard, the crossbar and the NoC port. The eight line-store banks
stand upright in pairs, two pairs at each end of the band, and the two banks
of a pair face each other across a 16 um channel that holds their crossbar
stage. The NoC port's two data buffers sit at the west end of the band, next
to the AXI pins and the west pairs.

=========================  ===========  ===========  ==============================================
Region, south to north     From y (um)  Height (um)  Contents
=========================  ===========  ===========  ==============================================
South port-buffer rows     0.000        1.080        buffers of ``enc2_`` and ``enc3_``
Empty row                  1.080        0.270        no cells
South partitions           1.350        86.130       ``u_part2`` at x 0, ``u_part3`` at x 281.664
Middle band                87.480       107.460      line store, scoreboard, crossbar, NoC port
North partitions           194.940      86.130       ``u_part0`` at x 0, ``u_part1`` at x 281.664
Empty row                  281.070      0.270        no cells
North port-buffer rows     281.340      1.080        buffers of ``enc0_`` and ``enc1_``
=========================  ===========  ===========  ==============================================

Pins
----

Every ``enc{k}_`` pin of the top lies at the x position and on the layer of
the partition pin it feeds, on M3 and M5 alternately. With ``LANES`` at 1
each core has 846 pins. They run west to east in this order: ``req_valid``,
``req_ready``, ``req_data[0]`` to ``req_data[63]``, ``rsp_valid``,
``rsp_ready``, ``rsp_data[0]`` to ``rsp_data[647]``, ``cmt_valid``,
``cmt_ready``, ``cmt_data[0]`` to ``cmt_data[127]``. The partition spreads
them from 1.0 to 269.0 um along its width at a mean pitch of 0.317 um, and
each pin is moved to the nearest track of its layer. The south partitions
are mirrored about the x axis only, so cores 2 and 3 see the same order and
x positions as cores 0 and 1. Your core must put its matching pins at the
same positions and on the same layers, to meet them by abutment.

========================================================  =====  ======  ======================  ==========
Pins                                                      Edge   Layers  Centres (um)            Pitch (um)
========================================================  =====  ======  ======================  ==========
``enc0_*``                                                north  M3, M5  x 1.161 to 268.860      0.317
``enc1_*``                                                north  M3, M5  x 282.825 to 550.524    0.317
``enc2_*``                                                south  M3, M5  x 1.161 to 268.860      0.317
``enc3_*``                                                south  M3, M5  x 282.825 to 550.524    0.317
``core_clk``                                              north  M7      x 275.856
``core_rst_n``                                            north  M5      x 277.836
``noc_clk``, ``noc_rst_n``, ``m_axi_*``                   west   M4, M6  y 88.668 to 193.744     0.382
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``     east   M4, M6  y 89.196 to 193.232     1.425
========================================================  =====  ======  ======================  ==========

The centres are those of the top's final DEF. ``core_clk`` enters over
the middle of the north channel. The west pins run south to north from
``noc_clk`` and ``noc_rst_n`` through the AW, W, B, AR and R signals, each
channel in name order with bus bits ascending. The east pins run from
``scan_en`` and ``test_mode`` through ``scan_in[0]`` to ``scan_in[35]`` and
then ``scan_out[0]`` to ``scan_out[35]``. The top routes signals up to M7,
and M8 and M9 carry only power.

``make handoff`` writes the pin order of each level as a CSV file, the
pin-order file, in ``build/handoff/<frozen|eco>/<level>/``. It gives each
pin's name, direction, layer, edge and centre in um, so take exact
positions from it.

Clocks
------

=============  ========  ==========  =========================  ======================================
Clock          Period    Frequency   Uncertainty, setup / hold  Domain
=============  ========  ==========  =========================  ======================================
``core_clk``   714 ps    1.40 GHz    25 ps / 8 ps               partitions, line store, scoreboard,
                                                                crossbar, core side of the NoC port
``noc_clk``    1,000 ps  1.00 GHz    30 ps / 8 ps               AXI4 master, NoC side of the NoC port
=============  ========  ==========  =========================  ======================================

The two clocks are asynchronous. In scan shift both clock ports run at
100 MHz.

The cores are balanced to a ``core_clk`` insertion delay of 650 ps, with
their core-port registers between 620 and 650 ps. The block is built to the
same numbers from its own ``core_clk`` pin. No sink is later than 650 ps,
and the 826 core-port registers of each partition lie between 620 and
650 ps and within 30 ps of their mean. You must therefore bring
``core_clk`` to the block's pin and to the cores' clock pins with the same
latency.

The table gives the arrivals that ``make check-insertion`` measured through
both levels at the slow corner, on the final netlists and parasitics of the
layout that the clean-checkout ``make signoff`` run built
(``runs/release.rst``). The latest sink is a register of ``u_part2`` at
646.6 ps, against the cap of 650 ps. Every partition's core-port registers
lie within 6.7 ps of their mean. With the 5% late derate the latest arrival
is 687.3 ps.

=====================  ====================  =========================  ==================
Sinks                  ``core_clk`` pin      Core-port registers        All sinks, latest
=====================  ====================  =========================  ==================
``u_part0``            380.9 ps              628.0 to 641.1 ps          645.5 ps
``u_part1``            376.6 ps              623.7 to 636.8 ps          641.2 ps
``u_part2``            373.1 ps              629.1 to 642.2 ps          646.6 ps
``u_part3``            376.7 ps              623.8 to 636.9 ps          641.3 ps
Top registers                                                           615.9 ps
=====================  ====================  =========================  ==================

After the kit-update ECO the same measurement gives:

=====================  ====================  =========================  ==================
Sinks                  ``core_clk`` pin      Core-port registers        All sinks, latest
=====================  ====================  =========================  ==================
``u_part0``            374.5 ps              629.2 to 642.9 ps          645.4 ps
``u_part1``            373.4 ps              628.0 to 641.6 ps          644.2 ps
``u_part2``            364.3 ps              628.6 to 642.2 ps          644.8 ps
``u_part3``            373.4 ps              627.8 to 641.5 ps          644.0 ps
Top registers                                                           639.3 ps
=====================  ====================  =========================  ==================

The top's own registers arrive between 577.9 and 615.9 ps in the frozen
design (601.1 to 639.3 ps after the ECO), ahead of the partitions' mean of
632.6 ps. The flow's clock-trim stage puts one or two buffer stages in
front of each partition's ``core_clk`` pin after routing, because the
routed tree reached the core-port registers at only 591.4 to 615.7 ps (the
trim stage's own measurement of the routed top before the trim, in the
same build). The trim moved them later by 25.8 to 37.0 ps.

``make check-insertion`` measures the slow corner only, and 995 of the
drivers it reads have no extracted parasitics. You must time the core ports
against the cores' own clock latency at both the slow and the fast corner.
Every timing figure on this page rests on typical-only SRAM views and is an
estimate.

Port timing
-----------

The cores and the NoC must meet these budgets. Every input and output
delay counts from the mean clock arrival of the block's registers on that
clock, not from the clock pin.

================  ============  ==================  ==================  ======================  ======
Ports             Clock         Input delay         Output delay        Driver                  Load
================  ============  ==================  ==================  ======================  ======
``enc{k}_*``      ``core_clk``  290 ps max, 0 min   290 ps max, 0 min   ``BUFx4_ASAP7_75t_R``   4 fF
``m_axi_*``       ``noc_clk``   500 ps max, 0 min   500 ps max, 0 min   ``BUFx4_ASAP7_75t_R``   4 fF
================  ============  ==================  ==================  ======================  ======

A core output must therefore reach the block's pin within 290 ps of the
clock edge, and the core has 290 ps from the block's output pin to its
register, setup included. The same holds for the NoC with 500 ps on
``noc_clk``. With minimum delays of 0 ps, the block assumes that its inputs
change no earlier than the clock edge, and it holds its outputs only up to
that edge. Any hold requirement of a core beyond the edge must be met on
the core's side.

``core_rst_n`` and ``noc_rst_n`` are bounded to 714 ps from the pin to the
clear pins of the reset synchronizers, without a hold check. In functional
mode ``scan_en`` and ``test_mode`` must be held at 0. In shift mode the core
ports have 400 ps, the AXI ports 500 ps and the scan ports 3,000 ps, with
both resets held high.

Supply
------

The top's grid ends in straps on M8 (east to west) and M9 (north to
south), each 2 um wide and 6 um apart for each rail, with VDD and VSS
straps alternating 1 um apart. The bump sites of the top's sign-off
configuration are an array of 22 x 6 bumps of 16 um on a lattice of 25 um
(x) by 50 um (y), with VDD and VSS alternating along rows and columns. The
array is centred on the die with a VDD bump at its south-west corner. Each
pad feeds the grid where the M9 straps of its own rail cross M8 under it,
which gives 472 VDD and 464 VSS feed points. If your bump array differs,
the top's IR drop result no longer applies and must be measured again with
your bumps as its sources.

The static drop is limited to 3% per rail in all, shared as 2.4% at the top
and 0.6% in each partition. The top's sign-off run measures 2.23% on VDD
and 1.41% on VSS; the ECO levels were not measured. The partition's
sign-off run measures 0.580% on its worse rail, with ideal supplies at its
M6 strap pins. The SRAM power in
both runs is a fixed figure per macro from the sign-off configuration, so
both drops are estimates.

NoC address use
---------------

The block is an AXI4 master with ID 0 on every transfer. Every burst is
512 bytes (64 beats of 8 bytes, INCR, ``wstrb`` all ones) for one CTU at
``base + (row * CTUs per row + column) * 512``, so it never crosses a 4 KB
boundary. ``COL_BASE`` and ``OUT_BASE`` must be 512-byte aligned. Each CTU
of the collocated picture is read twice, once whole and once for its first
16x16 column only. At 8K60 one cluster reads and writes about 188 MB/s in
all.

A partition issues the collocated reads of a CTU only after the compressed
motion of every CTU that it ended before has left it, and the NoC port puts
that motion on the AXI port, and has its response, before any such read. A
read therefore returns what the same partition wrote earlier to that
address. A read is not ordered after the writes of other partitions. The
two cannot meet when ``COL_BASE`` of a picture is the ``OUT_BASE`` of an
earlier picture of the same width, because each partition then reads only
CTUs of its own rows, which it wrote itself. A write that follows a read
may be issued before that read's data arrives, so the output area of a
picture must not overlap the collocated area that the same picture reads.
At most two reads and two writes are in flight. Responses are matched by
order, and ``bresp`` and ``rresp`` are not read. The NoC must answer every
transfer, and an error response is taken as done.

Resets
------

``core_rst_n`` and ``noc_rst_n`` are asynchronous, active low and
synchronized inside the block. Both clocks must run while either reset is
asserted. Each reset must be held low for at least 16 ns, which is 16
cycles of ``noc_clk`` and 22 of ``core_clk``.

You must assert ``noc_rst_n`` only together with the reset of the NoC port
that the block connects to. AXI resets both ends of a link at once, and a
NoC that kept its state would go on answering bursts that the block no
longer tracks. After a NoC reset the block reissues every collocated read
and compressed-motion write that has no response, so a write that had
already landed is written again with the same data, and a read that had
completed can be issued again.

``core_rst_n`` resets all four partitions and the line store together. The
core ports refuse transfers (``req_ready``, ``cmt_ready`` and ``rsp_valid``
low) from the third rising ``core_clk`` edge after ``core_rst_n`` falls,
because the top registers the reset next to each partition and the
partition's ready and valid flops take it at the next edge. A request or
commit accepted at either of the two edges before that is lost with the
reset. The ports stay refused in the first cycle after ``core_rst_n``
rises. A core reset alone lets the NoC side finish the bursts it has issued
before the link comes up again.

After a core reset every core must send ``PICTURE``, ``COL_BASE``,
``OUT_BASE``, ``LAG`` and ``SCALE`` again, then start a new picture. The
first picture after a core reset must have parity 0.

Test
----

======================  =====  ==========================================
Port                    Width  Use
======================  =====  ==========================================
``scan_en``             1      shift enable, 0 in functional use
``test_mode``           1      1 in shift, passes the reset pins through
                               the synchronizers, 0 in functional use
``scan_in``             36     chain inputs
``scan_out``            36     chain outputs, don't-care in functional use
======================  =====  ==========================================

Scan is full, and no chain mixes clocks. Each partition has 8 chains and
the top has 4. In shift mode both clocks run at 100 MHz, ``scan_en`` and
``test_mode`` are 1, and both resets are held high, because a reset would
clear the chains.

=========  ============  ============  ======================
Chains     Owner         Clock         Length (flip-flops)
=========  ============  ============  ======================
0 to 7     ``u_part0``   ``core_clk``  1,694 or 1,695
8 to 15    ``u_part1``   ``core_clk``  1,694 or 1,695
16 to 23   ``u_part2``   ``core_clk``  1,694 or 1,695
24 to 31   ``u_part3``   ``core_clk``  1,694 or 1,695
32 to 34   top           ``core_clk``  2,234
35         top           ``noc_clk``   393
=========  ============  ============  ======================

The lengths are those that ``make check-scan-top`` traced in the final
netlists of both levels, 61,327 scan flip-flops in all, and its shift
simulation passed on every chain. Every chain inverts at each stage,
because the scan flip-flop has only an inverting output. The one clock gate
of each partition (the scale-factor bank) opens whenever ``scan_en`` is 1.

Kit-update ECO
--------------

The kit update (SLVT flip-flops and latches and the xp33 sizes of the AOI
and OAI gates banned, 10% more wire capacitance on M1 to M7) is taken by ECO
on copies of the frozen databases (``make eco-part eco-top``). What changes
for you:

* The outline, pins, pin order, SRAM placement and power grid are as frozen
  at both levels (``make check-eco-frozen``).
* 15,719 banned instances in the partition and 9,568 in the top are
  swapped for allowed cells of the same function. No banned instance is
  left (``make check-eco-banned``).
* Each partition's clock branch loses the frozen trim's delay stage, a
  branch that this takes past its aim gets a delay stage sized to it
  (``u_part1`` and ``u_part3``), and the pin buffer is chosen again on the
  routed branch (``u_part3`` ``BUFx2`` LVT), so the core-port registers are
  at 625.4 to 646.3 ps and the insertion delay at most 647.2 ps (flat timing
  of the ECO levels).
* Timing views, SPEF and netlists of the ECO levels are those of
  ``build/handoff/eco/``. Their SPEF is extracted with the update's rules.

The ECO changes no RTL, so there is no patch in ``eco/``. The record is
``runs/eco.rst``.

Open items
----------

* No level gives ``SIGNOFF PASS``. Every level's run is open on the
  line-handoff goal, which sign-off's port-level bench cannot measure, and
  the top's run on the ``levels`` check that follows from it; the
  project's ``make check-line-handoff`` measures 10 cycles against 10.
* The ECO levels of this layout pass every ECO check of the project, but
  have not had a whole sign-off run (``runs/release.rst``).
* The NoC port does not read ``bresp`` or ``rresp``: the NoC must answer
  every transfer, and an error response is taken as done.
* Every timing and power figure rests on typical-only SRAM views and is an
  estimate.
