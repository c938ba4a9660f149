Closing both levels
===================

Six builds of both levels, each from synthesis to GDS with ``make gds-part
gds-top NUM=8``, closed the flat timing, insertion and port-budget misses
that were left after the outline, grid and port-buffer changes. Each build
was judged with the flow's own reports (``build/<level>/reports/route.summary``
and ``trim.summary``) and the project's checks ``make check-flat-timing`` and
``make check-insertion``. Slack is in ps at SS for setup and the worse of SS
and FF for hold.

Builds
------

=====  =========================================  =========  ==========  ===========  =============================  ==========
Build  Change                                     Partition  Top (trim)  Flat setup   Insertion                      Flat hold
=====  =========================================  =========  ==========  ===========  =============================  ==========
A      trim of the partition branches only        +30.0      +0.05       -4.1         pass, 636.9 ps at most         +6.3
B      repair after the trim                      +30.0      -12.8       +4.4         pass                           +6.3
C      core outputs at 400 ps                     +20.1      +21.1       -0.8         fail, ports from 615.4 ps      +6.7
D      core inputs at 360 ps, tree skew 25 ps     +11.4      +11.5       -3.9         fail, 653.8 ps                 +4.4
E      SRAM clock copies sized to the mean        +12.9      -1.3        +3.0         pass, 644.9 ps                 +6.6
F      core outputs' hold budget 0 ps, new RTL    +12.0      +12.6       +7.7         pass, 647.7 ps                 +3.1
G      trim ahead of the pin buffer, AXI buffers  +12.0      +11.8       +9.6         pass, 644.0 ps                 +3.1
=====  =========================================  =========  ==========  ===========  =============================  ==========

The partition of build F and the top of build G (commit ``0722bed``) are the
frozen design. The partition routes with 58,950 cells (8,741 um2), and the
top with no router marker at either level.

Build G
-------

The top's sign-off of build F failed ``electrical:port_buffers`` on five AXI
handshake inputs whose placement buffers the repairs had merged into the
logic behind them, and ``ir`` on VSS in the north port-buffer rows (see the
pending row). The clock trim stage now buffers every bare input once the tree
is final. Two trials of the trim on other routed databases showed that sizing
the buffer on a partition's clock pin moves the partition's own insertion by
up to 12 ps more than the pin, in either direction, so the window was missed
by 0.8 to 6 ps. The trim now adds a delay stage ahead of that buffer and
sizes it among the RVT, LVT and SLVT buffers, and the core-port registers
land within 1 ps of the aim. Flat timing then missed the longest core_clk
scan input by 20.3 ps (``scan_in[32]`` to the first flop of its chain at the
far end of the band), which the top's own timing met, so the trim's repair
aims those inputs 60 ps tighter.

Repair after the clock trim
---------------------------

The trim delays each partition's clock pin by 9 to 13 ps after detailed
routing, so that its core-port registers sit in the 620 to 650 ps window.
That also delays every partition launch, and flat timing of build A failed
on the paths from ``u_part1`` and ``u_part3`` to their collocated and
compressed-motion queues at the west end of the band::

   -4.1 u_part3/u_fetch.col_req_addr[9]   u_noc_port.u_core_side.g_port[3].u_col_queue.entry[1][0]
   -4.0 u_part3/u_commit.cm_data[24]      u_noc_port.u_core_side.g_port[3].u_cm_queue.entry[0][24]

The trim stage now runs the routed repair on its own routes before the final
views. Those paths then met with 10.5 to 12.8 ps in the top's timing.

Core outputs in the top's own timing
------------------------------------

Build B showed the next cause. The top's constraints count the core ports
from the mean arrival of the registers that the top can see, which are its
own (about 575 ps), while flat timing counts from the mean of every register
of both levels (about 630 ps). The partitions' core outputs therefore had
55 ps less in the top's timing, and sign-off times the top the same way::

   enc2_rsp_data[149] (output)   949.61  969.85  -20.24 (VIOLATED)

Flat timing passed the same outputs with 35.5 ps of setup and 50.5 ps of
hold. Two faults in the partition's budgets lay behind it. Its 360 ps
output delay allowed for the derates but not for the top's earlier
registers, and its -40 ps minimum output delay had called for two or three
hold buffers on each ``rsp_data`` output (121 ps at SS on the worst one),
which flat timing showed were not needed. The output delay is now 400 ps,
and the minimum output delay is 0 ps, the cores' own. The hold cells of the
partition fell from 3,329 to 1,997.

Insertion window
----------------

Build C's partition came out of a new synthesis with its latest sinks
29.4 ps after its earliest core-port register, which left the trim no room:
the core-port registers could not reach 620 ps without a sink passing
650 ps. Build D bounded the tree builder's skew at 25 ps, and the check
then failed at the cap (653.8 ps at an SRAM of ``u_part3``), because the
SRAM clock copies came out about 20 ps after the registers' mean once
routed. Build E sizes each copy against the registers' mean on the
placement estimate, which puts the SRAMs 5 to 12 ps early in the routed
partition and makes the latest sinks registers. Every core-port register is
now in the window and the latest sink is at 647.7 ps.

Core-port inputs
----------------

Flat timing of build C missed the core-port inputs by 0.8 ps
(``enc3_cmt_data[28]`` to ``u_part3/port_commit_word[28]``). The top's port
buffer and die pin in front of each input had no allowance in the
partition's 330 ps input delay, so it is now 360 ps. Build D still missed
by 3.9 ps on ``enc2_req_data[13]``, the tree's skew change having moved the
partition's registers; build E and F pass.

Line handoff
------------

Build F also carries the RTL change that brings the line handoff from 12 to
10 cycles at the line-store port of the partition below (``make
check-line-handoff``). The change removes the bank's data register, so the
SRAM output reaches ``ls_data`` through the port select in one cycle. Flat
timing of build F passes it.

Cells by class
--------------

``make cell-breakdown`` sorts the cells of each level by class after
synthesis, placement and the final stage of build G
(``build/reports/cells_<level>_<stage>.csv``). Fill and decap cells are left
out below.

=========================  ==========  ===========  =========  ============
Class                      Partition   Partition    Top        Top
                           placed      final        placed     final
=========================  ==========  ===========  =========  ============
Logic                      35,258      35,244       24,727     24,323
Scan flip-flops            13,558      13,558       7,095      7,095
Other flip-flops           0           0            23         23
Clock tree                 0           630          0          482
Clock balancing delay      0           0            0          3
Hold buffers               0           1,674        0          1,369
Repair buffers             4,258       4,710        18,233     30,471
Repair logic               1,736       1,735        482        1,012
Port buffers               1,354       1,354        3,384      3,389
Taps and endcaps           1,982       1,982        5,388      5,388
Tie cells and clock gate   45          45           210        210
SRAMs and partitions       7           7            14         14
Total                      58,198      60,939       59,556     73,779
=========================  ==========  ===========  =========  ============

The hold buffers of the partition fell from 3,329 to 1,674 once the core
outputs kept the cores' own hold budget (build F). The top's repair buffers
are repeaters on the wires across the band and the channels: 18,233 after
placement and 12,238 more from the clock stage to the trim.

Not checked
-----------

As placed, the design holds 317,531 cells without fill and decap (four
partitions of 60,939 and the top's 73,779 less its four partition
instances), against about 260,000 in the plan. The top's 30,471 repair
buffers are the largest share above the logic. Most of them are the
repair's noise cures on nets into and over hardened blocks. With those
cures off (`Top noise cures`_, the flow's default from commit ``ad177e4``)
the top holds 58,578 cells with 15,460 repair buffers, and the design
302,334. Removing the other repeaters was not tried.

.. _Top noise cures: top_noise_cures.rst
