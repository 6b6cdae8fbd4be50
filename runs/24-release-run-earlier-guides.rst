Run 24: a run from an empty build folder with the ECO's reroute on earlier guides
==================================================================================

Run 24 builds the layout from an empty build folder on a new machine and
runs the ECO of d92be28 and 4d719b2, whose reroute gives nets that the
incremental global route sends out of their pins' box their guides from
before the round (run 23's trial M), and whose useful skew keeps to the skew
limit within a clock.

How it ran
----------

A clean clone of d92be28 beside the project's folder, build folder empty,
from 21:09::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

CI (``.ci/run`` on another clean clone, 4 threads) ran beside it for its
first 30 minutes. Stage times: synthesis 83 s, floorplan 14 s, power grid
7 s, global placement 320 s, detailed placement 67 s, scan 32 s, tree 323 s
(its five steps), global route 713 s, repair 248 s, shift-mode repair 274 s,
diodes 108 s, detailed route 6,712 s, final layout and extraction 105 s:
the final layout at 23:40, 2 hours 31 minutes from the start. The route and
final databases came out byte for byte as runs 22's and 23's (same
checksums), so the flow repeats at 8 threads on this machine too; but its
detailed route took 1 hour 52 minutes against run 23's 62 minutes on the
earlier machine, at the same thread count.

First ECO (d92be28), stopped
----------------------------

The setup round printed the same figures as run 23's trial M up to its
reroute (12 endpoints at -0.114 ns before; lane 0's CRC step gate delayed,
lane 1's not, under the skew bound; 175 antenna nets). Its route stopped on
``write_valid_reg`` (DRT-1231) and went on in session 2, whose iterations
after the first few took 2 to 3 minutes each with about 1.5 cores busy
(4,111, 741, 624, 288, 194, 175, 147 markers after iterations 0 to 6). At
that pace the 64 iterations of d92be28 would have ended after the session,
so the run was stopped at 00:20 in iteration 8, and 4d719b2 cut each
attempt to 20 iterations, after which the nets at the markers left are
rerouted in their pins' box in a new session. ``make signoff`` was started
again in the same clone at 4d719b2 and redid the ECO alone.

Second ECO (4d719b2)
--------------------

From 00:21. The setup round, before its route (about 15 minutes)::

   Setup: clk_core -0.114 ns, 12 endpoints; antennas 175 nets
   Clock sinks moved to a nearer leaf: the same six as run 22
   Skew: lane 1's CRC step gate not delayed (latest arrival 5.413 -> 5.631 ns, bound 5.623);
     lane 0's delayed by a clkbuf_2 (5.322 -> 5.540 ns); lane 1's k gate not (launch slack 0.193 ns)
   Antenna repair: 381 diodes and 20 buffers for 175 nets
   Sizing passes 1 to 3: 7, 12 and 10 resized cells fit in place, 3, 10 and 10 take their old size back
   Leaf skew: clock_balance_header_loop_leaf_2 clkbuf_16 -> clkbuf_8 (its registers' worst -0.025 -> +0.023 ns)
   Sizing for slew: 16 cells resized; with room made, 5 resized cells do not fit in place
   ECO: 404 cells added, 330 nets rerouted
   Guides: 114 nets left their pins' box in the incremental global route;
     111 take their guides from before the round, 3 new nets their pins' box

The route stopped on ``write_valid_reg`` (DRT-1231) and went on in session
2: 4,111, 741, 624, 288, 194, 175, 147, 140, 140, 128, 119, 106, 101, 94,
31, 31, 16, 25, 16, 16 and 16 markers after iterations 0 to 20, from about
00:37 to 01:41, the same counts as run 23's trial M up to iteration 16. The
16 markers left are all on one net, ``eco_slew_net_131347``, shorts with
lane 0's state memory on met2 and met3 (a met2 wire at x 1,255 um over 403
um of the macro's height) and with the rails beside it. That net is new: the
ECO's slew repair put a ``buf_8`` repeater (``eco_slew_repeater_131351``)
at 1,122 x 117 um, south of the macro (y 122 to 539 um), for a driver
(``place24532``) at 1,266 x 544 um, north of it. The incremental global
route had taken the net round the macro, 186 um outside its pins' box; as a
new net it took its pins' box (172.5 x 448.5 um) as guides, which covers the
macro, and the detailed router ran it through the macro's obstructions.
The marker step then gave it the same box in session 3, so it is expected
to end the same way. Cause found; fix in 834a74d: a new net whose pins' box
holds an SRAM keeps the global route's guides, and a marker net whose box
holds one is rerouted on the guides it has (see the third ECO below).

Timing of session 2's route (a probe)
-------------------------------------

While session 3 ran, a copy of the database that session 2 handed over
(``eco/setup/gateway_engine_resume.odb``: every net routed but
``eco_slew_net_131347``, whose wires the marker step had removed) was
extracted at ss (``flow/finish.tcl``, ``FINISH_STEP=extract``) and reported
in func mode (``flow/report.tcl``, 4 threads)::

   72061 cells, 794732 um2 of standard cells without taps, fill and decap
   Setup  clk_core  WNS  0.017 ns, 0 failing (clk_qtr 0.356, the rest 4.2 ns or more)
   Hold   clk_core  WNS -0.038 ns, 1 failing at ss (lane 0's routing_word[12] -> a stored_row SCD pin)
   Clock arrival  clk_core 12,632 sinks, 5.008 to 5.701 ns, skew 0.693 ns (register and macro clock pins)
   Crossing skew  within 0.277 ns for every pair
   Electrical violations: slew 0, capacitance 0

So with the nets on their earlier guides the setup round's reroute keeps what
the round estimated (+0.009 ns before the reroute; run 22 lost 0.8 ns here
and put 190 pins over the slew limit): setup at ss is met on every endpoint
and no pin is over a slew or capacitance limit. The figures leave out the
one unrouted net (a slew repeater's input net across lane 0's state memory),
and the hold round, the antenna passes and the reroute of that net were still
to come. The skew within clk_core in this report, 0.693 ns, counts the SRAM
clock pins and the derates; the clock report, which judges the skew limit,
was not run on it.

Where it stands
---------------

Session 3 rerouted ``eco_slew_net_131347`` in the same pins' box (105
markers after its iteration 0), and the run was stopped at 01:49 to start
the third ECO below: no ECO database, no sign-off and no own checks for
the second ECO. The next run starts the ECO from run 24's final layout (or
an empty build folder) at 834a74d.

Third ECO (834a74d), stopped
----------------------------

To see the fix at work, ``make signoff`` was started again in the same clone
at 834a74d at 01:49 (the ECO alone was redone). The setup round printed the
same figures up to its guides; then::

   Guides: eco_slew_net_231348, 2 pins, global route left their box by 13.8 um; keeps them, since its pins' box holds a macro
   Guides: eco_slew_net_131347, 2 pins, global route left their box by 186.3 um; keeps them, since its pins' box holds a macro
   Guides: eco_antenna_net_231328, 2 pins, global route left their box by 62.1 um; takes its pins' box, 41.4 x 27.6 um
   ECO: 404 cells added, 330 nets rerouted

After the same stop on ``write_valid_reg``, session 2 gave 3,894, 586, 501,
200, 128 and 114 markers after iterations 0 to 5 (the second ECO: 4,111,
741, 624, 288, 194 and 175). The run was stopped at 02:21 in iteration 6, to
end the session between runs; it has no ECO database either.
