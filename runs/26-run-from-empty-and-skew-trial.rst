Run 26: the whole flow from an empty build folder, and trial U of a skew bound
==============================================================================

Run 26 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone
beside the project (``/work/run26``), with its build folder empty under
``/var/cache``, started at c251395 at 08:53. Beside it, trial U ran the ECO of
a new useful-skew bound (1ff25ce) on a copy of run 25's build folder.

How run 26 ran
--------------

One ``make`` command from an empty build folder made every stage. Stage
times on this machine, 8 threads, with trial U beside it (niced): synthesis
118 s, placement 363 + 74 s, tree 171 s, global route 842 s, repair 303 s,
detailed route 8,777 s (with trial U beside it),
ECO setup round 4,482 s, hold round 2,509 s, slew round
753 s, then the sign-off from 14:28.

The clone was pulled to 1ff25ce while the ECO's setup round ran (that round
had started at c251395, as its stamp's digest of ``flow/eco.tcl`` shows), so
the hold and slew rounds read 1ff25ce's ``flow/eco.tcl``. 1ff25ce changes
only the useful-skew step, which the setup round alone runs; 9d9e323 takes it
back out, so main's flow is c251395's again. A ``make signoff`` at main on
run 26's build folder would redo the hold and slew rounds, whose stamps name
1ff25ce's script; that was not run.

Results: the final layout is byte for byte as runs 22 to 25
(``build/final/gateway_engine.odb`` md5 ef633844), and the ECO layout byte
for byte as run 25's (``build/eco/gateway_engine.odb`` md5 e7916515). Run
25's figures, layout picture and cell table therefore stand for run 26 too;
the setup round's log shows the same useful skew (a clkbuf_2 after lane 0's
CRC step gate, 5.322 to 5.540 ns, bound 5.623).

Sign-off
--------

From 14:28, 8 jobs, beside the own checks run by hand::

   SIGNOFF PASS gateway_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc ended last, at 3,984 s. ``runs/signoff.csv``, renewed by ``--record``,
came out byte for byte as run 25's.

Own checks
----------

Run by hand beside the sign-off on run 26's ECO layout, with their own output
folders (``build/checks-hand``, ``build/reports-hand``):

- scan shift passes: 12,898 flops in 8 chains of 1,611 to 1,613;
- four-state passes on the synthesis netlist and on the ECO netlist;
- the clock report fails at ss, with run 25's figures: insertion 5.429 ns
  (clk_core), 5.023 (clk_half), 4.944 (clk_qtr), 5.124 (pclk), 5.960
  (scan_clk) against 3.5 ns, and skew within clk_core 0.666 ns against 0.6
  (lane 0's state memory clk0 at 4.763 ns to lane 0's carry[91] at 5.429
  ns); tt, ff and every crossing pair pass.

``make signoff`` then ran the own checks after the sign-off: scan shift, four-state
and the three self-tests gave the same results (each self-test failed its
damaged copy), and the clock report failed with the same figures.

Why the skew bound missed in run 25
-----------------------------------

The ECO's setup round delays a clock gate's branch where that gate's
registers hold failing endpoints and launch with slack to spare. Read in a
session of the round (``build/eco/setup.log`` of trial U, which prints it):
clk_core's sinks, late at ss with the SDC's 1.05 derate, run from 5.015 ns at
lane 0's state memory clk0 to 5.623 ns at a lane-record register. Without
derates that is 4.763 to 5.355 ns, 0.592 ns of skew before any delay. Run
25's bound was the later of the latest arrival (5.623) and the earliest plus
0.55 ns, so it allowed any delay up to the latest register.

A session on run 25's final and ECO layouts, each with its own extracted
parasitics at ss (``report_checks -to`` lane 0's ``carry[91]_reg/D``, full
clock), shows the branch's capture clock at the register 0.343 ns later after
the ECO (4.813 to 5.156 ns, early derate), against 0.218 ns that the round
had estimated. The new buffer's output wire and its slower slew (0.269 ns
into the branch's root buffer, whose delay rose from 0.535 to 0.591 ns) are
not in the round's parasitics before the reroute.

Trial U: a bound from the earliest sink (1ff25ce)
-------------------------------------------------

1ff25ce bounds the branch's latest register arrival (derated) by the clock's
earliest sink arrival, SRAM clock pins included, plus 0.45 ns (the 0.6 ns
limit derated, 0.63, less the 0.16 ns estimate error above and 0.02 ns of
margin), and tries ``clkbuf_2``, ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``
in that order. In a copy of run 25's build folder
(``/var/cache/parksville-gwe/build26t``), ``make eco THREADS=8`` at 1ff25ce
redid the three rounds on the same final layout:

- lane 1's CRC step branch: over the bound with every cell (5.537 to 5.631
  ns against 5.465), not delayed, as in run 25;
- lane 0's CRC step branch: a clkbuf_4, 5.322 to 5.437 ns (bound 5.465);
- the slack after sizing and before the reroute was run 25's (-0.167 ns on 4
  endpoints after the first pass, +0.009 ns at the end); the route stopped on
  ``write_valid_reg`` (DRT-1231) as in run 25 and came to 0 markers and 0
  antennas in session 2;
- the flow's reports on its ECO layout, extracted: setup +0.019 ns at ss
  (run 25: +0.016), hold +0.037 ns at ff (+0.036 in the same report of run
  25's layout);
- its clock report (``make clock-report``): skew within clk_core at ss 0.605
  ns against 0.6 (lane 0's state memory clk0 to lane 0's carry[91] at 5.368
  ns), and 0.605 ns for scan_clk in shift mode; insertion at ss 5.368 ns
  (clk_core) and 5.896 ns (scan_clk); tt, ff and every crossing pair pass.

The branch came out 0.19 ns (without derates) later than the round's
estimate, more than the 0.16 ns allowed for. Trial U had no sign-off. Since
it still misses and its layout was not signed off, 9d9e323 takes the change
back out of main; it stays in the history at 1ff25ce.

What is still open
------------------

- Skew within clk_core at ss: 0.666 ns on run 26's layout (the signed-off
  one), 0.605 ns in trial U. Without any delay on lane 0's branch the sinks
  span 0.592 ns on the final layout, so the next step is either a budget of
  at most 0.40 ns, or no delay on that branch where the setup round meets
  timing without it (in trial U, setup after sizing was the same with the
  smaller delay as with run 25's).
- Clock insertion at ss, after four attempts at the tree (runs 09, 12, 13 and
  14): pending, with run 26's figures.
- Run 26 is one ``make`` command from an empty build folder, but its hold and
  slew rounds read 1ff25ce's script (see How run 26 ran).
