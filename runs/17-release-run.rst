Run 17: the release run of the flow at 723a448
==============================================

Run 17 is the release run of the flow with the three changes that runs 15 and
16 asked for: the repair after the antenna diodes at global route and the
header loop on leaves of up to 13 registers (7e516d7), and the route stage's
antenna round rerouting only the nets it touches (723a448). It ran from a
clean clone of main at fb1cb35 (later than 723a448 by records only), into an
empty build folder, started as the first step of the session with::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record; make views THREADS=8

and no hand step, stop or restart. From its start until 07:00, the trials of
run 18 ran beside it at 2 to 4 threads (at most 14 threads on the 15 cores),
and a local CI run at 4 threads for about 16 minutes.

Flow
----

Stage times at 8 threads: synthesis 72 s, floorplan 12 s, power grid 6 s,
global placement 304 s, detailed placement 57 s, scan 27 s, the tree and its
repair 327 s, global route 606 s, repair at global route 278 s, the shift
step with the antenna rounds and decap 267 s, the repair after the diodes
100 s.

Every figure that the stages print up to detailed routing equals run 16's,
which started from run 15's scan database with the flow of 7e516d7: the tree's
latest branch at 4.36 ns (266 of 279 branches delayed, 498 delay cells),
overflow 281, setup at ss -2.571 ns as routed and -0.284 ns (66 endpoints)
after the balancing (latest branch 5.45 ns) and repair, -0.318 ns (86) after
the antenna diodes with 948 slew and 6 capacitance misses, and -0.318 ns
(80, TNS -7.29 ns) with 3 and 1 after the repair that follows them.

Detailed route
--------------

The first detailed route went from 69,983 markers to 0 in 29 iterations, as
in run 16, in 1 hour 58 minutes (run 16: 103 minutes). The antenna check
found 175 nets, and the round put in 683 diodes and unrouted the 336 nets of
the new and moved cells (723a448). The reroute started from 22,135 markers
(8,102 after its second iteration, 264 after its eleventh).

When the work was landed, about 5 hours 25 minutes after the run's start,
the reroute had run 25 iterations in about 2 hours 40 minutes and stood at
38 markers (72 after its 20th iteration, 38 from its 23rd on); the route
stage had then taken about 4 hours 50 minutes. The run ends there, with the
session: no final layout, ECO, sign-off, own checks or views.

The trial of 723a448 on run 15's layout (run 15's record) had unrouted 46
nets for 228 diodes, and its reroute went from 3,485 markers to 0 in about
30 minutes. Here the round unrouted 336 nets for 683 diodes, and the reroute
started from 22,135 markers: the cost follows the number of unrouted nets,
and the route stage's antenna round still takes longer than the first
detailed route's last twenty iterations. Run 18's trials held 2 to 4 of the
cores until 07:00, which slowed the first detailed route (1 hour 58 minutes
against run 16's 103 minutes).
