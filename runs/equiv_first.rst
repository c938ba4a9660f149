First equivalence check
=======================

The placed netlist of each level was proved equal to its RTL. The netlist is
written from ``placed.odb`` after placement, so it holds the scan flops with
their chains stitched and the buffers and resized cells of the placement
repair. Tap cells are left out, because they have no pins. The
reference is read from the RTL files of the same synthesis run. The two SRAM
types of each level are compared at their pins, and at the top the four
partitions are one black box type compared at its pins.

Both levels were rebuilt with ``make flow NUM=4`` on the current RTL, and then
``make equiv-part``, ``make equiv-top`` and ``make equiv-part-bad`` were run
with ``NUM=4``. Excerpts of their logs are listed in the Equivalence
section of Tools.

=====================================  ==================  ==================
Figure                                 Partition           Top
=====================================  ==================  ==================
Instances in the placed netlist        41,863              41,193
Scan flops                             13,387              8,047
Compare points (outputs, box pins)     1,758 (977, 778)    5,788 (2,796, 2,992)
Register bits, reference and netlist   14,292 and 13,388   8,070 and 8,070
Boxes (SRAMs, partitions)              7                   14
Result                                 equal               equal
Wall time of the proof, 4 threads      14.4 s              6.7 s
Peak memory                            1.3 GB              1.0 GB
=====================================  ==================  ==================

The whole target, with the reference and the netlist copy, took 15 s for the
partition and 9 s for the top. The flow itself took 1 min 46 s for both
levels. Because flow scripts changed in the meantime, ``make equiv-top``
placed the top again before its last run, which gave the same instance
counts.

Conditions of the proof
-----------------------

``scan_en`` and ``test_mode`` are held at 0. The ``scan_out`` port is taken
off the reference and off a copy of the netlist, because in functional mode
the chains carry nothing. Registers are not paired one to one, so the proof
is made at the outputs, SRAM pins and partition pins, and every power-up
state of the netlist must act as some power-up state of the RTL. 904
register bits of the partition reference have no single counterpart in the
netlist, and the proof at the outputs covers them all the same.

The reference holds x constants, and the check was run so that the netlist
must agree whatever value each x takes. The weaker setting, in which an x may
take the value that suits the netlist, was not needed at either level. At the
top the clocks are asynchronous, so the rule against new pulses on clocks and
resets is off there, and the crossings are left to the crossing check.

Bad input
---------

``make equiv-part-bad`` turns the first AND2x2 gate of a copy of the
partition netlist into an OR2x2 (``tests/cases/equiv/swap_gate.py``). The
check found a difference at the write enable of motion-field bank 1
(``g_mf[1].u_bank.u_macro.we_in``) and ended as not equal after 56 s, so the
target passed. The target was also seen to fail when the check's command
was replaced by one that always passes, and when a time budget of 1 s left
the proof without an answer. ``make equiv-part`` was seen to fail when the
command reported a difference.

Not checked
-----------

Scan mode was not checked, so neither the chain order nor shift is covered
here, and the project has no scan shift simulation yet. Glitches and
crossings at the top are not checked. The partition logic inside the four
top instances is covered by the partition's own proof, because all four are
the same module.
The check takes the placed database, the last stage of ``make flow``. When
the clock tree and routing join that target, the check must take the
netlist of the last stage.
