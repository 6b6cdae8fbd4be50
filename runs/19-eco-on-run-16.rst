Run 19: a new ECO on run 16's layout
====================================

Run 19 takes run 16's final layout (flow at 7e516d7, see its record) into a
reworked ECO. It ran in run 16's own build folder, a clean clone whose stages
up to the final layout were made by run 16 at 8 threads, with::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record; make views THREADS=8

first at 7e516d7 as it stood, then at e30ae14 and at 3e8b2dd. Main's flow up
to the final stage equals 7e516d7's again since e30ae14 (below), so make
redid only the ECO. The trials named here ran beside it at 4 to 6 threads,
in build folders of their own. Run 19 was stopped in its setup round's
antenna reroute, and runs 20 and 21 went on from the same layout.

Why the ECO's reroutes stalled
------------------------------

At the start of the session run 16's build was resumed as it stood (ECO at
7e516d7, setup round reporting only). Its hold round put in 139 cells
(-0.095 to +0.039 ns at ff), legalized them within 40 um and unrouted 277
nets. The first detailed route stopped on a pin without access
(``g_lane[1].u_check_lane.write_valid_reg/RESET_B``, DRT-1231) while its
first pass stood at 278 markers; the ECO then unrouted that cell's nets and
routed again in the same session, which fell from 780 markers to 278 by the
sixth iteration and stayed there, each later iteration taking no CPU time.
That run was stopped in its antenna round.

A trial of the setup round (below) on a copy of the same layout did the same:
the first route stopped on the same pin at 382 markers, and the second, in
the same session, stayed at 382 from its seventh iteration to its 64th. The
markers were shorts and spacing breaks between nets, in clusters away from
the changed cells. Run 18's sizing trial, whose reroute stayed at 450
markers, had also stopped once on that pin first.

The database as it stood after the stop (the cell's nets unrouted, the
guides in place) was then routed in a new session at 6 threads: 621 markers
after the first pass, then 80, 68, 22, 21, 21 and 0, in about six minutes. So
the second route inherits the stopped one's state inside the session. Since
e30ae14 the ECO writes the database after such a stop and goes on in a new
session of its script, which picks the round up where it stood
(``ECO_RESUME``).

Setup round: sizing in place
----------------------------

The setup round had reported only, after four attempts at repair on the
routed layout. It now sizes cells without pin swaps, buffering or cloning
(``repair_timing -setup -skip_buffering -skip_gate_cloning
-skip_buffer_removal -skip_pin_swap``), and a resized cell keeps its new
size only where it fits in its row within 8 sites of its place with no other
cell moving; the others take their old size back and are kept from the next
of three passes. Pin swaps are off because the unrouting looks at masters and
places, so a swapped pin would keep its old wires.

On run 16's layout (trial and run 19 alike)::

   Setup: clk_core -0.112 ns, TNS -0.571 ns, 14 endpoints
   Sizing pass 1: 8 resized cells in all fit in place, 4 take their old size back
   Sizing pass 2: 10 resized cells in all fit in place, 9 take their old size back
   Sizing pass 3: 12 resized cells in all fit in place, 2 take their old size back
   After repair: clk_core -0.047 ns, TNS -0.171 ns, 7 endpoints

Legalization moved no cell, and 37 nets were unrouted.

Setup round: slew
-----------------

The 77 slew pins of run 16's extracted layout hang on 21 drivers: 17
far-side registers (``sdfxtp_1``) on SRAM address pins, ``place20489``
(``buf_2``, 11 diode pins), ``far_scan_buffer_1227975`` (``buf_4``, 22),
``place24532`` (``buf_6``, 26) and ``place26338`` (``buf_4``, one SRAM
``addr1`` pin). With every driver at its family's largest size the count
went to 0 on the extracted parasitics and setup did not move; at that size 6
of them did not fit. Each driver now takes the smallest larger size that
brings its own pins under the limit and fits in its row within 20 sites
(trials at 8, 20 and 40 sites: 19, 20 and 20 drivers fitted). ``place24532``
has no gap of 14 sites (``buf_8``) within 40 sites of its place, between a
tap and two flops, and keeps its size with its 26 pins.

Run 19 at 3e8b2dd (both sizing rounds above) unrouted 95 nets; its first
route stopped on the same pin, and the new session went from 1,188 markers
to 0 in seven iterations. The
antenna check then found 23 nets; the round put in 85 diodes, and the reroute
over the whole layout went from 2,364 markers to 734, 438, 227, 181, 140, 82
and 76, then stayed at 76 for two more iterations of about 15 minutes each,
at about 7 cores. It was stopped there, about an hour after the round began,
since the hold round would need the same again. The trial on the copy
(6 threads) showed the same counts up to 76.

Next
----

- The ECO repairs antennas in its hold round only (d93e716): run 20.
- The ECO reports antennas and repairs none (37d37c6, on a branch): run 21,
  beside run 20, in case the hold round's antenna reroute stalls as well.

Run 20 (d93e716, repair of antennas in the hold round only) ran beside run 21
in a copy of run 16's build folder (stages up to the final layout as run 16
made them). Its setup round took 22 minutes: 0 router markers, 23 antenna
nets left, setup -0.047 ns and 26 slew pins before the reroute, as in run 19.
Its hold round put in 140 cells (-0.094 to +0.039 ns at ff), legalized
within 40 um, and routed the 279 nets to 0 markers without a stop on a pin.
The antenna round then found 23 nets, put in 84 diodes (its legalization
reported 30 cells moved, up to 500 sites allowed), and the reroute over the whole
layout went from 2,410 markers to 831, 520, 329, 253, 215, 203, 188, 164 and
164 in about 40 minutes. It was stopped there, once run 21 had its ECO
layout, since at run 19's pace it would not have reached its sign-off and
views within the session.
