Crossing exceptions by clock
============================

The signoff early check of the top (with ideal clocks, on the placed DEF)
passed every exception but left this note:

.. code-block:: text

   note: not proved here, and so in need of the project's proof or assertion: the
   multicycle paths, or false paths inside one clock, at constraints/kitwe_mvx.func.sdc:89,
   constraints/kitwe_mvx.func.sdc:97, constraints/kitwe_mvx.func.sdc:98, ...

Its audit showed which paths those lines reached inside one clock:

.. code-block:: text

   between set_false_path kitwe_mvx.func.sdc:89 min noc_clk noc_clk u_noc_port.u_noc_side.u_core_up_sync.sync_stage0$_DFF_P_/D
   between set_false_path kitwe_mvx.func.sdc:97 min core_clk core_clk u_noc_port.u_command_fifo.entry[0][32]$_DFFE_PP_/SI
   between set_false_path kitwe_mvx.func.sdc:98 min noc_clk noc_clk u_noc_port.u_response_fifo.write_bin[1]$_DFFE_PP_/SI

Cause
-----

The exceptions named a launching clock and all synchronizer inputs, or all
FIFO entries and a capturing clock, without tying the other end to the other
clock. So they also reached the scan path from a FIFO entry to the next flop of
its chain, and ``u_core_up_sync``, whose input (the core reset as seen in the
NoC domain) is itself clocked by noc_clk. A first attempt with
``-through`` the synchronizer and entry pins was read by the router as
intended, but the early check found that 15 of its 25 exceptions matched no
path, so it was dropped.

Fix
---

The synchronizer inputs and the FIFO entries are split by the clock of their
own register (``all_registers -clock``). Each exception now runs from one clock
to the synchronizers of the other, or from the entries of one clock to the
other clock.

==============================  ===================  ===================
Figure                          Before               After
==============================  ===================  ===================
Same-clock paths excepted       yes (3 lines)        none
Synchronizer inputs (core/noc)  19 together          9 / 10
FIFO entries (core/noc)         140 together         132 / 8
Partition core_clk              -1.9 ps              +4.6 ps
Top core_clk                    -2.9 ps              +7.8 ps
Top noc_clk                     +208.0 ps            +228.8 ps
==============================  ===================  ===================

The partition was synthesized again in this run, because its RTL had changed,
so its figure is not a result of the fix. Both levels place with no failing
setup endpoint.

The early check was then run again on both placed DEFs, with the project's
limits and the port entries that the constraints assume (budgets, driver
``BUFx4_ASAP7_75t_R`` and a 4 fF load for every port). Both ended SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passed, and the
note on false paths inside one clock was gone.
