Crossings and scan ports
========================

The first run of both levels through placement missed badly at the top:

.. code-block:: text

   place core_clk setup wns -714.900756 tns -349683.8 failing 3221
   place noc_clk setup wns -485.379333 tns -24891.2 failing 90

The worst groups of failing paths were:

=========================================================  ======  =========
Path group                                                 Worst   Endpoints
=========================================================  ======  =========
``scan_in`` to ``u_part0/scan_in``                         -714.9  8
``u_part0/scan_out`` to ``scan_out``                       -519.4  8
``u_noc_port.u_command_fifo.entry`` to ``m_axi_awaddr``    -376.3  31
=========================================================  ======  =========

Causes
------

* The scan ports had a functional budget of half a period. In functional mode
  the chains carry nothing, but their paths run from the east edge of the band
  to the middle of each partition's inner edge, several hundred um.
* The flip-flop FIFOs of the NoC port are read on the other clock straight
  from their storage registers. Only the synchronizer first stages had an
  exception, so the storage was timed as a path between two unrelated clocks.
* No timing repair ran at placement.

Fixes
-----

* The functional constraints give the scan ports a small budget (now 50 ps),
  and ``scan_out`` is false-pathed in functional mode, where the interface
  description makes it don't-care. Shift mode keeps the real 3,000 ps budget.
* The FIFO storage is bounded like the Gray pointers: 714 ps from each entry
  to the other clock, ignoring clock latency, with hold dropped. The entry is
  read only after its write pointer has crossed, so the data must land no
  later than the pointer.
* ``repair_timing -setup`` runs after ``repair_design`` at placement.

==================  ===============  ===============  ===============
Level, clock        First run        Repair, scan 0   scan_out false
==================  ===============  ===============  ===============
Partition core_clk  -342.2 ps        -120.4 ps        -182.7 ps
Top core_clk        -714.9 ps        -160.7 ps        -116.2 ps
Top noc_clk         -485.4 ps        +172.9 ps        +109.8 ps
==================  ===============  ===============  ===============

The partition result moves by some 60 ps between runs with small changes of
its netlist, because synthesis draws the cells anew. After the second fix the
worst top path was the partition's own ``scan_out`` path, which the third
column removes. The remaining misses are RTL paths, listed in `Repair
settings <place_repair_settings.rst>`_.
