Layout of the port repairs
==========================

Six faults at the block's ports were mended in the RTL: requests for a CU
that leaves the picture get all-zero sets, a packet inside the last CTU of a
row no longer deadlocks narrow pictures, a CTU start waits for the last
CTU's compressed records, the lane reads its memories from cycle 2 and frees
its slot with the last grant, the NoC port clears a FIFO write pointer only
once the reading side has left the link, and an end run advances only its
own column (design review cases 60 to 65). The partition lost 1,096 cells
in synthesis and the top 3,818, most of them the scoreboard's comparators
for the columns right of a picture. Both levels were laid out again from
synthesis with the unchanged flow, which failed twice at the top before it
closed.

Runs
----

All runs used eight threads on the project's build. The partition was built
once and is the same in every top run.

* A: the repaired RTL with the flow as released.
* B: A with placement blockages in the port-buffer rows along each
  partition.
* C: B with the tree builder told to buffer every 50 um of clock wire.
* D: B with the late register-tree branches made faster on the global
  routes (committed as ``060cce3``).

Global routing overflow in A
----------------------------

Global routing of the top in A ended with 145 gcell edges over capacity,
all on one net at x = 31.9 um, from y = 194.9 to 277 um over ``u_part0``.
The placer had put five inverters of the NoC write buffer's data
(``_30978_`` and its neighbours) into the port-buffer rows north of
``u_part0``, and the repair then strung buffers along those rows to the
west end and back down across the partition, where the top has only M7::

    load_slew182527 BUFx2 at (93.6, 281.6) -> load_slew182528 BUFx5 at (29.7, 281.6)
      -> rebuffer193605 BUFx2 at (27.9, 192.5)

The rows hold the port buffers, fixed, and their taps. In B, blockages fill
every gap between them along each partition (5,588 blockages); a blockage
over the whole rows was refused by the legalizer, because fixed cells would
lie under it, and a soft one let 18 cells in. The rows then hold only the
port buffers and the one ``max_length`` buffer in the north channel, as in
the release run, and global routing has no overflow.

Clock tree in B
---------------

B routed, but after the clock trim and the partition-edge stage it missed
setup by 16.4 ps at the core outputs (``enc3_rsp_valid[0]``) and hold by
27.3 ps at the core inputs (``enc0_rsp_ready[0]``), on 14 and 153
endpoints. The port budgets count from the mean clock arrival at the top's
registers, and the flat measurement put those at 544.7 ps against 610 to
626 ps for the partitions' registers (593.6 against 604 in the release run).
The tree builder had made a west branch that crosses the band three times
on nets of 311, 166 and 170 um, and its 330 registers (the command FIFO,
the NoC port's core side, bank 0's command register) came 75 ps after the
other 6,400. On the global routes the register tree spread from -21.2 to
+95.8 ps about its mean, so the balancing capped the registers' aim at
551.2 ps to keep that branch under the insertion cap, and added no delay
stage.

In C the tree builder buffered every 50 um of clock wire. Its tree reached
765 ps, over the 650 ps cap, and the route missed setup by 138 ps; C was
stopped.

In D the global-route stage first gives every register-tree buffer that
feeds only leaves more than 30 ps after the leaves' mean the next faster
threshold. One round took 30 buffers of the west branch to LVT, and the
next found no late leaf. The spread fell to -15.8 to +27.1 ps, the aim rose
to 619.9 ps, and two delay stages brought the registers to 611.8 ps on the
global routes.

Figures
-------

Core_clk slack in ps at the slow corner from the flow's reports (hold is the
worse corner); flat figures from ``make check-flat-timing`` and ``make
check-insertion`` on the same build.

======================================  ===============  ===============  ===============  ===============
Figure                                  A                B                C                D
======================================  ===============  ===============  ===============  ===============
Global route: overflow (gcell edges)    145, stops       0                0                0
Global route, repaired: setup, hold     n/a              +14.9, +6.1      n/a              +25.7, +7.1
Detailed route: setup, hold             n/a              +5.0, -5.9       -138.2, -113.0   +25.6, +7.4
Partition-edge stage: setup, hold       n/a              -16.4, -27.3     stopped          +34.8, +7.4
Top registers, routed (flat), mean      n/a              544.7            n/a              602.4
Core-port registers (flat)              n/a              n/a              n/a              626.9 to 643.9
Flat func SS setup, FF hold             n/a              n/a              n/a              +20.7, +6.6
SLVT share, partition and top           n/a              n/a              n/a              19.52%, 24.55%
Top cells after the edge stage          n/a              47,430           n/a              47,152
======================================  ===============  ===============  ===============  ===============

The partition routed at +15.6 ps setup and +6.2 ps hold in the flow, with
57,370 cells.

Not checked here: sign-off of these builds. The clean-checkout ``make
signoff`` of the committed flow is recorded in `Release sign-off`_.

.. _Release sign-off: release.rst
