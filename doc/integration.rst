Kitwe-MVX integration notes
===========================

Kitwe-MVX sits between the four encoder cores of one cluster and the NoC.
Each core abuts its own partition on the long edges of the block, cores 0
and 1 on the north edge and cores 2 and 3 on the south edge, and the NoC
connects on the west edge. The chip has two clusters, so you place the
block twice. Ports and word formats are given in the Kitwe-MVX interface,
and the behaviour behind them in the Kitwe-MVX plan.

Placement
---------

The block is hardened as two levels. The partition ``kitwe_part`` is
hardened once and placed four times inside the top: ``u_part0`` and
``u_part1`` on the north edge in R0, and ``u_part2`` and ``u_part3`` on the
south edge mirrored about the x axis (MX), so that every partition's core
pins face its own core. The ``enc{k}_`` pins of the top lie at the position
and layer of the partition pins they feed, on M3 and M5 alternately at a
0.30 um pitch, so each core must put its matching pins in the same places
and meet them by abutment. The AXI pins, ``noc_clk`` and ``noc_rst_n`` are
on the west edge of the middle band on M4 and M6, and the test pins on the
east edge of the band. The top routes signals up to M7, and M8 and M9 carry
its power mesh, fed at bump sites 50 um apart for each rail.

Clocks
------

=============  ===========  ===========================================
Clock          Frequency    Use
=============  ===========  ===========================================
``core_clk``   1.40 GHz     the cores' clock, all core ports
``noc_clk``    1.00 GHz     the NoC port, asynchronous to ``core_clk``
=============  ===========  ===========================================

In scan shift both clock ports run at 100 MHz.

The core ports are synchronous to the cores and timed with 290 ps of input
and output delay on each side, because the cores abut. The cores are
balanced to a ``core_clk`` insertion delay of 650 ps. Inside the block the
insertion delay stays at or below 650 ps to every flip-flop and SRAM, and
the core-port registers of each partition are balanced to between 620 and
650 ps so that they neither launch early into the cores nor take time from
the inputs. The routed design reaches them at 586 to 601 ps, under that
window, and every sink at 608 ps at most (``make check-insertion``). You must
time the core ports against the cores' own clock latency at both the slow
and the fast corner.

The ``m_axi_*`` ports are timed with 500 ps of input and output delay on
``noc_clk``.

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
already landed is written again with the same data.

``core_rst_n`` resets all four partitions and the line store together. The
core ports refuse transfers from the third rising ``core_clk`` edge after
``core_rst_n`` falls, and a transfer in the two edges before that is lost.
They stay refused in the first cycle after ``core_rst_n`` rises. A core
reset alone lets the NoC side finish the bursts it has issued before the
link comes up again.

After a core reset every core must send ``PICTURE``, ``COL_BASE``,
``OUT_BASE``, ``LAG`` and ``SCALE`` again, then start a new picture. The
first picture after a core reset must have parity 0, because the
scoreboard resets to the last row of an odd picture.

NoC address use
---------------

The block is an AXI4 master with ID 0 on every transfer. Every burst is
512 bytes (64 beats of 8 bytes, INCR, ``wstrb`` all ones) for one CTU at
``base + (row * CTUs per row + column) * 512``, so it never crosses a 4 KB
boundary. ``COL_BASE`` and ``OUT_BASE`` must be 512-byte aligned. Each CTU of
the collocated picture is read twice, once whole and once for its first
16x16 column only. At 8K60 one cluster reads and
writes about 188 MB/s in all.

A collocated read is issued only after every earlier compressed-motion
write has its response, so a read that follows a write to the same
address returns the written data. A write that follows a read may be
issued before that read's data arrives, so the output area of a picture
must not overlap the collocated area that the same picture reads. At most two reads and two writes
are in flight.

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

Scan is full, and no chain mixes clocks. Chains 0 to 7 belong to
``u_part0``, 8 to 15 to ``u_part1``, 16 to 23 to ``u_part2`` and 24 to 31
to ``u_part3``. Chains 32 to 34 are the top's ``core_clk`` chains and chain
35 its ``noc_clk`` chain. Every chain inverts at each stage, because the
scan flip-flop has only an inverting output. The one clock gate of each
partition (the scale-factor bank) opens whenever ``scan_en`` is 1.

Limits of this build
--------------------

* ``LANES`` is 1, so each core has one request, one candidate-set and one
  commit channel.
* Both levels are routed to GDS and have been through the sign-off run,
  whose open items stand in ``signoff/pending``. Every timing and power
  figure rests on typical-only SRAM views and is an estimate.
* The core-port registers sit under the insertion window above.
* The partition misses setup by 11.9 ps at its core-port inputs, which it
  times with 330 ps of input delay to leave 40 ps for the top's tree.
* The NoC port does not read ``bresp`` or ``rresp``: the NoC must answer
  every transfer, and an error response is taken as done.
* The line handoff measured at the ports is a listed miss against the
  specification's 10-cycle limit, and a picture one CTU wide misses it for
  wide last CUs (see the Kitwe-MVX plan, section "Verification plan").
