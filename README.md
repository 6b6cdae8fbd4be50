# Gateway engine

The gateway engine is the E2E check and forwarding block of an automotive
central-gateway chip. It takes container frames from the CAN-XL and FlexRay
bus-controller cluster on a 128-bit stream, splits them into PDUs, checks each
PDU's CRC, length and alive counter in one of two check lanes, and forwards the
passed PDUs, or one field of each, to the Ethernet switch port. Failed checks and
timeouts go to the safety island as 16-bit events. The block is built in
sky130hd on an 83.3 MHz core clock, with eight SRAM macros, from SystemVerilog
RTL through the project's own Yosys and OpenROAD scripts.

![routed layout, run 16 (final stage, before the ECO; flow at 7e516d7)](runs/layout.png)

The block is **not signed off**, and release 1.0 is not made. The latest
sign-off output is run 14's (flow at 4bd28b6): 22 checks passed and slack,
electrical, antenna and clocks open, with hold passing everywhere; its
report was lost when the machine was shut down before the drc check ended.
Run 16 (flow at 7e516d7) reached its final layout after that session's
landing: the flow's own report on its extracted layout read setup at ss
-0.112 ns on 14 endpoints and 77 slew misses (run 14: -0.512 ns and 950 at
sign-off), but it has no sign-off. Run 17, the release run of the flow at
723a448 from a clean clone, repeated run 16 figure for figure through its
first detailed route and had not reached the sign-off when this page was
written (see the release note). Main has one flow change since (7693de1):
far-side SRAM drivers more than 60 um from their pins take a stronger cell.

## Targets and results

Figures from the run and commit named in each row; runs are recorded in
`runs/`. "Run 14 sign-off" means the sign-off's printed output on run 14's
ECO layout (flow at 4bd28b6, clean clone, 8 threads), read before the machine
was shut down; its report was lost with the machine. "Run 13 sign-off" is the
last kept report (flow at c4a7ae1, with two hand steps, see its record).
"Run 16" means the flow's own reports on run 16's final layout (flow at
7e516d7, see its record), which has no sign-off.

| target (specification) | limit | measured | run |
|---|---|---|---|
| bench, every run passes | 17 of 17 items | passes | run 14 sign-off |
| 4,096-PDU burst | at most 4,200 core cycles | 4,178 | bench `workload`, 78c4b33 |
| verdict latency, no contention | at most 16 core cycles | 15 | bench `latency`, 6c69de4 |
| mutants caught | 85% of all, 70% of control | passes; 29 of 30, 18 of 20 in run 13 (survivors 18, 99, 108, see the review table) | run 14 sign-off; run 13 sign-off |
| coverage of lines and branches | 90% | passes | run 14 sign-off |
| bench on synthesized and final netlists | passes | passes (24 of 24) | run 14 sign-off |
| final netlist equal to synthesized | proved | passes | run 14 sign-off |
| final netlist matches the RTL | proved | passes; in run 13, 65 of 39,196 compare points rested on 20,000 random cycles | run 14 sign-off |
| crossings | every crossing listed with its structure | passes (8 of 8) | run 14 sign-off |
| scan | 8 chains of nearly equal length | 12,898 flops traced on the layout netlist; scan shift passes | run 14 own checks |
| insertion delay, dividers included | at most 3.5 ns | **5.404 ns** at ss (clk_core), 5.033 (clk_half), 4.796 (clk_qtr), 5.140 (pclk), 5.867 (scan_clk, shift mode); tt and ff pass (tt clk_core 2.996 ns) | run 14, clock report on extracted parasitics |
| skew within each domain and at crossing pairs | at most 0.6 ns | **0.742 ns** within clk_core at ss (4.662 to 5.404 ns; run 13: 0.588); tt 0.442 and ff pass; every crossing pair passes | run 14, clock report |
| clock slew at register pins, tt | 150 ps (sign-off) | **186 ps**, 33 pins over, all under the header loop's two leaf buffers (run 13: 188 ps, 8 pins); run 16's final layout at tt: 12 clock pins over, up to 310 ps, none of the header loop's (own measure, not the sign-off's) | run 14 sign-off; run 16 (7e516d7), run 18 |
| routing | no open, short or rule break | passes | run 14 sign-off |
| DRC | no violation | passes in run 13; not finished in run 14 | run 13 sign-off |
| LVS | every pin on its net | passes | run 14 sign-off |
| static IR drop per rail | at most 3% | passes | run 14 sign-off |
| power, workload at tt | | 127.5 mW (the SRAMs' share an estimate) | run 13 sign-off |
| cells | about 37,000 (bar 74,000) | 47,758 synthesized; 72,574 in run 14's final layout, 9,932 antenna diodes among them before the ECO (run 13: 62,247 without diodes), taps, fill and decap aside | run 14 |
| core outline, frozen | 3,400.32 x 1,700.00 um, die 5.880 to 5.890 mm2 | 3,400.32 x 1,700.00 um, die 5.889 mm2 | run 14 sign-off |
| setup, clk_core, ss 1.60 V 100 C | 0 | **-0.512 ns** (59 of 26,290 endpoints, TNS -13.0 ns; run 13: -0.639), none in the header loop; tt and ff pass. Run 16's final layout: -0.112 ns, 14 endpoints, in the flow's ECO report on extracted parasitics | run 14 sign-off; run 16 (7e516d7) |
| hold, functional and shift modes | 0 | passes at ss, tt and ff (run 13: -0.034 ns at ff) | run 14 sign-off |
| slew and capacitance | Liberty and SDC limits | **950 slew pins** at ss, most of them antenna diode inputs (worst 1.407 ns against 1.0), and **1 capacitance pin** (a state memory's `dout1[19]`, 33.6 fF against 27.56 at ss and tt); run 13: 328 and 5. Run 16's final layout: 77 slew pins and no capacitance pin in the flow's ECO report | run 14 sign-off; run 16 (7e516d7) |
| antennas | no violation | **3 nets** (run 13: 1,080 without diodes); run 16's route stage left 23 nets to the ECO (flow's check) | run 14 sign-off; run 16 |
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
check in about 10 minutes.

Open, and not signed off. Each miss stands in `signoff/pending` with its
latest sign-off figure (run 14's output where it has one).

- Setup misses at ss by 0.512 ns on 59 endpoints at run 14's sign-off (run
  13: 0.639 ns), on a lane's CRC term registers (`c_beat` and the payload
  queue's `beat_data` to `u_lane_crc.term*`). The flow since 7e516d7 repairs
  after the antenna diodes, which had cost 0.21 ns, and run 16's final layout
  read -0.112 ns on 14 endpoints in the flow's report on extracted
  parasitics (not a sign-off figure). The ECO's setup round reports only:
  four attempts at repair on the routed layout (run 09 twice, run 12, and
  the sizing-only round on run 16's layout in run 18, which reached
  -0.052 ns but whose reroute stayed at 450 markers) did not give a routed
  result.
- Clock insertion misses 3.5 ns at ss: 5.40 ns for clk_core and 5.87 ns for
  scan_clk in run 14 (run 13: 5.50 and 6.07; run 09: 7.78). tt and ff pass.
  The builder's tree for the clock gates and SRAMs about doubles its load at
  global route, and the balancing brings every branch up to the gated ones.
  Our own tree, the fourth attempt, took about 1 ns off on placement estimates
  and at global route (3.51 and 4.44 ns) but its skew at global route
  (0.827 ns) broke the 0.6 ns limit, so it is not in the flow (run 14's
  record).
- Skew within clk_core at ss is 0.742 ns in run 14 (4.662 to 5.404 ns), over
  the 0.6 ns limit; run 13 passed at 0.588 ns. tt, ff and every crossing pair
  pass.
- Clock slew at tt is 186 ps on 33 pins at run 14's sign-off, all under the
  header loop's leaf buffers of up to 26 registers. With leaves of up to 13
  (7e516d7), run 16's final layout, extracted at tt, had none of the loop's
  pins over 150 ps but 12 others: the clock pins of five clock gates on
  builder leaves that reach sinks 300 to 800 um away (up to 310 ps), and one
  leaf of lane 0's configuration clock (up to 186 ps). Buffering the far
  sinks before balancing took them to 1 at global route in a trial, but made
  setup after repair there 0.36 ns worse (-0.905 against -0.544 ns without
  it) and broke the route stage on congestion, so it is not in the flow
  (run 18).
- Slew: 950 pins over at ss at run 14's sign-off, most of them antenna diode
  inputs. Run 16's final layout, with the repair after the diodes, had 77 in
  the flow's report: 18 SRAM address inputs driven by far-side registers
  (`sdfxtp_1`) up to 190 um from their pins, whose nets are kept from
  repair, and 59 others, 55 of them inputs of antenna diodes on nets with
  up to 21 diodes, at 1.02 to 1.07 ns. The 35 of those diodes that stood at
  global route read 0.76 to 0.79 ns there, inside the repair's 20% margin,
  and 20 came with the antenna round after detailed routing, which no
  repair follows; a 30% margin cost 0.063 ns of setup at global route in a
  trial and is not in the flow (run 18). Since 7693de1 the scan stage gives
  far-side registers more than 60 um from their pins `sdfxtp_4` (33
  registers; no routed run yet). One
  capacitance pin is over at run 14's sign-off, a state memory's
  `dout1[19]`; run 16's report had none.
- Antennas: 3 nets at run 14's sign-off, after 9,250 diodes at global route,
  682 after detailed routing and the ECO's round. The route stage of run 16
  left 23 to the ECO.
- The route stage takes most of a session. In run 17 the first detailed route
  took 1 hour 58 minutes (run 16: 103 minutes; run 18's trials ran beside
  it) and the reroute after the antenna round, although it unroutes only the
  336 nets of the new and moved cells (723a448), had run 25 iterations in
  about 2 hours 40 minutes, from 22,135 markers to 38, when the work was
  landed. So run 17 did not reach its sign-off within the session either.
- DRC passes in run 13; run 14's check did not finish.
- The design is larger than planned: 47,758 synthesized cells against about
  37,000, and 72,574 in run 14's layout with 9,932 diodes. Timing-driven
  global placement keeps 8,996 buffers, the largest share of the growth after
  the diodes (see the cell tables of runs 12 and 13).
- Three mutants survive (18, 99 and 108). The review table gives the reason
  for each; none has a test that kills it.
- From a random start, simulation does not apply the asynchronous resets of
  registers behind clock gates, and the bench's `apb` and `latency` runs fail
  from two of three seeds (review row 20). Silicon resets on the level.
- The SRAM timing rests on the kit's typical-corner view alone, derated by 10%,
  so every SRAM figure is an estimate, and the hand-off timing model leaves
  out the SDC's derates (0.38 ns optimistic at ss, see the integration notes).
  The four-state simulation leaves out `scan_out`, which is read only in shift
  mode.

## Release 1.0

Release 1.0 is not made. It is to be the commit whose `make signoff`, from a
clean checkout into an empty build folder, gives SIGNOFF PASS and passes
`signoff run signoff/gateway_engine.toml --release`; or, where a target stays
missed after three well-founded attempts, the best routed run, with each miss
and its cause listed here.

Run 17 is the release run of the flow at 723a448: `make signoff THREADS=8
SIGNOFF_FLAGS=--record`, then `make views THREADS=8`, from a clean clone of
fb1cb35 into an empty build folder, started as the first step of a session
with no hand step. Every figure it printed up to and through its first
detailed route equals run 16's (the tree's latest branch at 4.36 ns,
overflow 281, setup -0.318 ns with 3 slew and 1 capacitance misses after
the repair after the diodes, 69,983 markers to 0 in 29 iterations, 175
antenna nets and 683 diodes), and so agrees with this page. Its first
detailed route took 1 hour 58 minutes, and the reroute after the antenna
round had run 25 iterations, from 22,135 markers to 38, when the work was
landed about 5 hours 30 minutes into it; it ends there, with the session,
without its ECO, sign-off, own checks or views.
Runs 15 and 17 are release runs that their sessions did not see to their
end, and run 14, started three times, reached the sign-off but lost its
report with the machine, so no run is a hand-off yet, and the views that
`make views` builds are not one either. The setup and clock-tree misses have
had three or more attempts each (runs 09, 12, 13, 14 and 18). Before the
release can go on from the best routed database, a release run has to reach
its sign-off within a session, and at run 17's stage times (the first
detailed route about 100 minutes on its own, the reroute after the antenna
round over 2 hours 40 minutes) it does not: the route stage's antenna round
has to get cheaper first.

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
default; run 09 used 11, runs 12 to 17 used 8, and run 18's trials 2 to 4).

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
