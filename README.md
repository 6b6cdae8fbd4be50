# Gateway engine

The gateway engine is the E2E check and forwarding block of an automotive
central-gateway chip. It takes container frames from the CAN-XL and FlexRay
bus-controller cluster on a 128-bit stream, splits them into PDUs, checks each
PDU's CRC, length and alive counter in one of two check lanes, and forwards the
passed PDUs, or one field of each, to the Ethernet switch port. Failed checks and
timeouts go to the safety island as 16-bit events. The block is built in
sky130hd on an 83.3 MHz core clock, with eight SRAM macros, from SystemVerilog
RTL through the project's own Yosys and OpenROAD scripts.

![routed layout, run 30 (the ECO of response_error on the timing ECO's layout; run 29's final layout, made from an empty build folder at 258deae)](runs/layout.png)

Run 30 is the current layout. It is the frozen RTL with `eco/response_error.patch`,
laid out as an ECO: run 29's final layout, made from an empty build folder
at 258deae, through the timing ECO (setup, hold and slew rounds) and then the
ECO of `response_error`, both at 9033915. Its sign-off, with
`signoff/gateway_engine_fix.toml`, printed `SIGNOFF PASS gateway_engine_fix: 30 passed; not applicable: rebuilt, levels, faults, record`: setup +0.019 ns at ss, hold +0.030 ns at ff, no slew, capacitance or antenna violation, ports, pins, outline and clock tree unchanged from the frozen design's layout (one cell resized, 7 nets rerouted), and drc, lvs, routing, rtl, equiv, gatesim, IR and power among the passes. The frozen design's layout, signed off beside it with `signoff/gateway_engine.toml`, printed `SIGNOFF PASS gateway_engine: 30 passed`.
The block is still **not finished**: clock insertion at ss is 5.341 ns for
clk_core and 5.870 ns for scan_clk against 3.5, after four attempts at the
tree, so the project's clock report fails and the design is not signed off.
tt, ff, skew and every crossing pair pass.

The RTL in `rtl/` is frozen (see RTL freeze) and has one known fault, which
the layout mends. An access that must fail (an unlisted address, or a
`MEMORY_ACCESS` write with memory 3) could complete with `apb_pslverr` 0 when
`rst_n` asserts within the two pclk edges after the core has acknowledged it,
since `response_error` took the core reset at once while the bridge could
still sample it. In the patch, `response_error` has no reset; it changes only
when an access executes. make applies the patch to a copy of the RTL and
bench (`build/fix/src`), and `eco/response_error.tcl` swaps the register in
the layout for the same scan flop without reset and reroutes that register's
nets alone. The patched bench's `resets` run asserts `rst_n` at 160 points 1
ns apart across both kinds of access; it fails on the frozen RTL. `make
signoff` builds and signs off the frozen design's layout beside the mended
one.

Release 1.0 (run 21, tagged `v1.0`) is unchanged; see Release 1.0.

## Targets and results

Figures from the run and commit named in each row; runs are recorded in
`runs/`. Every row is of run 30's layout, the mended design. "Run 30
sign-off" is `make -j6 signoff THREADS=8 SIGNOFF_FLAGS=--record` at 9033915
in a clean clone whose build folder held run 29's stages up to the final
layout (made there from an empty build folder at 258deae, with the same
files): it ran the timing ECO and the ECO of `response_error`, and signed
off with `signoff/gateway_engine_fix.toml`. "Run 30 own checks" are the
project's checks on that layout, run by hand beside the sign-off with their
own output folders. Release 1.0's figures stand in run 21's record.

| target (specification) | limit | measured | run |
|---|---|---|---|
| bench, every run passes | 17 of 17 items | passes | run 30 sign-off |
| 4,096-PDU burst, from the edge taking the first ingress word to the edge sending the last Ethernet word (FRAME_TIMEOUT 64, FORWARD_THRESHOLD 16, eth_ready high) | at most 4,200 core cycles | 4,178 | run 30 sign-off (bench `workload`) |
| verdict latency, no contention | at most 16 core cycles | 15 | bench `latency`, 6c69de4 |
| mutants caught | 85% of all, 70% of control | passes: 96.7% of all, 90% of control (survivors 18, 99, 109, see the review table) | run 30 sign-off |
| coverage of lines and branches | 90% | passes: 99.6% and 99.6% (1,325 of 1,330 lines, 521 of 523 branches) | run 30 sign-off |
| bench on synthesized and final netlists | passes | passes (24 of 24) | run 30 sign-off |
| final netlist equal to synthesized | proved | passes | run 30 sign-off |
| final netlist matches the RTL | proved | passes; 65 of 39,196 compare points rest on 20,000 random cycles, and only with `scan_en` and `test_mode` at 0 | run 30 sign-off |
| crossings | every crossing listed with its structure | passes (8 of 8) | run 30 sign-off |
| scan | 8 chains of nearly equal length | 12,898 flops in chains of 1,611 to 1,613, traced on run 30's layout; scan shift passes | run 30 own checks |
| insertion delay, dividers included | at most 3.5 ns | **5.341 ns** at ss (clk_core), 5.025 (clk_half), 4.944 (clk_qtr), 5.132 (pclk), 5.870 (scan_clk, shift mode); tt and ff pass (tt: clk_core 2.980, scan_clk 3.254 ns); run 21: 5.370 (clk_core) | run 30 own checks (clock report, extracted parasitics) |
| skew within each domain and at crossing pairs | at most 0.6 ns | passes: 0.577 ns within clk_core at ss (4.764 to 5.341 ns), 0.367 at tt, 0.249 at ff; the other clocks within 0.074 ns; every crossing pair within -0.317 to +0.244 ns at every corner | run 30 own checks (clock report) |
| clock slew at register pins, tt | 150 ps (sign-off) | passes, worst 146.0 ps (run 21: 186.44 ps on 8 pins) | run 30 sign-off |
| routing | no open, short or rule break | passes (0 router markers) | run 30 sign-off |
| DRC | no violation | passes, with the kit's density rules (the SRAMs as black boxes; the density deck bounds each metal from above over the whole die, with no windows) | run 30 sign-off |
| LVS | every pin on its net | passes (the SRAMs as black boxes) | run 30 sign-off |
| static IR drop per rail | at most 3% | passes: 0.051% worst, with ideal supplies on the met5 straps | run 30 sign-off |
| power, workload at tt | | 127.9 mW, of it 67.5 mW in the SRAMs (an estimate) and 22.8 mW in the clock network | run 30 sign-off |
| cells | about 37,000 (bar 74,000) | 47,606 synthesized from the patched RTL (47,750 from the frozen RTL); 72,229 in run 30's layout (796,390 um2), taps, fill and decap aside | run 30 sign-off |
| core outline, frozen | 3,400.32 x 1,700.00 um, die 5.880 to 5.890 mm2 | 3,400.32 x 1,700.00 um, die 5.889 mm2 | run 30 sign-off |
| setup, clk_core, ss 1.60 V 100 C | 0 | passes: 0.019 ns worst at ss (the container parser's `header_at` loop); tt 2.466, ff 2.977 ns; run 21 (release 1.0): -0.062 ns on 11 endpoints | run 30 sign-off |
| hold, functional and shift modes | 0 | passes at ss, tt and ff, worst 0.030 ns at ff (both modes) | run 30 sign-off |
| slew and capacitance | Liberty and SDC limits | passes at every corner in both modes (run 21: 26 slew pins at ss) | run 30 sign-off |
| antennas | no violation | passes (run 21: 23 nets) | run 30 sign-off |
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
the pins, repeaters, hold, then slew at ss) to the sign-off and the project's own checks; the hand-off
views with their read-backs (`make views`). CI runs the function checks with
coverage, the flow to global placement, the early sign-off and the floorplan
check in about 15 minutes.

Open. Both sign-offs of run 30 pass with no miss. The own clock report's miss stands in
`signoff/pending` (row `clock_report`) with its latest figures, and here.

- Run 30 (see its record): `SIGNOFF PASS` for the mended layout with `signoff/gateway_engine_fix.toml` and for the frozen design's layout with `signoff/gateway_engine.toml` (setup +0.019 ns at ss, hold +0.030 ns at ff, drc with the density rules); scan shift and four-state pass on both, and the clock report fails on insertion at ss alone. Its layout is not one `make
  signoff` from an empty build folder: the stages up to the final layout
  are run 29's, made from an empty build folder at 258deae with the same
  files, and make ran the timing ECO, the ECO of `response_error` and both
  sign-offs in that build folder at 9033915. A whole run takes about 6.5
  to 7 hours here, longer than a session leaves for it.
- Clock insertion misses 3.5 ns at ss: 5.341 ns for clk_core and 5.870 ns
  for scan_clk in run 30's clock report (run 21: 5.370 and 5.890; run 09:
  7.78); tt and ff pass. The port buffer, the clock mux and the root take
  1.48 ns at ss, against the plan's 0.6, and a gated register sits nine
  stages further down (two register-tree levels, a leaf, balancing buffers,
  its clock gate and two levels of the gate's tree). The builder's tree for
  the clock gates and SRAMs about doubles its load at global route, and the
  balancing brings every branch up to the gated ones. Our own tree, the
  fourth attempt, took about 1 ns off on placement estimates and at global
  route (3.51 and 4.44 ns) but its skew at global route (0.827 ns) broke the
  0.6 ns limit, so it is not in the flow (run 14's record).
- Skew within clk_core at ss passes since run 27 (0.577 ns). The ECO's
  useful skew delays a gated branch only while its registers' latest clock
  arrival stays within the clock's earliest sink, SRAM clock pins included,
  plus 0.40 ns; in run 26 a looser bound let lane 0's CRC step branch become
  the latest sink, and the skew was 0.666 ns. On run 26's final layout the
  new bound delays no branch, and sizing meets setup without it.
- The timing ECO takes about 2 hours 10 minutes on this machine (run 30:
  setup round 85 minutes, hold round 32, slew round 12), the ECO of
  `response_error` with its views about 10 minutes, the two sign-offs side
  by side about 63 minutes at 8 jobs each (drc ends last), and a run from
  an empty build folder about 2 hours 31 minutes to the final layout (run
  24; runs 26 and 29, with other work beside them, about 3 hours). With the
  own checks that is about 6.5 to 7 hours in all. The same stages took about 2 hours 10 minutes
  to the final layout and 45 minutes of sign-off on the earlier machine (run
  22).
- Earlier runs: run 22 (453d1f8) lost 0.8 ns of setup and put 190 pins over
  the slew limit when its ECO's reroute sent about 30 nets round the crowded
  band; since d92be28 a rerouted net that leaves its pins' box takes back its
  earlier guides (run 23's trials), and since 834a74d a new net whose pins'
  box holds an SRAM keeps the global route's (run 24). The ECO's route goes
  on in a new session after a stop on a pin without access (DRT-1231);
  each attempt runs 20 iterations and hands the nets at its markers to a
  new session. Every round of runs 25 and 27 reached 0 markers.
- drc runs the kit's density deck since run 27, which bounds each metal's
  density from above over the whole die, with no minimum and no windows.
- The design is larger than planned: 47,750 synthesized cells against about
  37,000, 72,229 in run 30's layout (taps, fill and decap aside). Timing-driven
  global placement keeps 8,998 buffers, the largest share of the growth
  after the antenna diodes (9,581); see run 25's cell table.
- Three mutants survive (18, 99 and 109 in the patched RTL's numbering, 108
  in the frozen RTL's). The review table gives the reason
  for each; none has a test that kills it.
- From a random start, simulation does not apply the asynchronous resets of
  registers behind clock gates, and the bench's `apb` and `latency` runs fail
  from two of three seeds (review row 20). Silicon resets on the level.
- The SRAM timing rests on the kit's typical-corner view alone, derated by
  10%, so every SRAM figure is an estimate, and the hand-off timing model
  leaves out the SDC's derates (up to 0.33 ns optimistic at ss in run 21,
  see the integration notes). The four-state simulation leaves out
  `scan_out`, which is read only in shift mode.
- The equivalence of the layout with the RTL rests in part (65 of 39,196
  compare points) on random simulation, with scan held off.
- Run 21's sign-off (release 1.0) ran in a copy of run 16's build folder
  outside the project's own folder, where signoff had no lock to compare
  (`lock` not applicable).
- The layout picture's clean-up (rows, taps and supply shapes taken out of
  the session's copy) stands twice, in `flow/picture.tcl` and in the
  placement step of `flow/place.tcl`; merging them changes a placement input
  and redoes every stage of an existing build folder, so it waits for the
  next change to placement.
- Run 30's own checks ran by hand beside its sign-off, with their own output
  folders. `make signoff` runs them again after both sign-offs; that second pass had not ended when this landed, and its results are not quoted here.
- OpenROAD keeps the name that `global_route -congestion_report_file`
  gives only as a pointer to a string that is gone by the time the report
  is written. The ECO rounds therefore name no report file since e28e301 (run
  30's first start stopped on such a name). The placement and route stages
  still name theirs; their reports have come out under their own names so
  far, but the same fault can strike there.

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
`runs/signoff.csv` holds run 30's sign-off figures (renewed by its
`--record`); run 21's stand in its record.

## RTL freeze and outline

The RTL is frozen at 6c69de4, the last commit that changed `rtl/` or
`design.json`. It holds the revision that run 09 called for, and at it the
bench, coverage and mutants meet their bars (sign-off at 78c4b33), and the
`equiv` and `rtl` checks pass on the layouts of runs 12 and 13. A later RTL change names its
reason (a report, a review finding or a failing test) in its commit message
and in the run record.

A change after the layout goes in as an ECO: `rtl/`, `tb/` and the flow's
stages stay as they are, so that make rebuilds the frozen design's database,
and the change is a patch in `eco/` that make applies to a copy (`build/fix/src`)
with a script on that database. `eco/response_error.patch` is the only one,
and run 30's layout carries it.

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
the same for `signoff/gateway_engine_fix.toml` on the patched copy without
mutants, the flow through global placement (`make ci-flow`), `signoff run --early` on the
placed database, and the floorplan check with its self-test. It prints one line
per step and closes with `N passed, M failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator, with their figures |
| `make bench-depth4` | one handle at QUEUE_DEPTH 4 |
| `make place` | synthesis, floorplan, power grid and placement, with timing reports |
| `make signoff` | every stage to GDS, the timing ECO and the ECO of `response_error`, then the sign-off of both layouts side by side (`signoff/gateway_engine.toml` for the frozen design, `signoff/gateway_engine_fix.toml` for the ECO; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the latter) and the project's own checks on both |
| `make fix` | the ECO of `response_error` on the timing ECO's layout, with its patched RTL copy, synthesis, parasitics, reports, GDS and picture (`make fix-checks` runs the own checks on it) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off, from the layout of the ECO of `response_error` (`build/fix`), each read back (`make views-selftest` damages each and expects its read-back to fail) |
| `make cell-origins` | where the cells of a layout came from, by stage |
| `make model` | the Murphi models of the lane (outside CI) |

Each flow stage saves its database under `build/` and is redone only when the
content of its inputs changes. Runs use a fixed thread count (`THREADS`, 8 by
default; run 09 used 11, runs 12 to 27, 29 and 30 used 8, run 28 used 12, and the trials of runs 18,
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
| `eco/` | the ECO of `response_error`: its patch to the frozen RTL and bench, its layout script and make rules |
| `scripts/` | CI and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | the plan, the interface specification, the review table and integration notes |
| `runs/` | the run table and a record of each run that decided something |
