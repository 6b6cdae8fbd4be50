Run 16: repair after the antenna diodes, header loop on smaller leaves
======================================================================

Run 16 takes the two changes of 7e516d7, which the trials beside run 15 asked
for, through detailed routing: a step of its own after the antenna diodes at
global route that repairs slew and capacitance on the global routes (the
diodes had put 734 pins over the limit and cost 0.21 ns of setup, which no
step looked at), and the header loop's 51 registers on four leaf buffers of up
to 13 in place of two of up to 26 (33 of them broke the 150 ps clock-pin slew
at tt in run 14's sign-off).

It ran ``make signoff THREADS=8`` in a clone of 7e516d7, beside run 15. Its
build folder started with run 15's synthesis, floorplan, power grid,
placement and scan databases and their stamps, copied before run 15 reached
the tree; no input of those stages differs between the two commits, and make
redid everything from the tree on. For about three hours the two runs shared
the machine's 15 cores at 8 threads each.

Tree and global route
---------------------

The tree step put the header loop behind one driver and four leaf buffers.
Everything else in the tree came out as in run 15 (latest branch 4.36 ns, 266
of 279 branches delayed with 498 delay cells).

.. list-table::
   :header-rows: 1

   * - at global route
     - run 15
     - run 16
   * - overflow
     - 276
     - 281
   * - setup WNS at ss after repair (ns)
     - -0.298 (80 endpoints, TNS -5.98)
     - -0.284 (66, TNS -6.61)
   * - antenna nets, before and after the diodes
     - 1,151 and 15
     - 1,135 and 16
   * - setup WNS at ss after the diodes (ns)
     - not read by the flow (-0.511 in a trial)
     - -0.318 (86, TNS -8.47)
   * - slew / capacitance misses after the diodes
     - not read by the flow (734 / 5 in a trial)
     - 948 / 6
   * - after the new repair step
     - 
     - -0.318 ns (80, TNS -7.29); 3 / 1 misses; 74 cells added; 22
       antenna nets

The new step took 71 s.

Detailed route
--------------

The first detailed route started from 69,983 markers (run 15: 66,574) and
reached 0 after 29 iterations in 103 minutes. The antenna check found 175
nets (run 15: 166), and the route stage's round put in 683 diodes. The
reroute over the whole layout that followed (the flow of 7e516d7, before
723a448) started from 22,324 markers and was at 28 after 19 iterations
when the work was landed. From about 23:10 the run went on at
the lowest priority, and for ten minutes it was stopped, so that run 15
kept its cores.

After the landing
-----------------

The run went on after the work was landed, until the session ended, and its
build folder was still on the machine in the next session, which read it.
Its reroute after the antenna round reached 0 markers; the route stage took
13,644 s in all (3 hours 47 minutes, beside run 15 for most of it). The
flow's antenna check then found 23 nets. The final stage (67 s) and the
slow-corner extraction (46 s) followed, and the ECO's setup round, which
reports only, read the extracted layout at ss_100C_1v60 with the flow's SDC:

.. list-table::
   :header-rows: 1

   * - extracted, ss, before the ECO
     - run 15
     - run 16
   * - setup WNS, clk_core (ns)
     - -0.511 (TNS -12.7)
     - -0.112 (14 endpoints, TNS -0.571)
   * - slew / capacitance misses
     - 961 / 1
     - 77 / 0

So the repair after the diodes holds after extraction: the slew misses fell
from 961 to 77 and setup from -0.511 to -0.112 ns. The ECO's hold round
repaired 19 endpoints at ff (-0.095 to +0.039 ns, 139 cells, 277 nets to
reroute); its reroute stopped once on a pin without access (DRT-1231, on
``g_lane[1].u_check_lane.write_valid_reg``) and was routing again when the
session ended. Run 16 has no sign-off.

What run 16's final layout shows (read in run 18):

- The 77 slew misses at ss are of two kinds. SRAM address inputs driven
  straight by the far-side write-address registers (``sdfxtp_1``), such as
  a state memory's ``addr0[7]`` at 1.14 ns against 1.0; and nets on which the
  antenna repairs put many diodes (9 on one ``buf_2`` net, 21 on one
  ``buf_4`` scan net), at 1.02 to 1.07 ns. Of the 55 diode inputs, 35 are
  diodes from global route and 20 came with the route stage's antenna round
  after detailed routing, which no repair follows.
- At tt, with tt extraction, 12 of 13,006 clock pins are over 150 ps, none of
  them in the header loop (whose leaves of up to 13 hold): the clock gates'
  ``CLK`` on builder leaves whose nets reach the balancing's delay cells and
  diodes hundreds of microns away (310 ps on ``clknet_leaf_15_core_clock``,
  283 fF of wire, and 216 and 209 ps on two others), and one leaf of the
  lane 0 configuration clock whose registers spread over about 330 x 260 um
  (up to 186 ps).
