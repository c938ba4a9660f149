Clean checkout at 417b3ae
=========================

``bash .ci/run`` ran on a fresh clone of commit ``417b3ae`` with only the
search path, the kit paths and ``THREADS=7`` in its environment, while two
sign-off runs shared the machine. It passed all 23 checks in 39 minutes.
The commits after it take the wires over the abutted pins out of the top's
final stage again and change documents and the pending list; none of them
changes a check.

==================================  ========  ====================================================
Check                               Time (s)  Result
==================================  ========  ====================================================
model, cases, designs               7         model self-check and vectors unchanged
part_function                       216       pass; mutants 27 of 30 and 20 of 20
top_function                        707       pass; mutants 28 of 30 and 14 of 20
flow                                272       both levels placed, the partition routed for its views
top_route                           304       the top's tree and routes, 0 markers
route, route_rejects_bad_input      1         open on the listed setup misses; bad report rejected
part_early, top_early               214       pass
floorplan, floorplan_rejects        6         pass, and the rotated bank rejected
targets, targets_reject             42        open on the listed utilization; three bad layouts rejected
insertion, insertion_rejects        26        open on the listed port-register window; loaded clock rejected
flat_timing, flat_timing_rejects    43        open on the listed setup miss; halved period rejected
equivalence (three)                 79        both final netlists proved, swapped gate caught
==================================  ========  ====================================================

.. code-block:: text

   OPEN core_clk setup slack -7.6 ps                          (kitwe_part)
   OPEN core_clk setup slack -5.3 ps                          (kitwe_mvx)
   FAIL func_SS setup wns -3.8 ps tns -79.3 ps                (flat timing, listed)
   PASS func_SS insertion 607.7 ps, at most 650 ps
   FAIL func_SS u_part0 core-port registers 996 from 588.8 to 601.4 ps, within 620 to 650 ps
   FAIL partition utilization 71.3% (cells and SRAMs over the die), within 61% to 71%
   mutants all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   ci: failed: none
   23 passed, 0 failed

Every figure equals that of the same commit's build in ``build/``, so the
flow repeats exactly from a clean checkout.
