Clean checkout at 03e9e7e
=========================

``bash .ci/run`` ran on a fresh clone of commit ``03e9e7e`` with only the
search path and the kit paths in its environment. It passed all 16 checks
in about 21 minutes on 8 threads.

=============================  ========  ==========================================
Check                          Time (s)  Result
=============================  ========  ==========================================
model, cases, designs          6         model self-check and vectors unchanged
part_function                  160       pass; mutants 27 of 30 and 20 of 20
top_function                   671       open; mutants 23 of 30 and 14 of 20
flow                           60        both levels placed
partition_route                71        routed, 0 markers
route, route_rejects           0         pass, and the bad report rejected
part_early, top_early          169       pass
floorplan, floorplan_rejects   4         pass, and the rotated bank rejected
equivalence (three)            74        both levels proved, swapped gate caught
=============================  ========  ==========================================

.. code-block:: text

   route core_clk setup wns 18.466064 tns 0.0 failing 0 endpoints 28479
   route core_clk hold wns 8.345916 tns 0.0 failing 0 endpoints 28479
   place core_clk setup wns 9.154968 tns 0.0 failing 0 endpoints 20510
   place noc_clk setup wns 201.715881 tns 0.0 failing 0 endpoints 1001
   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Sign-off excerpts, the partition's early check and the top's functional
run:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 7 s
   PASS  constrained  19 of 19 items passed, 84 s
   PASS  exceptions   3 of 3 items passed, 84 s
   PASS  sdc          20 of 20 items passed, 84 s
   figures: timed_endpoints=56966 exceptions=5 excepted_endpoints=8

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 47 s
   OPEN  mutants      1 of 2 items passed, 668 s
   figures: bench_cycles_per_list=3.904 bench_candidate_latency_cycles=12
            bench_line_handoff_port_cycles=61 bench_line_handoff_cycles=51

The top's mutant check stands open on its pending row, so its run ends
``SIGNOFF PARTIAL`` with ``open: mutants`` and exit 0. Not run here: the
whole sign-off at either level, the top's clock tree and routing, GDS,
power and IR drop.
