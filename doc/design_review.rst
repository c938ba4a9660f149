Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each fault below came
with a failing case and was fixed in the plan before the RTL was written.
The last column names the testbench run (``+test=NAME`` of
``kitwe_mvx_tb``), model or script that covers the case. A second reading of
the plan added cases 12 to 16. Case 17 came from a testbench case written
after the RTL, and case 18 from the protocol model extended to it. Cases 19
to 21 were found by the first routing of both levels and changed the
floorplan, the power grid and the partition's budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A motion-field bank of ``{y[0], x[0]}`` puts A1, B1 and B2 of every
       aligned CU of 8x8 and larger into one bank, so one bank needs six
       reads per four cycles at two lanes. The above window and the
       collocated window are overloaded the same way under fixed slots.
     - high
     - Bank chosen by a hash of x and y bits found by enumerating every CU
       shape; read queues per memory shared by the lanes, two requests
       queued per lane; neighbors inside a CU already read, or inside the
       last committed CU, are not read again; C1 is read only when C0 is
       unavailable.
     - ``model/bank_hash.py``, ``model/throughput.py``; runs
       ``workload`` (``cycles_per_list``) and ``edges``
   * - 2
     - Counting the 10-cycle handoff from the crossbar hides the serial
       write of the last CU's bottom line (23 cycles for a 64-wide CU, 39
       for a 128-wide one, from the commit port).
     - high
     - Count from the commit port. The bottom line travels as one run per
       CU, the scoreboard advances when the end-of-CTU run is accepted, and
       a read of a record is granted as soon as the run has written it.
     - run ``latency`` (``line_handoff_cycles``, last CUs 8, 64 and 128
       wide); ``formal/crossbar_pipeline.m``
   * - 3
     - The above line and the next CTU's collocated records were fetched
       only at CTU start, so the first requests of a CTU waited about 50
       cycles for B0 and B1 and up to 560 cycles for C0.
     - high
     - The fetch engine works one CTU ahead, with two above slots, two
       left slots, registers for the above-right and corner records, a
       collocated window for the current and next CTU, and a register
       buffer for the first 16x16 column of the CTU after next.
     - runs ``latency`` and ``workload``
   * - 4
     - Nothing ordered a request after an earlier commit. A CTU start one
       cycle after a large end-of-CTU commit let the next CTU's first
       request read the left column before it was written, and a row start
       could clear the history before the last history update landed.
     - high
     - Requests and commits are ordered by acceptance. A request reads
       only after every earlier commit is written, and a configuration
       packet waits until nothing is in flight.
     - run ``order``
   * - 5
     - A 4,320-line picture has a 96-line last CTU row that never wrote a
       bottom line, so the next picture's row-0 writes deadlocked all four
       cores. C0 below the picture read stale records.
     - high
     - The picture height is configured, the bottom line is the last 4x4
       row inside the picture, the last row's end-of-CTU run advances the
       scoreboard, and compressed records outside the picture are written
       as unavailable.
     - run ``pictures`` (height 392, fewer rows than cores)
   * - 6
     - The collocated prefetch for the first CTU of a picture used the
       previous picture's base and width, and after a reset the first CTU
       had no prefetch.
     - high
     - Prefetch only inside one picture. The first CTU of a picture, and
       the first after reset, fetches its own records and requests that
       need them wait.
     - runs ``pictures`` and ``core_reset``
   * - 7
     - Resetting one side of a Gray-pointer FIFO alone left the pointers
       apart for good and issued stale beats.
     - high
     - Every crossing FIFO is reset by both resets, each synchronized into
       the other domain. Both sides refuse transfers until both are reset
       and the NoC side has finished its issued bursts. A write burst
       starts only with all 64 beats present.
     - runs ``core_reset``, ``noc_reset`` and ``both_resets``
   * - 8
     - ``noc_rst_n`` alone left the NoC with transactions that the master
       no longer tracked.
     - high
     - ``noc_rst_n`` is asserted only with the NoC port's own reset, and
       the core side reissues its pending reads and writes afterwards.
     - run ``noc_reset``; integration notes
   * - 9
     - The IR split differed between plan and limits, and was judged at
       the typical corner.
     - medium
     - 0.6% in the partition and 2.4% at the top, both at SS, with feed
       points under each 16 um bump pad at a 50 um pitch.
     - sign-off ``ir`` at both levels (not yet run)
   * - 10
     - A 70 um middle band could not hold upright 84 um line-store banks.
     - medium
     - Die about 542 x 271 um with an 89 um band and upright banks.
     - top floorplan and ``scripts/check_floorplan.py``
   * - 11
     - The partition's cell ceiling (112,000) lies above the sign-off
       command's capacity of about 110,000 cells a level.
     - low
     - No change to the ceiling. The first synthesis count decides
       ``LANES``.
     - runs/ record of the first synthesis
   * - 12
     - With ports served in order, a partition that prefetches the first
       CTU of its next row blocks its own last runs, and the four ports
       wait on each other in a ring (60 columns at lag 15, 30 at lag 8).
     - high
     - Runs and fetches use separate channels at the crossbar. A partition
       holds its own runs to a column until its own fetch of that column
       has returned.
     - ``formal/line_store_messages.m`` (the ring deadlock and its fix)
   * - 13
     - After a NoC reset nothing held the compressed records of a write
       that was lost, because the motion field already held the next CTU.
     - high
     - The write FIFO's 128 words are two 64-word burst buffers owned by
       the core side, freed only on the write response and resent after a
       NoC reset.
     - run ``noc_reset``
   * - 14
     - The insertion budget set only an upper limit. Port registers
       clocked well before the cores' 650 ps change outputs before the
       cores capture them, and a faster tree takes time from inputs.
     - high
     - Core-port registers are balanced to between 620 and 650 ps, and
       the core ports are timed against the cores' clock latency at both
       corners.
     - ``make check-insertion`` (flat timing through both levels); the
       top's tree places the partition pins from the partition's own
       clock report
   * - 15
     - A four-cycle cap on a commit's wait let a commit overtake a request
       accepted before it, which then read the commit's record.
     - high
     - No cap. A commit's writes wait until every earlier request has
       finished its reads, and later requests wait for the commit.
     - run ``order``
   * - 16
     - The handoff figure timed a read of the wrong column. The first read
       of the new line waited behind 32 other reads and behind the run's
       expansion, about 38 cycles.
     - high
     - The above-right record is fetched first into its own register and
       granted as soon as the run has written it. The figure is measured
       on a request whose B0 is that record.
     - run ``latency``
   * - 17
     - A partition that sits out short pictures (fewer CTU rows than cores)
       can start a picture two pictures after its last one. Its first fetch
       then met a column that still showed the last row of the picture
       before last, which has the same parity, and read a stale line.
     - high
     - A fetch is released only by a row that is not marked as its
       picture's last row, because the row above a fetching row never is.
     - run ``pictures`` (pictures of 3, 2 and 6 rows in turn)
   * - 18
     - With the last-row check alone, a partition whose own runs of its
       last row were still queued could start a later picture of the same
       parity, and its first fetch met a column showing a row of the
       picture before last that is not a last row (pictures of 2, 1 and 2
       rows).
     - high
     - The line store holds a fetch's release while its port's run queue
       is not empty, and a partition counts a commit as done only once its
       runs have left for the crossbar, so a configuration packet follows
       them.
     - ``formal/line_store_messages.m`` (variants 0, 6 and 7 with short
       pictures); run ``pictures``
   * - 19
     - The 89 um band could not carry the crossbar. About 2,400 of the
       top's nets, and about 1,000 more from the partitions' inner-edge
       pins, cross each upright bank, where the bank closes M1 to M4 over
       84 of the 89 um and leaves about 1,430 tracks. The first global
       route ended with 62,000 tracks of overflow at the banks.
     - high
     - The band is 482 rows (130.14 um) high, which leaves 46 um of M2
       and M4 beside each bank, and the die is 312.12 um high.
     - top global and detailed route, ``runs/top_route.rst``
   * - 20
     - At the top every core-port path has about 630 ps of clock latency
       on each side, on branches that share only the root. Their 5%
       derates take about 40 ps more than the partition's own 260 ps tree
       does, so the core-port inputs missed hold by 25 ps and setup by
       22 ps at the top although the partition met them alone.
     - high
     - The partition's core-port hold budgets, and the setup budget of its
       inputs, are 40 ps tighter than the cores need. The top cannot add
       delay on these nets, which run straight from a partition pin to the
       die pin over it.
     - ``make check-flat-timing``; top route
   * - 21
     - Each small SRAM draws 3 mW through the M4 stripes that three M5
       straps cross over its 16.7 um width, and dropped 0.94% against the
       partition's 0.6% share.
     - medium
     - The partition's M5 straps stand every 2.7 um, twice as dense as
       the M6 straps.
     - sign-off ``ir`` of ``kitwe_part``
