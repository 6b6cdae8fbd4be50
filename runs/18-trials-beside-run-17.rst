Run 18: trials beside run 17 (ECO sizing round, clock leaves, far-side drivers)
=================================================================================

Run 18 is a set of trials made while run 17, the release run, held 8 of the
machine's 15 cores. The trials ran at 2 to 4 threads on copies of run 16's
final database and of run 17's placement and tree databases, in build folders
of their own. None of them is a full run, and none has a sign-off.

Setup sizing on the routed layout
---------------------------------

Run 16's final layout read -0.112 ns of setup at ss on the extracted
parasitics (14 endpoints, TNS -0.571 ns), all on a lane's CRC term registers
(worst ``g_lane[1].u_check_lane.u_lane_crc.term8[2]_reg/D``). The ECO's setup
round that only sizes cells (``repair_timing -setup -skip_buffering
-skip_gate_cloning -skip_buffer_removal``, written in ``flow/eco.tcl`` and
switched off) was run on it at 4 threads:

.. list-table::
   :header-rows: 1

   * - attempt
     - repair
     - legalization
     - reroute
   * - 1, as written
     - 6 cells sized up, 9 pin swaps: -0.052 ns, 1 endpoint
     - 2 of 6 cells not within 10 um; all within 40 um (39 um at most)
     - 18 nets; ``global_route -end_incremental`` stopped at once on the
       layout's own congestion (GRT-0116)
   * - 2, with ``-setup_margin 0.05``, 10 passes and
       ``-allow_congestion``
     - 11 cells sized up, 15 pin swaps: -0.052 ns, 1 endpoint
     - 4 of 11 not within 10 um; all within 40 um (30 um at most)
     - 36 nets; stopped once on a pin without access (DRT-1231,
       ``g_lane[1].u_check_lane.write_valid_reg``, as in run 16's hold round),
       then 1,142 markers falling to 450 and staying there from the 8th
       iteration on, each iteration taking no CPU time; stopped by hand

The 450 markers were shorts (368), spacing breaks (80), one minimum hole and
one non-sufficient metal overlap, on met1 (243) to met4 (3), in three
clusters: the container parser at x 350 to 450 um and y 700 to 850 um, x 1,800
to 1,900 um at y 650 um, and x 1,450 um at y 950 um. The trial's database was
not kept, so which resized or moved cells stood there was not read. Sizing alone leaves -0.052 ns, and the reroute
does not converge, so the round stays off; the comment in ``flow/eco.tcl``
says so. This is the fourth attempt at setup repair on the routed layout
(runs 09, 09 and 12 before it).

Clock slew at tt
----------------

With tt extraction of run 16's final layout, 12 of 13,006 clock pins were
over the sign-off's 150 ps (see run 16's record). The same pins show on run
17's tree database after a global route, read at tt (13 pins, worst 301 ps):
the clock gates ``g_lane[1].u_payload_queue.u_read_gate``, both lanes'
``u_lane_crc.u_step_gate``, ``u_clock_reset.u_half_gate`` and
``g_lane[1].u_check_lane.u_config_gate``, and eight registers on one leaf of
lane 0's configuration clock.

.. list-table::
   :header-rows: 1

   * - trial on run 17's tree database
     - cells added
     - clock pins over 150 ps at tt (worst)
     - latest branch on placement estimates
   * - as built (run 17)
     -
     - 13 (301 ps)
     - 4.36 ns
   * - ``repair_clock_nets -max_wire_length 400`` after the tree
     - 76
     - 11 (922 ps)
     -
   * - sinks over 250 um from their driver on buffers of their own
     - 21
     - 7 (168 ps)
     - 4.61 ns
   * - the same at 150 um
     - 69
     - 1 (159 ps)
     - 4.61 ns

``repair_clock_nets`` made the worst pin worse and was dropped. The split of
far sinks (``split_far_loads`` in ``flow/balance.tcl``, before balancing) at
150 um went into the flow in cbb71b3. Its cost on placement estimates was a later
latest branch, 0.25 ns, since the new buffers stand in front of the latest
clock gates; at global route it cost far more (below), and it came out
again.

Far-side SRAM drivers
---------------------

Of run 16's 77 slew misses at ss, 18 were SRAM address inputs driven straight
by far-side registers (``sdfxtp_1``) that stood up to 190 um from their pins
(49 fF of wire, 1.14 ns against 1.0). Those nets are kept from repair, so
the scan stage now gives every far-side register more than 60 um from its
SRAM pin the ``sdfxtp_4`` drive (7693de1): 33 registers on run 17's
placement. The other 59 misses were 55 antenna diode inputs on nets with
many diodes (9 on one ``buf_2`` net, 21 on one ``buf_4`` scan net) and 4
cell pins, at 1.02 to 1.07 ns after extraction. 35 of the diodes are from
global route, where the repair after the diodes had held their nets under
its 20% margin on estimated wires; 20 came with the route stage's antenna
round after detailed routing, which no repair follows. That stays open.

Slew on global routes and after extraction
------------------------------------------

Run 17's layout equals run 16's through global route, so run 16's extracted
slews can be set beside run 17's global-route estimates pin by pin. For the
pins over the limit on run 16's extracted layout that existed at global
route, the estimates at the end of run 17's global-route stage were 0.76 to
0.79 ns on the diode nets
(1.02 to 1.07 ns extracted, a ratio of 1.30 to 1.35) and 0.81 to 0.99 ns on
the SRAM address pins (1.01 to 1.14 ns). The repair at global route aims
20% under the 1.0 ns limit, so nets just under 0.8 ns there pass it and
break the limit once extracted; a few diode nets (9 diodes on one ``buf_2``
net) also had diodes added by the route stage's antenna round, which no
repair follows.

A margin of 30% in both repairs at global route was tried from run 17's
global routes. At 20% the incremental route after repair went through; at
30% it stopped on congestion (GRT-0232), as with the clock split, and went
through with ``-allow_congestion``. With both: 1,806 slew misses found and
1,573 cells resized in the repair (run 17: 723 and 630), setup -0.331 ns
after repair (-0.284), 52 slew misses after the diodes (948), and -0.381 ns
(83 endpoints, TNS -13.3) with 3 slew and 0 capacitance misses at the end of
the stage (-0.318 ns, 80, 3 and 1). It costs 0.063 ns of setup at global
route for a gain that only extraction shows, so it is not in the flow; it
is the next step for the diode nets once setup has room.

The changes at global route
---------------------------

Both changes were carried from run 17's placement through the scan, tree and
global-route stages at 4 threads, by the stage scripts in a clone of their
commit, and once more with the flow of run 17 (fb1cb35) as the baseline. The
baseline at 4 threads gave every figure of run 17 at 8 threads, so the
differences below come from the changes.

.. list-table::
   :header-rows: 1

   * - at global route
     - run 17's flow
     - far-side drivers (7693de1)
     - far-side drivers and the clock split (cbb71b3)
   * - overflow
     - 281
     - 275
     - 364
   * - setup WNS at ss before repair (ns)
     - -2.571 (495 endpoints)
     - -3.210 (505)
     - -3.829 (564)
   * - after repair (ns)
     - -0.284 (66, TNS -6.61)
     - -0.544 (93, TNS -20.1)
     - -0.905 (103 in the repair's own count); then the incremental route
       after repair stopped on congestion (GRT-0232)
   * - after the repair after the diodes (ns)
     - -0.318 (80, TNS -7.29)
     - -0.382 (91, TNS -12.9)
     -
   * - slew / capacitance misses, end of the stage
     - 3 / 1
     - 1 / 0
     -
   * - latest branch after the balancing at global route
     - 5.45 ns
     - 5.39 ns
     -

The worst paths are the same family in all three (a lane's payload queue
``beat_data`` into its CRC term registers), with other start points; the
far-side registers are on none of them. The clock split broke the route
stage, so it came out again (cef73b5), and the cause of its setup loss was
not traced. The far-side drivers stay in: they remove the cause of 18 slew
misses that only extraction shows, and they cost 0.064 ns of setup at global
route after the last repair on paths that they do not touch, which reads as
the placement's response to 33 wider cells rather than a path they lengthen.
No routed run has them yet.
