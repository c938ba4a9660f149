Partition edge: the top's wires and the partitions' outer cut arrays
====================================================================

Found by the clean-checkout sign-off run of commit ``fc68382``
(``make signoff``, ``runs/release.rst``), fixed in commit ``53023be``.

Failing lines
-------------

``signoff run signoff/kitwe_mvx.toml --record`` of that run::

   FAIL  drc          3 of 4 items passed, 3655 s
           fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (425.10, 194.89) in kitwe_mvx, (425.10, 194.92) in kitwe_mvx; stock blocks have none
           note: the deck ran on 325 of the die's 1624 windows; --seed draws others

Diagnosis
---------

At (425.10, 194.89) the top's net ``_07546_`` climbs from M7 to the
partition pin on M3 of ``u_part1``, and its M5 piece ends at 194.888 um. The
partition's outline starts at 194.940 um, but the partition's GDS has an M5
shape from 194.917 um: the cut array that joins an M5 strap to the
partition's outer VSS rail is centred on the rail, which lies on the outline,
so half of it stands outside. The partition's abstract ends at the outline,
so the top's router never saw it: 29 nm against 40.

A query of the partition's supply shapes found such shapes along both pin
edges of the partition: the M5 straps' cut arrays at the outer rails reach
23 nm out on M5, 17 nm on M3 and 12 nm on M4 (743 pieces). Measured against
every top wire on M3 to M5 in all four places, two came within 20 nm (M3)
or 48 nm (M5) of such a shape: the one above, and an M3 wire of
``net51685`` 19 nm below a cut array of ``u_part0`` at (100.15, 194.90).
The second lies in a window that the deck did not draw, so whether it
breaks a rule was not judged; the stage routes it again either way.

Fix
---

* The partition's abstract stage (SS session) writes
  ``build/kitwe_part/kitwe_part.overhang``: every piece of supply metal on
  M3 and above that lies outside the outline, from the cut arrays' own
  boxes. M1 and M2 are left out, because the empty row beside each
  partition keeps the rails' half-width free.
* A new top stage, ``flow/kitwe_mvx/partition_edge.tcl``, after the clock
  trim, turns those pieces into routing obstructions at each partition's
  place, routes again every net with a wire within 48 nm of one, and ends
  with the router's marker check.

A first version took each cut array's whole outline on both of its metals.
The M3 outline of the M2 to M3 array is 5 nm wider each side than its M3
piece, and the router then left 36 spacing markers at partition pins that
lie 21 nm from the real M3 piece. Taking each metal's own box removed them.

Figures
-------

Build H of the top with the stage, ``make gds-top NUM=6``. "Near" is within
20 nm on M3 or 48 nm on M5:

===========================  ==================  ==================
Figure                       Before the stage    After the stage
===========================  ==================  ==================
Top wires near such a shape  2                   0
Nets routed again            n/a                 130
Router markers               0                   0
core_clk setup, hold (SS)    +10.0, +7.5 ps      +10.0, +7.5 ps
noc_clk setup, hold          +134.1, +7.7 ps     +135.3, +7.0 ps
Final netlist                n/a                 identical
===========================  ==================  ==================

``signoff run signoff/kitwe_mvx.toml --only
placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical``
on the rebuilt top passed every group it ran: ``drc`` found no marker on
the same 325 windows as the clean run, and ``slack`` read +11.6 ps of setup
and +7.4 ps of hold. ``make check-route``, ``check-flat-timing`` (func SS
+10.0 ps) and ``check-insertion`` pass on it.

Not done
--------

The stage mends the top after routing. Two fixes at a deeper level were not
tried, because each rebuilds the whole top and needs its whole sign-off
again: keeping the partition's cut arrays inside its outline (a partition
grid change, which the ECO may not make), or creating the obstructions at
the top's floorplan, so that no routing stage places a wire near them in the
first place. With the stage after the trim, the top's earlier reports
(``route.summary``, ``trim.summary``) judge wires that the stage later moves.

End margin
----------

The study with the repair's noise cures off (`Top noise cures`_) brought
two sign-off markers of the same rule, M5.S.2, at a partition-edge
blockage: a top M5 wire that ends in a via stood 0.038 um from the shape.
The router keeps to an obstruction only its end-of-line spacing of 25 nm
from the technology LEF, while the deck's end spacing on M5 is 40 nm; and
the stage's search, which measures wires without their vias, missed such an
end by 11 nm (the via's M5 enclosure past the wire's end). The frozen top
held one end at 0.038 um as well (``make probe-edge-eol``); the release
run's deck drew no window over it at the frozen top, and one without a
marker at the ECO top.

The stage now makes each obstruction 20 nm longer at both ends along its
layer's routing direction, so that the router keeps a wire end at least
45 nm from the shape; it routes again every net with a wire within 60 nm of
a shape; and it lists the shapes themselves in
``build/kitwe_mvx/edge_shapes``, against which ``make probe-edge-eol`` now
measures. CI runs the probe on the frozen top, and ``make signoff`` on the
frozen and the ECO top. ``make probe-edge-eol-bad`` shows it failing an end
0.030 um from a listed shape and passing one 0.041 um from the shape and
0.021 um from its longer blockage.

.. _Top noise cures: top_noise_cures.rst
