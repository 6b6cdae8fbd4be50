Gateway engine plan
===================

The gateway engine is the E2E check and forwarding block of the central-gateway
chip. It serves 16 CAN-XL and 4 FlexRay channels. Container frames arrive from the
bus-controller cluster on a 128-bit stream, a parser splits them into PDUs of up
to 64 bytes, and each PDU is steered by its key to one of two check lanes. A lane
looks up the PDU's configuration, state and routing words, checks its CRC, length
and alive counter, writes the new state back and gives a verdict. Passed PDUs, or
one field of each, are packed as records into a double-buffered assembly memory
and sent to the Ethernet switch port. Failed verdicts and timeouts go to the
safety island as 16-bit events.

The block is one flat level, ``gateway_engine``, in sky130hd with eight SRAM
macros, on an 83.3 MHz core clock. The ports, registers and every rule that can
be seen from outside are specified in the interface specification (Gateway engine
interface). This page explains how the block is built and why its sizes and
margins are what they are.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - unit
     - clock
     - function
   * - ``ingress_port``
     - clk_core
     - two-entry skid buffer; every input is registered first and
       ``ingress_ready`` comes from a register
   * - ``container_parser``
     - clk_core
     - splits the word stream into PDUs, aligns each payload to byte 0, flags
       malformed containers, discards the partial container after reset
   * - ``lane_steer``
     - clk_core
     - maps the handle to a lane and index, writes the PDU into its lane's queue
   * - ``payload_queue`` (x2)
     - clk_core
     - ``QUEUE_DEPTH`` entries per lane of four 128-bit beats, flip-flops behind
       one clock gate per beat; an entry is freed when its last beat is read
   * - ``check_lane`` (x2)
     - clk_core
     - head arbiter, three 512x32 SRAMs, CRC, checks, state write-back, verdict,
       record space
   * - ``supervisor``
     - clk_core
     - time base and timeout sweep offers
   * - ``repacker``
     - clk_core
     - appends records from both lanes to the filling assembly buffer, closes it
   * - ``assembly_buffer``
     - clk_core, clk_half
     - two 256x32 SRAMs, written on clk_core and read on clk_half, with ownership
       flags
   * - ``eth_port``
     - clk_half
     - sends a closed buffer as one frame on the 32-bit port
   * - ``event_queue``, ``event_port``
     - clk_core, clk_qtr
     - 16-entry event FIFO with credits, output stage on clk_qtr
   * - ``apb_bridge``, ``apb_regs``
     - pclk, clk_core
     - APB slave and the four-phase handshake into the core, where every register
       lives
   * - ``clock_reset``
     - all
     - scan clock muxes, divider enables and clock gates, div_sync phasing, reset
       synchronizers

Every macro and special cell sits behind a wrapper: ``sram_512x32``,
``sram_512x32_single``, ``sram_256x32``, ``clock_gate``
(sky130_fd_sc_hd__sdlclkp), ``clock_mux``,
``sync_cell`` and ``reset_sync``.

Check lane
----------

Every access to a lane's memories enters at the head arbiter as a token: a PDU,
a timeout sweep, an APB memory access, or one of the 512 clear tokens after reset.
Tokens pass one pipeline in order, so each memory has one writer and each entry
one order of changes.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - A
     - arbitrate; address, and for APB and clear tokens the write, on port 0
       of the configuration and routing SRAMs
   * - R
     - configuration and routing words arrive late in the cycle and are
       captured
   * - P
     - the profile's fields and the CRC field's first lane are chosen from the
       table and registered; the first beat is read from the payload queue
   * - C0..Cn
     - CRC data term over data ID and payload, one 128-bit beat per cycle, with
       the CRC field taken as zero; the running CRC folds in the previous beat's
       term
   * - S
     - two cycles before K, whatever the PDU's length: state read address on
       port 1 of the state SRAM
   * - K
     - last CRC fold and compare, tag, length and alive-step checks, new state,
       verdict, state bypass
   * - W
     - state write into the far-side registers of port 0, which write the SRAM
       one cycle later; event and record committed

The parser starts a PDU only once all its bytes have arrived and then sends its
beats on consecutive cycles. The queue offers the PDU to the lane from the cycle
its first beat is written, and every later beat is stored at least one edge
before the lane reads it, so a cluster that pauses inside a PDU never blocks the
pipeline. The lane stalls
only at A. Event-queue credits and the lane's own record space are reserved
there for every token, so nothing stalls between S and W.

The state memory is read on port 1, which faces the band, and written on port 0
on the macro's far side through one register stage placed beside its pins
(``far_*`` in ``u_state_memory``). Those registers drive the pins directly and
have no reset. A write therefore reaches the SRAM one cycle after it leaves W,
and the state word that K reads can lack four writes: the one in W now, the one
in the far-side registers, and the two before it (one of them on the same edge
as the read, which returns an undefined word for that address). The lane keeps
copies of the last three writes in registers beside the pipeline and, in K,
compares the token's index with all four. The newest match replaces the SRAM
word before the alive-step subtract and compare. For example, with handles H, X,
Y, Z, H on consecutive cycles in one lane, the second H takes the first H's new
state from the oldest copy. The index compares are made a cycle ahead and
registered, and the word in W enters the select last, so the loop from W back
to W (select, subtract, compare, new state) closes in one core cycle. A handle
can repeat back to back, so this is the lane's one single-cycle loop.

Configuration and routing words change only through APB tokens written at A, so
a later token's read at A already sees them and they need no bypass.

We chose the far-side stage over a floorplan in which both edges of the state
memories face logic. That floorplan would put two 683 x 417 um macros inside the
band, while with the stage the SRAM rows stay walls and the cost is one more
write in the bypass.

The lane pipeline model (``make model``) follows the state memory cycle by
cycle with the far-side stage. It passes with the four-write bypass and fails
with three, two or one. It leaves out stage P, which touches no memory and
delays every token alike, and the routing memory, which is used exactly like the
configuration memory. Both were left out to keep the run within five minutes.

The three CRCs are computed side by side and the profile selects one. The CRC
field's place is known only from the profile, so CRC beats start after P, and
the field mask is formed from P's registers. Each beat's data term (the masked
block through the CRC matrices) is registered in its C cycle, and the running
CRC folds it in one cycle later. The CRC loop is then a 32-bit fold, and the
profile mux, mask and 128-bit trees sit in stages of their own. The last fold is
compared with the received CRC in K.

Verdict latency
~~~~~~~~~~~~~~~

The bound is 16 core cycles from the edge that takes a PDU's last ingress word
to a valid event at the event port. Counted in clk_core edges after that one:

.. list-table::
   :header-rows: 1

   * - step
     - edges
   * - ingress register and parser (first beat out)
     - 2
   * - lane_steer and arbitration (queue write and stage A)
     - 1
   * - SRAM read (A), capture (R) and profile (P)
     - 3
   * - CRC, one per beat
     - 1 to 4
   * - K (event register loaded)
     - 1
   * - event queue (shown at once when empty) to the clk_qtr edge
     - 1 to 4

That is 7 + beats + up to 4: 12 for a one-beat PDU with the worst clk_qtr phase
and 15 for a four-beat one, which is what the bench's latency run measures. The
margin is one cycle, so no later change may add a stage on this path. The
parser sends a PDU's beats only once all its bytes are in, so the count starts
from the PDU's last word whatever its length.

Throughput and the burst bound
------------------------------

A 12-byte PDU with its header fills one ingress word, so one such PDU per cycle
is the peak rate and the lanes share it. The Ethernet port carries 4 bytes per
clk_half cycle, which is 2 bytes per core cycle. The sustained workload forwards
one 8-byte record (a 2-byte header and a 6-byte field) for one PDU in four, which
is 2 bytes per PDU on average, headers included, so the port runs at exactly its
capacity. The burst is counted from the edge that takes the first ingress word
to the edge that sends the last Ethernet word, with ``FRAME_TIMEOUT`` 64,
``FORWARD_THRESHOLD`` 16 and ``eth_ready`` high throughout. At the reset value of
``FRAME_TIMEOUT`` (1,024) the last frame can be held up to about 1,000 cycles
longer. A 4,096-PDU burst then takes 4,096 cycles of ingress, about 30 cycles
until the first frame closes (16 words), and the pipeline latency: about 4,150
cycles against the bound of 4,200 (the workload run measures 4,178). Frames must
therefore follow each other with no idle cycle, which is why the Ethernet port
reads the next buffer's first word while it sends the current one.

The payload queue frees an entry once its last beat is read, so a lane that gets
every PDU (a run of one handle) still takes one 12-byte PDU per cycle at a depth
of 4.

Forwarding
----------

Port 0 of each assembly buffer (the clk_core write port) faces away from the
band, and its csb0, web0, wmask0, addr0 and din0 pins are driven by a register
stage placed beside them (the ``far_`` registers), without reset because a reset
must never move an SRAM input inside its setup window. A write therefore reaches
the macro one cycle after the repacker issues it, and a closed buffer is handed
to clk_half one cycle after the close, once its last write has left the stage.
In that cycle the buffer already counts as closed for the drain's idle flag. The
workload run measures the burst at 4,178 cycles with the lane's added stage.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - clk_core
     - port
     - 12.0 ns
     - main
   * - clk_half
     - clock gate on the clk_core tree, enabled every second cycle
     - 24.0 ns
     - Ethernet port, assembly read
   * - clk_qtr
     - clock gate on the clk_core tree, enabled every fourth cycle
     - 48.0 ns
     - event port
   * - pclk
     - port
     - 20.0 ns, asynchronous
     - APB
   * - scan_clk
     - port
     - 40.0 ns
     - every flop in shift mode

Each divided clock is a ``clock_gate`` on the clk_core tree after the scan mux.
Its enable comes from a small divider counter in clk_core, and test_mode forces
it on. So the divided clocks rise on clk_core rising edges, are high for 6 ns,
share the clk_core root in both modes, and shift on scan_clk with every other
flop. The constraints create clk_half and clk_qtr on the gates' outputs (edges 1,
2, 5 and 1, 2, 9 of clk_core).

A div_sync pulse sampled on edge k realigns the enables so that the divided
clocks rise on edges k+1+2i and k+1+4j. A divider out of phase skips pulses and
never adds one, so no divided-domain path sees less than its own period. After
rst_n the enables stay off and the clk_half and clk_qtr domains stay in reset
until the first div_sync.

Crossings:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - clk_core
     - clk_half, clk_qtr and back
     - synchronous, timed at one core period, no false paths
   * - pclk
     - clk_core
     - four-phase request through ``sync_cell``, address, data and direction
       held stable (qualified)
   * - clk_core
     - pclk
     - acknowledge, core-busy and core reset through ``sync_cell``, read data
       held stable
   * - rst_n, apb_presetn
     - every domain
     - ``reset_sync``

Port budgets
------------

At the slow corner the specification's port delays and 3% setup uncertainty leave
these times inside the block:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - period
     - outside
     - uncertainty
     - inside
   * - ingress
     - clk_core
     - 12.0
     - 7.8
     - 0.36
     - 3.84
   * - Ethernet
     - clk_half
     - 24.0
     - 10.8
     - 0.72
     - 12.48
   * - events
     - clk_qtr
     - 48.0
     - 19.2
     - 1.44
     - 27.36
   * - APB
     - pclk
     - 20.0
     - 10.0
     - 0.60
     - 9.40
   * - div_sync
     - clk_core
     - 12.0
     - 4.8
     - 0.36
     - 6.84

The ingress budget of 3.84 ns is the tight one: the first register of every
ingress input sits at the west pins with at most a buffer in front, and
``ingress_ready`` leaves from a register. In shift mode every port is timed
against scan_clk with 40% of its period outside.

Modes and test
--------------

The modes are ``func`` (test_mode 0, scan_en 0) and ``shift`` (test_mode 1,
scan_en 1, scan_clk alone). Full scan uses 8 chains of nearly equal length. The
clk_core, clk_half and clk_qtr flops share one tree and mix freely in a chain.
The pclk flops form the tail of one chain behind a lock-up latch
(sky130_fd_sc_hd__dlxtn). No chain ends on a synchronizer's first stage.
Functional clock gates take scan_en on their test enable, and the divider gates
take test_mode. In shift mode test_mode holds every reset synchronizer's output
inactive.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - port 0 (read/write)
     - port 1 (read)
   * - lane configuration, routing (x2)
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - every access (lookup, APB, clear), clk_core
     - unused: deselected, clock held low, address tied
   * - lane state (x2)
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - state write-back through the far-side registers, clk_core
     - lookup, clk_core
   * - assembly A, B
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - repacker writes, clk_core
     - Ethernet drain, clk_half

The kit gives these macros a typical-corner Liberty view only, so every SRAM
timing figure here is an estimate, and the sign-off derates the macros by 10%.
The read data arrives about 6.6 ns after the clock edge at the slow corner on
either port (estimated from the typical view), so the lane captures it at R with
nothing but the capture flop behind it. Every access to the configuration and
routing memories is one token at A, so they never need two ports in one cycle
and use port 0 alone (``sram_512x32_single``). The SRAMs keep their contents
through a reset, so each lane clears them after rst_n (about 520 core cycles).
Registers that drive SRAM pins have no asynchronous reset, so a reset never
moves an SRAM input inside its setup window.

The kit's SRAM views limit input slew to 0.04 ns, which no driver in the
library meets at the slow corner with any wire. The flow reads copies of the
views without that limit, and the SDC's 1.0 ns limit holds the SRAM inputs as
it holds every other pin. Past 0.04 ns the SRAM's timing tables are
extrapolated, so every SRAM setup and hold figure is an estimate twice over.
To keep the slews small, the far-side write pins are driven straight from the
``far_*`` registers placed beside them (within 10 um of each pin where a row
has room), whose nets are kept from buffering, and the band-side pins face
the logic that drives them. Where the nearest row with room is further off,
the register drives a long wire that repair may not touch: on run 16's
extracted layout 18 SRAM address inputs were over the 1.0 ns limit at ss,
driven by ``sdfxtp_1`` registers up to 190 um from their pins. The ECO's
setup round sizes such drivers up on the routed layout, each only where the
larger cell fits in its row within 20 sites of its place (run 21: 17
far-side registers to ``sdfxtp_2``). A stronger cell for far-side registers
more than 60 um from their pins in the scan stage was tried at global route
in run 18 (33 registers, 0.064 ns of setup lost there) and is not in the
flow. Where a scan chain runs from a far-side register to
a flop more than 50 um away, the scan input takes a buffer of its own beside
the register, so that the SRAM pin's net stays short.

Floorplan
---------

The outline was frozen at the first full pass and no longer follows the
netlist: the core is 3,400.32 x 1,700.00 um (562,832 um2 of cells after the
scan swap and 2,088,656 um2 of SRAMs at 46%, 2:1), and the die is
3,420.56 x 1,721.76 um. Signals use met1 to met4, and the SRAMs block met1 to
met4, so each SRAM row is a wall that a net crosses only through a gap. The
first routed layout (run 09) showed the cost of that: nets to port 0 on a
macro's far side went round it (a state-memory ``din0`` at 5.7 ns of slew), and
the clock went round the north row to reach the band (7.8 ns of insertion).

::

   north strip: far-side registers of state1 and asmB; pins above the gap
   +cfg1    state1 |gap| route1  asmB          +
   | parser        ^ clock root                 | east: eth_port,
   | ingress   band: queues, lanes, supervisor, | drain
   | (west)    repacker, event queue            |
   +cfg0    state0 |gap| route0  asmA          +
   south strip: far-side registers of state0 and asmA

Each row runs west to east as configuration memory, state memory, clock gap,
routing memory and assembly buffer. The configuration memory stands flush with
the core's west edge, which puts the gap at x 1,436 to 1,556 um in both rows.
That is the middle of the clock sinks' extent, which runs from the ingress
registers at the west edge to the Ethernet port near the east edge. The tree
builder puts its root buffer at the middle of that extent whatever the root's
place, so a gap over the sinks' centroid (x 1,100 um) cost a 540 um trunk and
about 0.7 ns more latency at the farthest branch in a trial tree. The rows end
about 630 um short of the east edge, which leaves the drain and the assembly
buffers' read address (whose pins sit on the macros' east corners) a free path
to the band.

Every macro is turned so that the port the band uses faces the band. The
configuration and routing memories use port 0 alone (north R0, south MX). The
state memories and assembly buffers read on port 1 at the band and take port 0's
writes on the far side (north MX, south R0), through ``far_*`` registers that
the floorplan places in the strip beyond the pins they drive. Their nets to the
pins are kept from buffering.

The clock pins (clk_core, pclk, scan_clk) stand on the north edge over the
middle of the gap, with the APB pins to their west and the event, reset and test
pins to their east. The clock muxes are placed in a region at the gap's south
mouth, so the trunk is the gap's length.

Only met2 and met4 run north to south. With the global router's adjustments
(0.35 on met2, 0.1 on met4) and the met4 straps taking about a quarter of
met4, a micron of gap carries 2.17 x 0.65 + 1.09 x 0.76 x 0.9 = 2.16 tracks.
The nets that pass each gap or channel are:

.. list-table::
   :header-rows: 1

   * - opening
     - nets
     - count
     - width at 70% of capacity
     - width
   * - clock gap
     - north pins (APB 82, events 18, test and reset 20), clock trunks
     - 123
     - 81 um
     - 120 um
   * - after the configuration memory
     - state memory far-side port (din0, addr0, wmask0, csb0, web0), its
       clock and scan, the configuration memory's side pins
     - 59
     - 39 um
     - 60 um
   * - after the routing memory
     - assembly buffer far-side port, its clock and scan
     - 50
     - 33 um
     - 60 um

The clock gap keeps 120 um, more than its nets need, so that the clock trunks
can run with wide spacing and the tree's first buffers have room at its mouth,
and so that the far-side nets could move into it. The south gap
has the same width and position, so the tree reaches the south strip straight
down. Soft blockages keep the global placer out of the gaps and channels.
``scripts/check_floorplan.tcl`` checks these rules on the placed database:
outline, row order, gap width and its position against the placed sinks'
extent, macro orientation by port use, the far-side drivers and their regions,
and pin sides.

Static IR drop is held to 3% per rail, counting 6 mW for each 512x32 and 4 mW
for each 256x32 macro. met4 and met5 carry the power grid, with met5 straps
over the SRAMs joining their met4 rings.

Clock tree
----------

The clock enters at the pins over the clock gap. A clkbuf_16 at each pin drives
the 530 um down the gap to the clock muxes (mux2_8) at its south mouth, and each
mux drives its tree. The tree builder makes one tree for the registers without
a gate, and a second, sparse one for the clock gates and the SRAM clock pins.
Every gate (sdlclkp_4, the divider gates among them) then drives a tree of its
own, and is moved to the middle of its registers first. Leaves are clusters of
up to 30 sinks within 100 um, and tree wires get a clkbuf_16 every 400 um. We
take out the buffer that the builder puts between the mux and its register
tree, since it drives one load and costs 0.36 ns at ss.

Branches that come early are delayed, at their gate or at a leaf driver of
their own, to within 0.25 ns of the latest. That is done twice: after the tree
on placement estimates, and again at global route, where the gate and SRAM tree
reads far slower than estimated. Its nets span the die between few sinks and
about doubled their load on the global routes (0.30 to 0.68 pF on one net in a
trial), so the gated branches, already the latest, moved up to 1.1 ns away
from the rest. Leaf drivers are sized by their load (clkbuf_16 above 12
registers, clkbuf_8 above 6) to hold the 150 ps clock-pin slew at tt.

One loop gets a leaf of its own. The container parser finds the next header
within a beat in one cycle (``header_at`` through the length decode back to
``header_at``), about 11.4 ns of clock-to-output and logic at ss. Its 51
registers (``header_at``, ``position`` and ``word_ready``) sat on two leaves in
run 13, whose balancing chains ended 0.86 ns apart with the derates, and that
was the worst setup path. After the tree they are moved behind one clkbuf_16
fed from the net above the leaf that held most of them, which drives two leaf
buffers of up to 13 registers (26 until run 15, whose 26-register leaves
broke the 150 ps clock-pin slew at tt). Balancing treats the group as one branch, so
the loop's launch and capture share the clock path down to the two leaf
buffers and pessimism removal takes the derates out of it.

The plan's budget to the farthest sink at ss, against one register of run 13
at global route (a free register in the container parser, with the 5% late
derate):

.. list-table::
   :header-rows: 1

   * - level
     - budget (ns)
     - run 13 (ns)
   * - input buffer, mux and root
     - 0.6
     - 0.87
   * - trunk and spine to the leaf
     - 1.8
     - 2.44 (five levels of the register tree)
   * - leaf buffer
     -
     - 0.36
   * - leaf gate or leaf driver, with balancing delay
     - 0.4
     - 1.87
   * - total
     - 3.4 (with leaves 0.6)
     - 5.60

The budget is lost in the depth of the builder's trees. A free register sits
behind the port buffer, the mux, five levels of the register tree, a leaf
buffer and a balancing driver, and a gated register behind as many stages of
the sparse tree, the gate and two levels of the gate's own tree, each stage
0.35 to 0.55 ns at ss. With the specification's 5% derates, that depth also
costs setup, since a path's launch and capture share only the top of the tree.
In run 13 the latest branch came at 4.36 ns on placement estimates and at
5.48 ns at global route, and the balancing brought every other branch up to
it. A tree of our own, with the gates hung at a fixed depth of a balanced
tree of few, wide levels, has been tried twice on run 13's placement (the
records of runs 13 and 14). The second, with repeaters on its long spokes,
reached 3.51 ns on placement estimates and 4.44 ns at global route, about
1 ns less than the builder's tree, but its skew at global route was 0.83 ns,
over the 0.6 ns limit, and setup there was no better than with the header
loop on one driver. It is not in the flow.

As built (run 27: run 16's tree scripts, extracted after the ECO, derates
off), the clock report reads clk_core at 4.764 to 5.341 ns at ss (skew
0.577 ns), 2.613 to 2.980 ns at tt and 1.692 to 1.940 ns at ff. The divided
clocks and pclk lie within that span at every corner (pclk up to 5.125 ns
at ss), and the crossing pairs within 0.317 ns. The 3.5 ns budget is met at
tt and ff and missed at ss by up to 2.37 ns (scan_clk in shift mode:
5.870 ns).

Routing
-------

Global routing keeps a share of each low layer free for the detailed router
(45% of met1, 35% of met2, 10% of met3 and met4). Timing is repaired again on
the global routes, after the tree is balanced once more, and shift-mode hold
with it. Antenna diodes go in at global route, five rounds of
``repair_antennas`` with a 30% margin, where each round reroutes only the nets
it touched. The diodes sit on the long nets, and on run 15's global routes
they put 734 pins over the 1.0 ns slew limit at ss and cost 0.21 ns of setup,
so a step of its own repairs slew and capacitance once more before detailed
routing (run 16 is the first run with it). Decap goes in after the diodes.

With about 9,000 diodes in place the first detailed route takes 87 to 103
minutes at 8 threads (runs 16 and 22) and leaves about 175 nets over an
antenna ratio, mostly where the global routes underestimated a net. Up to run
21 a round of ``repair_antennas`` followed in the route stage; it cost a pass
of the detailed router over the whole layout (71 minutes in run 14, about two
hours in run 16) and still left 23 nets in run 16. Since run 22 the route
stage only checks and reports antennas, and the ECO repairs them beside their
pins (see below), rerouting only the nets it touches.

ECO
---

The ECO works on the extracted final layout in three rounds, setup at ss,
hold at ff and slew at ss, each in sessions of one corner. Every change keeps the rest of the
layout in place: cells that the round does not add or resize are locked in
legalization, and only the nets whose pins changed or moved lose their wires.
A route that stops on a pin without access (DRT-1231) goes on in a new
session, where it converges.

The setup round, in order:

- register clock pins more than 200 um from their leaf driver move to a
  sibling leaf (same input net) at under half the distance; clock gates stay
  where the tree put them;
- useful skew behind clock gates: a gate whose registers hold failing
  endpoints, and launch with at least 0.5 ns of slack, gets a clock buffer
  after it: the slowest of ``clkbuf_2``, ``clkbuf_4``, ``clkbuf_8`` and
  ``clkbuf_16`` under which its registers' latest clock arrival at ss
  (derated) stays within the clock's earliest sink arrival, SRAM clock pins
  included, plus 0.40 ns; with none, no buffer. The specification's skew
  within a clock is 0.6 ns, 0.63 ns with the late derate; 0.20 ns of it is
  what the buffer's delay came out larger on the sign-off's parasitics than
  the round estimates before its reroute (run 25: a ``clkbuf_2``, 0.16 ns;
  trial U of run 26: a ``clkbuf_4``, 0.20 ns, at lane 0's carry[91] clock
  pin), and 0.03 ns is margin.
  In run 21 lane 1's CRC term registers, behind the CRC step gate, were
  clocked about 0.58 ns (ss, derated) before their launch registers; the step
  registers' worst launch slack was 1.12 ns and their worst hold slack at ff
  0.55 ns. In run 22, with no bound, lane 0's step gate branch became the
  latest in clk_core and the skew at ss 0.672 ns; in run 25, whose bound
  counted the clock's latest arrival before the round, 0.666 ns. In run 27
  the bound delayed no branch and the skew was 0.577 ns;
- antennas: a diode beside every gate of a net with at most 8 gates (only
  beside the violating pins on clock nets and larger nets) where one diode
  lifts the limit far enough (ratio under 2,400: the kit's side-area limit
  rises from 400 to about 2,600 with a diode), else a buffer (``buf_8``, or
  ``clkbuf_8`` on a clock net) with a diode before the violating pins, whose
  input gate takes the long wire;
- sizing in place for setup, aiming at +0.03 ns;
- useful skew at a leaf: the leaf driver of a failing endpoint takes a
  smaller size where that raises the worse of its registers' D and launch
  slack, with their clock slew at ss within 0.18 ns (run 21: the header
  loop's leaf 2 had -0.061 ns at D and 0.112 ns of launch slack);
- drivers of pins over their slew limit take a larger size where it fits
  within 20 sites, and a net still over gets a repeater halfway between its
  driver and its loads.

The hold round repairs hold at ff with a 0.05 ns margin and puts a delay cell
before each endpoint that ``repair_timing`` leaves failing (RSZ-0064). It sees
only ff, where its cells' slews stayed within the limit: in run 25 its
``dlygate4sd3_1`` cells drove 200 to 350 um of wire to lane 1's routing memory
data pins, and the extracted layout had 8 pins over the slew limit at ss
(worst 2.09 ns against 1.0) and one over its capacitance limit. So a slew
round at ss, on the hold round's extracted layout, ends the ECO: each driver
of a pin over its slew limit takes a larger size where one fits within 20
sites, else its net gets a repeater halfway to its loads, as in the setup
round; it repairs neither setup nor hold. After each round's route, up to two
local antenna passes repair what the route left beside the pins again, since
a whole-net reroute can move a violation to another gate of the same net. New
diodes and antenna buffers are set onto the site of the row under their
place, in the row's orientation, before legalization: a diode set down at a
pin's centre stood half a row off the grid, and in run 25 the router's pin
access, which follows each change once a session has routed, found no access
point on one (DRT-0073) and the session aborted.

Each round's reroute keeps nets on their earlier paths. The incremental global
route sees the tiles that the routed layout fills as full and goes round them:
in run 22 it sent about 30 of the 289 nets rerouted by the setup round round
the crowded band (lane 1's ``beat_data[14]``: 93 to 262 fF, its wire spread
over 290 um of height for pins within 60 um), which cost 0.8 ns of setup and
put 190 pins over the slew limit at ss, against +0.015 ns and no pin in the
round's estimate before its reroute. Without overflow iterations, and with
unlimited capacity, it gave the same routes. So a rerouted net whose new
guides leave its pins' box (its pins' gcells and one more on each side) takes
back the guides that it had before the round, along which its own wires ran
and whose tracks its unrouting has freed, with guides round each pin that the
round added or moved; a new net gets its pins' box on met2 to met4, unless
that box holds an SRAM, whose obstructions the detailed router would cross
(run 24: a slew repeater's net across lane 0's state memory, 16 shorts with
the macro), and then it keeps the global route's guides. The detailed router
then clears the crowding inside those paths, as it did in the route stage.
Each attempt runs 20 iterations (run 24's took 2 to 3 minutes each); nets at
markers that a route leaves (a trial on run 22's layout stayed at one for 25
iterations) lose their wires and are rerouted in a new session, in their
pins' box where it holds no SRAM.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - cells, planned
   * - ingress_port, container_parser
     - 5,500
   * - lane_steer, payload_queue x2 at depth 8
     - 12,500
   * - check_lane x2
     - 10,000
   * - supervisor
     - 800
   * - repacker, assembly_buffer, eth_port
     - 3,900
   * - event_queue, event_port
     - 900
   * - apb_regs, apb_bridge
     - 3,000
   * - clock_reset and wrappers
     - 100
   * - total
     - 36,700

``QUEUE_DEPTH`` is set after the first synthesis to come nearest 37,000 placed
cells. Between 4 and 16 it does not change the rate of PDUs of up to 32 bytes,
and it changes that of a lane that gets every PDU of three or four beats only
slightly.
