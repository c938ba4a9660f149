Partition sign-off
==================

The first whole sign-off of ``kitwe_part`` ran on the routed, filled and
streamed partition (``make gds-part``), three times as faults were found.

First run
---------

The first run failed three checks besides the record:

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": cmt_data[122], ...
   FAIL  exceptions   2 of 3 items passed
         fail reasons: 1 of 5 exceptions have no reason ...: set_false_path at constraints/kitwe_part.func.sdc:65
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.94111 % (at most 0.6), 5.93 mV at u_line_high.u_macro (56.496, 10.8)

The unread inputs are the reserved bits 58:40 of the request word, the
reserved bits 127:122 of the commit word and ``test_mode``, which the
partition carries only so that every level has the same test ports. They
are listed under ``[[allow]]``. The false path's comment began with a
quoted word and was not read as a reason, so it was written plainly.

The drop map showed the three small SRAMs at 4.2 to 5.9 mV and everything
else under 3.2 mV. Each draws 3 mW through the M4 stripes that only three
M5 straps cross over its 16.7 um width. The M5 straps now stand every
2.7 um:

=====  ============  ============
Rail   M5 at 5.4 um  M5 at 2.7 um
=====  ============  ============
VDD    0.941%        0.577%
VSS    0.953%        0.571%
=====  ============  ============

Core-port budgets
-----------------

The top's first routes showed the partitions' core-port inputs missing hold
by 25 ps and setup by 22 ps, although the partition met them alone
(design review case 20). The partition's core-port hold budgets and its
input setup budget were tightened by 40 ps. Its routed setup slack went
from +12.2 ps to -7.6 ps in the flow, on the paths from ``cmt_valid`` and
``req_valid`` through the enable logic of the commit and lane word
registers.

Last run
--------

The run on the build of commit ``266423c``, with ``--record``:

::

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: 35700 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed        drop/VDD 0.57714 %, drop/VSS 0.57111 %
   PASS  power        3 of 3 items passed        86.93 mW on the run test=workload, mode func, corner SS
   PASS  mutants      2 of 2 items passed        27 of 30, and 20 of 20 in control logic
   PASS  coverage     3 of 3 items passed        99.768 % of lines, 99.587 % of branches
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.01189 ns (at least 0), cmt_valid to group_lane_word[1][61]$_DFFE_PP_/D;
              153 of 27502 endpoints miss, by 0.7131 ns in all
   OPEN  goals        2 of 3 items passed        bench_line_handoff_cycles 51 (at most 10)
   SIGNOFF FAIL kitwe_part (not signed off): 26 passed; failed: slack; open: goals

The slack row was added to ``signoff/pending`` after this run had started,
so the run reports it as failed rather than open. Hold, the shift mode and
every other corner pass. The clock reaches the port registers within
9.3 ps of the mean at SS, against 35.7 ps.

Not done: the fix for the setup miss registers ``cmt_valid`` and
``req_valid`` before their enable logic, which adds a cycle and changes the
RTL; it has not been made.
