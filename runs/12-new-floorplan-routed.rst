Run 12: revised RTL and floorplan, routed and signed off
========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, with every
stage redone from synthesis, since the RTL and the floorplan had changed. The
front end and tree ran at 0a1426f (RTL at 6c69de4, clock gap over the middle
of the sinks' extent); routing was restarted twice from the tree database, at
254d71f and 90c5a33, after the changes below. Fill, extraction, the reports and
the ECO then ran with ``make -j4 eco final THREADS=8`` (ECO at 8384288), and
the sign-off (``signoff run -j 8 --record``) and the project's own checks ran
side by side, by hand, rather than through the ``signoff`` target.

Tree
----

Setup at ss read -0.660 ns before repair and +0.001 ns after it (placement
estimates); hold at ff +0.003 ns, shift hold +0.003 ns. Branch latency before
balancing was 2.95 ns lowest, 4.03 ns median and 4.56 ns highest, and 245 of
271 branches were delayed to within 0.25 ns of the latest with 169 delay cells.
60,963 cells (752,208 um2 without taps, fill and decap) after the tree, of
47,758 synthesized.

Global route
------------

.. list-table::
   :header-rows: 1

   * - at global route
     - WNS (ns)
     - TNS (ns)
     - failing
     - slew / cap misses
   * - as routed
     - -2.951
     - -400.6
     - 501
     - 587 / 81
   * - after repair on global-route parasitics
     - -0.495
     - -23.6
     - 114
     - 41 / 11

265 tracks overflowed (run 09: 382), mostly single tracks in the row of
routing tiles along the south SRAM row's top edge, where the band-facing pins
are. The tree stage's placement estimates had read +0.001 ns: the worst path
started at a payload-queue register whose 400 um net to the CRC term logic was
routed down through the south gap, 750 um along the south strip and back up
(0.45 pF, 3.0 ns at the register's output), round the crowded band edge.

The first attempt at repair ran in the session that had routed, and
repair_design made no progress over 61,757 nets in ten minutes, so it was
stopped. Run in a session of its own, on the database read afresh, repair took
144 s: 154 cells resized and 241 buffers for slew and capacitance, then 685
resized and 109 buffers for setup.

A trial of routability-driven global placement on the same netlist (the same
flow otherwise, 4 threads) gave 220 overflowing tracks and -2.406 ns at global
route before repair, against 265 and -2.951 ns here. It is not in the flow.

Detailed route
--------------

The first detailed route (at 0a1426f) reached 0 markers after 14 iterations
in about 50 minutes (20,117 after the first optimization pass), with 1,198
antenna nets, and then stopped in antenna repair, which may not put a diode on
the far-side nets that are kept from buffering::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net g_lane\[0\].u_check_lane.u_state_memory.far_write_data\[29\]

Antenna repair now lifts that flag for its own run, and the routed database is
saved before it.

The second detailed route (at 90c5a33) reached 0 markers again, and its one
antenna round put in 4,072 diodes; the reroute after it went from 43,235
markers to 0, for 101 minutes in the stage. 182 nets stay over the antenna
ratio::

   Detailed route: 0 router DRC markers, 182 antenna violations
   65387 cells, 770806 um2 of standard cells without taps, fill and decap

Final layout
------------

Extracted, before any ECO:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - func, ss
     - -0.393 (80 endpoints)
     - -11.0
     - +0.130
   * - func, tt
     - +2.565
     - 0
     - +0.024
   * - func, ff
     - +2.957
     - 0
     - +0.010
   * - shift, ss
     - +11.413
     - 0
     - -0.251 (24 endpoints)
   * - shift, ff
     - +11.756
     - 0
     - -0.044 (20 endpoints)

Run 09's ECO layout read -1.992 ns at ss. The worst paths now run from a
lane's CRC state to its state write data in K
(``u_lane_crc.crc32_state[24]`` to ``state_write_data[28]``): with the data
term a stage ahead, the last CRC fold moved into K and lengthened that path.
The shift-mode hold misses lie between the APB bridge's request registers and
the APB registers' access registers, which the two trees clock in shift mode
with the skew between them. The tree stage repaired shift hold on placement
estimates (+0.003 ns), and the ECO has no shift-mode round. At ss the final
layout has 613 slew and 14 capacitance misses.

ECO
---

Neither round changed the layout, so the ECO database is the final one.

- The setup round sized 87 cells for setup and 86 for slew (repair_design added
  one buffer). Legalization within 10 um and within 40 um failed (DPL-0036),
  so it ran without a bound, and the reroute of 462 nets stopped at once in
  pin access: ``[ERROR DRT-1231] Pin u_apb_regs.g_profile\[7\].check_word\[21\]_reg/RESET_B does not have access point``.
  With run 09's rounds (sizing and buffering, then sizing alone, neither of
  whose reroutes converged) that is the third attempt at setup repair on the
  routed layout. The round now reports only.
- The hold round found no hold miss at ff. Started for the antennas, it moved 4
  and2_0 cells for npc spacing and stopped in pin access as well. With the nets
  of the two cells named by the error rerouted, the route ran 64 passes and
  ended with 110 shorts and 19 spacing markers. The round now runs only when
  hold fails, so the 4 npc pairs and the 182 antenna nets remain.

Cells
-----

``make cell-origins`` on the ECO database:

.. list-table::
   :header-rows: 1

   * - origin
     - cells
     - area (um2)
   * - synthesis (47,758 synthesized, 97 removed)
     - 47,653
     - 633,284
   * - placement buffers (timing-driven global placement)
     - 8,994
     - 56,603
   * - port buffers
     - 298
     - 2,250
   * - repair_design buffers
     - 1,070
     - 12,198
   * - repair_timing buffers
     - 129
     - 991
   * - tie cells and the scan lock-up latch
     - 72
     - 282
   * - clock tree, ports and trunks
     - 1,661
     - 41,565
   * - clock balance delays
     - 332
     - 2,374
   * - hold buffers
     - 1,106
     - 11,071
   * - antenna diodes
     - 4,072
     - 10,190
   * - total
     - 65,387
     - 770,806

Taps (49,192), decap (9,003) and fill are counted apart.

Sign-off
--------

``signoff run signoff/gateway_engine.toml -j 8 --record`` on the ECO database
(29 minutes, DRC 28 of them)::

   SIGNOFF FAIL gateway_engine (not signed off): 23 passed; failed: rtl, drc; open: antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - run 09
   * - rtl
     - fails only on the stale pending row (the check itself passes; 65 of
       39,196 compare points rest on 20,000 random cycles)
     - fails (old synthesis)
   * - drc
     - 4 npc.2 breaks
     - passes (the ECO moved those cells)
   * - slack
     - setup -0.394 ns at ss (80 endpoints); shift hold -0.254 ns at ss, -0.085
       at tt, -0.047 at ff
     - setup -1.992 ns (384 endpoints)
   * - clocks
     - clock slew at tt up to 423 ps, 3,231 of 12,899 pins over 150 ps
     - up to 2,021 ps, 2,956 of 12,101 pins
   * - electrical
     - 613 slew and 14 capacitance pins over at ss
     - 2,567 and 114
   * - antenna
     - 182 nets
     - 44 nets
   * - power (workload, tt)
     - 122.8 mW
     - 130.4 mW

LVS, routing, IR (0.051%), equivalence, gate-level simulation (24 of 24),
crossings (8 of 8), bench (17 of 17), coverage, mutants and the outline goal
(die area 5.889 mm2) pass. The worst slew pin is a state-memory ``din0``
(5.478 ns at ss): its far-side register also feeds the scan input of a queue
register in the band, and the net is kept from buffering, so it carries
282.5 fF.

The project's own checks on the ECO database: scan shift passes (12,898 flops
in chains of 1,612 and 1,613), four-state passes on the synthesized and ECO
netlists, and the clock report fails at ss only:

.. list-table::
   :header-rows: 1

   * - clock, ss
     - insertion (ns)
     - skew (ns)
   * - clk_core
     - 4.536 to 5.268
     - 0.732
   * - clk_half
     - 4.643 to 4.723
     - 0.080
   * - clk_qtr
     - 4.715 to 4.832
     - 0.116
   * - pclk
     - 4.301 to 4.347
     - 0.046
   * - scan_clk (shift)
     - 5.075 to 5.807
     - 0.732

At tt clk_core reads 2.486 to 2.914 ns (skew 0.427) and at ff 1.625 to 1.900 ns
(skew 0.275), both within the limits, and every crossing pair stays within
0.344 ns at every corner and mode (run 09: 1.174 ns). The self-tests of the
three own checks fail their damaged inputs, as they should.

``make views`` built every view from the ECO database and all eight read-backs
passed; the timing model is 0.30 to 0.33 ns optimistic at ss against the
derated block and within 2 ps of it without derates.

Next
----

- A tree of our own for the ungated registers, with fewer and wider levels,
  and leaf drivers sized to their loads (the balancing step's clkbuf_4 drivers
  carry up to 31 registers).
- The CRC-to-K path in the lane (0.39 ns at ss), met before routing.
- Shift-mode hold repaired after routing as well, at ss.
- The npc padding of and2_0 in the placement stages, so that no ECO has to
  move cells.
- Far-side registers chained among themselves in scan, so that no far-side
  net reaches into the band.
