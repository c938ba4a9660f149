Mutant survivors of the testbench
=================================

The mutant check left six survivors at the top and five at the partition.
Each was traced to the port behaviour that it breaks. Three change a
defined output and now fail a run. The other eight change no port in any
sequence that the interface allows, and the plan's "Not covered" list
gives the reason for each.

Caught by new stimulus and checks
---------------------------------

* Bit 0 of the run end in line-store bank 7 stuck at 1. The last run of a
  full-width column then writes one more record, which wraps to unit 0 of
  the column. Every case read that unit before the wrap or not at all. The
  ``latency`` case now ends with a 1024x256 picture whose row 1 starts only
  after row 0 has ended, with requests whose B0, B1 or B2 is unit 0 of
  column 7. The mutant gives three wrong sets on core 1.
* Bit 1 of the lane's credit sum inverted. The lane then holds three sets
  instead of four and the workload runs at 4.483 cycles per list. The
  unstalled ``workload`` run now fails above 4.0 (it measures 3.905).
* Bit 63 of the second ingress queue entry inverted in the packet-wait
  term. A ready then rises for one cycle while a configuration packet still
  waits behind a queued commit. The testbench now holds every ready of a
  core low after a packet for as long as the commits ahead of it cannot
  have written, at one cycle a quad. The ``latency`` case's four 64x64
  commits in a row per CTU queue a commit and a CTU start at the ingress.

Results
-------

Runs of ``signoff run --only design,bench,mutants -j 4`` on the RTL as it
stands (no RTL change):

============================  ================  ================
Level, draw                   Before            After
============================  ================  ================
Top, all                      28 of 30          29 of 30
Top, control                  16 of 20          16 of 20
Partition, all                27 of 30          28 of 30
Partition, control            18 of 20          19 of 20
============================  ================  ================

The partition's "before" figures come from the last CI run before these
changes. Coverage with the new runs: top 99.68% of lines and
99.20% of branches, partition 99.77% and 99.60%. The twelve runs take
25 to 32 s of simulation together, depending on the machine's load. The
``latency`` and ``workload`` runs also pass in the project's simulator, and
``make check-line-handoff`` still measures 10 cycles. Gate-level runs were
not repeated.
