Release 1.0 sign-off
====================

Clean-checkout run
------------------

A fresh clone of commit ``de69da4`` ran ``THREADS=8 make signoff`` on this
machine (``scripts/signoff.sh``), in a folder beside the project's own so
that the lock comparison applies. While the top's sign-off ran, before any
step of the kit-update ECO had started, the clone was fast-forwarded to
commit ``08d7776``; nothing was edited in it. The commits between change
``flow/eco/clock.tcl``, two rows of ``signoff/pending`` (those of the ECO
top and of ``check-eco-targets``) and documents, none of which the steps
that had run by then read: the frozen builds, the two frozen sign-off runs
(the pending rows they apply are the ``tool:`` rows, unchanged) and the
project's checks. Every step therefore used the files of ``08d7776``, and
the run's closing line names that commit. The frozen levels of this run
are also byte-identical in their final netlists to the project's own
rebuild of them, and the ECO top's netlist is the same file as that of the
project's own ECO build, which the ECO record describes.

The steps and their times:

=========================  ==========  =====================================
Step                       Time        Outcome
=========================  ==========  =====================================
build (both levels, GDS)   568 s       passed
``kitwe_part`` sign-off    1,221 s     ``SIGNOFF OPEN``, 27 passed
``kitwe_mvx`` sign-off     3,164 s     ``SIGNOFF OPEN``, 27 passed
floorplan, route           6 s         passed
flat timing, insertion     39 s        passed
targets                    9 s         passed
scan shift, reset          124 s       passed
line handoff               1 s         passed, 10 cycles against 10
ECO build (both levels)    461 s       passed
``kitwe_part_eco``         1,232 s     ``SIGNOFF OPEN``, 28 passed
``kitwe_mvx_eco``          2,911 s     ``SIGNOFF FAIL``, 27 passed
ECO banned, frozen         17 s        passed
ECO targets                159 s       passed
hand-off views             52 s        passed
=========================  ==========  =====================================

``signoff run --release`` was not run, because no level passes.

==================  ==================  ======  ================================================
Level               Verdict             Passed  Failed or open
==================  ==================  ======  ================================================
``kitwe_part``      ``SIGNOFF OPEN``    27      goals (line handoff, a ``tool:`` row)
``kitwe_mvx``       ``SIGNOFF OPEN``    27      goals (line handoff, a ``tool:`` row); levels
``kitwe_part_eco``  ``SIGNOFF OPEN``    28      goals (line handoff, a ``tool:`` row)
``kitwe_mvx_eco``   ``SIGNOFF FAIL``    27      ir (configuration fault, below); open: levels, goals
==================  ==================  ======  ================================================

The top's ``levels`` check is open because the partition's own run is open.
The line-handoff goal is open at every level, since sign-off's bench prints
no ``line_handoff_cycles``; it prints the port-level interval
(``bench_line_handoff_port_cycles`` 83) only::

   error bench_line_handoff_cycles: this run measured no figure bench_line_handoff_cycles

The frozen top passed ``drc`` (3 of 3 items), ``lvs`` and ``routing``, which
the run of ``fc68382`` had failed on two M5.S.2 markers; the partition-edge
stage of ``53023be`` mended them (``runs/partition_edge.rst``).

The ECO top's failing lines::

   ERROR ir           0 of 2 items passed, 1046 s
           error drop/VDD: power.sources: ['M9', 28.0, 286.0] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 1.0, 283.0] lies on no wire of VSS
   SIGNOFF FAIL kitwe_mvx_eco (not signed off): 27 passed; failed: ir; open: levels, goals; not applicable: antenna, rebuilt, faults, record

The fault was in ``signoff/kitwe_mvx_eco.toml``: its bump sites were those
of the die before the outline was redesigned (21 x 6 bumps, one at
y = 286 um on a die 282.42 um tall), while the frozen configuration had the
new die's. Commit ``26be2b1`` puts the output of ``scripts/bump_sites.py``
in ``signoff/kitwe_mvx.bumps.toml`` and has both configurations include
it. In the same clone, moved on to that commit, ``signoff run
signoff/kitwe_mvx_eco.toml --only power,ir,levels`` on the same database
passed ``power`` (464.5 mW) and ``ir``: VDD 1.99%, VSS 1.18%, under the
2.4% share (``levels`` stays open on the partition's goal).

Sign-off runs after the clean run
---------------------------------

* ``signoff run signoff/kitwe_mvx_eco.toml -j 8 --record`` in the
  project's own checkout at ``26be2b1`` (its ECO top's final DEF is the
  same file as the clean run's) passed 28 groups, ``ir`` and ``drc``
  included, and ended ``SIGNOFF FAIL`` only on ``levels``, because no run
  of the ECO partition had been made in that checkout; ``goals`` stays
  open on the ``tool:`` row. Its ``ir`` (1.73%) and ``power`` (114.7 mW)
  leave out the partitions, whose own run it did not find, so the figures
  above are those of the clean clone.
* Commit ``b069fbc`` adds testbench checks for three surviving mutants
  (``runs/testbench_survivors.rst``). Sign-off's design, bench, coverage,
  gate-level and mutant groups were run on both frozen levels with it: all
  pass, mutants 93.3% (control 95%) at the partition and 96.7% (control
  80%) at the top, coverage unchanged. The clean run's function groups
  used the testbench before that commit. The same groups passed on both
  ECO levels with it too (same mutant figures). No whole sign-off run was
  made with the new testbench.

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
Mutants caught (all, control)      90%, 90%        93.3%, 80%      90%, 90%            93.3%, 80%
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
line handoff                   10 cycles at ``u_part1/ls_data``             RTL unchanged
banned cells                   n/a                                          0 of 60,456 and 0 of 69,073
=============================  ===========================================  ===========================================

Every figure that touches an SRAM rests on typical-only views and is an
estimate.
