Runs
====

Each row is one level of one flow run. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 10% on the SRAM views, uncertainty and the scan
flops in. Up to placement the clocks are ideal, so hold there is only a
preview. From the clock tree on, clocks are propagated and the hold figure
is the worse of the slow and fast (FF) corners. Every figure rests on
typical-only SRAM views and is an estimate.

===========================  =========  ======  =================  ===========  ========  ========  ===  =========  ===========================
Run                          Level      Stage   core_clk WNS, TNS  noc_clk WNS  Hold WNS  Overflow  DRC  Cell area  Record
===========================  =========  ======  =================  ===========  ========  ========  ===  =========  ===========================
First synthesis              partition  synth   -76 (estimate)     n/a          n/a       n/a       n/a  12,846     `First synthesis`_
Lane count                   partition  synth   -85 (estimate)     n/a          n/a       n/a       n/a  7,646      `Lane count`_
First placement              partition  place   -330.5, -899.8 ns  n/a          -7.6      0.10      n/a  14,790     `Reset budget`_
Both levels                  partition  place   -342.2, -861.3 ns  n/a          -6.8      0.10      n/a  14,793     `Crossings and scan ports`_
Both levels                  top        place   -714.9, -349.7 ns  -485.4       +5.1      0.10      n/a  6,653      `Crossings and scan ports`_
Repair at placement          partition  place   -120.4, -51.1 ns   n/a          -6.8      0.10      n/a  15,025     `Crossings and scan ports`_
Repair at placement          top        place   -160.7, -3.8 ns    +172.9       -6.4      0.10      n/a  6,546      `Crossings and scan ports`_
scan_out don't-care          partition  place   -182.7, -67.0 ns   n/a          -6.4      0.10      n/a  15,006     `Repair settings`_
scan_out don't-care          top        place   -116.2, -3.1 ns    +109.8       +3.2      0.10      n/a  6,457      `Repair settings`_
Repair settings              partition  place   -77.3, -16.5 ns    n/a          -6.4      0.10      n/a  15,117     `Repair settings`_
Repair settings              top        place   -80.0, -0.76 ns    +118.9       +3.4      0.10      n/a  6,524      `Repair settings`_
New RTL, two lanes           partition  place   -137.2, -40.1 ns   n/a          -6.7      0.10      n/a  15,022     `Two lanes against one`_
New RTL, two lanes           top        place   -138.3, -1.3 ns    +109.7       +5.1      0.10      n/a  6,477      `Two lanes against one`_
One lane                     partition  place   -1.4, -2.2 ps      n/a          -8.1      0.10      n/a  8,823      `Two lanes against one`_
One lane                     top        place   +4.8, 0            +190.6       +3.7      0.10      n/a  6,321      `Two lanes against one`_
Scan budget of 50 ps         partition  place   -3.2, -5.1 ps      n/a          -9.1      0.10      n/a  8,821      `Two lanes against one`_
Scan budget of 50 ps         top        place   +5.5, 0            +161.5       +3.4      0.10      n/a  6,331      `Two lanes against one`_
Clock tree trial             partition  clock   +2.1, 0            n/a          +10.7     n/a       n/a  9,020      `Clock tree trial`_
Commit engine path           partition  place   -54.7, -324 ps     n/a          -6.7      0.10      n/a  8,863      `Commit engine path`_
Commit engine path           top        place   -6.9, -6.9 ps      +214.8       +7.4      0.10      n/a  6,753      `Commit engine path`_
Commit path shortened        partition  place   +7.5, 0            n/a          n/a       0.10      n/a  n/a        `Barred cells`_
Commit path shortened        top        place   -101.9, -101.9 ps  +222.6       n/a       0.10      n/a  6,752      `Barred cells`_
Barred cells                 partition  place   -1.9, -3.3 ps      n/a          -7.7      0.10      n/a  9,112      `Barred cells`_
Barred cells                 top        place   -2.9, -11.6 ps     +208.0       +5.0      0.10      n/a  6,782      `Barred cells`_
Crossings by clock           partition  place   +4.6, 0            n/a          -6.7      0.10      n/a  9,112      `Crossings by clock`_
Crossings by clock           top        place   +7.8, 0            +228.8       +6.5      0.10      n/a  6,793      `Crossings by clock`_
Row cutting, hook            partition  place   +12.4, 0           n/a          -9.2      0.10      n/a  9,099      no decision
Row cutting, hook            top        place   +19.6, 0           +210.9       -5.8      0.10      n/a  6,912      no decision
First route                  partition  route   +7.7, 0            n/a          +6.6      0         0    9,555      `Partition route`_
Port buffers, routed repair  partition  route   +11.3, 0           n/a          +9.0      0         0    9,518      `Partition clock tree`_
SRAM clock copies            partition  route   +25.1, 0           n/a          +8.9      0         0    9,531      `Partition clock tree`_
New RTL, route               partition  clock   +3.5, 0            n/a          +7.5      n/a       n/a  9,353      `Partition clock tree`_
New RTL, route               partition  groute  +13.7, 0           n/a          +8.5      0         n/a  9,575      `Partition route`_
New RTL, route               partition  route   +18.5, 0           n/a          +8.3      0         0    9,575      `Partition route`_
Clean checkout 03e9e7e       partition  place   -3.3, -6.7 ps      n/a          -7.0      0.10      n/a  9,076      `Clean checkout`_
Clean checkout 03e9e7e       partition  route   +18.5, 0           n/a          +8.3      0         0    9,575      `Clean checkout`_
Clean checkout 03e9e7e       top        place   +9.2, 0            +201.7       -3.5      0.10      n/a  6,935      `Clean checkout`_
M5 straps at 2.7 um          partition  route   +12.2, 0           n/a          +9.5      0         0    9,640      `Partition sign-off`_
Core-port inputs at 330 ps   partition  route   -7.6, -204 ps      n/a          +9.7      0         0    9,643      `Partition sign-off`_
89 um band                   top        groute  n/a                n/a          n/a       62,031    n/a  n/a        `Top route`_
Edge strips                  top        route   -37.5, -1,327 ps   +217.0       +8.9      0         0    7,786      `Top route`_
Balanced on global routes    top        route   -0.4, -0.4 ps      +218.9       +9.1      0         0    7,959      `Top route`_
Closing, build A             partition  route   +30.0, 0           n/a          +4.5      0         0    n/a        `Closing both levels`_
Closing, build A             top        route   +0.05, 0           n/a          +7.1      0         0    n/a        `Closing both levels`_
Closing, build C             partition  route   +20.1, 0           n/a          +7.1      0         0    8,714      `Closing both levels`_
Closing, build C             top        trim    +21.1, 0           +214.8       +5.4      0         0    8,174      `Closing both levels`_
Closing, build F             partition  route   +12.0, 0           n/a          +8.1      0         0    8,741      `Closing both levels`_
Closing, build F             top        trim    +12.6, 0           +198.7       +4.2      0         0    7,761      `Closing both levels`_
Closing, build G             top        trim    +11.8, 0           +170.2       +3.1      0         0    7,761      `Closing both levels`_
ECO                          partition  eco     +6.1, 0            n/a          +9.3      n/a       0    n/a        `Kit-update ECO`_
ECO                          top        eco     +7.9, 0            +149.4       +3.2      n/a       0    n/a        `Kit-update ECO`_
North rows' VSS strap, H     top        trim    +10.0, 0           +134.1       +7.5      0         0    7,651      `North rows VSS strap`_
Partition edge, H            top        edge    +10.0, 0           +135.3       +7.5      0         0    7,651      `Partition edge`_
ECO on build H               top        eco     -32.6, -59.4 ps    +131.6       +7.7      n/a       0    n/a        `Kit-update ECO`_
Clean make signoff fc68382   partition  final   +11.8, 0           n/a          +8.0      n/a       0    8,741      `Release sign-off`_
Clean make signoff fc68382   top        final   +11.6, 0           met          +7.4      n/a       2    7,651      `Release sign-off`_
Layout sign-off 53023be      top        final   +11.6, 0           met          +7.4      n/a       0    7,651      `Release sign-off`_
ECO repair, close_reachable  top        eco     -32.6              n/a          +7.2      n/a       n/a  n/a        `Kit-update ECO`_
ECO late branch BUFx12       top        eco     -10.8 (est.)       n/a          +7.2      n/a       n/a  n/a        `Kit-update ECO`_
ECO, second clock stage      top        eco     +12.0, 0           +131.6       +7.7      n/a       0    n/a        `Kit-update ECO`_
Clean make signoff 08d7776   partition  final   +11.8, 0           n/a          +8.0      n/a       0    8,741      `Release sign-off`_
Clean make signoff 08d7776   top        final   +11.6, 0           met          +7.4      n/a       0    7,651      `Release sign-off`_
Clean make signoff 08d7776   ECO part   final   +7.4, 0            n/a          +9.0      n/a       0    8,851      `Release sign-off`_
Clean make signoff 08d7776   ECO top    final   +12.3, 0           met          +7.8      n/a       0    7,789      `Release sign-off`_
ECO top ir, bumps 26be2b1    ECO top    final   n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
ECO top sign-off, checkout   ECO top    final   +12.3, 0           met          +7.8      n/a       0    7,789      `Release sign-off`_
Survivor tests b069fbc       both       rtl     n/a                n/a          n/a       n/a       n/a  n/a        `Testbench survivors`_
Handoff case 0ced660         both       rtl     n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
Bank M4 check 179a3c6        top        final   n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
CI 179a3c6, cases failed     both       final   n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
Clean make signoff 0ced660   partition  final   +11.8, 0           n/a          +8.0      n/a       0    8,741      `Release sign-off`_
Clean make signoff 0ced660   top        final   +11.6, 0           met          +7.4      n/a       0    7,651      `Release sign-off`_
Clean make signoff 0ced660   ECO part   final   +7.4, 0            n/a          +9.0      n/a       0    8,851      `Release sign-off`_
Clean make signoff 0ced660   ECO top    final   +12.3, 0           met          +7.8      n/a       0    7,789      `Release sign-off`_
Noise cures off, study       top        groute  +22.7, 0           +195.7       +5.9      n/a       n/a  6,879      `Top noise cures`_
Noise cures off, study       top        route   +19.6, 0           +200.9       +6.7      n/a       0    6,879      `Top noise cures`_
Noise cures off, study       top        final   +14.8, 0           met          +6.2      n/a       2    6,880      `Top noise cures`_
Noise cures off, study       ECO top    eco     +6.1, 0            +160.1       +9.7      n/a       n/a  n/a        `Top noise cures`_
Edge probe 13af471           top        final   n/a                n/a          n/a       n/a       n/a  n/a        `Top noise cures`_
Handoff row retry 13af471    partition  rtl     n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
Edge margin, cures off       top        route   +19.6, 0           +200.9       +6.7      n/a       0    n/a        `Top noise cures`_
Edge margin, cures off       top        final   +14.5, 0           met          +6.2      n/a       0    n/a        `Top noise cures`_
Edge margin, cures off       ECO top    eco     +5.4, 0            +160.1       +9.7      n/a       n/a  n/a        `Top noise cures`_
Edge margin, cures off       ECO top    final   +18.8, 0           met          +9.2      n/a       0    n/a        `Top noise cures`_
Handoff row retry a8aae9a    partition  rtl     n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
Clean make signoff ad177e4   partition  final   +11.8, 0           n/a          +8.0      n/a       0    8,741      `Release sign-off`_
Clean make signoff ad177e4   top        final   +14.5, 0           met          +6.2      n/a       0    6,880      `Release sign-off`_
Clean make signoff ad177e4   ECO part   final   +7.4, 0            n/a          +9.0      n/a       0    8,851      `Release sign-off`_
Clean make signoff ad177e4   ECO top    final   +18.8, 0           met          +9.2      n/a       0    7,010      `Release sign-off`_
No placer buffers, flat      top        route   +22.9, 0           +172.8       +7.3      0         0    5,997      `Upright banks`_
Upright banks                top        route   +5.1, 0            +211.2       +5.7      0         0    7,373      `Upright banks`_
Upright, no placer buffers   top        route   -13.7, -0.43 ns    +206.1       +5.6      0         0    6,623      `Upright banks`_
Upright, no placer buffers   top        edge    +15.7, 0           +171.6       +5.6      n/a       0    6,624      `Upright banks`_
Handoff row retry ad177e4    partition  rtl     n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
Clean make signoff 22baa4d   partition  final   +11.8, 0           n/a          +8.0      n/a       0    8,741      `Release sign-off`_
Clean make signoff 22baa4d   top        final   +40.1, 0           met          +5.7      n/a       0    6,624      `Release sign-off`_
Clean make signoff 22baa4d   ECO part   final   +7.4, 0            n/a          +9.0      n/a       0    8,851      `Release sign-off`_
Clean make signoff 22baa4d   ECO top    final   +11.0, 0           met          +8.2      n/a       0    6,755      `Release sign-off`_
ECO marker mend 466d254      ECO top    final   +11.0, 0           met          +8.2      n/a       0    6,755      `Release sign-off`_
Port repairs, A              partition  route   +15.6, 0           n/a          +6.2      0         0    8,744      `Port repairs`_
Port repairs, A              top        groute  n/a                n/a          n/a       145       n/a  n/a        `Port repairs`_
Port-row blockages, B        top        route   +5.0, 0            +124.4       -5.9      0         0    n/a        `Port repairs`_
Port-row blockages, B        top        edge    -16.4, -82.8 ps    +92.9        -27.3     n/a       0    6,568      `Port repairs`_
50 um clock hops, C          top        route   -138.2, -69.2 ns   n/a          -113.0    0         n/a  n/a        `Port repairs`_
Late branches faster, D      top        route   +25.6, 0           n/a          +7.4      0         0    n/a        `Port repairs`_
Late branches faster, D      top        edge    +34.8, 0           +91.6        +7.4      n/a       0    6,057      `Port repairs`_
Clean make signoff 060cce3   partition  final   +23.1, 0           n/a          +4.0      n/a       0    8,744      `Release sign-off`_
Clean make signoff 060cce3   top        final   met, stopped       met          met       n/a       n/a  n/a        `Release sign-off`_
CI 5d0bd81, equivalence      partition  final   n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
Clean make signoff 1a64578   partition  final   +19.7, 0           n/a          +8.3      n/a       0    8,691      `Release sign-off`_
Clean make signoff 1a64578   top        final   met, stopped       met          met       n/a       n/a  6,395      `Release sign-off`_
Clean make signoff 5290c05   partition  final   +23.7, 0           n/a          +5.6      n/a       0    8,642      `Release sign-off`_
Clean make signoff 5290c05   top        final   +12.9, 0           met          +4.8      n/a       0    6,617      `Release sign-off`_
ECO of 5290c05, bcb5cbf      ECO part   final   +18.8, 0           n/a          +6.8      n/a       n/a  n/a        `Release sign-off`_
ECO of 5290c05, bcb5cbf      ECO top    final   +16.4, 0           met          +5.7      n/a       n/a  n/a        `Release sign-off`_
CI 1a64578, targets          top        final   n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
CI bcb5cbf, 31 passed        both       route   n/a                n/a          n/a       n/a       n/a  n/a        `Release sign-off`_
===========================  =========  ======  =================  ===========  ========  ========  ===  =========  ===========================

Slack is in ps unless marked. Overflow is the global placer's final density
overflow up to placement, and the global router's overflow in tracks from the
global route on. DRC is the count of the router's markers after detailed
routing, and in the sign-off rows (stage ``final``) the count of
sign-off's DRC deck markers. Cell area is in um2, without SRAMs and partitions, and includes the
scan flops and the buffers of repair.

The ``22baa4d`` ECO top row failed sign-off's ``routing`` check on three M2
end-of-line markers; the ``466d254`` row is that top rebuilt with the ECO's
marker mend and signed off alone, which passed ``routing``.

The edge-margin ``final`` rows come from ``signoff run --only
drc,slack,routing`` on each top, not a whole sign-off.

The two ECO trial rows repaired the ECO top again with ``close_reachable``
off (with and without ``-all_gains``, both -32.6 ps), and swapped a
``BUFx12`` onto the late clock branch with the routes left as they were
(est.). Neither was kept. The ``ir`` row passed at 1.99% on VDD and 1.18%
on VSS. The survivor row is sign-off's function groups with the new
testbench checks: mutants 93.3% (control 95%) at the partition and 96.7%
(control 80%) at the top.

The clean-checkout rows come from ``bash .ci/run`` on a fresh clone of
commit ``03e9e7e``, which passed all 16 of its checks. The rows after them
come from ``make route-part`` and ``make route-top`` on this machine, with
the flow's own extraction. `Clean checkout, routed`_ records the CI run
on a fresh clone after both levels were routed. The sign-off runs of both
levels are recorded in ``part_signoff.rst`` and ``top_signoff.rst``, and
their figures in ``signoff.csv``. The power grid trials on a copy of the routed top are
recorded in `Top grid`_. Placement hold is a preview with ideal clocks. The
functional runs (testbench, coverage and mutants) are recorded in
`Function first`_ and `Testbench survivors`_, and the equivalence proofs in
`Equivalence first`_.

.. _First synthesis: part_first_synthesis.rst
.. _Top grid: top_grid.rst
.. _Lane count: lanes_choice.rst
.. _Reset budget: place_reset_budget.rst
.. _Crossings and scan ports: place_crossings_and_scan_ports.rst
.. _Repair settings: place_repair_settings.rst
.. _Two lanes against one: place_two_lanes_against_one.rst
.. _Clock tree trial: clock_tree_trial.rst
.. _Commit engine path: place_commit_engine_path.rst
.. _Barred cells: place_flow_dont_use.rst
.. _Crossings by clock: place_crossing_exceptions.rst
.. _Partition clock tree: part_clock_tree.rst
.. _Partition route: part_route.rst
.. _Clean checkout: clean_checkout.rst
.. _Function first: function_first.rst
.. _Testbench survivors: testbench_survivors.rst
.. _Equivalence first: equiv_first.rst
.. _Partition sign-off: part_signoff.rst
.. _Top route: top_route.rst
.. _Clean checkout, routed: clean_checkout_routed.rst
.. _Closing both levels: closure.rst
.. _Kit-update ECO: eco.rst
.. _North rows VSS strap: north_rows_vss.rst
.. _Partition edge: partition_edge.rst
.. _Release sign-off: release.rst
.. _Top noise cures: top_noise_cures.rst
.. _Upright banks: upright_banks.rst
.. _Port repairs: port_repairs.rst
