Run 23: the final layout again from an empty build folder, and trials of the ECO's reroute
=========================================================================================

Run 23 checks that main's flow at 62a8337 repeats run 22's layout from an
empty build folder, and tries three ways of keeping the ECO's rerouted nets
off the detours that run 22 found (see run 22's record, "What the congestion
report says").

Final layout from an empty build folder
---------------------------------------

``make final THREADS=8`` in a clean clone of 62a8337 beside the project's
folder, build folder empty, alone on the machine but for the trials below
(4 threads each). From 18:19 to about 19:40: 1 hour 22 minutes, of which
synthesis 40 s and detailed routing 3,738 s. The final and route databases
came out byte for byte as run 22's (same checksums). The flow repeats at 8
threads.

The clone was then moved to d92be28 and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` began the ECO at 20:31. Its setup round printed the
same figures as trial M below, up to session 2's detailed route (iteration
10: 128 markers at 20:58). The machine was shut down before it finished, and
its build folder was lost with it. Run 24 redid everything.

Trials on copies of run 22's route and final databases
------------------------------------------------------

Each trial ran the ECO's setup round with one change to the reroute, at 4
threads, on a copy of run 22's build folder. All three start from the same
round (the figures of trial M)::

   Setup: clk_core -0.114 ns, 12 endpoints; antennas 175 nets
   Skew: lane 1's CRC step gate not delayed (latest arrival 5.413 -> 5.631 ns at ss, bound 5.623);
     lane 0's delayed (5.322 -> 5.540 ns); lane 1's k gate not (launch slack 0.193 ns)
   After sizing: -0.167 ns; after sizing with room made: +0.009 ns
   ECO: 404 cells added, 330 nets rerouted
   114 rerouted nets have global-route guides outside their pins' box (pins' gcells and one more each side)

The new bound on useful skew (the registers' latest arrival may not pass both
the clock's latest before the round and its earliest plus 0.55 ns) kept
lane 1's step gate from being delayed; run 22 had delayed both.

.. list-table::
   :header-rows: 1

   * - trial
     - guides for the 114 nets
     - detailed-route markers by iteration
     - outcome
   * - L
     - their pins' box on met1 to met4
     - 1,810, 1,139, 1,018 after 9 iterations, each slow
     - stopped: not converging
   * - M
     - their guides from before the round (along their own wires, which the
       unrouting freed), plus guides round pins that the round added or
       moved; new nets their pins' box
     - 4,111, 741, 624, 288, 194, 175, 147, 140, 140, 128, 119, 106, 101,
       94, 31, 31, 16, ... 10, 3, then 1 (a met2 short) from iteration 39 to
       at least 55 (late iterations about 2 minutes each)
     - stopped before the end; no timing after the reroute was measured
   * - N
     - as M, widened by one gcell on met2 to met4
     - 4,847, 943, 741, 344, 259, 186, 156 after 7 iterations
     - stopped: slower than M at every iteration

In trial M 111 of the 114 nets took their earlier guides and 3 (new nets)
their pins' box. The router's first attempt stopped on a pin of lane 1's
``write_valid_reg`` without access (DRT-1231), as in run 22, and session 2
gave the figures above.

Decisions
---------

- Trial M's guides go into the ECO (d92be28): rerouted nets whose new guides
  leave their pins' box take back their earlier guides.
- Since the route stalled at one marker for more than 16 iterations, a route
  that ends with markers frees the marker nets (their wires removed) and
  reroutes them in a new session with their pins' box as guides (d92be28).
  Not tried on its own before run 24.
- The bound on useful skew stays (d92be28).
