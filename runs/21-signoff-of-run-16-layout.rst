Run 21: the ECO, sign-off and views of run 16's layout
======================================================

Run 21 takes run 16's final layout (flow at 7e516d7, see its record) through
the ECO of 37d37c6, which sizes cells in place for setup and slew, goes on in
a new session after a stop on a pin without access, and checks antennas
without repairing them (see run 19's record for why). It ran in a copy of
run 16's build folder (the stages up to the final layout as run 16 made them,
hard-linked, the final stage copied), from a clean clone of 37d37c6, with::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record; make views THREADS=8

Make redid only the ECO and what follows, plus a new extraction of the final
stage at ss, since that rule goes by file dates and the clone's
``flow/finish.tcl`` was newer (the same SPEF, 37 s). Run 20 ran beside it at
8 threads until 11:15. ``make views THREADS=8`` was also started by hand
during the sign-off's drc check, to have the views within the session; the
wrapper's own ``make views`` then found them built.

ECO
---

The setup round (22 minutes)::

   Setup: clk_core -0.112 ns, TNS -0.571 ns, 14 endpoints; slew 77, capacitance 0
   Sizing pass 3: 12 resized cells in all fit in place, 2 take their old size back
   After sizing for setup: clk_core -0.047 ns, TNS -0.171 ns, 7 endpoints
   Sizing for slew: 20 cells resized
   After repair: clk_core -0.047 ns, 7 endpoints; slew 26, capacitance 0
   Legalization within 10 6 um
   ECO: 0 cells added, 95 nets rerouted
   Routing attempt 1 stopped on a pin of g_lane\[1\].u_check_lane.write_valid_reg without access (DRT-1231); its nets are rerouted too, in a new session
   Session 2 of the round goes on from: route
   ECO routing: 0 router DRC markers, 23 antenna violations

The hold round (10 minutes)::

   Hold: clk_core -0.094 ns, TNS -0.434 ns, 19 endpoints at ff_n40C_1v95
   After repair: clk_core +0.039 ns
   Legalization within 10 6 um failed (DPL-0036)
   Legalization within 40 22 um
   ECO: 140 cells added, 279 nets rerouted
   ECO routing: 0 router DRC markers, 23 antenna violations
   Scan chains: 12898 flops traced from scan_in to scan_out

The hold round's route needed no second session. The flow's reports on the
extracted ECO layout: setup at ss -0.068 ns (12 endpoints, TNS -0.409 ns),
at tt +2.577 and at ff +2.998 ns; hold +0.227 (ss), +0.047 (tt) and +0.039 ns
(ff), the same in shift mode; 26 slew pins at ss (25 inputs of antenna
diodes and ``far_write_data[20]_reg/D`` of lane 0's state memory, all on the
net of ``place24532``), none at tt; 72,480 cells, 796,541 um2.

Sign-off
--------

``signoff run signoff/gateway_engine.toml -j 8 --record`` through ``make
signoff`` (about 45 minutes, most of it in the drc check)::

   SIGNOFF OPEN gateway_engine (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 21
     - run 14 (printed output)
   * - slack
     - setup at ss -0.062 ns, 11 of 26,290 endpoints, TNS -0.362 ns, from
       ``g_lane[1].u_check_lane.c_beat[1]`` to ``u_lane_crc.term8[2]``; hold
       passes at every corner in both modes
     - -0.512 ns, 59 endpoints, TNS -13.02 ns
   * - electrical
     - 26 slew pins at ss in each mode, worst ``ANTENNA_8209/DIODE`` 1.033 ns;
       no capacitance pin
     - 950 slew pins, 1 capacitance pin
   * - clocks
     - clock slew at tt 186.44 ps at ``g_lane[0].u_check_lane.p_token[6]_reg/CLK``,
       8 of 12,899 pins over 150 ps
     - 186.28 ps, 33 pins
   * - antenna
     - 23 nets (for example ``_00355_`` on met3 at ``place25234/A``, ratio
       3,414.88 against 3,304.16)
     - 3 nets
   * - drc
     - passes (the SRAMs as black boxes; the check notes that density was not
       checked)
     - not finished
   * - power (workload, tt)
     - 127.9 mW (SRAMs 67.5 mW as estimated, clock network 22.8 mW)
     - 127.5 mW (run 13)

LVS, routing, IR (0.0485% on VDD, 0.051% on VSS), rtl, equiv, gatesim (24 of
24), crossings (8 of 8), bench (17 of 17), coverage (99.6% of lines and of
branches), mutants (29 of 30, control 18 of 20; survivors 18, 99 and 108 as
before), the outline goal and the rest pass. ``lock`` was not applicable in
this folder: signoff found no lock folder beside the clone to compare, which
the project's own folder and CI have. ``--record`` renewed
``runs/signoff.csv`` (15 figures).

Own checks
----------

``make signoff`` then ran the project's checks on the ECO layout: scan
shift passed (12,898 flops in chains of 1,611 to 1,613, each pattern out
intact), four-state passed on the synthesized and the ECO netlists, and the
clock report failed on insertion at ss only:

.. list-table::
   :header-rows: 1

   * - clock, ss
     - min / max (ns)
     - skew (ns)
   * - clk_core
     - 4.777 / 5.370
     - 0.593
   * - clk_half
     - 4.956 / 5.030
     - 0.073
   * - clk_qtr
     - 4.919 / 4.946
     - 0.027
   * - pclk
     - 5.087 / 5.132
     - 0.045
   * - scan_clk (shift)
     - 5.297 / 5.890
     - 0.593

tt (clk_core 2.624 to 2.956 ns) and ff pass, and so does every crossing pair
(within 0.324 ns at ss). The skew within clk_core at ss now passes (run 14:
0.742 ns). The self-tests of the three checks each failed on their damaged
input as they should. ``make signoff`` exits with an error because the clock
report failed.

Views
-----

``make views THREADS=8`` built 14 files in ``build/views`` from the ECO
layout, and all 8 read-backs passed (LEF and GDS, and the SPEF and Liberty
model at each corner). The timing model against the block with extracted
parasitics (``model_check.rpt``): the model is optimistic by 0.310 to 0.331 ns
at ss, 0.17 to 0.18 ns at tt and 0.11 to 0.12 ns
at ff, the SDC's derates, which ``write_timing_model`` leaves out; without
them the two agree within 2 ps. The integration notes carry these figures,
the pin table from this abstract (the ``scan_in`` and ``scan_out`` ranges on the
north edge differ from run 12's) and the clock table from ``clock/clock_latency.rpt``.
``make views-selftest THREADS=8``, run by hand afterwards, fed each read-back
a damaged view, and each failed on it as it should.

Clock slew at tt
----------------

Read afterwards on run 21's ECO layout with its tt extraction (OpenROAD at
4 threads, every ``CLK`` pin over 150 ps): the 8 register pins that the
sign-off counts are lane 0's ``p_token`` registers, the eight loads of
``clkbuf_3_6__f_g_lane[0].u_check_lane.config_clock``, a ``clkbuf_16``
already, at 0.18 to 0.19 ns. Sizing cannot help there; the leaf's wire is
the cause, and the leaf has to be split or its registers drawn together.
The other clock pins over 150 ps are the clock pins of three clock gates
(lane 0's ``u_step_gate`` at 0.21 ns, lane 1's ``u_config_gate`` at 0.21 and
lane 1's ``u_step_gate`` and ``u_read_gate`` at 0.31 ns), on builder leaves
that are ``clkbuf_16`` too; the sign-off's check does not count them.

Next
----

- A release run from an empty build folder still takes about six hours; the
  route stage's antenna round (about two hours in run 16) is most of the
  difference from a session.
- Antennas: a round of diodes after detailed routing that does not cost a
  pass of the router over the whole layout (in runs 19 and 20 it stalled).
- Clock slew: split the configuration-clock leaf of lane 0's ``p_token``
  registers.
- Slew: room for a larger driver of ``place24532``'s net, or a second driver.
- Clock insertion at ss: four attempts so far; the tree stays as it is.
