Run 12: revised RTL and floorplan, routed and signed off
========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from an
emptied build folder. The front end and tree ran at 0a1426f (RTL at 6c69de4,
clock gap over the middle of the sinks' extent); routing was restarted twice
from the tree database, at 254d71f and 90c5a33, after the changes below.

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
