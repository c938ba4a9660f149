Kit-update ECO
==============

The kit update bans every SLVT flip-flop and latch and the xp33 sizes of the
AOI and OAI gates, and raises the wire capacitance of M1 to M7 by a tenth.
``make kit-update`` finds 134 banned cells by query in the kit's Liberty
files (``build/kit_update/banned_cells.txt``). ``make eco-part eco-top``
applies it to copies of the frozen routed databases: the partition of build
F and the top of build G of "Closing both levels". The figures below come from the ECO's own stage reports
(``build/eco/<level>/reports/``) at SS for setup and the worse of SS and FF
for hold, in ps.

Banned instances
----------------

==============  ===========================  ==========================  ==================
Level           Banned in the frozen layout  Of them SLVT flip-flops     Left after the ECO
==============  ===========================  ==========================  ==================
``kitwe_part``  15,719                       350 (``SDFHx1`` to ``x4``)  0
``kitwe_mvx``   9,985                        263 (``SDFHx1`` to ``x4``)  0
==============  ===========================  ==========================  ==================

The frozen design holds no SLVT latch and no SLVT clock gate, so those
kinds of the banned list had nothing to swap. Most banned instances are
xp33 gates of the RVT and LVT flavors (``OAI22xp33`` alone is 10,604 in the
partition). Each swaps to a larger size of the same function, or, where the
gate has no other size, splits into two gates or takes an inverter
(``make check-eco-banned`` counts them on the final netlists).

Slack through the ECO
---------------------

==========================  ==============  ==============  =====================
Step                        Partition       Top             Top ``noc_clk``
==========================  ==============  ==============  =====================
Frozen, kit's RC            +12.0 / +8.1    -34.0 / +7.4    +168.9 / +4.2
Frozen, update's RC         +0.2 / +8.1     -45.5 / +7.4    +165.7 / +4.9
Banned cells swapped        -13.3 / +9.3    -61.5 / +8.3    +147.9 / +4.4
After repair                +6.1 / +9.3     +4.4 / +8.3     +147.9 / +4.4
After the clock stage       n/a             +7.9 / +8.3     +149.4 / +3.2
==========================  ==============  ==============  =====================

The top's frozen row is timed with the ECO partition's views, which is why it
already fails: the partition's swapped SLVT flip-flops and wider wires make
its core outputs up to 34 ps later at the top. The partition's repair aims
20 ps past zero for that reason, and the top sizes up the 22 port buffers
on core outputs that were within 10 ps (``BUFx2`` to ``BUFx4``). On the
top of build F, three attempts came before that fix, all on the
partition's side: a 5 ps aim (-16.4 ps at the top), a 20 ps aim (-5.5 ps),
and a repair that also made rounds for any gain (-5.4 ps); the port
buffers then took it to +7.8 ps.

The partition's ECO added 2,897 cells, removed 1,398, resized 14,419 and
moved 378. The top's added 4,148, removed 1,965, resized 8,654 and moved
288 before its clock stage.

Clock stage
-----------

The wider wires slowed both clock trees. Flat timing of the repaired ECO
levels put the core-port registers at 651.0 to 668.4 ps and the latest sink
at 668.8 ps, over the 650 ps cap. The ECO's clock stage
(``flow/eco/clock.tcl``) reads that measurement, removes the frozen trim's
delay stage ahead of each partition's pin buffer, and takes that buffer to
the LVT cell of its size, then routes and repairs again. Removing the
stage alone left the registers at 634.9 to 653.5 ps, and an SLVT buffer put
them at 614.9 to 632.3 ps. With the LVT buffer they are at 621.9 to
640.0 ps.

Checks on the ECO databases
---------------------------

The frozen design's checks, run on the ECO databases by ``make
check-eco-targets``, and the ECO's own checks all pass:

===========================  ===============================================
Check                        Result on the ECO levels
===========================  ===============================================
``check-eco-banned``         0 banned instances of 60,456 (partition) and
                             70,570 (top)
``check-eco-frozen``         die area, macros, pins and supply wiring as
                             frozen at both levels
``check-flat-timing``        func SS setup +3.5 ps, FF hold +3.2 ps, shift
                             mode met at both corners
``check-insertion``          640.4 ps at most, core-port registers 621.9 to
                             640.0 ps
``check-targets``            SLVT 13.19% and 23.56%, utilization 67.1%,
                             channels 11.664 um
``check-scan``               every chain shifts at both levels
``check-reset-x``            every control output known after reset
===========================  ===============================================

The sign-off of the ECO partition ends ``SIGNOFF OPEN`` with 28 checks
passed and only the line-handoff goal open, setup +7.4 ps and hold +9.0 ps
(``signoff run signoff/kitwe_part_eco.toml``); the clean-checkout run of
commit ``fc68382`` repeated that result (27 passed, only the goal open).

ECO on the top of commit 53023be
--------------------------------

The top was rebuilt with the north rows' VSS strap and the partition-edge
stage (build H), and ``make eco-part eco-top NUM=3`` took the update on it.
The ECO flow's own reports, in ps:

==========================  ==============  =====================
Step                        Top             Top ``noc_clk``
==========================  ==============  =====================
Frozen, kit's RC            -30.7 / n/a     n/a
Frozen, update's RC         -34.8 / n/a     n/a
Banned cells swapped        -50.8 / n/a     n/a
After the clock stage       -32.6 / +7.7    +131.6 / +8.0
==========================  ==============  =====================

Three paths stay failing, all from the line-store bank registers of
``g_bank[1]`` to the scoreboard's parity bits. Their launch registers hang
on a late leaf branch of the top's tree (646.8 ps against 533.8 ps at the
capture, through ``clkbuf_3_3_0_core_clk`` at 98.7 ps). The frozen design
met the same path by +47.1 ps with an SLVT launch flop; the update bans it,
and the AOI33 xp33 gate on the path, whose replacement (``OA33x2`` and an
inverter) takes 89 ps. The repair after the clock stage reported that it
could not repair all setup violations.

``make check-eco-targets`` on these levels fails on the same paths
(flat func SS -32.6 ps; FF hold +7.7 ps, shift met) and on insertion: the
clock stage put the core-port registers at 614.9 to 636.1 ps, under the
620 ps end of the window, where the top of build G gave 621.9 to 640.0 ps.
SLVT (13.19% and 25.44%), utilization (67.1%), every scan chain and the
four-state reset pass. ``make check-eco-banned`` (0 of 60,456 and 0 of
69,077) and ``make check-eco-frozen`` pass. Both misses are listed in
``signoff/pending``; the ECO top's sign-off run was not made.

ECO clock stage, second form (commit ``1cb98bf``)
-------------------------------------------------

The frozen levels were rebuilt from commit ``de69da4`` (``make gds-part
gds-top``; the frozen top's flow slack is +10.0 ps, as in build H) and
``make eco-part eco-top NUM=6`` took the update with the clock stage of
commit ``1cb98bf``. The ECO partition is as before (+6.1 ps / +9.3 ps in
its flow). The kit update's query found 134 banned cells; the frozen
partition held 15,719 banned instances (350 SLVT scan flip-flops) and the
frozen top 9,070 (447 SLVT scan flip-flops and one SLVT reset flop). The
top's ECO sized 110 port buffers up from ``BUFx2`` to ``BUFx4`` and
added 3,922 cells, removed 1,961, resized 7,382 and moved 236 before its
clock stage. The ECO flow's own figures, in ps:

==============================  ==============  =====================
Step                            Top             Top ``noc_clk``
==============================  ==============  =====================
Frozen, kit's RC                -30.7 / +7.5    +135.3 / +7.0
Frozen, update's RC             -34.8 / +7.6    +132.5 / +7.2
Banned cells swapped            -50.8 / +7.8    +132.8 / +7.2
After repair (flat, SS)         -36.0 / n/a     n/a
After the clock stage           +12.0 / +7.7    +131.6 / +8.0
==============================  ==============  =====================

Two changes to the clock stage made that:

* Each partition's trim stage is removed as before, and the branch is then
  routed and extracted; the pin buffer is chosen on that extraction among
  its own size and one size on either side in each threshold. The pins
  came 0.5 to 5.6 ps late of their aims after the removal, and within
  0.7 ps after the choice (``u_part0`` ``BUFx8`` to ``BUFx10``, ``u_part3``
  ``BUFx3`` to ``BUFx2`` LVT, ``u_part1`` and ``u_part2`` kept ``BUFx12``).
  Flat timing then puts the core-port registers at 625.4 to 645.8 ps
  (614.9 to 636.1 ps with the LVT pin buffer of the first form).
* The three registers that the repair could not close (the scoreboard's
  ``parity[32]``, ``row[20][1]`` and ``row[46][1]``, each taking data from a
  line-store bank register on a leaf about 113 ps later) got a clock buffer
  each: their clocks moved from 569.2 to 610.5 ps, 567.7 to 594.0 ps and
  566.7 to 584.6 ps (mean of early and late at SS), where their own
  outgoing paths had 112 to 140 ps of slack. The repair that followed
  mended the hold paths into them. Two attempts came first and gained
  nothing: the repair with ``set_opt_config -close_reachable 0`` (the
  frozen database carries 1, under which the repair counts the worst ends
  as met), and the same with ``-all_gains``; both stayed at -32.6 ps. A
  larger driver on the late branch (``clkbuf_2_1_0_core_clk``, ``BUFx8``
  with a 127.5 ps slew) gave -10.8 ps on the same paths but moved 1,554
  registers and broke other paths (-21 ps with ``BUFx12f``).

Checks on these ECO levels, all passing: ``make check-eco-targets`` (flat
func SS +2.1 ps, FF hold +7.7 ps, shift SS +165.5 ps and FF hold +7.7 ps;
insertion 646.2 ps at most with the core-port registers at 625.4 to
645.8 ps; SLVT 13.19% and 25.43%; utilization 67.1%; channels 11.664 um;
every scan chain shifts; every control output known after reset), ``make
check-eco-banned`` (0 of 60,456 and 0 of 69,073) and ``make
check-eco-frozen``. A sign-off run of the ECO top limited to placement,
frozen, parasitics, electrical, slack, corners, clocks and routing passed
each of them but ``slack``, whose only failing item was the pending row of
the old miss, which the command asked to have removed (setup +12.3 ps,
hold +7.8 ps); the row is removed. ``make handoff`` then wrote the views of
the frozen and ECO databases of both levels. The whole sign-off of the ECO
top is in ``runs/release.rst``.

With the top's noise cures off (commit ``ad177e4``)
---------------------------------------------------

The frozen top is built with the repair's noise cures off and the longer
partition-edge obstructions (`Top noise cures`_), so the top's ECO ran again
on it; the ECO partition is unchanged. Build: ``make gds-top eco-top NUM=8
TOP_NOISE_CURES=0`` on commit ``eab933b`` (the study's build folder), whose
final DEFs of both tops the clean run of ``ad177e4`` rebuilt byte for byte
(`Release sign-off`_).

The frozen top held 8,817 banned instances (9,070 before), among them 456
SLVT scan flip-flops and one SLVT reset flop. The ECO sized no port buffer
up (110 before), and added 3,954 cells, removed 1,966, resized 6,882 and
resized and moved 97. The clock stage removed the four trim stages as
before, kept the pin buffers of ``u_part0`` (``BUFx8``), ``u_part1`` and
``u_part2`` (``BUFx12``), took ``u_part3`` from ``BUFx3`` to ``BUFx4`` LVT
(pins within 1.9 ps of their aims), and put no clock buffer on a late
capture register (three before). The ECO flow's own figures, in ps:

==============================  ==============  =====================
Step                            Top             Top ``noc_clk``
==============================  ==============  =====================
Frozen, kit's RC                -30.1 / +6.7    +167.5 / +5.5
Frozen, update's RC             -29.3 / +6.7    +164.8 / +6.0
Banned cells swapped            -44.3 / +7.9    +161.1 / +6.0
After repair                    +5.4 / +9.7     +161.1 / +10.2
After the clock stage           +5.4 / +9.7     +160.1 / +10.7
==============================  ==============  =====================

The frozen top's negative setup with the kit's RC is that of the ECO
partition's views, whose core outputs come later, as described above.

.. _Top noise cures: top_noise_cures.rst
.. _Release sign-off: release.rst

The ECO's project checks and the sign-off of both ECO levels on this layout
are those of the clean run of ``ad177e4`` (`Release sign-off`_): flat func
SS setup +1.9 ps, FF hold +9.3 ps, insertion 646.1 ps, and ``SIGNOFF OPEN``
with 28 passed at both ECO levels.

ECO of the upright-bank layout
------------------------------

The release run of ``22baa4d`` took the update on the top with upright
line-store banks (``runs/upright_banks.rst``); the partition and its ECO are
unchanged. The frozen top held 9,568 banned instances, 565 of them SLVT
flip-flops, and the ECO left none (0 of 53,873 in the final netlist). Core_clk
slack of the top from the ECO's stage reports, setup at SS and hold at the
worse corner, in ps:

==========================  ================
Step                        Top
==========================  ================
Frozen, kit's RC            +7.0 / +5.6
Frozen, update's RC         -4.0 / +5.4
Banned cells swapped        -33.5 / +10.2
After repair and clocks     +5.4 / +10.2
Sign-off                    +11.0 / +8.2
==========================  ================

The clock stage removed each partition branch's trim stage and gave
``u_part1`` and ``u_part3``, which the removal took past their aims, a delay
stage back (design review case 59). Sign-off of the ECO top failed
``routing`` on three M2 end-of-line markers that the clock stage had left.
With ``466d254`` the ECO stages mend such markers and stop on any left; the
top rebuilt that way passed ``routing`` (``runs/release.rst``). Flat timing of
the ECO databases misses setup at SS by 0.7 ps on one core input, listed as
``eco_targets``.
