Release 1.0 sign-off
====================

Clean-checkout run
------------------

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

Figures
-------

Sign-off figures of the clean-checkout run (``runs/signoff.csv``), slack at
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
