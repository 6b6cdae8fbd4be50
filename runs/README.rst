Runs
====

One row per run that decided something. Timing is setup at ss_100C_1v60 with 5%
OCV and the specification's uncertainty, on clk_core in func mode, from
placement-estimated parasitics unless the stage says otherwise. Hold is at
ff_n40C_1v95. Area is the placed standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 10 10 8 14

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - 01
     - a470668
     - synthesis, depth 8 and 4
     -
     -
     -
     -
     -
     - 591,610 / 470,872 (synthesized)
   * - 02
     - 2a319c6, a470668
     - bench
     -
     -
     -
     -
     -
     -
   * - 03
     - a470668
     - mutants
     -
     -
     -
     -
     -
     -
   * - 04
     - 2a319c6 (depth 8)
     - detailed placement
     - -3.022
     - -259.8
     - +0.052
     - 0.0996 (global placement)
     - not routed
     -
   * - 05
     - 2d3bca9 with the lane of aef0da2 and earlier parser and record stages
     - detailed placement
     - -0.163
     - -2.25
     - +0.052 (ideal clocks)
     - 38 (global-route estimate)
     - not routed
     - 667,306
   * - 06
     - aef0da2
     - detailed placement
     - -0.068
     - -0.70
     - +0.049 (ideal clocks)
     - 3 (global route, met2)
     - not routed
     - 674,812
   * - 07
     - 8f6b068
     - detailed route (antenna rounds running)
     - -5.219 (global route)
     - -972.8 (global route)
     - +0.111 (after the tree, estimated)
     - 864 (global route)
     - 0 router markers after the first detailed route
     - 733,576
   * - 08
     - 1326f79 with clock ports and gates moved
     - detailed route (antenna rounds running)
     - -5.781 (global route)
     - -449.9 (global route)
     - +0.113 (after the tree, estimated)
     - 361 (global route)
     - 0 router markers after the first detailed route
     - 731,019

   * - 09
     - 44b8969 to 56927fc
     - sign-off of the ECO layout
     - -1.992 (extracted)
     - -330.5 (extracted)
     - +0.095 (extracted, sign-off)
     - 382 (global route)
     - passes; 44 antenna nets
     - 752,925
   * - 10
     - e15f015 with the new synthesis
     - clock tree (4 threads), rtl check
     - -0.428 (after the tree, estimated)
     - -13.85
     - +0.114 (after the tree, estimated)
     - not routed
     - not routed
     - 747,989
   * - 11
     - run 10's netlist at b1d124e to c796451; new RTL at b1d124e
     - placement and clock-tree trials (4 threads); the full run stopped in scan
     - -0.217 (placed, old RTL); -0.202 (placed, new RTL)
     -
     -
     - 74 (placement estimate)
     - not routed
     -
   * - 12
     - 0a1426f, routing at 90c5a33, ECO at 8384288
     - sign-off of the ECO layout (the final layout, unchanged by the ECO)
     - -0.394 (extracted)
     - -11.1 (extracted)
     - +0.010 func; -0.254 shift at ss (extracted, sign-off)
     - 265 (global route)
     - 4 npc.2 breaks; 182 antenna nets
     - 770,806
   * - 13
     - c4a7ae1 (release run from a clean clone; antenna and ECO hold rounds
       stopped, their input databases copied on by hand)
     - sign-off of the final layout, without antenna diodes
     - -0.639 (extracted)
     - -16.5 (extracted)
     - -0.034 func and shift at ff; shift at ss passes (extracted, sign-off)
     - 265 (global route)
     - DRC passes; 1,080 antenna nets (no diodes)
     - 766,239
   * - 14
     - 94bf847, ECO at 4bd28b6 (release run from a clean clone, three starts)
     - sign-off's drc check, when the machine was shut down; no recorded
       verdict
     - -0.512 (extracted, sign-off's output); -0.298 at global route
     - -13.0 (extracted)
     - passes at every corner in both modes (sign-off's output)
     - 276 (global route)
     - drc not finished; 3 antenna nets (sign-off's output)
     - 796,135 (9,932 diodes)
   * - 15
     - 7814781, flow of 4bd28b6 (release run from a clean clone, one start)
     - ECO hold round, in its antenna reroute; no sign-off
     - -0.511 (extracted, before the ECO); -0.298 at global route
     - -12.7 (extracted, before the ECO)
     - ECO hold round not finished (its repair: -0.071 to +0.015 at ff)
     - 276 (global route)
     - 0 router markers; 26 antenna nets (flow's check)
     - 794,698 (before the ECO)
   * - 16
     - 7e516d7 (beside run 15, from run 15's scan database)
     - final layout and the ECO's setup report, after the landing; the ECO's
       hold round when the session ended; no sign-off
     - -0.112 (extracted, before the ECO); -0.318 at global route
     - -0.571 (extracted, before the ECO)
     - ECO hold round not finished (its repair: -0.095 to +0.039 at ff)
     - 281 (global route)
     - 0 router markers; 23 antenna nets (flow's check)
     - 795,074 (before the ECO)
   * - 17
     - fb1cb35, flow of 723a448 (release run from a clean clone, one start)
     - detailed route, the reroute after the antenna round (when recorded)
     - -0.318 at global route, after the repair after the diodes
     - -7.29 at global route
     -
     - 281 (global route)
     - first detailed route 0 markers; 175 antenna nets
     - 793,365 (global route)
   * - 18
     - trials on run 16's final and run 17's placement and tree (7693de1,
       cbb71b3)
     - ECO sizing round; global route of two flow changes
     - -0.052 after the sizing round (estimate, not rerouted); -0.382 at
       global route with the far-side drivers
     - -12.9 at global route with the far-side drivers
     -
     - 275 with the far-side drivers, 364 with the clock split
     - sizing round's reroute stuck at 450 markers
     -
   * - 19
     - e30ae14, 3e8b2dd (ECO on run 16's final layout, in its build folder)
     - ECO setup round, in its antenna reroute (stopped)
     - -0.047 after the sizing round (extracted parasitics, before reroute)
     - -0.171 (same)
     -
     - 281 (run 16)
     - reroute after DRT-1231 in a new session 0 markers; antenna reroute
       stalled at 76
     - 795,074 (before the ECO)
   * - 20
     - d93e716 (ECO on run 16's final layout, in a copy of its build folder)
     - ECO hold round, in its antenna reroute (stopped)
     - -0.047 after the setup round's sizing (before reroute)
     - -0.171 (same)
     - +0.039 after the hold repair (before reroute)
     - 281 (run 16)
     - setup and hold reroutes 0 markers; antenna reroute at 164 after 40
       minutes
     -
   * - 21
     - 37d37c6 (ECO on run 16's final layout, in a copy of its build folder)
     - sign-off, own checks and views
     - -0.062 (sign-off, extracted)
     - -0.362 (sign-off)
     - passes at every corner in both modes (sign-off)
     - 281 (run 16)
     - DRC passes; 23 antenna nets (sign-off)
     - 796,541 (after the ECO)
   * - 22
     - d699852 to 62ac40d (route stage), ECO at 8fefd23 and 453d1f8 (run from
       an empty build folder, clone beside the project)
     - sign-off and own checks
     - -0.821 (sign-off, extracted); +0.015 in the ECO's estimate before its
       reroute
     - -6.839 (sign-off)
     - passes at every corner in both modes (sign-off)
     - 281 (global route, as run 16)
     - route stage 0 markers, 175 antenna nets; after the ECO 0 markers and
       antenna passes (sign-off)
     - 796,773 (after the ECO)
   * - 23
     - 62a8337 (final layout, from an empty build folder); ECO trials L, M
       and N on copies of run 22's build folder; ECO of d92be28 cut off
     - final layout (byte for byte as run 22's); ECO trials stopped in their
       reroute
     - -0.114 before the ECO; +0.009 in the ECO's estimate before its reroute
     - -0.523 before the ECO
     - not measured
     - 281 (global route, as run 22)
     - route stage 0 markers, 175 antenna nets; trial M stalled at 1 marker
     - not measured after the ECO
   * - 24
     - d92be28 (to the final layout, from an empty build folder); ECO at
       4d719b2 and 834a74d
     - ECO setup round's route (session 2); stopped in session 3, and the
       ECO of 834a74d in its route
     - +0.017 (ss, extracted, session 2's route with one net unrouted, flow
       report); -0.114 before the ECO
     - 0.000 (same probe)
     - -0.038 at ss on 1 endpoint (same probe, before the hold round)
     - 281 (global route, as run 22)
     - route stage 0 markers; ECO session 2 16 markers, all on one new net
       through an SRAM
     - 794,732 (same probe)
   * - 25
     - d92be28 (run 24's final layout); ECO setup round at f1699db, hold
       and slew rounds, sign-off and own checks at ccbfd0e (two stamps
       rewritten by hand, see the record); trial T on a copy
     - sign-off and own checks
     - +0.016 (sign-off); +0.016 (flow report, extracted)
     - 0.000 (flow report)
     - passes at every corner in both modes, worst +0.031 at ff (sign-off)
     - 281 (global route, as run 22)
     - 0 markers after each ECO round, 0 antenna nets (sign-off passes drc, routing and antenna)
     - 796,506 (after the ECO)
   * - 26
     - c251395, one ``make signoff`` from an empty build folder (hold and
       slew rounds read 1ff25ce's ECO script, see the record); trial U at
       1ff25ce on a copy of run 25's build folder
     - sign-off and own checks; trial U to its clock report
     - +0.016 (sign-off; layout byte for byte as run 25's); trial U +0.019
       (flow report)
     - 0.000 (flow report)
     - passes at every corner in both modes (sign-off); trial U +0.037 at ff
     - 281 (global route, as run 22)
     - 0 markers after each ECO round, 0 antenna nets (sign-off)
     - 796,506 (as run 25)
   * - 27
     - run 26's final layout (c251395, from an empty build folder); ECO at
       40c77ae, sign-off at 6e7cf18 (density rules added)
     - sign-off and own checks
     - +0.019 (sign-off and flow report)
     - 0.000 (flow report)
     - passes at every corner in both modes, worst +0.030 at ff (sign-off)
     - 281 (global route, as run 22)
     - 0 markers after each ECO round, 0 antenna nets; drc with the density rules passes (sign-off)
     - 796,395 (after the ECO)
   * - 28
     - c437f61 (response_error without reset in ``rtl/``), from an empty
       build folder, 12 threads; ba32f66 beside it to the global route
     - global route; its repair stopped (GRT-0232)
     - -1.205 after the repair at global route (ss, global-route
       parasitics); ba32f66: -0.284
     - -243.9 (same); ba32f66: -6.6
     -
     - 504; ba32f66: 281
     -
     - 766,204 at global route, before its repair
   * - 29
     - ba32f66 and 258deae (the frozen design), from an empty build folder;
       the response_error ECO's script at feaad60 on its final layout
     - final layout (md5 ef633844, as runs 22 to 27); timing ECO's setup
       round started; ECO trial with frozen, equiv and rtl
     -
     -
     -
     - 281 (global route)
     - final layout 0 markers, 175 antenna nets; ECO trial 0 markers
     - 793,365 (final layout); 793,360 (ECO trial)
   * - 30
     - 4a815ca (first start, stopped in the hold round); e28e301 and
       9033915, in run 29's build folder
     - timing ECO and the ECO of response_error; sign-off with the ECO's
       configuration (SIGNOFF PASS, 30 passed) and of the frozen design's layout (SIGNOFF PASS)
     - +0.019 (sign-off)
     - 0
     - +0.030 (sign-off)
     -
     - 0 markers, 0 antennas
     - 796,390 (ECO of response_error)

Records: ``01-queue-depth.rst``, ``02-burst-and-latency.rst``,
``03-mutants.rst``, ``04-first-placement.rst``, ``05-placed-timing.rst``, ``06-placement-at-freeze.rst``,
``07-first-full-pass.rst``, ``08-clock-ports-west.rst``, ``09-routed-signoff.rst``,
``10-rtl-matching.rst``, ``11-floorplan-and-tree-trials.rst``, ``12-new-floorplan-routed.rst``,
``13-tree-and-balancing.rst``, ``14-antennas-and-header-loop.rst``, ``15-release-run.rst``,
``16-repair-after-diodes.rst``, ``17-release-run.rst``, ``18-trials-beside-run-17.rst``,
``19-eco-on-run-16.rst``, ``21-signoff-of-run-16-layout.rst``,
``22-release-run-antennas-in-the-eco.rst``, ``23-eco-reroute-trials.rst``,
``24-release-run-earlier-guides.rst``, ``25-eco-slew-round.rst``,
``26-run-from-empty-and-skew-trial.rst``, ``27-eco-skew-budget.rst``,
``28-new-run-from-changed-rtl.rst``, ``29-frozen-layout-rebuilt-and-fix-trial.rst``,
``30-eco-of-response-error.rst``.
The layout picture, ``layout.png``, is run 30's layout (the ECO of
``response_error``), drawn by ``flow/picture.tcl`` (``build/fix/gateway_engine.png``,
part of ``make fix``).
