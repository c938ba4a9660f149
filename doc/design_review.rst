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
floorplan, the power grid and the partition's budgets. Cases 22 to 30 came
from a review of the routed design against the requirements and from the
runs that closed it. Cases 31 and 32 came from the closing runs. Cases 33 to
44 came from a fresh reading of three changes to the architecture (the
core-port registers, the new outline and the port-buffer rows) against the
requirements and the plan alone. Cases 45 to 51 came from a fresh reading
of the shortened line-store read pipeline, cases 52 to 55 from the last
closing builds, case 56 from the clean-checkout sign-off run, cases 57
and 58 from the ECO's closing builds, and case 59 from the trial of upright
line-store banks. Cases 60 to 65 came from tests at the block's ports, with
input that the interface allows, after the upright-bank release, and cases
66 to 69 from the layout and sign-off of the repaired RTL. Where a case has no fix, the
fourth column says why.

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
       apart for good and issued stale beats. Clearing the command FIFO's
       write pointer as soon as the core side left the link, while the NoC
       side still popped for up to three ``noc_clk`` edges, let the cleared
       pointer cross first, so a core reset alone issued an old command
       again or one from entries never written.
     - high
     - Every crossing FIFO is reset by both resets, each synchronized into
       the other domain. Each side clears its write pointer only once it
       sees the reading side off the link (the core side waits for the
       acknowledge to drop, the NoC side for the request). Both sides
       refuse transfers until both are reset and the NoC side has finished
       its issued bursts. A write burst starts only with all 64 beats
       present.
     - runs ``core_reset``, ``noc_reset`` and ``both_resets``; the clear
       order by the ``idle_core_reset`` test of the ``order`` run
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
   * - 22
     - The die was 517.1 x 312.1 um, 1.66 to 1, against the slot's shape of
       about twice as wide as it is tall. The partition's height was set by
       its upright 84 um banks and the band's by the crossbar's buses across
       the upright line-store banks. At a 107 um band with upright banks the
       buses crossed the banks slowly (-260 ps at global route), and holding
       the NoC queues by their partitions overflowed the global route.
     - high
     - Partitions 270.0 x 86.13 um and a 107.46 um band, whose line-store
       banks first lay flat in two rows of four, each pair facing a crossbar
       channel, and now stand upright at the ends of the band (case 34). Die
       551.664 x 282.42 um (1.95).
     - ``make check-floorplan`` (aspect); run "Outline twice as wide as
       tall"
   * - 23
     - 3,384 top ports joined a partition pin by abutment, with no buffer of
       the top's own and no wire, so sign-off failed their port buffers and
       read the nets as unextracted.
     - high
     - Four rows between each die edge and its partitions hold a ``BUFx2``
       for every ``enc{k}_`` port, packed under its pin and fixed, and one
       empty row keeps the last row's rail off the partition.
     - sign-off ``electrical`` and ``parasitics`` of ``kitwe_mvx``
   * - 24
     - Fed at its bump sites instead of every M9 strap, the top's grid
       dropped 6.47% on VDD and 6.96% on VSS against the 2.4% share.
     - high
     - M7 straps every 1.35 um over the partitions, M5 straps every 1.35 um
       over the NoC buffers, 2 um M8 and M9 straps every 6 um, M6 to M7 cuts
       0.078 um apart; the bump sites are sign-off's supply points.
     - sign-off ``ir`` of ``kitwe_mvx``; ``runs/top_grid.rst``
   * - 25
     - ``cmt_valid`` and ``req_valid`` fed the load enables of the commit and
       lane word registers, so one input arriving 330 ps into the cycle
       fanned out into about 340 enables and missed setup by 11.9 ps at
       sign-off.
     - high
     - Port registers for every core-port input and a twin of every ready,
       so each input meets one flop and each output comes from one; the port
       registers are the head of the ingress while its queue is empty, which
       adds no cycle.
     - testbench, all runs; sign-off ``slack`` of ``kitwe_part``
   * - 26
     - The partition's views gave each output the wire from its logic to
       the pin (23 fF on ``rsp_data``), and the top's core-port outputs
       missed setup by up to 49 ps behind it.
     - high
     - A buffer at every port pin of the partition, ``BUFx4`` on outputs,
       fixed before timing-driven placement; the core outputs' budget is
       70 ps tighter for the top's derates, port buffer and die pin.
     - top route, flat timing
   * - 27
     - The core-port registers were clocked at 586 to 601 ps against the
       cores' 650 ps, because the top aimed from the partition's clock report
       (taken with a ``BUFx4`` on its clock pin) and the global-route
       estimates.
     - medium
     - A clock stage after detailed routing measures the arrivals through
       both levels and delays each partition branch to the middle of the
       620 to 650 ps window under the cap.
     - ``make check-insertion``
   * - 28
     - ``bench_line_handoff_cycles`` timed the port-level interval (51
       cycles), not the specification's, which ends when the record arrives
       at the line-store port of the partition below. Measured there it is
       12 cycles against 10: four register stages lie between the grant and
       ``ls_data``.
     - medium
     - The testbench measures the interval at ``u_part{k+1}``'s ``ls_data``
       under the define ``LINE_STORE_PROBE``, since sign-off's bench may
       not reach inside the design; ``make check-line-handoff`` runs it. The
       design miss is open.
     - ``make check-line-handoff``
   * - 29
     - Cells were barred and setup margins kept for a kit update that the
       frozen design cannot know about (SLVT flip-flops and latches, every
       ``xp`` size), while setup was missed.
     - medium
     - Only ``DFFHQx4`` and ``DFFLQx4`` (no scan twin) are barred at both
       levels, and the top bars the ``HB`` delay cells, which its repair
       took as repeaters; repair may swap to SLVT. Each margin gives a run
       that showed it.
     - ``make check-targets`` (SLVT share)
   * - 30
     - A router marker that the router cannot open (an end-of-line keep-out
       at a flip-flop's pin) survived the repair's routing.
     - low
     - After repair, the cells at each marker move by two sites and their
       nets are routed again, up to three rounds.
     - ``make check-route``
   * - 31
     - The top times the partitions' core outputs from the mean of its own
       registers, which its tree clocks about 55 ps before the partitions'
       port registers, and each output then passes the top's port buffer.
       With a 360 ps output delay in the partition the trimmed top missed
       ``enc*_rsp_data`` by 20 ps in its own timing, while flat timing passed
       them with 35 ps.
     - high
     - The partition's core outputs carry 400 ps of output delay, 110 ps more
       than the cores ask for.
     - top route and trim reports; sign-off ``slack`` of ``kitwe_mvx``
   * - 32
     - The clock trim delays each partition's launch edge by 9 to 13 ps after
       the detailed route's repair, which left the NoC queue paths from
       ``u_part1`` and ``u_part3`` at -4.1 ps in flat timing.
     - medium
     - The trim stage repairs setup and hold on its own routes before the
       final views.
     - ``make check-flat-timing``
   * - 33
     - The partition's core outputs had no allowance for the top's later
       clocking and port buffer (the reviewer's figure: about 60 ps short).
     - high
     - As case 31.
     - as case 31
   * - 34
     - The line-store banks are turned by 90 degrees. A FinFET SRAM of this
       kit cannot be laid in R90 or R270, so a real memory in place of
       ``fakeram_256x128`` would not fit the floorplan, and the late change
       may not move SRAMs.
     - high
     - Fixed. The banks stand upright in pairs, two pairs at each end of the
       107 um band, so the middle of the band is free of banks and only the
       nets to the NoC port pass a group of them. Pairs spread across the band
       had missed setup by 260 ps. The trial build met setup after the clock
       trim with no router marker (run "Upright line-store banks at the ends
       of the band").
     - ``make check-floorplan`` (banks upright in facing pairs)
   * - 35
     - The bank LEF copy clears M4 0.3 um along the pin edge, so a top M4
       wire there passes the router but may overlap the obstruction of the
       kit's own view, which DRC cannot see without the bank's layout.
     - medium
     - Holds. Against the kit's view the frozen top has 4,962 M4 shapes
       over the obstruction off their own pins, on 2,155 nets: every pin's
       VIA45 and its patch overhang the 24 nm pin, and 1,276 wires, vias
       and patches run inside the strip, up to 0.216 um deep, 371 of them
       across the view's VDD or VSS pins. 411 shapes stand 0.024 um from
       the obstruction, under its 0.072 um spacing. The ECO top has 4,972
       and 410. Fixed with case 34: the upright banks are reached by M4
       from their channel, the top reads the kit's own bank view, and the
       trial build has no shape over its obstruction off its own pins and
       none closer than its spacing.
     - ``make check-bank-m4``
   * - 36
     - The partitions sit 1.35 um (five rows) inside the die edge, not on it.
     - medium
     - Kept. Sign-off requires a buffer of the top's own at every switching
       port, and the rows hold exactly those buffers. The partition abuts the
       rows.
     - sign-off ``electrical`` of ``kitwe_mvx``; ``make check-floorplan``
   * - 37
     - The plan said both that ``enc{k}_*`` ports join ``u_part{k}`` directly
       and that each has a port buffer.
     - low
     - The plan states the buffers and their budget.
     - plan
   * - 38
     - The README's freeze table gave the old outlines.
     - medium
     - The README and the plan give 270.000 x 86.130 um and 551.664 x 282.420
       um, held by the limits' ``die_area_um2`` goals.
     - sign-off ``goals``
   * - 39
     - Synthesis could merge each ready flop with its twin, which would bring
       back the fan-out that the port registers removed.
     - medium
     - Sound. The routed netlists keep ``req_ready`` and ``lane_open`` as
       separate flops, and flat timing names both as endpoints.
     - ``make check-flat-timing`` reports
   * - 40
     - A transfer in either of the two cycles after ``core_rst_n`` falls is
       accepted and then lost.
     - medium
     - Specified. The ports refuse from the first edge at which the logic
       behind them is in reset, and a transfer before that is lost with the
       reset (interface, section "Resets").
     - ``+test=core_reset``
   * - 41
     - The ready rule was stated two ways, and a claim of port behaviour
       unchanged cycle for cycle rested on testbench runs, not a proof.
     - low
     - Both sentences are mended in the plan.
     - plan
   * - 42
     - The inner-edge pin spans, the banks' distance to the core edge, the
       word "channel" for the band's bank gap and the side of ``core_rst_n``
       were not stated exactly.
     - low
     - The plan gives the figures of the floorplan scripts.
     - ``make check-floorplan``
   * - 43
     - The 63% utilization target and the check's 61% to 71% band were not
       tied to one measure.
     - medium
     - The plan defines utilization (cells, taps and SRAMs over the die, at
       the routed stage) and the band around 63%. The routed partition is at
       66%.
     - ``make check-targets``
   * - 44
     - ``rsp_ready`` is a core-port input that is not registered at the port
       and passes the top's buffer.
     - low
     - Sound in timing. The flat check passes every core-port input at SS
       (worst +15.4 ps, ``port_commit_word``).
     - ``make check-flat-timing``
   * - 45
     - The SRAM output now reaches ``ls_data`` in one cycle with the port
       select and the wire across the band, and the plan gave that path no
       budget.
     - high
     - Measured instead of budgeted: flat timing of the routed levels passes
       every path at SS (worst +7.7 ps, not on this path), and the top's own
       timing +12.6 ps.
     - ``make check-flat-timing``; sign-off ``slack`` of ``kitwe_mvx``
   * - 46
     - The plan did not say in which cycle the run-to-fetch match is formed.
     - medium
     - The match is formed from the run queue heads in the cycle of the bank
       arbitration and registered in the bank's slot with the run; the plan
       says so.
     - sign-off ``slack`` of ``kitwe_mvx``
   * - 47
     - A match that left out the last-row flag or the own-queue hold would
       release a fetch on a stale last row of the picture before last.
     - medium
     - Sound in the RTL: the match takes column, row, parity, the end flag
       and not last, and the release still waits while the port's own runs
       are queued. The plan states the full rule.
     - pipeline model runs; ``+test=pictures``
   * - 48
     - At lag 2 a released fetch reads record 0 of the run's own column, and
       its reads alternate with the run's writes. A row-0 end run whose last
       CU is 128x128, which its partition sends one cycle later, would bring
       the record to ``ls_data`` at 11 cycles by the RTL's count, while the
       grant stays at 8.
     - medium
     - Measured, and it does not arise. The probed bench's ``handoff`` case
       ends row 0 with a 128x128 last CU in a picture one CTU wide, and with
       128x128 and 128x64 last CUs of the above-right CTU at lag 2 in a
       picture three CTUs wide: 10 cycles each, the end run taken three
       cycles after the handshake, not four.
     - ``make check-line-handoff``
   * - 49
     - The specification counts the handoff to the grant, which the old
       pipeline reached in 6 cycles, so the change serves the port-level
       figure only.
     - medium
     - Kept. The figure is measured where the record arrives at the partition
       below, at pins that exist in every netlist, which bounds the grant
       from above.
     - ``make check-line-handoff``
   * - 50
     - The one-CTU-wide picture was listed as a miss of 36 cycles, counted to
       the read of the last record.
     - medium
     - The plan counts every case to the first record, as the specification
       does.
     - plan
   * - 51
     - Figures of the handoff table, the sizes table and the model results
       disagreed by a cycle in places.
     - low
     - The plan's figures are aligned with the RTL and the model runs.
     - plan
   * - 52
     - Five AXI handshake inputs of the top met logic with no buffer, because
       repairs after placement had merged their buffers into the logic behind
       them, and sign-off failed ``electrical:port_buffers``.
     - high
     - The clock trim stage buffers every input port that still meets logic
       directly, once the clock tree is final.
     - sign-off ``electrical`` of ``kitwe_mvx``
   * - 53
     - Sizing the buffer on a partition's clock pin to trim its branch
       changed the edge into the partition, and the partition's own insertion
       moved up to 12 ps more than the pin. The core-port registers then
       missed the 620 to 650 ps window in either direction.
     - medium
     - The trim adds delay stages ahead of the pin's buffer and sizes them
       among all thresholds, so the pin's edge stays as built. The registers
       land within 1 ps of the aim.
     - ``make check-insertion``
   * - 54
     - The north port-buffer rows have no VSS strap above them: the M8 and M9
       mesh's last VSS strap ends 4.4 um below the die edge, and the M6 VSS
       strap over them is cut to a 32 nm sliver. Sign-off reads 9.6% of VSS
       drop there.
     - high
     - Three grid changes failed first (one more M8 strap, which the grid
       generator did not lay; an M8 pitch that put a VSS strap over the rows,
       with spacing markers; narrower straps at that pitch, with M6 end-of-line
       markers). The grid script now draws a full M6 VSS strap across the rows,
       one spacing above their VDD strap, with the generator's cut arrays to
       the rows' M5 and M7 VSS straps. Sign-off's ``ir`` on the rebuilt top
       (commit ``fc68382``) reads 1.15% on VSS and 1.67% on VDD.
     - sign-off ``ir`` of ``kitwe_mvx``
   * - 55
     - Flat timing counts the top's ports from the mean of every register of
       both levels, about 55 ps after the mean of the top's own registers, so
       the longest core_clk scan input missed by 20.3 ps while the top's own
       timing met it.
     - medium
     - The trim's repair aims the core_clk scan inputs 60 ps tighter than
       their budget.
     - ``make check-flat-timing``
   * - 56
     - The partition's cut arrays at its outer rails stand up to 23 nm
       outside its outline, which its abstract leaves out, so the top's
       router ran a wire on M5 29 nm from one (M5.S.2 asks for 40 nm) and
       one on M3 19 nm from another, in a part of the die that the deck's
       windows did not cover.
     - high
     - The partition's abstract stage lists the pieces outside the outline,
       and a top stage after the clock trim makes them obstructions and
       routes again the 130 nets near them. No top wire is then closer than
       the deck allows (``runs/partition_edge.rst``).
     - sign-off ``drc`` of ``kitwe_mvx``
   * - 57
     - After the kit update the ECO top missed setup by 32.6 ps on three
       paths from line-store bank registers on a late leaf of the top's tree
       (about 647 ps) to scoreboard registers on an early one (about
       534 ps). The frozen top met them with SLVT launch flops, which the
       update bans, and the AOI33 xp33 gate on the path became an OA33 gate
       and an inverter. The ECO's repair could not close them by sizing.
     - high
     - The ECO's clock stage gives each top register that still misses a
       clock buffer of its own, aimed at the miss and 3 ps more, where its
       own outgoing paths have the room; the hold repair follows. The ECO
       top's flow slack is +12.0 ps (``runs/eco.rst``).
     - sign-off ``slack`` of ``kitwe_mvx_eco``, ``make check-eco-targets``
   * - 58
     - The ECO's clock stage moved each partition branch by a whole trim
       stage and then took the pin buffer to LVT by a fixed rule, which put
       the core-port registers at 614.9 to 636.1 ps, under the window.
     - medium
     - The pin buffer is chosen on the routed and extracted branch, among
       its own size and one on either side in each threshold. The registers
       are at 625.4 to 645.8 ps.
     - ``make check-eco-targets`` (insertion)
   * - 59
     - When a partition branch is late after the kit update, the ECO's clock
       stage removes the frozen trim's stage ahead of its pin buffer, and
       that can take the branch up to 20 ps past its aim. Such a branch was
       left early: on the upright-bank layout ``u_part1``'s core-port
       registers came at 617.3 ps against the 620 ps window.
     - medium
     - A branch that ends early after the removal gets a delay stage sized to
       its aim, as an early branch does. The trial ECO top has its core-port
       registers at 625.4 to 646.3 ps.
     - ``make check-eco-targets`` (insertion)
   * - 60
     - A request for a CU that leaves the picture was answered with history,
       pairwise and zero candidates and history AMVP predictors, because the
       builder judged legality from the CU shape alone.
     - high
     - The lane hands its legality check, picture limits included, to the
       builder, which gates every source, the zero candidates and the
       predictors with it.
     - run ``edges`` (every CU shape around the right and bottom edges of a
       200x40 picture)
   * - 61
     - A configuration packet inside the last CTU of a row, in a picture at
       most 4 (lag - 1) + 1 CTUs wide, deadlocked the wavefront: the packet
       waited for the prefetch of CTU (r + 4, 0), which waited on rows that
       waited for this CTU's end commit.
     - high
     - The next-row line and above-right fetches are held until the
       end-of-CTU commit of the row's last CTU is accepted, and a held fetch
       does not count as outstanding.
     - ``row_end_packet`` test of the ``order`` run
   * - 62
     - The next picture's CTU start was applied while the last CTU's
       compressed records were still being read out, so its collocated read
       reached the AXI port before the write of the same block.
     - high
     - The commit engine is idle only when the compressed readout has ended
       and its record FIFO is empty, so a packet waits for both.
     - ``picture_chain`` test of the ``order`` run
   * - 63
     - A request at unit (0, 0) took 13 cycles and a stream of them one set
       every 5 cycles, because the memories were read from the registered
       slot and a slot stayed one cycle after its last grant.
     - high
     - A request is decoded as it arrives and enters a free slot at once,
       and the slot frees in the cycle of its last grant.
     - run ``latency`` (the 12-cycle limit and the stream rate)
   * - 64
     - After a core reset alone the NoC port could issue a stale or
       random burst (see case 7).
     - high
     - As case 7.
     - ``idle_core_reset`` test of the ``order`` run
   * - 65
     - The end run of a narrower picture's last CTU marked every column to
       its right, including columns whose line the wider picture before it
       had not yet fetched, so that picture's last row hung.
     - high
     - An end run advances its own column only, and a row-0 run waits for
       its column to show a last row of either parity.
     - run ``latency`` (a 384x128 picture between two of 1280x256), message
       model
   * - 66
     - The placer put logic of the NoC write buffer into the port-buffer
       rows over ``u_part0``, and its net crossed the partition on M7 and
       overflowed global routing.
     - medium
     - Blockages fill those rows between the fixed port buffers and taps.
     - ``make check-route`` (overflow)
   * - 67
     - The top's register tree hopped across the band on clock nets of up to
       311 um, whose routes came 75 ps after the rest, so the insertion cap
       held the register tree 90 ps before the partitions' port registers
       and the core ports missed setup and hold.
     - high
     - On the global routes, buffers that feed only late leaves take a
       faster threshold before the branches are balanced.
     - sign-off ``slack``, ``make check-insertion``
   * - 68
     - The flow's repairs skip nets that the test pins' case analysis holds
       constant, while sign-off's slew check covers them: a repair inverter
       of the partition drove eleven loads at 0.334 ns, and an ``INVxp33``
       of the top a 79 um net at 0.80 ns, against 0.32 ns.
     - high
     - The first repair round on the global routes of each level repairs
       slew and load once with ``scan_en`` and ``test_mode`` free.
     - sign-off ``electrical`` at both levels
   * - 69
     - The top's repair on the global routes took 34.56% of its cells to
       SLVT, over the 32% limit, once the partition's timing views changed.
     - medium
     - That repair uses no SLVT cell; the repair after detailed routing
       still may.
     - ``make check-targets``
