Top route
=========

The first routing of the top, on the routed partition's views, took five
runs. Each run below is one pass through the top's floorplan, placement,
clock tree, global and detailed route (``make route-top``); the partition
stayed as routed.

Band congestion
---------------

The first global route of the 89 um band did not converge: 152,784 tracks
of overflow after the first routes and still 62,000 after eleven extra
iterations, all of it horizontal, between x = 160 and 320 um in the band.
Counting the placed nets that cross a vertical cut gave 2,359 top nets at
x = 240 um, and the partitions' inner-edge pins add about 1,000 more. At an
upright bank only M6 and 5 um of M2 and M4 are left, about 1,430 tracks. The
band was made 482 rows (130.14 um) high, which leaves 46 um of M2 and M4
beside each bank. The next global route ended with one track of overflow.

Pin access
----------

With the taller band, detailed routing stopped at once (DRT-0073): 3,010
pins had no access point. The banks and FIFOs had been placed with the exact
option, off the M4 tracks, and a row count of 0 modulo 8 put no M4 track
through the north partitions' inner-edge pins. The macros are now placed
without the exact option, and the band has 482 rows.

The next run finished with 3,317 markers. Of these, 2,522 were shorts
between the top's wires and a partition's obstruction, because the
abstract closes every layer up to 0.023 um outside the outline, over the
pins too. About 600 more lay at the register files' left edge, where the
kit's LEF starts the M4 supply stripes 0.024 um from the signal pins. The
abstract is now opened on M3 and M5 for 0.15 um along the edges that hold
pins, and the flow reads a copy of the register-file LEF whose stripes start
at its M4 obstruction. Windows one track wide around each pin still left
1,772 spacing markers, because the router holds a wire to the wider spacing
of a large obstruction, so the openings run the length of each edge.

Clock balance after routing
---------------------------

The routed top then had no marker, but the compressed-motion paths from
``u_part3`` to the NoC port missed setup by 37.5 ps. The routed clock
arrivals differed from the placement estimates that the tree had been
balanced on:

==================  ========================  ======
Point               Placement estimate (ps)   Routed
==================  ========================  ======
partition pins      364.7                     321
top registers       604.9                     517
==================  ========================  ======

The top's registers ended 67 ps ahead of the partitions' mean sink arrival.
The balancing now runs again on the global routes, which added two delay
stages.

Results
-------

=================================  =================  =======  ========  =======
Run                                Overflow (tracks)  Markers  Setup     Hold
=================================  =================  =======  ========  =======
89 um band                         62,031             not run  not run   not run
130 um band, exact macros          1                  stopped  not run   not run
macros on tracks                   not kept           3,317    not read  not read
pin windows, register-file copy    18                 2,698    not read  not read
windows one track wide             15                 2,176    not read  not read
edge strips                        not kept           0        -37.5 ps  +8.9 ps
balanced on global routes          not kept           0        -0.4 ps   +9.1 ps
=================================  =================  =======  ========  =======

Overflow is the last figure of the detailed-route stage's global route,
where the log was kept.
Setup is the worst at SS and hold the worst of SS and FF, with the flow's
own extraction. The remaining miss is one top register,
``u_noc_port.u_core_side.g_port[3].u_col_queue.in_ready``.

Not done: the core-port registers land at 590 to 605 ps, under the plan's
620 ps, because the partition's clock report that the top aims from is
taken with a ``BUFx4`` driving the partition's clock pin, which adds about
18 ps inside, and the routed branches again came out faster than the global
routes (``make check-insertion``).
