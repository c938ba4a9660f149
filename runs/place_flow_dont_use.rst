Barred cells in the router
==========================

After the commit-engine path was shortened in the RTL, the partition met
(+7.5 ps) but the top missed by 101.9 ps on one scoreboard endpoint. The
failing path ran through four thin cells that synthesis never uses:

.. code-block:: text

   Startpoint: u_line_store.g_bank[2].u_bank.slot_last$_DFFE_PP_
   Endpoint: u_line_store.u_scoreboard.last[43]$_DFFE_PP_
      1    4.2  107.6   61.3  490.2 v remap25026/Y (A2O1A1Ixp33_ASAP7_75t_L)
      2    4.5  104.7   73.5  563.7 ^ remap25027/Y (INVxp67_ASAP7_75t_L)
      1    0.5   35.7   25.4  589.2 v remap25061/Y (INVxp33_ASAP7_75t_L)
      1    4.3  161.9   80.8  670.0 ^ remap25062/Y (OAI21xp33_ASAP7_75t_L)
                               -101.9   slack (VIOLATED)

Cause
-----

Synthesis bars DFFHQx4, the SLVT sequential cells and the thin ``xp`` sizes,
but the placement sessions did not. The router's timing repair rebuilt cones
of logic with ``xp33`` cells, which are slow on any load and which the kit
update bans for AOI and OAI gates.

Fix
---

The flow's kit setup now bars the same cells in every session. Only the
placement was run again, on the same netlists.

==================  ==================  ==================
Figure              Before              After
==================  ==================  ==================
Partition core_clk  +7.5 ps             -1.9 ps, 2
Top core_clk        -101.9 ps, 1        -2.9 ps, 4
Top noc_clk         +222.6 ps           +208.0 ps
``xp`` cells        present             0 at both levels
SLVT cells          0                   0
==================  ==================  ==================

Both levels meet the placement targets (-36 ps on core_clk, -50 ps on
noc_clk). The remaining misses are a 1.9 ps path in the MV scaling multiply
and ``cmt_valid`` into the ingress group register (-1.4 ps in the partition,
-2.9 ps at the top through the partition's view).
