# Gateway engine

The gateway engine is the E2E check and forwarding block of an automotive
central-gateway chip. It takes container frames from the CAN-XL and FlexRay
bus-controller cluster on a 128-bit stream, splits them into PDUs, checks each
PDU's CRC, length and alive counter in one of two check lanes, and forwards the
passed PDUs, or one field of each, to the Ethernet switch port. Failed checks and
timeouts go to the safety island as 16-bit events. The block is built in
sky130hd on an 83.3 MHz core clock, with eight SRAM macros, from SystemVerilog
RTL through the project's own Yosys and OpenROAD scripts.

![routed layout, run 22 (final stage, before the ECO; flow at 62ac40d, from an empty build folder)](runs/layout.png)

The block is **not signed off**. Release 1.0 is taken from run 21, the best
routed database: run 16's final layout (flow at 7e516d7) through the ECO of
37d37c6, judged by `make signoff` in a copy of run 16's build folder. Its
sign-off printed `SIGNOFF OPEN gateway_engine (not signed off): 24 passed;
open: antenna, slack, clocks, electrical`, with drc, lvs, routing, rtl,
equiv, gatesim, IR and power among the 24 passed. The misses: setup at ss by
0.062 ns on 11 of 26,290 endpoints (TNS -0.362 ns), 26 slew pins at ss (up
to 1.033 ns against 1.0, all on one buffer's net), clock slew at tt on 8
register clock pins (186 ps against 150), 23 antenna nets, and the project's
clock report (insertion at ss over 3.5 ns). Hold passes at every corner in
both modes. See the release note below.

Main's flow has moved on since the release (run 22, from an empty build
folder): the route stage no longer runs an antenna round (1 hour 53 minutes
against run 16's 3 hours 47 minutes; about 2 hours 10 minutes from an empty
build folder to the final layout), and the ECO
repairs antennas beside their pins (175 nets to 0 with only the touched nets
rerouted), moves far clock sinks and adds useful skew. But the ECO's reroute
sent some nets far round the crowded band, and its layout is worse than run
21's on setup and slew: run 22's sign-off passed antenna and clocks (clock
slew at tt) but read setup at ss -0.821 ns on 23 endpoints and 190 slew pins
at ss. Since d92be28 the ECO gives nets that its incremental global route
sends out of their pins' box their guides from before the round: in run 24
(from an empty build folder on a new machine) the setup round's route,
extracted at ss with one net still unrouted, met setup (+0.017 ns on
clk_core) with no slew or capacitance pin, by the flow's own report. Run 24
ended before its ECO did, stalled on that one net and then restarted with
its fix (834a74d), so it has no sign-off, and main's flow still has no signed-off layout; see
Status.

## Targets and results

Figures from the run and commit named in each row; runs are recorded in
`runs/`. "Run 21 sign-off" is `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
on run 21's ECO layout: run 16's final layout (flow at 7e516d7, 8 threads,
clean clone) through the ECO of 37d37c6, in a copy of run 16's build folder
(see its record). "Run 21 own checks" are the project's checks that
`make signoff` runs after the sign-off, on the same layout. "Run 22
sign-off" is the same command on main's flow (453d1f8) from an empty build
folder, and "run 22 own checks" the project's checks after it; they are
named where a figure differs from run 21's in kind.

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
| insertion delay, dividers included | at most 3.5 ns | **5.370 ns** at ss (clk_core), 5.030 (clk_half), 4.946 (clk_qtr), 5.132 (pclk), 5.890 (scan_clk, shift mode); tt and ff pass (tt: clk_core 2.956, scan_clk 3.223 ns); run 22: 5.441 ns (clk_core), 5.970 (scan_clk) | run 21 own checks (clock report, extracted parasitics); run 22 own checks |
| skew within each domain and at crossing pairs | at most 0.6 ns | passes: within clk_core 0.593 ns at ss (4.777 to 5.370 ns; run 14: 0.742), 0.332 at tt, 0.241 at ff; every crossing pair within 0.324 ns; run 22: **0.672 ns** at ss (the ECO's useful skew), tt and ff pass | run 21 own checks (clock report); run 22 own checks |
| clock slew at register pins, tt | 150 ps (sign-off) | **186.44 ps**, 8 of 12,899 pins over, the worst at lane 0's `p_token` registers (run 14: 186.28 ps, 33 pins); passes in run 22, whose ECO moved the leaf's far registers to nearer leaves | run 21 sign-off; run 22 sign-off |
| routing | no open, short or rule break | passes | run 21 sign-off |
| DRC | no violation | passes (the SRAMs as black boxes; density not checked) | run 21 sign-off |
| LVS | every pin on its net | passes (the SRAMs as black boxes) | run 21 sign-off |
| static IR drop per rail | at most 3% | passes: 0.0485% on VDD, 0.051% on VSS, with ideal supplies on the met5 straps | run 21 sign-off |
| power, workload at tt | | 127.9 mW, of it 67.5 mW in the SRAMs (an estimate) and 22.8 mW in the clock network | run 21 sign-off |
| cells | about 37,000 (bar 74,000) | 47,750 synthesized; 72,480 in run 21's ECO layout (796,541 um2), taps, fill and decap aside | run 21 |
| core outline, frozen | 3,400.32 x 1,700.00 um, die 5.880 to 5.890 mm2 | 3,400.32 x 1,700.00 um, die 5.889 mm2 | run 21 sign-off |
| setup, clk_core, ss 1.60 V 100 C | 0 | **-0.062 ns** on 11 of 26,290 endpoints (TNS -0.362 ns): lane 1's `c_beat[1]` to its CRC term registers and the container parser's `header_at` registers; tt and ff pass (run 14: -0.512 ns, 59 endpoints); run 22: **-0.821 ns** on 23 endpoints, from nets that its ECO's reroute lengthened | run 21 sign-off; run 22 sign-off |
| hold, functional and shift modes | 0 | passes at ss, tt and ff | run 21 sign-off |
| slew and capacitance | Liberty and SDC limits | **26 slew pins** at ss, worst 1.033 ns against 1.0, all on the net of one buffer (`place24532`), 25 of them antenna diode inputs; no capacitance pin (run 14: 950 and 1); run 22: 190 slew pins at ss, 46 at tt, 8 capacitance pins, on the lengthened nets | run 21 sign-off; run 22 sign-off |
| antennas | no violation | **23 nets**, left by the route stage; the ECO of 37d37c6 repairs none (run 14: 3); passes in run 22, whose ECO repairs them beside their pins | run 21 sign-off; run 22 sign-off |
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
GDS and the ECO (sizing, useful skew, far clock sinks, antenna repair beside
the pins, repeaters, hold) to the sign-off and the project's own checks; the hand-off
views with their read-backs (`make views`). CI runs the function checks with
coverage, the flow to global placement, the early sign-off and the floorplan
check in about 15 minutes.

Open, and not signed off. Each miss stands in `signoff/pending` with its
latest sign-off figure (run 21's, the release; run 22's where it differs).

- Runs 23 and 24 (main's flow at 62a8337 and d92be28, each from an empty
  build folder, the ECO at 4d719b2): the final layout came out byte for byte
  as run 22's both times. The ECO's reroute now keeps the nets on their
  earlier paths (111 of the 114 nets that the incremental global route sent
  out of their pins' box), which three trials on run 22's layout chose
  (run 23's record). Run 24's setup-round route ended at 16 markers after
  20 iterations, all on one new net, a slew repeater's input across lane
  0's state memory, which as a new net had taken its pins' box as guides
  and was routed through the macro. A probe on that database (that net
  without wires, before the hold round and antenna passes) read setup at ss
  +0.017 ns on clk_core, hold at ss -0.038 ns on 1 endpoint, 0 slew and 0
  capacitance pins, and clk_core arrivals from 5.008 to 5.701 ns at ss
  (0.693 ns, SRAM clock pins counted; the clock report, which judges the
  limit, was not run). 834a74d keeps the global route's guides for a new
  net whose pins' box holds an SRAM; started again on run 24's final
  layout, it kept both repeater nets on their global route and its route
  had 114 markers after iteration 5 (175 without it), when it was stopped
  with the session's time. Run 24 has no ECO database, sign-off or own
  checks.
- Run 22 (main's flow at 453d1f8, from an empty build folder; main's ECO
  script was then restructured in 8e327ca without a change in what it does,
  checked up to its reroute): the route
  stage without its antenna round reached the final layout in about 2 hours
  10 minutes, and its detailed route equals run 16's byte for byte (the flow
  repeats at 8 threads). The new ECO took antennas from 175 nets to 0,
  estimated setup at ss from -0.114 to +0.015 ns before its reroute and
  cleared every slew pin. But its reroute of 289 nets sent about 30 of them
  far round the crowded band (lane 1's `beat_data[14]`: 93 to 262 fF, its
  wire spread over 290 um of height for pins within 60 um), and the
  extracted layout reads setup -0.820 ns on 23 endpoints and 198 slew pins
  at ss. Running the incremental global route without overflow iterations
  (453d1f8) gave the same layout, and with unlimited capacity (a trial) the
  same global route for `beat_data[14]`, so the cause of the detour is
  still open. Run 22's sign-off: antenna and clocks pass; slack (-0.821 ns)
  and electrical (190 slew pins at ss, 46 at tt, 8 capacitance pins) open,
  all on the lengthened nets.
- Setup misses at ss by 0.062 ns on 11 endpoints at run 21's sign-off (run
  14: 0.512 ns on 59), on lane 1's CRC term registers and the container
  parser's `header_at` registers. Before its reroute, run 22's ECO meets
  them: useful skew after the two CRC step gates (a `clkbuf_2`; the step
  registers launch with 1.1 ns or more of slack), the header loop's leaf 2
  downsized to `clkbuf_8` (its registers' worse of D and launch slack
  -0.023 to +0.025 ns) and sizing in place, +0.015 ns in all. What run 22
  lost after its reroute is the detour above.
- The ECO's reroutes: after a stop on a pin without access (DRT-1231,
  every round so far on `g_lane[1].u_check_lane.write_valid_reg`) the route
  goes on in a new session; every round of runs 21 and 22 reached 0
  markers. On earlier guides (run 23's trial M) the setup round's route
  came to 1 marker and stayed there from iteration 39 to at least 55, and
  run 24's stopped at 16 markers on one net (above); each attempt now runs
  20 iterations and hands the nets at its markers to a new session.
- Clock insertion misses 3.5 ns at ss: 5.37 ns for clk_core and 5.89 ns for
  scan_clk in run 21's clock report (run 09: 7.78); tt and ff pass. The
  builder's tree for the clock gates and SRAMs about doubles its load at
  global route, and the balancing brings every branch up to the gated ones.
  Our own tree, the fourth attempt, took about 1 ns off on placement
  estimates and at global route (3.51 and 4.44 ns) but its skew at global
  route (0.827 ns) broke the 0.6 ns limit, so it is not in the flow (run
  14's record).
- Skew within clk_core at ss passes in run 21 at 0.593 ns, close to the 0.6
  ns limit, and fails in run 22 at 0.672 ns: the ECO's useful skew after the
  CRC step gates made their registers the latest sinks (5.441 ns). Since
  d92be28 a gate is delayed only while its registers' latest arrival at ss
  stays within the clock's latest before the round or its earliest plus 0.55
  ns; in runs 23 and 24 that kept lane 1's step gate undelayed (5.631 ns
  against the bound 5.623) and let lane 0's through (5.322 to 5.540 ns).
- Clock slew at tt is 186.44 ps on 8 register clock pins at run 21's
  sign-off, all loads of one leaf of lane 0's configuration clock whose
  registers spread over about 330 x 260 um. Run 22's ECO moves register
  clock pins over 200 um from their leaf driver to a sibling leaf under half
  as far (6 pins, two of them the leaf's far ones).
- Slew: 26 pins at run 21's sign-off, all on one buffer's net with 25 antenna
  diodes. Run 22's ECO sizes drivers within 20 sites and puts a repeater on
  a net still over (2 nets); its 198 slew pins after the reroute are on the
  detoured nets.
- Antennas: 23 nets at run 21's sign-off. Run 22's ECO repairs them beside
  their pins: one diode beside each gate of a small net where one diode
  suffices, else a buffer with a diode before the violating pin, then up to
  two local passes after each round's route (175, then 14 and 2 nets, then
  0; the hold round 1, then 0).
- A run from an empty build folder took about 2 hours 10 minutes to the
  final layout and about 3 hours to the end of the ECO's reports (run 22,
  mostly alone on the machine), then about 45 minutes of sign-off; 1 hour 22
  minutes to the final layout in run 23. Run 24, on the machine that
  replaced it, took 2 hours 31 minutes to the same layout (its detailed
  route 1 hour 52 minutes against run 23's 62 minutes, both at 8 threads),
  and its ECO's route iterations 2 to 3 minutes each.
- DRC passes in run 21's sign-off, which did not check density.
- The design is larger than planned: 47,750 synthesized cells against about
  37,000, 72,480 in run 21's layout and 72,282 in run 22's (taps, fill and
  decap aside). Timing-driven global placement keeps 8,996 buffers, the
  largest share of the growth after the diodes (see the cell tables of runs
  12 and 13).
- Three mutants survive (18, 99 and 108). The review table gives the reason
  for each; none has a test that kills it.
- From a random start, simulation does not apply the asynchronous resets of
  registers behind clock gates, and the bench's `apb` and `latency` runs fail
  from two of three seeds (review row 20). Silicon resets on the level.
- The SRAM timing rests on the kit's typical-corner view alone, derated by
  10%, so every SRAM figure is an estimate, and the hand-off timing model
  leaves out the SDC's derates (up to 0.33 ns optimistic at ss in run 21,
  see the integration notes). The four-state simulation leaves out
  `scan_out`, which is read only in shift mode.
- Run 21's sign-off ran in a copy of run 16's build folder outside the
  project's own folder, where signoff had no lock to compare (`lock` not
  applicable); its drc check notes that density was not checked; and the
  equivalence of the layout with the RTL rests in part (65 of 39,196 compare
  points) on random simulation, with scan held off.
- The ECO trials of run 22's session ran beside it at 3 to 4 threads (up to
  16 threads on 15 cores for about an hour), so its stage times are a little
  longer than alone. Two trials failed at their end after `flow/eco.tcl`
  had been edited under them (one on a fragment of the edited file, so
  OpenROAD reads the script as it runs); their figures before the edits are
  used, and later trials ran from a copy of the flow.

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

What a rebuild takes: the release's layout came from the flow of 7e516d7 up
to the final stage (run 16, with the route stage's antenna round, about six
hours from an empty build folder) and the ECO of 37d37c6. Main's flow has
changed both since (run 22), so `make signoff` on main builds run 22's
layout, not the release's. Runs 15 and 17, the earlier release runs from
clean clones, ended with their sessions before their sign-off. So release
1.0 rests on run 16's stages and run 21's ECO, not on a single run from an
empty build folder.
`runs/signoff.csv` holds run 22's sign-off figures (renewed by its
`--record`); run 21's stand in its record and in the targets table.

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
default; run 09 used 11, runs 12 to 22 used 8, and the trials of runs 18,
19 and 22 2 to 6).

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
