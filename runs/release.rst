Release sign-off
================

Clean-checkout run of ``5290c05``
---------------------------------

A fresh clone of commit ``5290c05`` ran ``THREADS=8 make signoff`` on this
machine (``scripts/signoff.sh``), in a folder beside the project's own, with
an empty environment and an empty home folder. It is the release run of the
port repairs (`Port repairs`_) with the fixes that the stopped run below and
the first run of ``1a64578`` called for. Its final DEFs of both levels are
byte-identical to those of the project's own build of the same commit.

=========================  ==========  =====================================
Step                       Time        Outcome
=========================  ==========  =====================================
build (both levels, GDS)   670 s       passed
``kitwe_part`` sign-off    1,729 s     ``SIGNOFF OPEN``, 27 passed
``kitwe_mvx`` sign-off     3,128 s     ``SIGNOFF OPEN``, 27 passed
floorplan, route           8 s         passed
edge wire ends             10 s        passed
flat timing, insertion     47 s        passed
targets                    9 s         passed
scan shift, reset          147 s       passed
line handoff               3 s         passed, 10 cycles against 10
bank pin edges             9 s         passed
ECO build                  n/a         stopped on two router markers
hand-off views             n/a         not reached when this record was written
=========================  ==========  =====================================

The partition and the top are open only on the line-handoff goal (the
``tool:`` row, tried again with sign-off 1.6d: the bench still prints only
``line_handoff_port_cycles``, 83), and the top also on ``levels``, which
follows from it. The top's mutant draw leaves the four survivors of the
plan's list and the partition's its three.

Sign-off figures of the frozen levels (``runs/signoff.csv``), slack at SS
for setup and the worse corner for hold:

=================================  ==============  ==============
Figure                             ``kitwe_part``  ``kitwe_mvx``
=================================  ==============  ==============
Setup slack, func SS               +23.7 ps        +12.9 ps
Hold slack, worst corner           +5.6 ps         +4.8 ps
Power                              87.1 mW         462.3 mW
Static IR drop                     0.580%          2.23% VDD, 1.41% VSS
Lines, branches covered            99.8%, 99.6%    99.7%, 99.2%
Mutants killed, all and control    93.3%, 95%      96.7%, 80%
Synthesized cells (sign-off)       49,762          28,485
Placed cells (sign-off)            58,140          48,663
=================================  ==============  ==============

The ECO build stopped: the ECO top's mend left two M2 end-of-line markers
at (265.83, 148.64) um, over an ``OAI31xp67`` and an ``SDFHx1``, after three
rounds of moving their cells two sites east, and the stage stops on any
marker left. Commit ``bcb5cbf`` moves such cells further west when the
first rounds fail; one move of four sites cleared both. The ECO levels of
this frozen layout were then built with ``bcb5cbf`` in the project's build
(the frozen stages are unchanged since ``5290c05``):

=============================  ===========================================
ECO check                      Result
=============================  ===========================================
Banned cells                   0 of 59,896 and 0 of 50,316
Frozen items                   die area, macros, pins and supply wiring unchanged at both levels
Flat timing                    func SS +7.9 ps, FF hold +5.3 ps, shift SS +143.4 ps
Insertion                      645.4 ps; core-port registers 627.8 to 642.9 ps
SLVT share                     14.14% and 5.84%
Scan shift, reset              every chain shifts; every control output known
Sign-off ``kitwe_part_eco``    ``frozen``, ``lvs``, ``electrical``, ``slack`` (+18.8 ps, +6.8 ps), ``routing`` pass (``--only``)
Sign-off ``kitwe_mvx_eco``     ``frozen``, ``electrical``, ``slack`` (+16.4 ps, +5.7 ps), ``routing`` pass (``--only``)
=============================  ===========================================

The ECO levels had no whole sign-off run, and ``drc``, ``ir``, ``power`` and
the function groups were not run on them. CI on a clean clone of
``bcb5cbf`` passed 31 of 31 checks in 42 minutes on 5 threads, beside the
sign-off run. ``make check-eco-targets`` now
passes, so the ``eco_targets`` row left ``signoff/pending``.

Clean-checkout run of ``1a64578``, stopped
------------------------------------------

The first clean-checkout run with the port-row fill and the lane's mux was
stopped during the top's sign-off. The partition ended ``SIGNOFF FAIL`` on
``electrical``, and the top failed ``electrical`` too, with 20 other groups
passed (``lvs`` among them, so the port rows' wells close)::

    fail slew/func/SS: 12 pins over; worst rebuffer1749/A 0.3342 ns (at most 0.32)   (partition)
    fail slew/func/SS: 4 pins over; worst _49406_/A2 0.8022 ns (at most 0.32)        (top)

Both nets are held constant by the case analysis of ``scan_en`` and
``test_mode``, so the flow's timer gave them no slew and the repairs never
saw them. The global-route repair of each level now repairs slew and load
once with those pins free. The same run's top had 34.56% of its cells on
SLVT (``make check-targets``, run beside it by CI), after the global-route
repair had moved 7,210 cells to a faster threshold; that repair now uses no
SLVT cell, and the top holds 5.89%.

Clean-checkout run of ``060cce3``, stopped
------------------------------------------

The first clean-checkout run of the port repairs (`Port repairs`_) was
stopped during the top's sign-off, after two faults had shown:

* The partition ended ``SIGNOFF OPEN`` with 27 checks passed, open only on
  the line-handoff goal (``tool:`` row). Setup +23.1 ps, hold +4.0 ps,
  87.6 mW.
* The top failed ``lvs`` on its wells, with 22 other groups passed by then
  (``slack``, ``ir``, ``gatesim`` and ``mutants`` among them)::

      FAIL  lvs          6 of 7 items passed, 940 s
              fail wells: 2458 n-wells reach no tap (fill every row): 413.289,281.5425 um, ...

  The blockages that keep logic out of the port-buffer rows also kept the
  fill out, so the rows' wells broke between the port buffers. The final
  stage now lifts those blockages before fill (``1a64578``).
* CI on a clean clone of ``5d0bd81``, run beside it, failed the partition's
  equivalence: the proof ran out of its 600 s budget. The reference
  synthesis had left the lane's read of its three-entry queue at index 3
  undefined (``rtl/kitwe_lane.sv``, finding SV-276), so the two netlists
  could differ there. A mux that defines every index (``1386fbc``) let the
  proof pass in 20 s.

.. _Port repairs: port_repairs.rst


Clean-checkout run of ``22baa4d``
---------------------------------

A fresh clone of commit ``22baa4d`` ran ``THREADS=8 make signoff`` on this
machine (``scripts/signoff.sh``), in a folder beside the project's own so
that the lock comparison applies, with an empty environment and an empty
home folder. Nothing was edited or moved in the clone. The run took
2 h 43 min. It is the release run of the top with upright line-store banks
and without the placer's own buffers (`Upright banks`_); the partition is
unchanged, with a final DEF byte-identical to that of the ``ad177e4`` run,
and the top's final DEF is byte-identical to that of the trial build.

=========================  ==========  =====================================
Step                       Time        Outcome
=========================  ==========  =====================================
build (both levels, GDS)   611 s       passed
``kitwe_part`` sign-off    1,337 s     ``SIGNOFF OPEN``, 27 passed
``kitwe_mvx`` sign-off     2,913 s     ``SIGNOFF OPEN``, 27 passed
floorplan, route           8 s         passed
edge wire ends             9 s         passed, no end under 0.040 um
flat timing, insertion     48 s        passed
targets                    9 s         passed
scan shift, reset          124 s       passed
line handoff               2 s         passed, 10 cycles against 10
bank pin edges             9 s         passed, no shape against the kit view
ECO build (both levels)    401 s       passed
``kitwe_part_eco``         1,156 s     ``SIGNOFF OPEN``, 28 passed
``kitwe_mvx_eco``          2,887 s     ``SIGNOFF FAIL``, 27 passed, routing
ECO banned, frozen         23 s        passed
ECO edge wire ends         11 s        passed, no end under 0.040 um
ECO targets                154 s       open, listed (``eco_targets``)
ECO bank pin edges         14 s        passed
hand-off views             47 s        passed
=========================  ==========  =====================================

The partition, the top and the ECO partition are open only on the
line-handoff goal (a ``tool:`` row), and the top also on ``levels``, which
follows from it. Both tops passed ``drc`` (325 of the die's 1,624 windows),
``lvs``, ``macros`` with the kit's own bank view, and ``ir``. The ECO top
failed ``routing`` on three ``Lef58EolKeepOut`` markers on M2 at one place
(268.435, 170.8 um), where net ``_18390_`` ends beside a register of
``u_line_store.g_bank[2]``. The ECO's clock stage had routed its changes
again and left two router markers there, and unlike the frozen stages it did
not mend them. ``signoff run --release`` was not run, because no level
passes.

Sign-off figures (``runs/signoff.csv``), slack at SS for setup and the
worst corner for hold:

=================================  ==============  ==============  ==================  ==============
Figure                             ``kitwe_part``  ``kitwe_mvx``   ``kitwe_part_eco``  ``kitwe_mvx_eco``
=================================  ==============  ==============  ==================  ==============
Setup slack at SS, func            +11.8 ps        +40.1 ps        +7.4 ps             +11.0 ps
Hold slack, worst corner           +8.0 ps         +5.7 ps         +9.0 ps             +8.2 ps
Setup slack at SS, shift           +6,540 ps       +206 ps         +6,517 ps           +189 ps
Static IR drop, VDD and VSS        0.576%, 0.580%  1.94%, 1.39%    0.576%, 0.580%      1.95%, 1.39%
Mutants caught (all, control)      93.3%, 95%      96.7%, 80%      93.3%, 95%          96.7%, 80%
Line and branch coverage           99.8%, 99.6%    99.7%, 99.2%    99.8%, 99.6%        99.7%, 99.2%
Power at SS                        87.4 mW         464.2 mW        87.5 mW             464.3 mW
Cell area, top's own               8,740.8 um2     6,623.6 um2     8,851.0 um2         6,755.1 um2
Placed cells (fill left out)       58,950          51,885          60,449              53,859
=================================  ==============  ==============  ==================  ==============

Project checks of the same run:

=============================  ===========================================  ===========================================
Check                          Frozen levels                                ECO levels
=============================  ===========================================  ===========================================
flat timing                    func SS +5.8 ps, FF hold +5.6 ps; shift      func SS -0.7 ps (listed), FF hold +8.3 ps;
                               SS +184.6 ps, FF hold +5.6 ps                shift SS +158.2 ps, FF hold +8.3 ps
insertion                      644.3 ps; core-port registers 626.3 to       647.2 ps; core-port registers 625.4 to
                               644.2 ps                                     646.3 ps
SLVT share                     13.60% and 27.95%                            13.19% and 26.31%
partition utilization          66.7%                                        67.1%
channels, aspect               11.664 um; floorplan check passes            unchanged (``check-eco-frozen``)
scan shift                     8 partition and 36 top chains shift          every chain shifts
four-state reset               every control output known                   every control output known
line handoff                   10 cycles, both cases                        RTL unchanged
edge wire ends                 none under 0.040 um                          none under 0.040 um
banned cells                   n/a                                          0 of 60,456 and 0 of 53,873
bank pin edges                 no shape over the kit view or near it        none
=============================  ===========================================  ===========================================

Against the ``ad177e4`` run, the top gained 25.6 ps of setup in sign-off and
lost 0.5 ps of hold, its IR drop is 1.94% on VDD as before and 1.39% on VSS
(1.18%), and its cell area fell by 256 um2. Flat timing kept +5.8 ps of setup
at SS (+7.7 before). The design as placed holds 300,055 cells (``make
cell-breakdown`` on the run's build: four partitions of 60,939 and the top's
56,299), against 302,334. ``make pictures`` on the same build redrew the
top's routed layout, floorplan, congestion map and IR maps.

CI on a clean clone of ``fc0fc40``, which adds only records to the run's
commit, passed 31 of 31 in 34 minutes on 5 threads while the run went on,
and on ``8d84c5c``, which holds the records of the run, in 23 minutes on 14
threads. Before the run, sign-off 1.6d was tried once more on the
partition's line-handoff ``tool:`` row (``--only design,bench,goals`` on a
clone of ``ad177e4``, whose bench is the same): the bench still prints only
``bench_line_handoff_port_cycles`` 83, so both rows stand.

After the run, ``466d254`` has both ECO stages mend the router's last
markers by moving the cells beside them, as the frozen stages do, and stop
on any left. In a copy of the run's build, ``make eco-part eco-top`` with it
gave the same ECO partition (byte-identical final DEF); the ECO stage of the
top moved two cells for its two markers and the clock stage ended with
none. ``signoff run signoff/kitwe_mvx_eco.toml`` on that top alone passed
28 checks, ``routing`` among them, and failed ``levels`` and ``record``
only because its folder held no run of the ECO partition, so its power
(114.4 mW) leaves the partitions out. Setup and hold slack were unchanged
(+11.0 ps, +8.2 ps). Its ECO checks pass but flat timing, which misses by
1.0 ps on the same input (``eco_targets``).

.. _Upright banks: upright_banks.rst

Clean-checkout run of ``ad177e4``
---------------------------------

A fresh clone of commit ``ad177e4`` ran ``THREADS=8 make signoff`` on this
machine (``scripts/signoff.sh``), in a folder beside the project's own so
that the lock comparison applies, with an empty environment and an empty
home folder. Nothing was edited or moved in the clone. The run took
2 h 59 min. It is the release run of the layout with the top's noise cures
off and the longer partition-edge obstructions (`Top noise cures`_); the
partition and the ECO partition are those of the ``0ced660`` run below,
with byte-identical final DEFs. Both tops' final DEFs are byte-identical to
those of the project's own build that decided the change.

=========================  ==========  =====================================
Step                       Time        Outcome
=========================  ==========  =====================================
build (both levels, GDS)   552 s       passed
``kitwe_part`` sign-off    1,171 s     ``SIGNOFF OPEN``, 27 passed
``kitwe_mvx`` sign-off     3,564 s     ``SIGNOFF OPEN``, 27 passed
floorplan, route           6 s         passed
edge wire ends             10 s        passed, no end under 0.040 um
flat timing, insertion     43 s        passed
targets                    8 s         passed
scan shift, reset          111 s       passed
line handoff               2 s         passed, 10 cycles against 10
bank pin edges             11 s        open, listed (``bank_m4``)
ECO build (both levels)    349 s       passed
``kitwe_part_eco``         1,235 s     ``SIGNOFF OPEN``, 28 passed
``kitwe_mvx_eco``          3,439 s     ``SIGNOFF OPEN``, 28 passed
ECO banned, frozen         21 s        passed
ECO edge wire ends         9 s         passed, no end under 0.040 um
ECO targets                158 s       passed
ECO bank pin edges         14 s        open, listed (``bank_m4``)
hand-off views             43 s        passed
=========================  ==========  =====================================

``signoff run --release`` was not run, because no level passes. The
verdicts are those of the ``0ced660`` run: every level is open only on the
line-handoff goal (a ``tool:`` row), and the tops also on ``levels``, which
follows from it. Both tops passed ``drc`` (325 of the die's 1,624 windows),
``lvs``, ``routing`` and ``ir``.

Sign-off figures (``runs/signoff.csv``), slack at SS for setup and the
worst corner for hold:

=================================  ==============  ==============  ==================  ==============
Figure                             ``kitwe_part``  ``kitwe_mvx``   ``kitwe_part_eco``  ``kitwe_mvx_eco``
=================================  ==============  ==============  ==================  ==============
Setup slack at SS, func            +11.8 ps        +14.5 ps        +7.4 ps             +18.8 ps
Hold slack, worst corner           +8.0 ps         +6.2 ps         +9.0 ps             +9.2 ps
Setup slack at SS, shift           +6,540 ps       +303 ps         +6,517 ps           +274 ps
Static IR drop, worst rail         0.580%          1.94%           0.580%              1.95%
Mutants caught (all, control)      93.3%, 95%      96.7%, 80%      93.3%, 95%          96.7%, 80%
Line and branch coverage           99.8%, 99.6%    99.7%, 99.2%    99.8%, 99.6%        99.7%, 99.2%
Power at SS                        87.4 mW         464.2 mW        87.5 mW             464.4 mW
Cell area, top's own               8,740.8 um2     6,879.9 um2     8,851.0 um2         7,010.5 um2
Placed cells (fill left out)       58,950          53,180          60,449              55,164
=================================  ==============  ==============  ==================  ==============

Project checks of the same run:

=============================  ===========================================  ===========================================
Check                          Frozen levels                                ECO levels
=============================  ===========================================  ===========================================
flat timing                    func SS +7.7 ps, FF hold +6.2 ps; shift      func SS +1.9 ps, FF hold +9.3 ps; shift
                               SS +296.8 ps, FF hold +6.2 ps                SS +257.1 ps, FF hold +9.3 ps
insertion                      642.5 ps; core-port registers 624.9 to       646.1 ps; core-port registers 624.1 to
                               642.4 ps                                     645.6 ps
SLVT share                     13.60% and 24.05%                            13.19% and 23.67%
partition utilization          66.7%                                        67.1%
channels, aspect               11.664 um; floorplan check passes            unchanged (``check-eco-frozen``)
scan shift                     8 partition and 36 top chains shift          every chain shifts
four-state reset               every control output known                   every control output known
line handoff                   10 cycles, both cases                        RTL unchanged
edge wire ends                 none under 0.040 um                          none under 0.040 um
banned cells                   n/a                                          0 of 60,456 and 0 of 55,178
bank pin edges                 4,817 shapes over the kit view and 366       4,833 and 387, listed
                               near it, listed
=============================  ===========================================  ===========================================

Against the ``0ced660`` run, the top lost 13,918 cells (67,098 to 53,180
in sign-off's count), 771 um2 of cell area and 22,733 um of wire, and
gained 2.9 ps of setup and lost 1.2 ps of hold. Flat timing kept +7.7 ps
of setup at SS (+10.0 before) and the ECO levels +1.9 ps (+2.1). The
design as placed holds 302,334 cells (``make cell-breakdown`` on the
run's build: four partitions of 60,939 and the top's 58,578), against
317,531. ``make pictures`` on the same build redrew the top's routed
layout, its congestion map and the IR maps.

CI on a clean clone of ``ad177e4`` passed 31 of 31 in 29 minutes on 6
threads, and on ``2dda6ff`` in 24 minutes on 14. After the run, ``cd1a970``
only has the top-route hook stop when ``TOP_NOISE_CURES`` is unset; CI on a
clean clone of it passed 31 of 31 in 24 minutes on 14 threads, and its
final DEFs of the partition and the top are byte-identical to the run's. Before the run, sign-off 1.6d was tried once more on the
partition's line-handoff ``tool:`` row (``--only design,bench,goals``,
commit ``a8aae9a``): the bench still prints only
``bench_line_handoff_port_cycles`` 83, so the row stands.

.. _Top noise cures: top_noise_cures.rst

Clean-checkout run of ``0ced660``
---------------------------------

A fresh clone of commit ``0ced660`` ran ``THREADS=8 make signoff`` on this
machine (``scripts/signoff.sh``), in a folder beside the project's own so
that the lock comparison applies, with an empty environment and an empty
home folder. Nothing was edited or moved in the clone. The run took
3 h 14 min. The steps and their times:

=========================  ==========  =====================================
Step                       Time        Outcome
=========================  ==========  =====================================
build (both levels, GDS)   647 s       passed
``kitwe_part`` sign-off    1,360 s     ``SIGNOFF OPEN``, 27 passed
``kitwe_mvx`` sign-off     3,661 s     ``SIGNOFF OPEN``, 27 passed
floorplan, route           6 s         passed
flat timing, insertion     51 s        passed
targets                    9 s         passed
scan shift, reset          129 s       passed
line handoff               3 s         passed, 10 cycles against 10
ECO build (both levels)    521 s       passed
``kitwe_part_eco``         1,315 s     ``SIGNOFF OPEN``, 28 passed
``kitwe_mvx_eco``          3,677 s     ``SIGNOFF OPEN``, 28 passed
ECO banned, frozen         23 s        passed
ECO targets                168 s       passed
hand-off views             46 s        passed
=========================  ==========  =====================================

``signoff run --release`` was not run, because no level passes.

==================  ==================  ======  ================================================
Level               Verdict             Passed  Open
==================  ==================  ======  ================================================
``kitwe_part``      ``SIGNOFF OPEN``    27      goals (line handoff, a ``tool:`` row)
``kitwe_mvx``       ``SIGNOFF OPEN``    27      goals (line handoff, a ``tool:`` row); levels
``kitwe_part_eco``  ``SIGNOFF OPEN``    28      goals (line handoff, a ``tool:`` row)
``kitwe_mvx_eco``   ``SIGNOFF OPEN``    28      goals (line handoff, a ``tool:`` row); levels
==================  ==================  ======  ================================================

The tops' ``levels`` check is open because the partition's own run is
open. The line-handoff goal is open at every level, since sign-off's bench
prints no ``line_handoff_cycles``; it prints the port-level interval
(``bench_line_handoff_port_cycles`` 83) only::

   error bench_line_handoff_cycles: this run measured no figure bench_line_handoff_cycles

Both tops passed ``drc``, ``lvs``, ``routing`` and ``ir``. The run's
figures in ``runs/signoff.csv`` equal those already committed, and the
final DEFs of both tops are byte-identical to the project's own builds.

Checks added after the run
--------------------------

Commit ``179a3c6`` adds ``make check-bank-m4``, which compares the top's
M4 at the line-store banks' pin edges with the kit's own bank view, and
runs it in ``make signoff`` and CI as a miss listed in
``signoff/pending``. The run above predates it, so it was run afterwards
on the run's own final DEFs:

===============================================  ======  ======
Shapes against the kit's bank view               Frozen  ECO
===============================================  ======  ======
Over the obstruction, off their own pins         4,962   4,972
Nets with such shapes                            2,155   2,159
Closer than the 0.072 um spacing to it           411     410
===============================================  ======  ======

Line-handoff case
-----------------

Commit ``0ced660`` adds the ``handoff`` case to ``make check-line-handoff``
for the row-0 end runs whose last CU is 128 samples wide, which had not
been measured. The project's checkout ran it before the commit, and the
run above ran it again:

==========================================================  ==========  =========
End run of CTU row 0                                        Picture     Cycles
==========================================================  ==========  =========
128x128 last CU                                             one CTU     10
128x128 last CU of the above-right CTU, lag 2               three CTUs  10
128x64 last CU of the above-right CTU, lag 2                three CTUs  10
==========================================================  ==========  =========

In each the end run was taken at the partition three cycles after the
handshake. With ``+handoff_flip=5`` the case reports every record as never
arrived and ends ``BENCH FAIL``.

Landing runs
------------

CI on a clean clone of ``179a3c6`` failed one check of 29: its comparison
of the vectors listed the new ``tests/cases/bank_m4`` folder, which the
generator does not write::

   Only in tests/cases: bank_m4

``4f3a572`` added the folder to the comparison's exclusions and passed 29
of 29; ``5851df7`` replaces the exclusion list with the generator's header
in each case folder.

After the release records, sign-off 1.6d was run again on the partition
(``--only design,bench,goals``, commit ``13af471``) to try the line-handoff
``tool:`` row once more. The bench passed its 15 items and still printed no
``line_handoff_cycles``, only ``bench_line_handoff_port_cycles`` 83, so the
row stands. CI on clean clones of ``5dab5e4`` (30 min, 6 threads) and
``ac8a500`` (25 min, 12 threads) passed 29 of 29.

The earlier clean-checkout run
------------------------------

A clean clone of ``de69da4``, moved to ``08d7776`` before its ECO steps,
ran ``make signoff`` before this one. Its ECO top ended ``SIGNOFF FAIL``
on ``ir``, because ``signoff/kitwe_mvx_eco.toml`` still held the bump
sites of the die before the outline was redesigned::

   error drop/VDD: power.sources: ['M9', 28.0, 286.0] lies on no wire of VDD

Commit ``26be2b1`` puts the output of ``scripts/bump_sites.py`` in
``signoff/kitwe_mvx.bumps.toml`` and has both top configurations include
it. In the run above the ECO top's ``ir`` passed with it (VDD 1.99%). The
other three levels gave the same verdicts and figures in both runs.
Between the two runs the ECO top's whole sign-off was also run in the
project's own checkout at ``26be2b1``. It passed 28 groups and failed only
``levels``, because that checkout held no run of the ECO partition; its
``ir`` and ``power`` therefore left out the partitions.

Figures of the ``0ced660`` run
------------------------------

Sign-off figures of that clean-checkout run (then in ``runs/signoff.csv``), slack at
SS for setup and the worst corner for hold:

=================================  ==============  ==============  ==================  ==============
Figure                             ``kitwe_part``  ``kitwe_mvx``   ``kitwe_part_eco``  ``kitwe_mvx_eco``
=================================  ==============  ==============  ==================  ==============
Setup slack at SS, func            +11.8 ps        +11.6 ps        +7.4 ps             +12.3 ps
Hold slack, worst corner           +8.0 ps         +7.4 ps         +9.0 ps             +7.8 ps
Setup slack at SS, shift           +6,540 ps       +208 ps         +6,517 ps           +182 ps
Static IR drop, worst rail         0.580%          1.94%           0.580%              1.99%
Mutants caught (all, control)      93.3%, 95%      96.7%, 80%      93.3%, 95%          96.7%, 80%
Line and branch coverage           99.8%, 99.6%    99.7%, 99.2%    99.8%, 99.6%        99.7%, 99.2%
Power at SS                        87.4 mW         464.3 mW        87.5 mW             464.5 mW
Placed cells (fill left out)       58,950          67,098          60,449              69,059
=================================  ==============  ==============  ==================  ==============

Project checks of the same run:

=============================  ===========================================  ===========================================
Check                          Frozen levels                                ECO levels
=============================  ===========================================  ===========================================
flat timing                    func SS +10.0 ps, FF hold +7.5 ps; shift     func SS +2.1 ps, FF hold +7.7 ps; shift
                               SS +195.7 ps, FF hold +7.5 ps                SS +165.5 ps, FF hold +7.7 ps
insertion                      642.8 ps; core-port registers 625.0 to       646.2 ps; core-port registers 625.4 to
                               642.6 ps                                     645.8 ps
SLVT share                     13.60% and 25.77%                            13.19% and 25.43%
partition utilization          66.7%                                        67.1%
channels, aspect               11.664 um; floorplan check passes            unchanged (``check-eco-frozen``)
scan shift                     8 partition and 36 top chains shift          every chain shifts
four-state reset               every control output known                   every control output known
line handoff                   10 cycles at ``u_part1/ls_data``, two cases  RTL unchanged
banned cells                   n/a                                          0 of 60,456 and 0 of 69,073
bank pin edges (later run)     4,962 shapes over the kit view, listed       4,972 shapes over the kit view, listed
=============================  ===========================================  ===========================================

Every figure that touches an SRAM rests on typical-only views and is an
estimate.
