Run 27: the ECO with a smaller useful-skew budget, on run 26's final layout
==========================================================================

Run 27 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone
beside the project (``/work/run27``), started at 40c77ae at 16:24. Its build
folder (``/var/cache/parksville-gwe/build27``) began as a copy of run 26's up
to the final layout, without the ECO, sign-off and check folders. Run 26 made
those stages from an empty build folder at c251395, and every file they read
is the same at 40c77ae, so make kept them (final odb md5 ef633844) and redid
the GDS stream, the extractions and the flow reports, then the three ECO
rounds and everything after. The clone was pulled to 6e7cf18 during the setup
round. That commit changes only the sign-off configuration (the density
rules), so the ECO read 40c77ae's script throughout and the sign-off 6e7cf18's
configuration.

The change
----------

40c77ae brings back the useful-skew bound of 1ff25ce with a budget of 0.40 ns
in place of 0.45. The round's estimate of a delayed branch came out short on
the sign-off's parasitics by 0.16 ns in run 25 (clkbuf_2) and 0.20 ns in
trial U (clkbuf_4), so the derated limit (0.63 ns) less 0.20 ns and 0.03 ns of
margin leaves 0.40 ns. A probe on run 26's ECO layout (its ss SPEF, derates
off) read clk_core's other sinks from 4.763 ns (lane 0's state memory clk0)
to 5.339 ns (lane 0's lane record), 0.576 ns, so a branch held to the budget
ends near the latest sink even with that error.

On run 26's final layout no branch fits the new bound. From the setup round's
log::

   Skew: clk_core sinks' late arrivals at ss from 5.015 ns (g_lane[0].u_check_lane.u_state_memory.u_macro/clk0) to 5.623 ns (...g_row[4].stored_row[124]_reg/CLK)
   Skew: g_lane\[0\]...u_step_gate.u_cell, ... 5.322 -> 5.420 ns with a clkbuf_8 (bound 5.415): over the bound
   Skew: g_lane\[0\]...u_step_gate.u_cell not delayed

Lane 1's step branch was over the bound with every cell, as before. Without
the delay, sizing met setup: -0.112 ns on 3 endpoints after the first pass
(run 26: -0.167 ns on 4), +0.007 ns after the round's repair.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - round
     - time (s)
     - result
   * - setup at ss
     - 5,158
     - +0.007 ns before the reroute; route stopped on ``write_valid_reg``
       (DRT-1231) and converged in session 2; 8 antenna nets repaired beside
       their pins; 0 markers, 0 antennas
   * - hold at ff
     - 2,095
     - -0.090 ns on 24 endpoints to +0.039 ns; 0 markers, 0 antennas
   * - slew at ss
     - 853
     - 4 repeaters and 1 resized cell (delay cells that the hold round left
       driving long wires); 0 markers, 0 antennas

The flow's reports on the ECO layout, extracted: setup +0.019 ns at ss (run
26: +0.016), hold +0.035 ns at ff in both modes. The layout has 72,229 cells
(taps, fill and decap aside).

Own checks
----------

Run by hand beside the sign-off, with their own output folders
(``build/reports-hand``, ``build/checks-hand``):

.. list-table::
   :header-rows: 1

   * - clock report, ss
     - run 26
     - run 27
   * - clk_core skew (limit 0.6 ns)
     - 0.666 (FAIL)
     - 0.577 (pass)
   * - clk_core insertion (limit 3.5 ns)
     - 5.429
     - 5.341
   * - scan_clk skew
     - 0.666 (FAIL)
     - 0.577 (pass)
   * - scan_clk insertion
     - 5.960
     - 5.870

Skew within clk_core runs from 4.764 to 5.341 ns at ss (latest at lane 0's
lane record, ``stored_row[124]``), 0.367 ns at tt and 0.249 ns at ff; every
crossing pair lies within -0.317 to +0.244 ns. The clock report still fails on
insertion at ss for every clock (clk_half 5.025, clk_qtr 4.944, pclk 5.125
ns). tt (scan_clk 3.254 ns at most) and ff pass.

Sign-off
--------

From 18:52, 8 jobs, beside the own checks run by hand::

   SIGNOFF PASS gateway_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc, with the kit's density deck added by 6e7cf18, ended last at 3,997 s and
notes that the deck bounds each metal's density from above over the whole die,
with no minimum and no windows. Figures against run 26 (``runs/signoff.csv``,
renewed by ``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - run 27
   * - setup slack, ss (ns)
     - +0.016
     - +0.019
   * - hold slack, ff (ns)
     - +0.031
     - +0.030
   * - cells, area (um2)
     - 72,246, 796,506
     - 72,229, 796,395
   * - power, workload at tt (mW)
     - 127.87
     - 127.86

``make signoff`` then ran the own checks: scan shift (8 chains of 1,611 to
1,613 flops) and four-state (synthesis and ECO netlists) pass, each of the
three self-tests failed its damaged copy, and the clock report failed on
insertion alone, with the figures above.

The ECO's incremental global route in its antenna pass
(``global_route -end_incremental`` without a report file) leaves its
congestion report in the project folder under a name made of one control
character, as it did in run 26. The file is not committed, and the next
change to the ECO script should name the report.

Where the insertion goes
------------------------

``report_checks`` to ``stored_row[124]`` on run 26's ECO layout (the same tree,
ss SPEF, derates off) gives the capture clock path stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - arrival (ns)
   * - port buffer (clkbuf_16, 530 um down the clock gap)
     - 0.368
   * - clock mux (mux2_8)
     - 0.936
   * - root (clkbuf_16, 3 loads)
     - 1.480
   * - two register-tree levels (the second drives 0.54 pF at 0.81 ns slew)
     - 2.655
   * - leaf
     - 3.191
   * - three balancing clkbuf_2
     - 3.817
   * - row clock gate (sdlclkp_4)
     - 4.176
   * - two levels of the gate's tree
     - 5.337

The port, mux and root alone take 1.48 ns against the plan's 0.6, and the
gated registers then need four to five more stages. The tree's scripts are
run 16's, so the insertion stays pending after the four attempts of runs
09, 12, 13 and 14.

What is still open
------------------

- Clock insertion at ss (above).
- The layout is not one ``make signoff`` from an empty build folder. Its
  stages up to the final layout are run 26's, made from an empty folder with
  the same files, and the ECO and sign-off are run 27's. A whole run takes
  about 6 to 6.5 hours on this machine.
