Testbench and mutants on the first full RTL
===========================================

These runs took the first complete RTL through the testbench and the
sign-off command's mutant check at both levels. The testbench replays the
reference model's vectors on all four cores and checks every candidate set
and the final NoC memory.

First testbench runs
--------------------

On the first integration, six of twelve runs failed. Two faults were in the
design:

* The scoreboard released a fetch when its wait column showed "the same or
  a later row". The reset state reads as row 63 of an odd picture, so the
  first fetch of an odd picture was released at once and the above line
  came back empty (``+test=pictures``, core 2, set 0, merge candidate 0
  temporal where the model has spatial). The release now needs an exact row
  match.
* A picture wider than the one before it deadlocked: its row-0 runs waited
  for columns that the narrower picture never wrote. Runs now carry a
  last-column bit, and the last row's end run of the last column marks every
  column to its right as done.

The other failures were the core ports refusing one edge later than the
testbench allowed. The reset passes a boundary register in the top and one
in the partition, so the ports refuse from the third rising edge. The plan
now states that, and the testbench checks it.

Mutants
-------

The first mutant run stopped before drawing mutants: the workload run failed
on the RTL as the mutant flow reads it, although it passed as written. The
mutant flow's front end sized ``{list, reference} * 13`` to five bits and
mishandled a part-select on the left of a register write with a computed
base. Both forms were rewritten (explicit widths, entry-by-entry writes).

=========================  ===================  ===================  ======================
Level, draw                ``e9b86af``          ``48cda22``          ``b0359c2``
=========================  ===================  ===================  ======================
Partition, all             pass (3 survivors)   not run              not run
Partition, control         pass                 not run              not run
Top, all                   19 of 30             24 of 30             23 of 30
Top, control               pass                 pass                 pass
=========================  ===================  ===================  ======================

Commit ``48cda22`` added the better tests below, and ``b0359c2`` changed
the scoreboard's release rule, which moved the draw. A clean checkout at
``91cca07``, with the run hold of the line store, read 23 of 30 again, and
the control draw passed.

The better tests were a pictures case that spans all 60 line-store columns
and ends in a partial row of core 2, and stall runs that hold responses and
write responses back for long stretches. Survivors that remain:

* Partition: a run's ``end`` term in the run-needed condition (the
  end-of-CTU CU always reaches the bottom line under legal input), the hold
  path of the collocated record counter (the top delivers the 64 records
  back to back), and the lane's response credit bound.
* Top: a fetch-queue count of five, which cannot occur; the write-buffer
  lock and slot tags of the NoC port; a clip mask of one scaler; the first
  stage of a reset synchronizer; and the fairness of the collocated-read
  arbiter, which changes order but not content.

The NoC reset run stalls the AXI channels from commit ``b0359c2`` on; the
slot-tag survivor still survived.

Figures
-------

The workload run reads 3.904 cycles per list, the latency run 12 cycles
from request to candidate set and 51 cycles of line handoff at the ports.
