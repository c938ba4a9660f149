Repair settings
===============

With the crossings constrained, the repair at placement stopped early. It
left setup violations and reported that, judged by its first steps, the
target was out of reach, so it took fewer steps.

Cause
-----

The router's repair prices area against period and stops once the worst path
looks out of reach, although 7,115 um2 of room (47% of the cell area) was
still free in the partition.

Fix
---

A hook of the router (in ``tools/``) lets the repair spend more area on the
period and close every endpoint that is still within reach. Both runs used the
same netlist, so the table shows the repair alone.

==================  ==================  ==================
Level, clock        Before              After
==================  ==================  ==================
Partition core_clk  -182.7 ps, 1,400    -77.3 ps, 438
Top core_clk        -116.2 ps, 127      -80.0 ps, 12
Top noc_clk         +109.8 ps           +118.9 ps
Partition repair    12 s                82 s
==================  ==================  ==================

Long RTL paths after this run
-----------------------------

These are the path groups that placement and repair could not close, by the
register names of the netlist. Each is an RTL path for the RTL owners.

=================================================================  ======  =========
Path group (partition)                                             Worst   Endpoints
=================================================================  ======  =========
``req_valid`` to ``group_lane_word``, ``group_commit_word``        -77.3   407
``u_commit.quad_y`` to the motion-field bank ``addr_in``           -62.0   7
``u_fetch.ls_pending_own`` to the motion-field bank ``addr_in``    -57.3   6
``u_commit.cm_count`` to the motion-field bank ``addr_in``         -43.7   1
``start_row`` to ``u_fetch.next_index``                            -23.7   4
``u_scale.row_q`` to ``u_scale.product_q`` (MV scaling multiply)   -8.0    3
=================================================================  ======  =========

At the top only the same ingress paths fail, seen through the partition's
timing view (``enc{k}_req_valid`` to ``u_part{k}/req_valid``, -80.0 ps, and
``enc{k}_cmt_valid``, -53.0 ps).

The ingress of ``kitwe_part`` writes two whole request groups with an enable
decoded from ``req_valid & req_ready`` of the port itself, so 290 ps of the
cycle are gone before the decode starts. Capturing the port into a plain
register before the decision would remove the group. The bank address paths
run through the arbitration of three requesters into the SRAM's address pin,
whose setup carries the 10% derate of the typical-only view.
