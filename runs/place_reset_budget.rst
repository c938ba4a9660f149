Reset budget
============

The first placement of the two-lane partition missed core_clk by 330 ps on
8,743 endpoints. The worst 416 endpoints all started at the reset port:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: scale_factors[220]$_SDFFE_PP0P_
                         400.0  400.0 ^ input external delay
      36   30.7   85.8   55.5  600.7 ^ rebuffer5229/Y (BUFx5_ASAP7_75t_L)
      34   29.9  101.7  131.5  924.2 ^ load_slew11407/Y (BUFx5_ASAP7_75t_R)
                                -330.5   slack (VIOLATED)

Cause
-----

The partition uses ``core_rst_n`` as the synchronous reset of its registers
without a register of its own in front, so the port fans out to more than
20,000 flops. The constraints gave it the same 400 ps outside budget as the
other ports toward the top, which leaves under 300 ps for the fan-out.

Fix
---

The top registers each partition's reset next to that partition's pin, so
its outside path is a clock-to-output and a short wire. The reset now has its
own budget of 150 ps outside, and the partition keeps the rest for its reset
tree. After this change and the timing repair added two runs later, no
reset path is among the failing paths. A reset
register inside the partition, with one copy per region, would remove the
fan-out from the boundary path altogether.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Worst reset path            -330.5 ps   met
Failing reset endpoints     over 1,440  0
==========================  ==========  ==========

The other failing groups of this run (ready inputs into wide enables,
``req_valid`` into the ingress) are RTL paths and are followed in the next
records.
