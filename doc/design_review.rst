Design review
=============

The plan was reviewed against the requirements before design work, by reading
it and working concrete cases through it. A second reading later added the cases
numbered 12 to 16. Each row gives the failing case, how bad it was, what changed,
and the test or run that covers it. Bench runs are named by their ``+test``
argument (see the testbench section of the plan).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The state was read at stage A, several cycles before K, and the bypass
       compared only K and W. The same handle three or four tokens apart, or back
       to back behind a 64-byte PDU, used state from before the earlier PDU or the
       undefined word of a same-edge read and write. Result: a false alive-step
       failure and a lost update.
     - high
     - The state read is issued two cycles before K for every PDU length. K
       compares the index with the write in W and the last two writes, newest
       first. Nothing stalls between S and W.
     - lane pipeline model; bench ``spacing`` (spacings 1 to 7, one- and
       four-beat PDUs, sweep and APB tokens in the second place)
   * - 2
     - CRC started before the lookup. The CRC field's offset comes from the
       profile, known only at R, so a profile with the CRC in byte 0 failed every
       PDU.
     - high
     - CRC beats start after R with the CRC field taken as zero. Latency
       recounted.
     - bench ``checks`` (every CRC kind, the field at several offsets, correct
       and corrupted)
   * - 3
     - A 2-byte header on every record doubled the port load, and a buffer that
       closed only when full left the port idle for 512 cycles. The burst took
       about 8,460 or 4,630 cycles against 4,200.
     - high
     - The 2-byte average counts port bytes, headers included. A buffer closes
       when the drain is idle and it holds 16 words, and frames follow with no
       idle cycle.
     - bench ``workload``, figure ``burst_cycles`` against 4,200
   * - 4
     - A 64-byte record length did not fit the header's 6 bits and read as 0, so
       the receiver lost the record boundaries.
     - high
     - The header holds the length minus one. A PDU with nothing to forward
       writes no record.
     - bench ``forwarding`` (a 64-byte whole-PDU record, then a 2-byte field)
   * - 5
     - The alive step wrapped at a power of two. Profile 1 counts 0 to 14, so 14
       to 0 read as a step of 2 and failed every fifteenth PDU.
     - medium
     - Profiles give the counter's largest value, and the step is taken modulo
       that value plus one.
     - E2E message model; bench ``checks`` (14 to 0, and a loss across the wrap)
   * - 6
     - The memories kept their contents through rst_n while the time base
       restarted, so the first sweep raised false timeouts, and random words read
       as valid after power-up. An asynchronous reset inside a write's setup
       window could also write a third entry.
     - high
     - Each lane clears its memories after rst_n with ingress_ready low.
       Registers that drive SRAM pins have no asynchronous reset.
     - bench ``resets`` (rst_n alone in mid-traffic, no timeout event, an access
       in the first cycle after the clear)
   * - 7
     - apb_presetn alone in mid-access left the core half of the handshake busy,
       and its late acknowledge completed the next access with stale data.
     - high
     - Four-phase handshake. The core drops a request that fell before it
       finished, and the pclk side waits for acknowledge and core-busy both low.
     - bench ``apb`` (apb_presetn in each cycle of a lane-memory access, then a
       read of its own data)
   * - 8
     - After rst_n the dividers restarted in the phase of the reset release, not
       of div_sync, so Ethernet and event transfers had 12 to 36 ns against
       budgets of 23.3 and 46.6 ns until the next div_sync.
     - high
     - The divider enables stay off and the divided domains stay in reset until
       the first div_sync after rst_n.
     - bench ``divider`` (in phase, out of phase, after rst_n alone)
   * - 9
     - rst_n alone in mid-container made the parser read payload as headers
       (false masquerade events). In mid-frame it cut a frame that the switch
       then merged with the next.
     - medium
     - After rst_n the parser discards words up to the first ingress_last and
       counts them. The Ethernet port first sends an empty word with eth_last.
     - bench ``resets`` (mid-container and mid-frame)
   * - 10
     - Flop dividers and scan muxes on the divided clocks put 1.22 ns between
       clk_core and divided-clock sinks in shift mode, against 0.6 ns of crossing
       skew.
     - medium
     - The divided clocks are clock gates on the clk_core tree after the scan
       mux, enabled by divider counters and forced on by test_mode.
     - own crossing-skew report in both modes; scan shift simulation
   * - 11
     - A queue entry held until W let depth 4 starve a lane that gets every PDU
       (at most 4 PDUs in 5 cycles).
     - medium
     - An entry is freed when its last beat is read. Forwarded bytes travel with
       the token.
     - bench ``single_handle``; ``make bench-depth4`` (one handle at depth 4)
   * - 12
     - A sender that pauses inside a 64-byte PDU left the lane's pipeline waiting
       for a missing beat. Sweeps and APB accesses of that lane then stopped for
       as long as the pause lasted.
     - high
     - The parser starts a PDU only once all its bytes have arrived and then
       sends its beats on consecutive cycles, so stage A never waits for a
       missing beat. A four-beat PDU still meets the 16-cycle verdict bound.
     - bench ``timeouts`` (a pause of ingress_valid inside a 64-byte PDU while
       sweeps and APB accesses run); bench ``latency``
   * - 13
     - The CRC covers a data ID that had no source or storage. The lane would have
       picked the key tag or zero, and PDUs from real senders would fail.
     - high
     - The data ID is 16 bits: the high byte from the profile and the low byte
       from spare bits of the routing word, fed to the CRC low byte first.
     - bench ``checks``
   * - 14
     - A configuration write made about 20 cycles after reset was accepted
       between clear tokens and erased later by the clear, with no error.
     - high
     - A memory access waits, with apb_pready low, until its lane's clear has
       finished.
     - bench ``apb`` (a write during the clear survives)
   * - 15
     - The plan both reserved event-queue room for every token and counted lost
       events, so a blocked safety island either stopped the gateway or lost
       verdicts depending on which text was followed.
     - medium
     - One rule: events are never lost. A full queue stalls both lanes, and
       there is no loss counter.
     - bench ``events``
   * - 16
     - apb_presetn at the clk_core edge where the core captures an access cleared
       the pclk holding registers bit by bit, so the core could capture a write
       to another entry.
     - high
     - The holding registers for address, data and direction have no
       asynchronous reset and change only when a new request may start. The same
       holds for read data towards pclk.
     - bench ``apb``; sign-off crossing check (qualified data)

Smaller corrections made at the same time: the latency count includes stages A
and R (12 cycles at most for a one-beat PDU against 16), the SRAM read timing is
marked as an estimate from a typical-only model, and the floorplan notes that
port 1's address pins addr1[8:2] and csb1 lie on the macro's side edge.

Revision after the first full pass
----------------------------------

The first routed layout (run 09) missed its clock and setup targets, and the
plan was revised: the lane's profile path, the SRAM port use, a clock gap over
the clock sinks and a tree budget from the root down. A review of the revised
plan, given only the requirements and the plan, found R1 to R5. A second review,
given only the requirements and the design as revised (plan, RTL, constraints,
floorplan scripts and models), found V1 to V7. Rows 17 to 20 came from writing
the bench cases and from the surviving mutants.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A register stage on a far-side port of the state memory leaves four
       writes that the state read has not seen, and the bypass compares three.
       With handles H, X, Y, Z, H on consecutive cycles in one lane, the second H
       steps from the state before the first and gets a false alive-step result.
     - high
     - The state memory's write port is on the far side behind the ``far_*``
       registers, and the K bypass compares four writes, newest first. The lane
       model has the stage.
     - lane pipeline model (fails with a three-write bypass); bench
       ``spacing``, state bypass cases (H X Y Z H, H's next PDU 1 to 7 PDUs
       later, H in every subset of the four places before its last PDU, all on
       consecutive cycles)
   * - R2
     - The tree budget took the farthest sink at 1.7 mm. The ingress registers
       at the west edge and the far-side registers in the strips lie 2.0 to
       2.5 mm from the root, which gives 3.6 to 3.8 ns at the plan's rate.
     - high
     - Budget from the clock pin to the farthest sinks, a south gap under the
       clock gap, and a trial tree before the floorplan is frozen.
     - clock report at ss, tt and ff in both modes (insertion per clock)
   * - R3
     - A divider gate at the root gives divided registers one gate more than
       ungated core registers, about 0.5 ns of the 0.6 ns crossing-skew limit.
     - high
     - The divider gates stand beside their registers like every functional
       gate, and the tree is balanced branch by branch.
     - clock report (skew at every crossing pair, each corner and mode)
   * - R4
     - A far-side clk_half read port with registers at both ends leaves idle
       port cycles at each frame start, about 4,300 burst cycles.
     - medium
     - The clk_core write port takes the far side, and the buffer is handed
       over one cycle after its last write.
     - bench ``workload`` (FIGURE burst_cycles against 4,200)
   * - R5
     - The clock gap's width counted met3, which runs east to west. On met2 and
       met4 alone, about 50 of 170 nets overflow a 72 um gap.
     - medium
     - The width is derived on met2 and met4 from the 172 nets that pass
       (120 um).
     - floorplan check (gap width); global-route overflow in the gap region
   * - V1
     - The CRC field's first lane was summed from the profile table at the end
       of R, the profile itself taken at the end of P. A profile write landing
       on that edge mixed the two: a PDU that passes under either profile alone
       failed its CRC.
     - medium
     - The field lane is formed in P from the same table read as the profile.
     - bench ``apb`` (a profile write landing on every core edge from the one
       before a PDU's A to the one after its C0, with only the old or the new
       verdict accepted; it fails on the lane before the fix)
   * - V2
     - The root sits over the sinks' centroid (x 1,100 um), but sinks reach
       the east edge: about 3.2 mm of path to the band's east end.
     - medium
     - Open. Measured per clock and branch in the run records.
     - clock report at ss, tt and ff
   * - V3
     - Only the macros' top edges follow the 6.9 um routing tile, and in the
       north row the band-facing pins are on the bottom edge.
     - low
     - Open, watched in the global-route congestion along the north row's
       bottom edge.
     - global-route overflow map
   * - V4
     - The plan quoted a burst of 4,176 cycles after the revision measured
       4,178.
     - low
     - The plan quotes the measured figure.
     - bench ``workload``
   * - V5
     - The latency sentence and table of the plan disagreed by one cycle.
     - low
     - Corrected; the margin is one cycle (15 of 16).
     - bench ``latency``
   * - V6
     - The plan put the divider gates at the clock gap's mouth while the flow
       places them beside their registers.
     - low
     - The plan follows the flow (see R3).
     - clock report (crossing skew)
   * - V7
     - The lane model covers one- and two-beat tokens only, so a 3- or 4-beat
       PDU followed at once by a 1-beat PDU of the same handle is not model
       checked.
     - low
     - The bench takes those cases.
     - bench ``checks`` (alive-counter rows with 3- and 4-beat PDUs next to
       1-beat PDUs of the same handle, in both orders)
   * - 17
     - The both-buffers term of drain_idle never changes a close. While both
       buffers wait for the drain, the filling buffer is one of them, so the
       repacker holds nothing and no close rule can fire. drain_idle is a
       register, and in the cycle after a release the repacker still holds
       nothing. The mutant that drops the term therefore shows at no port.
     - low
     - None. The term is redundant and stays as written.
     - no test can cover it (mutant 13 survived at 0272e3e; the term now
       reads the ``claimed`` vector, and the survivors at 78c4b33 are 18, 99
       and 108)
   * - 18
     - The free-running divider in reset only matters to flops that need an
       edge to take their reset. In silicon that is drain_read, an SRAM select.
       In simulation it is also every asynchronously reset flop of the divided
       domains whose reset is low from time zero, since no falling edge ever
       arrives. A divider that stops in reset then leaves eth_last at 0 and the
       first Ethernet word after power-up is not the empty word.
     - low
     - None in the RTL. The sign-off mutant runs start from all ones, where the
       divided-domain resets always fall with an edge and the mutant only
       changes how many divided edges come in reset, so it survives there
       (mutant 107 at 0272e3e, 108 at 78c4b33).
     - bench, every run from a zero start except ``resets`` (``make bench``)
   * - 19
     - A table write also loads the lane's read-data register when the
       direction term of the table read-done condition is lost. The APB side
       copies that register only when a read completes, and every read loads it
       again before then, so MEMORY_RDATA never shows the difference.
     - low
     - None. MEMORY_RDATA is loaded on reads alone.
     - bench ``apb`` (MEMORY_RDATA across memory writes to either lane); mutant
       99 survives
   * - 20
     - From a random start a reset synchronizer can start at 0, and its domain
       then never sees a falling reset. In simulation, registers with an
       asynchronous reset behind a clock gate keep their start values through
       power-on reset. MEMORY_WDATA then reads a random reset value and
       profile 0 gives false LENGTH events. Silicon resets on the level.
     - medium
     - Open. The sign-off gate-level runs use three random starts.
     - bench ``apb`` and ``latency`` fail from random starts 1 and 2
   * - 21
     - The hand-over term of the assembly buffer's ``claimed`` vector never
       changes a close, by reasoning: the filling buffer is pending only while
       the other one is too, and a mutant that holds ``handover`` at 1 differs
       only outside that case. No bench check kills it, and it was not proved.
     - low
     - None. The design is not changed to remove a mutant.
     - no test covers it (mutant 18 survives in the sign-off's mutant run at
       78c4b33)
