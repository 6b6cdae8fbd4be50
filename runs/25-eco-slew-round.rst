Run 25: the ECO on run 24's final layout, to a slew round
=========================================================

Run 25 takes run 24's final layout (flow at d92be28 from an empty build
folder, byte for byte as runs 22 and 23) through the ECO to the sign-off. It
found two faults in the ECO, each fixed and run again: an antenna diode set
half a row off the grid, on which the hold round's session aborted, and the
hold round's delay cells driving long wires, which only the slow corner shows.

How it ran
----------

In run 24's clone (``/work/run24``, its build folder under ``/var/cache``),
from 02:57, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 834a74d,
which redid the ECO alone (the stamps of every earlier stage matched).

First ECO (834a74d): hold round aborted
---------------------------------------

The setup round took 4,706 s. Its route went on in session 2 after the usual
stop on ``write_valid_reg`` (DRT-1231) and came to 0 markers after 14
iterations (3,894, 586, 501, 200, 128, 114, 88, 83, 82, 82, 41, 19, 19, 0);
both slew repeater nets across the state memories kept their global route
(834a74d), so nothing crossed an SRAM. Two antenna passes took 13 nets to 6
and then 0.

The hold round repaired 26 endpoints at ff (-0.090 ns) with 161 cells, routed
to 0 markers, and then aborted in its first antenna pass::

   [ERROR DRT-0073] No access point for eco_antenna_diode_418/DIODE (sky130_fd_sc_hd__diode_2).
   terminate called after throwing an instance of 'std::runtime_error'

The error came from the router's pin access, which, once a session has run
``detailed_route``, follows each change to the database; it was raised
inside a parallel region, so the script could not catch it. The cause, by
reasoning (the aborted session wrote no database, so the diode's place was
not seen): the
antenna repair set each new diode with its origin at the pin's centre, that
is off the site grid and up to half a row off the rows, in the default
orientation, before legalization, and one such diode found no access point.
With the fix the same round went past that pass in trial T and in the second
ECO below. Fix
(f1699db): new diodes and antenna buffers are set onto the site of the row
under that place, in the row's orientation, before legalization. A test on
the setup round's database put the diodes of two nets and one antenna buffer
on sites and rows (for example a diode at the pin of ``write_valid_reg`` went
to the cell's own row, orientation MX).

Trial T: the hold round of f1699db on the first setup round
-----------------------------------------------------------

To learn early what the rest of the ECO would show, a copy of the build
folder (``/var/cache/parksville-gwe/build25b``, a clone of f1699db) ran the
hold round by hand on the first setup round's database, then ``make signoff``
after its stamps were rewritten by hand so that make would not redo the setup
round. Its layout therefore comes from no single commit, and it is not a
result of the flow; it is recorded for what it found.

Its hold round went past the antenna pass (3 nets: 6 diodes, 1 buffer, then
0), routed to 0 markers and traced all 12,898 scan flops. The flow's reports
on the extracted layout:

::

   72264 cells, 796499 um2 of standard cells without taps, fill and decap
   ss, func: setup clk_core +0.017 ns, 0 failing (clk_qtr +0.355); hold +0.230 ns
   tt and ff, func: setup +2.483 and +3.079 ns; hold +0.047 and +0.039 ns
   shift mode: setup scan_clk +13.368 ns at ss; hold +0.039 ns at ff
   clk_core arrival at ss 5.004 to 5.702 ns over 12,632 register and macro clock pins (0.698 ns)
   crossing skew within 0.277 ns for every pair
   electrical: slew 8 and capacitance 1 at ss, slew 1 at tt, none at ff

Its sign-off:

``SIGNOFF FAIL gateway_engine (not signed off): 27 passed; failed: slack;
open: electrical``. Slack failed only because its pending row (from run 22)
had nothing left to cover: setup +0.016 ns and hold +0.036 ns over the
corners and modes. Electrical: 8 slew pins at ss (worst lane 1's routing
memory ``din0[27]``, 2.088 ns against 1.0), 1 at tt (the same pin, 1.299 ns)
and 1 capacitance pin at ss (``hold31416/X``, 105.8 fF against 100.7), in
both modes. antenna, clocks, drc, lvs, routing, rtl, equiv, gatesim, ir,
power and the rest passed; the sign-off took 62 minutes at 8 jobs, drc
ending last (3,713 s).
Power 127.85 mW at tt, 796,499 um2 of cells, 4.07 m of wire.

The 8 slew pins and the capacitance pin are on three nets that the hold round
made: ``dlygate4sd3_1`` delay cells (``hold31416``, ``hold31423``,
``hold31462``) at x 1,621 to 1,655 um driving lane 1's routing memory data
pins (``din0[17]``, ``[25]``, ``[27]``, up to x 1,818 um) and, on two of the
nets, loads 150 to 180 um to the west (an antenna buffer and diode, and a
scan input of ``u_event_queue``): 200 to 350 um of wire on a delay cell. The
hold round sees only ff, where the same report has no slew pin. Fix
(ccbfd0e): a slew round at ss on the hold round's extracted layout ends the
ECO; each driver of a pin over its slew limit takes a larger size where one
fits, else its net gets a ``buf_8`` repeater halfway to its loads (as in the
setup round), and the touched nets are rerouted. On trial T's layout
(``ECO_STEP=slew`` by hand, 8 threads) it found no larger delay cell, put in
3 repeaters, routed to 0 markers (60, 5, 5, 0) and traced the scan chains;
extracted at ss, the layout had no slew or capacitance pin and setup WNS
+0.02 ns on a report of its own (``report_check_types``, ``report_worst_slack``).

Second ECO: setup round at f1699db, hold and slew rounds at ccbfd0e
-------------------------------------------------------------------

In run 24's clone, ``make signoff`` at f1699db from 04:35 redid the setup
round (4,254 s). Its repairs were those of the first ECO but for the antenna
diodes' places: 6 clock sinks moved, lane 0's CRC step gate delayed by a
``clkbuf_2`` and lane 1's not (latest arrival 5.631 ns against the bound
5.623), 381 diodes and 20 buffers for 175 antenna nets, 15 cells sized and 3
repeaters for slew, the header loop's leaf 2 at ``clkbuf_8``; +0.009 ns at
ss before the reroute. Its route came to 0 markers after 10 iterations
(3,954, 626, 582, 227, 118, 85, 85, 8, 8, 0), and two antenna passes to 0.

The run was stopped after the setup round and the clone moved to ccbfd0e,
whose setup round does what f1699db's does (ccbfd0e adds the slew round and
moves the hold round's output to ``eco/hold``). So that make would not redo
the setup round, whose script had changed, its stamp (and the final stage's,
whose picture script had moved in 2a61c6c; the final stage was redone and
gave the same database, md5 ef633844) was rewritten by hand and its outputs'
dates set after it. From 05:49, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` then ran the hold round, the slew round, the
reports, the sign-off and the own checks at ccbfd0e.

Hold round (2,281 s): 28 endpoints at ff, worst -0.089 ns, before; 159
cells added (``repair_timing -hold`` with a 0.05 ns margin left none for the
delay-cell step), +0.039 ns in its estimate; legalization needed no bound for
one cell, as in trial T; 315 nets rerouted, 0 markers after 8 iterations (579,
247, 222, 36, 11, 8, 8, 0), with no stop on a pin without access; antenna
passes 2 nets (3 diodes, 1 buffer), then 1 (1 diode), then 0.

Slew round (688 s), on the hold round's layout extracted at ss::

   Setup clk_core +0.016 ns; electrical: slew 12, capacitance 1
   Slew: hold31382, hold31386, hold31441, hold31391 (dlygate4sd3_1): no larger size
   Slew: lane 1's state memory far_write_address[3] register sdfxtp_1 -> sdfxtp_2, _46559_ nand3_1 -> nand3_2
   Repeaters: net31378 (4 pins over), net31382 (3), net31437 (1), net31387 (1), at x 1,567 to 1,605 um, y 1,175 to 1,180 um
   ECO: 4 cells added, 17 nets rerouted; 0 markers after 4 iterations (89, 18, 12, 0); no antenna left
   Scan chains: 12,898 flops traced from scan_in to scan_out

The flow's reports on the ECO layout, extracted (``build/eco/timing_*.rpt``)::

   72246 cells, 796506 um2 of standard cells without taps, fill and decap
   ss, func: setup clk_core +0.016 ns, 0 failing (clk_qtr +0.355); hold +0.230 ns
   tt and ff, func: setup +2.484 and +3.080 ns; hold +0.047 and +0.036 ns
   shift mode: setup scan_clk +13.372 ns at ss; hold +0.036 ns at ff
   electrical: no slew or capacitance pin at ss, tt or ff, in either mode
   worst setup path: the container parser's header_at[25] -> header_at[13] (+0.016 ns)

Where the cells come from (``make cell-origins`` with
``CELL_ECO_BASE=build/final/gateway_engine.v``, after d12d9b1 gave the ECO's
own cells their classes; before it the table failed on 430 cells in no
class)::

   Cell origins of build/eco/gateway_engine.odb
   Synthesized netlist build/synth/gateway_engine.v: 47758 cells (stat.json), 47661 still in the layout, 97 removed
   ECO cells are those missing from build/final/gateway_engine.v

   origin                              cells     area um2
   synthesis                           47653     634619.9
   placement buffers                    8998      57188.6
   port buffers                          298       2260.9
   repair_design buffers                1302      15207.1
   repair_timing buffers                 118        919.6
   tie cells                              71        266.5
   scan lock-up latch                      1         15.0
   far-side scan buffers                  14         95.1
   clock tree                           1426      35684.2
   clock ports and trunks                  4        100.1
   clock balance delays                 1158       9789.4
   hold buffers                         1431      14323.7
   ECO hold buffers                      159       1591.5
   antenna diodes                       9183      22979.5
   ECO antenna diodes                    398        996.0
   ECO antenna buffers                    24        359.1
   ECO slew repeaters                      7        105.1
   ECO useful-skew buffers                 1          5.0
   total                               72246     796506.4

   Counted apart
   SRAM macros                             8    2088655.9
   taps                                49192      61549.0
   decap                                8946      87655.3
   fill                               368278    2701966.4

Own checks
----------

Run by hand beside the sign-off on the same ECO layout, with their own output
folders (``make scan-shift four-state clock-report`` and the three self-tests,
``CHECKS_DIR=build/checks-par CLOCK_REPORTS=build/reports-par``):

- scan shift passes on the ECO netlist; four-state passes on the synthesized
  and the ECO netlists; each self-test failed its damaged copy as it should;
- the clock report fails at ss, in both modes, and passes at tt and ff::

     func   ss   clk_core   12632 sinks   4.763 to 5.429 ns   skew 0.666   FAIL
     func   ss   clk_half     157         4.949 to 5.023      skew 0.074   FAIL
     func   ss   clk_qtr       34         4.917 to 4.944      skew 0.027   FAIL
     func   ss   pclk          88         5.078 to 5.124      skew 0.046   FAIL
     shift  ss   scan_clk   12632         5.294 to 5.960      skew 0.666   FAIL
     func   tt   clk_core                 2.612 to 3.012      skew 0.400   pass
     func   ff   clk_core                 1.691 to 1.957      skew 0.266   pass
     every crossing pair at every corner in both modes within -0.316 to +0.243 ns: pass

  Insertion at ss is over 3.5 ns for every clock (the miss of four attempts
  at the tree, as in runs 21 and 22), and skew within clk_core at ss is
  0.666 ns against 0.6 (run 21: 0.593, run 22: 0.672), from lane 0's state
  memory clock pin (4.763 ns) to lane 0's ``carry[91]`` behind the CRC step
  gate that the setup round delayed (5.429 ns). The round's bound (latest
  register arrival within the earliest plus 0.55 ns) reads the register clock
  pins' late arrivals alone (its bound was 5.623 ns), so it does
  not see the earlier SRAM clock pin that sets the clock report's skew.

Sign-off
--------

The sign-off of ``make signoff`` at ccbfd0e, from 06:47 (8 jobs), beside
the own checks above and CI on another clone for its first 25 minutes::

   SIGNOFF PASS gateway_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``, renewed by ``--record``, and its
report): setup +0.016 ns at ss (tt +2.463, ff +2.975 ns), hold +0.031 ns at
ff (ss +0.222, tt +0.042), the same in shift mode; electrical 19 of 19
(no slew or capacitance pin at any corner); antenna, clocks (clock-pin slew
at tt 146.0 ps against 150), drc (3 of 3, 0 violations; density not
checked), lvs (11 of 11, the SRAMs as black boxes), routing (0 markers), rtl
and equiv (65 of 39,196 compare points on 20,000 random cycles, scan held
off), gatesim 24 of 24, IR drop 0.051% with ideal supplies on the met5
straps, power 127.87 mW at tt (67.55 mW in the SRAMs, an estimate; 22.76 mW
in the clock network), 72,246 cells, 796,506 um2, 4.07 m of wire. drc ended
last, at 4,082 s. The pending rows for slack and electrical had been taken
out before it started (5ee3f02).

Where it stands
---------------

Run 25's ECO layout passes the sign-off, and main's flow at ccbfd0e makes
it: its setup round is f1699db's, which does the same, and its final layout
is run 24's. The own clock report fails at ss on insertion (every clock,
after four attempts at the tree) and on skew within clk_core (0.666 ns,
raised by the ECO's useful skew, whose bound does not count the SRAM clock
pins). No run has yet gone from an empty build folder to the sign-off in one
``make signoff`` at the landing commit; on this machine that takes about 5
hours 30 minutes (about 2 hours 31 minutes to the final layout, 2 hours of
ECO, an hour of sign-off). ``make signoff`` then ran the own checks again after the sign-off, on the
same layout, and they gave the same results (scan shift, four-state and the
three self-tests pass; the clock report fails with the same figures); the
target ended with an error for the clock report, at 08:03.
