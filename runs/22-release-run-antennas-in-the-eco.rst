Run 22: a run from an empty build folder, antennas repaired in the ECO
=====================================================================

Run 22 is the first run to reach sign-off whose every stage comes from one
build folder that started empty (runs 15 and 17 did so but ended with their
sessions before it), and the first with the route stage of 62ac40d,
which checks antennas after detailed routing and leaves their repair to the
ECO, and with the ECO of 71ee7cb to 453d1f8, which repairs antennas beside
their pins, moves far clock sinks, adds useful skew and repairs slew with
repeaters (see the plan's ECO section).

How it ran
----------

``make final THREADS=8`` in a clean clone of d699852 with its build folder
empty (``nice -n 10``), from 12:50. At 13:33, during the first global route,
it was stopped and started again in the same build folder at 62ac40d, whose
route stage has no antenna round: make kept synthesis, floorplan, power grid,
placement, scan and tree (their inputs are the same in both commits) and redid
everything from the global route on. The ECO and sign-off ran from a clean
clone of the later commits beside the project's folder (so that signoff found
its lock), with the same build folder::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

Synthesis, floorplan, power grid, placement, scan and tree databases came out
byte for byte as run 16's (same checksums), and so did the route stage's
detailed route: its database equals run 16's ``gateway_engine_unrepaired.odb``
(the database before run 16's antenna round). The flow is repeatable at 8
threads.

Stage times, alone on the machine for the most part (the ECO trials of this
session ran beside it at 3 to 4 threads): synthesis 73 s, placement 331 s,
scan 20 s, tree 287 s, global route with its repairs and diodes 1,084 s,
detailed route 5,700 s (the router's own count 87 minutes, 0 markers; run
16: 103 minutes beside run 15), final stage, extraction and reports about 6 minutes.
From an empty build folder to the final layout is thus about 2 hours 10
minutes. The route stage took 1 hour 53 minutes, against run 16's 3 hours
47 minutes (beside run 15 for most of it), about two hours of which were its
antenna round's reroute.

The route stage left 175 antenna nets (run 16's check before its round: 175),
0 router markers, 71,657 cells and 793,365 um2.

First ECO (71ee7cb and 8fefd23)
-------------------------------

The setup round (31 minutes)::

   Setup: clk_core -0.114 ns, TNS -0.523 ns, 12 endpoints; slew 46, capacitance 0; antennas 175 nets
   Clock sinks moved: p_token[6] (324 -> 115 um), routing_capture[4] (239 -> 88 um) of lane 0's
     configuration clock; lane 1's a_token[1], a_token[39], r_token[38], r_token[39] (217 to 233 um -> 9 to 50 um)
   Skew: lane 1's and lane 0's CRC step gates delayed by a clkbuf_2 (launch slack 1.144 and 1.721 ns);
     lane 1's k gate not delayed (launch slack 0.193 ns)
   Antenna repair: 381 diodes and 20 buffers for 175 nets
   Sizing passes 1 to 3: 8, 8 and 9 resized cells fit in place, 1, 1 and 0 take their old size back
   Leaf skew: clock_balance_header_loop_leaf_2 clkbuf_16 -> clkbuf_8 (its registers' worst -0.023 -> +0.025 ns)
   After sizing for setup: clk_core +0.015 ns
   Sizing for slew: 16 cells resized; repeaters for slew: 2; slew 0, capacitance 0
   ECO: 405 cells added, 289 nets rerouted
   Routing attempt 1 stopped on a pin of g_lane\[1\].u_check_lane.write_valid_reg without access (DRT-1231)
   Session 2: 0 markers; antenna pass 1: 14 nets (19 diodes, 6 buffers); pass 2: 2 nets (2 diodes, 1 buffer)
   ECO routing: 0 router DRC markers, 0 antenna violations

The hold round (about 7 minutes)::

   Hold: clk_core -0.102 ns, TNS -1.792 ns, 36 endpoints at ff_n40C_1v95
   repair_timing -hold: 200 endpoints within the 0.05 ns margin; RSZ-0064; after repair +0.043 ns
   Delay cells before hold endpoints that repair_timing left: 0
   ECO: 190 cells added, 377 nets rerouted
   Antenna pass 1: 1 net (1 diode, 1 buffer)
   ECO routing: 0 router DRC markers, 0 antenna violations
   Scan chains: 12898 flops traced from scan_in to scan_out

So antennas went from 175 nets to 0 with only the touched nets rerouted.
But the flow's reports on the extracted ECO layout read setup at ss
**-0.820 ns** (23 endpoints, TNS -6.80 ns) and **198 slew pins** at ss (46 at
tt), against +0.015 ns and 0 pins in the round's own estimate before its
reroute. Hold passed (+0.043 ns at ff, +0.040 ns at tt in shift mode).

Cause: the worst paths all start at lane 1's ``beat_data[14]``, whose net
(12 gates, one ECO diode) extracted at 262 fF after the reroute against 93 fF
before it. Its pins lie within 235 x 60 um, but its new global-route guides
spread over 300 um of height (135 guides against 44): the incremental global
route, which ended with congestion (GRT-0115), took the rerouted nets round the
crowded band. The slew misses are on such nets, most of them with ECO
diodes. The ECO's first trial on run 16's layout (run 21) rerouted fewer nets
and did not show it.

Fix (453d1f8): the incremental global route runs with
``-congestion_iterations 0``, so that no rerouted net is ripped up and sent
round the congestion; the nets keep their direct routes and the detailed
router resolves the overflow locally, as it did for the same nets in the
route stage.

Second ECO (453d1f8)
--------------------

``make signoff`` redid both rounds with 453d1f8 (the setup round in 36
minutes, the hold round in about 8). Every figure above came out the same:
the same guides for ``beat_data[14]`` (y 828 to 1,132 um for pins within
994 to 1,054 um; its wire runs 837 to 1,127 um), setup at ss -0.820 ns on 23
endpoints, 198 slew pins at ss in the flow's report. So the detour is not
made by the global router's overflow iterations but by its first routes
round the congestion, or by how the incremental route counts the layout's
existing wires; that is open.

A trial beside the sign-off (a copy of the flow at 453d1f8 with
``-infinite_cap`` on the incremental global route, 4 threads, stopped in its
reroute) gave ``beat_data[14]`` the very same 135 guides, running down to y
828 um in 7 um tiles on met1 to met4. So the route does not follow from the
capacity the router sees either; what it avoids between the pins is still to
be found (the route stage's guides for the same net stayed within 994 to
1,056 um).

Comparing the extracted ss parasitics of the final stage and of the ECO
layout, about 30 nets grew by more than half and by more than 20 fF, the
worst four times (``net24202`` 55 to 218 fF, ``net23061`` 77 to 249 fF,
lane 1's ``beat_data[59]`` 74 to 239 fF and ``beat_data[14]`` 93 to 262 fF).

Sign-off
--------

``signoff run signoff/gateway_engine.toml -j 8 --record`` through ``make
signoff``, in the clone beside the project's folder::

   SIGNOFF FAIL gateway_engine (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 22
     - run 21 (release 1.0)
   * - slack
     - setup at ss -0.821 ns, 23 of 26,290 endpoints, TNS -6.839 ns, from
       lane 1's ``beat_data[14]_reg/Q`` to ``u_lane_crc.term32[6]_reg/D``;
       hold passes at every corner in both modes
     - -0.062 ns, 11 endpoints, TNS -0.362 ns
   * - electrical
     - 190 slew pins at ss (worst 2.2 ns), 46 at tt (worst 1.277 ns at lane
       1's routing memory ``din0[27]``), 8 capacitance pins at ss (worst
       ``beat_data[14]_reg/Q`` 281.8 fF against 194.1), in both modes
     - 26 slew pins at ss, no capacitance pin
   * - clocks
     - passes; its one failed item is the pending row, which had nothing
       left to fail under it
     - clock slew at tt 186.44 ps on 8 pins
   * - antenna
     - passes; its one failed item is the pending row, as for clocks
     - 23 nets
   * - lvs, routing, rtl, gatesim, IR, power, mutants, coverage
     - pass
     - pass

drc passed (the SRAMs as black boxes; density not checked), and lock passed
this time (the clone stood beside the project's folder). The verdict is FAIL,
not OPEN, only because the committed pending list still held rows for
antenna and clocks, under which nothing failed any more. With those rows
removed (7999938), ``signoff run signoff/gateway_engine.toml --only
antenna,clocks -j 8 --out build/signoff-run22-pending`` on the same layout
printed::

   PASS  antenna      1 of 1 items passed, 98 s
   PASS  clocks       19 of 19 items passed, 321 s
   SIGNOFF PARTIAL gateway_engine (not signed off): 2 passed; not run: lock, design, bench, ... (the rest)

``runs/signoff.csv`` was renewed by this run's ``--record`` (setup -0.821242
ns, hold 0.035472 ns, 796,773 um2, 127.943 mW, 4.089 m of wire).

Own checks (``make signoff``, same layout)
------------------------------------------

- Scan shift passes: 12,898 flops in chains of 1,613, 1,613, 1,612, 1,612,
  1,612, 1,613, 1,611 and 1,612, traced on the ECO netlist; its self-test
  failed as it should.
- Four-state passes on the synthesized and the ECO netlist; its self-test
  failed as it should.
- The clock report fails at ss: insertion up to 5.441 ns (clk_core; run 21:
  5.370), 5.030 (clk_half), 4.951 (clk_qtr), 5.118 (pclk) and 5.970 ns
  (scan_clk), and skew within clk_core **0.672 ns** against 0.6 (run 21:
  0.593), from lane 0's state memory ``clk0`` (4.769 ns) to lane 0's CRC
  ``carry[91]`` register (5.441 ns). The latest sinks are the registers
  behind the CRC step gates, which the ECO's useful skew delayed: it looks at
  setup slack only, not at the skew limit, which is a specification target.
  At tt and ff every clock passes (clk_core skew 0.404 and 0.268 ns), and
  every crossing pair is within 0.329 ns at every corner.

``make views`` was not run on this layout. A ``make views THREADS=4``
started by mistake during the sign-off found the stamps' thread count
changed and began synthesis again; it was stopped within a minute, before
any database changed. It had rewritten the synthesis stamp and log: the
stamp's thread line and date were put back, and ``build/synth/synth.log`` of
this build folder is that of the stopped synthesis.

What the congestion report says
-------------------------------

OpenROAD wrote the ECO's incremental congestion report not to
``eco/congestion.rpt`` but to a file named by a control character in the
working folder. In it (39 entries, from the hold round), ``beat_data[14]``
meets tiles of capacity 0 and usage 1 right between its pins (for example
1,959.6 to 1,973.4 um x 1,000.5 to 1,007.4 um, horizontal). So the
incremental router sees no free track on the nets' direct paths, most likely
because the layout's routed wires fill those tiles, and goes round; the
detailed router had found room there in the route stage. That points the
next attempt at giving the ECO's reroute guides that keep each net's route
stage path, or more capacity on the low layers in the incremental route, and
at checking each rerouted net's length against its length before the ECO.

Decisions
---------

- Keep the route stage without its antenna round: it saves about two hours,
  the ECO brings antennas to 0 and sign-off's antenna check passes.
- Keep the far-sink moves: sign-off's clocks check passes (run 21: 8 pins
  over 150 ps at tt).
- The useful skew after the CRC step gates breaks the clock report's skew
  limit and has to respect it (or go).
- The ECO's reroute detour is the first thing to fix; until then main's flow
  gives a worse layout than release 1.0 on setup and slew.
