Run 11: floorplan and clock-tree trials
=======================================

The revised floorplan was tried on the run 10 netlist (the old RTL, 4 threads)
through placement and the clock tree, while the new RTL was checked in the
bench. Each trial reran the flow from the floorplan or from the scan database
in a build folder of its own. Then ``make signoff`` was started on the new RTL
at b1d124e; it stopped at scan stitching (below).

Floorplan
---------

The first trial had the clock gap over the clock sinks' centroid (x 1,040 to
1,160 um, the centroid of run 09's placement being at x 1,097 um). The global
placer stopped on the small placement regions at once::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

So the clock muxes and the far-side registers are placed and fixed by the
floorplan script, and their regions are made after global placement. The
placed trial read -0.217 ns (the old RTL's CRC path) and 74 overflowing tracks
in the placement stage's global-route estimate.

Clock tree
----------

Branch latency is the mean clock arrival at each branch's sinks (behind a gate,
or on one leaf of the main tree), at ss from placement estimates, before the
balancing delays.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - lowest (ns)
     - median (ns)
     - highest (ns)
   * - A1
     - gap over the centroid, the tree script of run 09
     - 3.22
     - 4.05
     - 5.27
   * - A2
     - divider gates beside their registers, clock muxes as mux2_8, buffers
       every 250 um on tree wires, level balancing
     - 3.28
     - 4.27
     - 5.26
   * - A3
     - sink clusters of 30 within 100 um, no root buffer after the mux
     - 3.17
     - 4.23
     - 5.15
   * - B
     - gap after the state memory, over the middle of the sinks' extent
       (x 1,580 to 1,700 um)
     - 2.63
     - 3.75
     - 4.44
   * - C
     - as B with the configuration memory flush with the west edge (gap at
       x 1,436 to 1,556 um)
     - 2.73
     - 3.68
     - 4.52

In A1 the divider gates stood in the root region at the gap's mouth, and the
clk_half gate drove its own tree 2 mm away to the east: its sinks came at
7.1 ns, with 1.49 ns of slew at the gate's output. The walk up the latest
branch of A3 shows where the rest goes::

   clk_core_input_buffer      clkbuf_16  (1106 1709)  arrival 0.352
   u_core_mux.u_cell          mux2_8     (1081 1176)  0.812
   core_clock_trunk_1         clkbuf_16  (1221 1038)  1.197
   clkbuf_0_core_clock        clkbuf_16  (1642  986)  1.575
   clkbuf_1_1_0_core_clock    clkbuf_16  (1617  766)  1.907
   clkbuf_2_3_0_core_clock    clkbuf_16  (1642  545)  2.208
   clkbuf_2_3_1_core_clock    clkbuf_16  (1774  687)  2.930  slew 0.684, 7 loads
   clkbuf_leaf_20_core_clock  clkbuf_16  (2256 1179)  3.513
   u_step_gate.u_cell         sdlclkp_4  (2009 1095)  3.859
   ...                                                4.811

The tree builder puts its first buffer at the middle of its sinks' extent,
(1642, 986), whatever the root's place, so a root over the centroid pays a
trunk of 540 um and a zigzag to reach it. Moving the gap there (B and C) took
0.6 to 0.7 ns off the latest branch. The floorplan keeps C, whose
configuration memory leaves no short rows at the west edge.

Insertion is still over the 3.5 ns limit before routing: 0.8 ns to the mux
output, about 2 ns in the builder's five to eight levels to a leaf, and 0.4 to
0.5 ns in a clock gate.

First start of the full run
---------------------------

``make signoff THREADS=8`` at b1d124e placed the new RTL (all 1,932 floorplan
checks passed; placement WNS -0.202 ns on a container parser path) and then
stopped in scan stitching::

   [ERROR ODB-0372] Attempt to disconnect iterm g_lane\[0\].u_check_lane.u_state_memory.far_write_n_reg/SCD of dont_touch net ...

The far-side nets are kept from buffering, which also barred the stitcher. Scan
now lifts the flag while it stitches. Run 12 started from there with the gap
of trial C.
