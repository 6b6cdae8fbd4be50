# Gateway engine

The gateway engine is the E2E check and forwarding block of an automotive
central-gateway chip. It takes container frames from the CAN-XL and FlexRay
bus-controller cluster on a 128-bit stream, splits them into PDUs, checks each
PDU's CRC, length and alive counter in one of two check lanes, and forwards the
passed PDUs, or one field of each, to the Ethernet switch port. Failed checks and
timeouts go to the safety island as 16-bit events. The block is built in
sky130hd on an 83.3 MHz core clock, with eight SRAM macros, from SystemVerilog
RTL through the project's own Yosys and OpenROAD scripts.

![routed layout, run 16 (final stage, before the ECO; flow at 7e516d7), which runs 19 to 21 took through the ECO](runs/layout.png)

The block is **not signed off**. Release 1.0 is taken from run 21, the best
routed database: run 16's final layout (flow at 7e516d7, which main's flow
equals again up to the final stage) through the ECO of 37d37c6, judged by
`make signoff` in a copy of run 16's build folder. Its sign-off printed
`SIGNOFF OPEN gateway_engine (not signed off): 24 passed; open: antenna,
slack, clocks, electrical`, with drc, lvs, routing,
rtl, equiv, gatesim, IR and power among the 24 passed.
The misses: setup at ss by 0.062 ns on 11 of 26,290 endpoints (TNS
-0.362 ns), 26 slew pins at ss (up to 1.033 ns against 1.0, all on one
buffer's net, 25 of them antenna diode inputs), clock slew at tt on 8 register clock pins (186 ps
against 150), 23 antenna nets, and the project's clock report (insertion at
ss over 3.5 ns). Hold passes at every corner in both modes. See the release
note below for what the release holds and what a rebuild from an empty build
folder takes.

## Targets and results

Figures from the run and commit named in each row; runs are recorded in
`runs/`. "Run 21 sign-off" is `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
on run 21's ECO layout: run 16's final layout (flow at 7e516d7, 8 threads,
clean clone) through the ECO of 37d37c6, in a copy of run 16's build folder
(see its record). "Run 21 own checks" are the project's checks that
`make signoff` runs after the sign-off, on the same layout.

| target (specification) | limit | measured | run |
|---|---|---|---|
| bench, every run passes | 17 of 17 items | passes | run 21 sign-off |
| 4,096-PDU burst | at most 4,200 core cycles | 4,178 | bench `workload`, 78c4b33 |
| verdict latency, no contention | at most 16 core cycles | 15 | bench `latency`, 6c69de4 |
| mutants caught | 85% of all, 70% of control | passes; 29 of 30, 18 of 20 in run 13 (survivors 18, 99, 108, see the review table) | run 21 sign-off; run 13 sign-off |
| coverage of lines and branches | 90% | passes | run 21 sign-off |
| bench on synthesized and final netlists | passes | passes (24 of 24) | run 21 sign-off |
| final netlist equal to synthesized | proved | passes | run 21 sign-off |
| final netlist matches the RTL | proved | passes; 65 of 39,196 compare points rest on 20,000 random cycles, and only with `scan_en` and `test_mode` at 0 | run 21 sign-off |
| crossings | every crossing listed with its structure | passes (8 of 8) | run 21 sign-off |
| scan | 8 chains of nearly equal length | 12,898 flops in chains of 1,611 to 1,613, traced on the ECO layout; scan shift passes | run 21 own checks |
| insertion delay, dividers included | at most 3.5 ns | **5.370 ns** at ss (clk_core), 5.030 (clk_half), 4.946 (clk_qtr), 5.132 (pclk), 5.890 (scan_clk, shift mode); tt and ff pass (tt: clk_core 2.956, scan_clk 3.223 ns) | run 21 own checks (clock report, extracted parasitics) |
| skew within each domain and at crossing pairs | at most 0.6 ns | passes: within clk_core 0.593 ns at ss (4.777 to 5.370 ns; run 14: 0.742), 0.332 at tt, 0.241 at ff; every crossing pair within 0.324 ns | run 21 own checks (clock report) |
| clock slew at register pins, tt | 150 ps (sign-off) | **186.44 ps**, 8 of 12,899 pins over, the worst at lane 0's `p_token` registers (run 14: 186.28 ps, 33 pins) | run 21 sign-off |
| routing | no open, short or rule break | passes | run 21 sign-off |
| DRC | no violation | passes (the SRAMs as black boxes; density not checked) | run 21 sign-off |
| LVS | every pin on its net | passes (the SRAMs as black boxes) | run 21 sign-off |
| static IR drop per rail | at most 3% | passes: 0.0485% on VDD, 0.051% on VSS, with ideal supplies on the met5 straps | run 21 sign-off |
| power, workload at tt | | 127.9 mW, of it 67.5 mW in the SRAMs (an estimate) and 22.8 mW in the clock network | run 21 sign-off |
| cells | about 37,000 (bar 74,000) | 47,750 synthesized; 72,480 in run 21's ECO layout (796,541 um2), taps, fill and decap aside | run 21 |
| core outline, frozen | 3,400.32 x 1,700.00 um, die 5.880 to 5.890 mm2 | 3,400.32 x 1,700.00 um, die 5.889 mm2 | run 21 sign-off |
| setup, clk_core, ss 1.60 V 100 C | 0 | **-0.062 ns** on 11 of 26,290 endpoints (TNS -0.362 ns): lane 1's `c_beat[1]` to its CRC term registers and the container parser's `header_at` registers; tt and ff pass (run 14: -0.512 ns, 59 endpoints) | run 21 sign-off |
| hold, functional and shift modes | 0 | passes at ss, tt and ff | run 21 sign-off |
| slew and capacitance | Liberty and SDC limits | **26 slew pins** at ss, worst 1.033 ns against 1.0, all on the net of one buffer (`place24532`), 25 of them antenna diode inputs; no capacitance pin (run 14: 950 and 1) | run 21 sign-off |
| antennas | no violation | **23 nets**, left by the route stage; the ECO repairs none (run 14: 3) | run 21 sign-off |
| signals on met1 to met4, power on met4 and met5 | | set in the flow, held by the floorplan check | CI |

## Status

Done: the specification, plan, review table and integration notes in `doc/`;
the two Murphi models (`make model`); the RTL, revised after the first routed
layout (a profile stage in the check lane, the CRC's data term a stage ahead
of its fold, far-side write stages on the state memories and assembly
buffers, the configuration and routing memories on port 0 alone) with the
bench cases its review asked for; constraints for both modes; the floorplan
redesigned from the data flow (clock gap, macros turned by port use,
far-side registers beside their pins) with its check; the flow from synthesis
through scan, clock tree, repair on global-route parasitics, antenna diodes
at global route, routing, fill,
GDS and the ECO to the sign-off and the project's own checks; the hand-off
views with their read-backs (`make views`). CI runs the function checks with
coverage, the flow to global placement, the early sign-off and the floorplan
check in about 15 minutes.

Open, and not signed off. Each miss stands in `signoff/pending` with its
latest sign-off figure (run 21's).

- Setup misses at ss by 0.062 ns on 11 endpoints at run 21's sign-off (run
  14: 0.512 ns on 59), on lane 1's CRC term registers and the container
  parser's `header_at` registers. The flow repairs after the antenna diodes
  at global route since 7e516d7 (run 16's final layout: -0.112 ns in the
  flow's report), and the ECO's setup round sizes cells in place since
  e30ae14: a resized cell keeps its size only where it fits beside its place,
  so nothing else moves and the reroute stays local. On run 16's layout that
  took -0.112 ns to -0.047 ns before the reroute; the reroute and the hold
  round gave back 0.015 ns. This is the fifth attempt at setup repair on the
  routed layout, and the first whose reroute converged.
- The ECO's reroutes converge since e30ae14. After a stop on a pin without
  access (DRT-1231), the route tried again in the same session kept the
  stopped route's markers and did no more work (278 and 382 markers in runs
  16 and 19, and probably the 450 of run 18's sizing trial); the ECO now
  goes on in a new session, where the same database reached 0 markers in
  about six minutes.
- Clock insertion misses 3.5 ns at ss: 5.40 ns for clk_core and 5.87 ns for
  scan_clk in run 21's clock report (run 14: 5.40 and 5.87; run 09: 7.78);
  tt and ff pass. The builder's tree for the clock gates and SRAMs about
  doubles its load at global route, and the balancing brings every branch up
  to the gated ones. Our own tree, the fourth attempt, took about 1 ns off on
  placement estimates and at global route (3.51 and 4.44 ns) but its skew at
  global route (0.827 ns) broke the 0.6 ns limit, so it is not in the flow
  (run 14's record).
- Skew within clk_core at ss passes in run 21 at 0.593 ns (4.777 to 5.370
  ns), close to the 0.6 ns limit; run 14 had 0.742 ns and run 13 0.588 ns.
- Clock slew at tt is 186.44 ps on 8 register clock pins at run 21's
  sign-off (run 14: 186.28 ps on 33, all under the header loop's leaf
  buffers, which have held at most 13 registers since 7e516d7). The worst
  are lane 0's `p_token` registers, all eight loads of one leaf of lane 0's
  configuration clock, whose driver is a `clkbuf_16` already, so sizing
  cannot help (run 21's record). Buffering far clock sinks before
  balancing made setup after repair at global route 0.36 ns worse and broke
  the route stage on congestion, so it is not in the flow (run 18).
- Slew: 26 pins over at ss at run 21's sign-off, all on the net that one
  buffer (`place24532`, `buf_6`) drives, 25 of them inputs of antenna
  diodes, at up to 1.033 ns. The ECO's setup round sizes up the drivers of
  pins over their limit where the larger cell fits within 20 sites (since
  3e8b2dd): on run 16's layout that cleared 51 of 77 pins (17 far-side
  registers on SRAM address pins to `sdfxtp_2`, three buffers); for
  `place24532` no gap of 14 sites lies within 40 sites. No capacitance pin
  is over.
- Antennas: 23 nets at run 21's sign-off, those the route stage left (run
  14: 3). The ECO checks antennas and repairs none since 37d37c6: its round of
  diodes needs a pass of the router over the whole layout, which from about
  2,400 markers stalled at 76 (run 19) and 164 (run 20) after 40 minutes
  and more.
- The route stage takes most of a session: run 16's first detailed route
  took 103 minutes and its antenna round's pass over the whole layout about
  two hours, so a release run from an empty build folder (about six hours
  to the views at run 16's and 21's stage times) does not fit in a session
  with time to land. Unrouting only the touched nets in that round (723a448)
  stalled at 38 markers in run 17 and is out of the flow again (e30ae14).
- DRC passes in run 21's sign-off, which did not check density.
- The design is larger than planned: 47,750 synthesized cells against about
  37,000, and 72,480 in run 21's layout (47,750 synthesized at its sign-off). Timing-driven global placement keeps
  8,996 buffers, the largest share of the growth after the diodes (see the
  cell tables of runs 12 and 13).
- Three mutants survive (18, 99 and 108). The review table gives the reason
  for each; none has a test that kills it.
- From a random start, simulation does not apply the asynchronous resets of
  registers behind clock gates, and the bench's `apb` and `latency` runs fail
  from two of three seeds (review row 20). Silicon resets on the level.
- The SRAM timing rests on the kit's typical-corner view alone, derated by 10%,
  so every SRAM figure is an estimate, and the hand-off timing model leaves
  out the SDC's derates (up to 0.33 ns optimistic at ss in run 21, see the
  integration notes). The four-state simulation leaves out `scan_out`, which
  is read only in shift mode.
- Run 21's sign-off ran in a copy of run 16's build folder outside the
  project's own folder, where signoff had no lock to compare (`lock` not
  applicable); its drc check notes that density was not checked; and the
  equivalence of the layout with the RTL rests in part (65 of 39,196 compare
  points) on random simulation, with scan held off.
- Runs 20 and 21 ran side by side at 8 threads each until run 20 was
  stopped (16 threads on 15 cores), and the trials of run 19 ran beside run
  19, so their stage times are longer than alone.
- The ECO now repairs no antenna; a layout rebuilt by this flow keeps the
  nets that its route stage leaves (23 in run 16).

## Release 1.0

Release 1.0 is 7e069b0 on main, tagged `v1.0`. It is taken from the best routed
database, not from a signed-off one: the setup, slew, antenna and clock-slew
misses above stand, and clock insertion at ss has had four attempts (runs 09,
12, 13 and 14). `signoff run signoff/gateway_engine.toml --release` was not
run, since the release bars allow nothing open.

What it holds: the RTL frozen at 6c69de4; the flow whose stages up to the
final layout equal 7e516d7's, and the ECO of 37d37c6; run 21's layout, made
by run 16 (a clean clone of 7e516d7 at 8 threads, from run 15's scan
database, whose stages were the same) and run 21's ECO in a copy of run 16's
build folder; run 21's sign-off (SIGNOFF OPEN, 24 checks passed) and own checks (scan
shift and four-state pass, the clock report fails on insertion at ss); and
the views that `make views` built from that layout (14 files, every read-back passed, and each
read-back failed on its damaged view in `make views-selftest`). The views
are in the build folder, not in the repository.

What a rebuild takes: `make signoff THREADS=8` from an empty build folder
rebuilds the same flow, but a whole run takes about six hours at run 16's
and 21's stage times, mostly in detailed routing. Runs 15 and 17, the
earlier release runs from clean clones, ended with their sessions before
their sign-off. So release 1.0 rests on run 16's stages and run 21's ECO,
not on a single run from an empty build folder.

## RTL freeze and outline

The RTL is frozen at 6c69de4, the last commit that changed `rtl/` or
`design.json`. It holds the revision that run 09 called for, and at it the
bench, coverage and mutants meet their bars (sign-off at 78c4b33), and the
`equiv` and `rtl` checks pass on the layouts of runs 12 and 13. A later RTL change names its
reason (a report, a review finding or a failing test) in its commit message
and in the run record.

The outline was frozen at the first full pass (562,832 um2 of cells after the
scan swap and 2,088,656 um2 of SRAMs, at 46% and an aspect of 2:1), and the
flow now holds it through a fixed sizing area:

| outline | width x height | area |
|---|---|---|
| core | 3,400.32 x 1,700.00 um | 5,780,544 um2 |
| die | 3,420.56 x 1,721.76 um | 5,889,383 um2 |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/gateway_engine.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement (`make ci-flow`), `signoff run --early` on the
placed database, and the floorplan check with its self-test. It prints one line
per step and closes with `N passed, M failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator, with their figures |
| `make bench-depth4` | one handle at QUEUE_DEPTH 4 |
| `make place` | synthesis, floorplan, power grid and placement, with timing reports |
| `make signoff` | every stage to GDS and the ECO, then the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off, each read back (`make views-selftest` damages each and expects its read-back to fail) |
| `make cell-origins` | where the cells of a layout came from, by stage |
| `make model` | the Murphi models of the lane (outside CI) |

Each flow stage saves its database under `build/` and is redone only when the
content of its inputs changes. Runs use a fixed thread count (`THREADS`, 8 by
default; run 09 used 11, runs 12 to 21 used 8, and the trials of runs 18 and 19 2 to 6).

## Tools

The project needs `signoff` (the sign-off command, version 1.6d was used),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.
`make model` also needs rumur (Debian package `rumur`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/cases/` | the top-level testbench, its reference model and its case tables |
| `model/` | Murphi models of the lane's E2E rules and pipeline |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | one script per stage and the make rules |
| `scripts/` | CI and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | the plan, the interface specification, the review table and integration notes |
| `runs/` | the run table and a record of each run that decided something |
