Top sign-off
============

The first whole sign-off of ``kitwe_mvx`` ran on the routed top of the
build described in `Top route <top_route.rst>`_, three times.

First run
---------

The first run found two faults of the configuration and two of the layout:

::

   FAIL  structure    4 of 6 items passed
         fail constant_output: 60 constant outputs not listed ...: m_axi_araddr[0], ...
         fail unread_input: 12 unread inputs not listed ...: m_axi_bid[0], ...
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 715 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
   FAIL  parasitics   0 of 3 items passed
         fail SS: 3384 of 59674 loaded nets have no or partial parasitics (unrouted or open?): enc0_cmt_data[0], ...
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 12 pins over; worst wire87856/A 0.3813 ns (at most 0.32), u_part1/ls_wr_data[57]
   PASS  drc          3 of 3 items passed, 3076 s

The constant outputs are the AXI fields that the interface fixes (ID 0,
INCR bursts of 64 beats of 8 bytes, every byte lane, 512-byte aligned
addresses), and the unread inputs are the response IDs and codes, which the
NoC port does not read. Both are listed under ``[[allow]]``, and the
interface now says so. The crossings are the NoC port's Gray pointers, link
handshake, flip-flop FIFO words and the two resets, listed under
``[[crossing]]``. A run of those two checks alone then passed (6 of 6
crossing items).

The nets without parasitics are the encoder-core nets, each of which joins
a partition pin to the die pin on it by abutment. The top's repair on the
global routes now starts each round with a design repair, bounded in wire
length, for the slew behind the partitions' output pins.

Second run
----------

A wire of the pin's width was laid over each abutted pair in the final
stage, so that the extractor would find one. The command's extraction then
stopped before any timing check:

::

   ERROR parasitics   0 of 1 items passed
         error run: openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

The wires were taken out again, and the nets stand as a ``tool:`` row in
``signoff/pending``.

Last run
--------

The run on the build of commit ``b74d9c2``, with ``--record``:

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  mutants      2 of 2 items passed        28 of 30, and 14 of 20 in control logic
   PASS  power        4 of 4 items passed        each kitwe_part counts with the 86.93 mW of its own run
   PASS  lvs          7 of 7 items passed
   OPEN  parasitics                              the abutted encoder-core nets (tool row)
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 61 pins over; worst load_slew56975/A 0.3722 ns (at most 0.32), u_part0/ls_wr_data[57]
         fail port_buffers: 3387 ports meet logic with no buffer or pad between: enc0_cmt_data[0], ...
   FAIL  slack        38 of 39 items passed
         fail setup/func/SS: -0.000824 ns (at least 0), u_part3/col_req_valid to
              u_noc_port.u_core_side.g_port[3].u_col_queue.count[1]$_DFF_P_/D; 2 of 18789 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.2635 % (at most 2.4), 26.9 mV at u_part1 (390.744, 284.771)
         fail drop/VSS: 4.6002 % (at most 2.4), 29 mV at u_part1 (386.409, 262.489)
   PASS  drc          3 of 3 items passed, 3439 s
         note: the deck ran on 333 of the die's 1664 windows; --seed draws others
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed

   PASS  routing      6 of 6 items passed, 4557 s
   OPEN  levels       kitwe_part: build/signoff/kitwe_part/report.json says OPEN
   OPEN  goals        2 of 3 items passed        bench_line_handoff_cycles 51 (at most 10)
   SIGNOFF FAIL kitwe_mvx (not signed off): 23 passed; failed: ir, slack, electrical;
                open: parasitics, levels, goals

The top's power at SS is 463.0 mW with each partition's own run counted.

The rows for the failing items were added to ``signoff/pending`` while the
run went on. The drop is worst over ``u_part1``, with every M9 strap taken
as an ideal supply, so it lies between the M9 straps and the partitions'
M6 pins: each partition draws 86.9 mW through the M7 straps, 0.544 um wide
every 10.8 um, and their sparse cuts to M6. The grid over the partitions
needs more M7 straps and cuts, and that must come before the grid is
frozen, because the ECO may not change it.

Not done: the drop, the slew behind the partition outputs and the 0.8 ps
miss have not been repaired, and the plan's bump sites have not been given
to the command as supply points.
