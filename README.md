# Gateway engine

The gateway engine is the E2E check and forwarding block of an automotive
central-gateway chip. It takes container frames from the CAN-XL and FlexRay
bus-controller cluster on a 128-bit stream, splits them into PDUs, checks each
PDU's CRC, length and alive counter in one of two check lanes, and forwards the
passed PDUs, or one field of each, to the Ethernet switch port. Failed checks and
timeouts go to the safety island as 16-bit events. The block is built in
sky130hd on an 83.3 MHz core clock, with eight SRAM macros, from SystemVerilog
RTL through the project's own Yosys and OpenROAD scripts.

![routed layout, run 12](runs/layout.png)

The block is **not signed off**: run 12's sign-off ends SIGNOFF FAIL, with 23
checks passed, drc failed (four npc spacing breaks), and antenna, slack, clocks
and electrical open. The rtl check failed only on a pending row that no longer
covered a failure; the row is gone. See the targets, the status and the open
items below.

## Targets and results

Figures from the run and commit named in each row; runs are recorded in
`runs/`. Run 12 is the first full run of the revised RTL and floorplan: `make
signoff` at 8 threads with every stage redone from synthesis, the front end
and the clock tree at 0a1426f, routing at 90c5a33 and the ECO at 8384288.

| target (specification) | limit | measured | run |
|---|---|---|---|
| bench, every run passes | 17 of 17 items | passes | sign-off function checks at 78c4b33 |
| 4,096-PDU burst | at most 4,200 core cycles | 4,178 | bench `workload`, 78c4b33 |
| verdict latency, no contention | at most 16 core cycles | 15 | bench `latency`, 6c69de4 |
| mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 (survivors 18, 99, 108, see the review table) | sign-off at 78c4b33 |
| coverage of lines and branches | 90% | passes | sign-off at 78c4b33 |
| bench on synthesized and final netlists | passes | passes (24 of 24) | run 12 sign-off |
| final netlist equal to synthesized | proved | passes | run 12 sign-off |
| final netlist matches the RTL | proved | passes; 65 of 39,196 compare points rest on 20,000 random cycles | run 12 sign-off |
| crossings | every crossing listed with its structure | passes (8 of 8) | run 12 sign-off |
| scan | 8 chains of nearly equal length | 12,898 flops traced on the ECO database; scan shift passes | run 12 |
| insertion delay, dividers included | at most 3.5 ns | **5.268 ns** at ss (clk_core), 4.723 (clk_half), 4.832 (clk_qtr), 4.347 (pclk), 5.807 in shift mode; tt 2.914 ns and ff 1.900 ns pass | run 12, clock report on extracted parasitics |
| skew within each domain and at crossing pairs | at most 0.6 ns | **0.732 ns** within clk_core at ss; tt 0.427 and ff 0.275 pass; every crossing pair within 0.344 ns | run 12, clock report |
| clock slew at register pins, tt | 150 ps (sign-off) | **423 ps**, 3,231 of 12,899 pins over | run 12 sign-off |
| routing | no open, short or rule break | passes | run 12 sign-off |
| DRC | no violation | **4 npc.2 spacing breaks** (and2_0 beside o21ai_0 or decap_12) | run 12 sign-off |
| LVS | every pin on its net | passes | run 12 sign-off |
| static IR drop per rail | at most 3% | passes | run 12 sign-off |
| power, workload at tt | | 122.8 mW, of it 67.6 mW in the SRAMs (an estimate) | run 12 sign-off |
| cells | about 37,000 (bar 74,000) | 47,758 synthesized; 65,387 in the routed layout (taps, fill and decap aside) | run 12 |
| core outline, frozen | 3,400.32 x 1,700.00 um, die 5.880 to 5.890 mm2 | 3,400.32 x 1,700.00 um, die 5.889 mm2 | run 12 |
| setup, clk_core, ss 1.60 V 100 C | 0 | **-0.394 ns** (80 of 26,290 endpoints, TNS -11.1 ns); tt and ff pass | run 12 sign-off |
| hold, functional mode | 0 | passes (+0.010 ns at ff, +0.024 ns at tt on the flow's reports) | run 12 |
| hold, shift mode | 0 | **-0.254 ns** at ss (24 endpoints), -0.085 at tt, -0.047 at ff, APB bridge to APB registers | run 12 sign-off |
| slew and capacitance | Liberty and SDC limits | **613 slew and 14 capacitance pins over** at ss, 78 and 7 at tt, 47 and 1 at ff | run 12 sign-off |
| antennas | no violation | **182 nets** after the route stage's round | run 12 sign-off |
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
through scan, clock tree, repair on global-route parasitics, routing, fill,
GDS and the ECO to the sign-off and the project's own checks; the hand-off
views with their read-backs (`make views`). CI runs the function checks with
coverage, the flow to global placement, the early sign-off and the floorplan
check in about 10 minutes.

Open, and not signed off. Each miss stands in `signoff/pending` with its
figure.

- The clock tree misses its limits at ss only. Insertion reaches 5.27 ns
  against 3.5 ns (run 09: 7.78 ns), and skew within clk_core 0.73 ns against
  0.6 ns; tt and ff pass, and every crossing pair passes. The tree builder's
  tree for the ungated registers has eight binary levels of about 0.33 ns, and
  the input buffer and clock mux take 0.88 ns before it. Clock slew at tt
  reaches 423 ps at the registers against the sign-off's 150 ps, where the
  balancing step's clkbuf_4 leaf drivers carry up to 31 registers. A tree of
  our own with fewer, wider levels and stronger leaf drivers is next.
- Setup misses by 0.39 ns at ss on 80 endpoints (run 09: 1.99 ns on 384),
  from a lane's CRC state to its state write data: the revision moved the
  last CRC fold into K. Repair on global-route parasitics took the miss at
  global route from 2.95 ns to 0.50 ns. The ECO's setup round reports only:
  three attempts at repair on the routed layout (run 09 twice, run 12 once)
  ended in reroutes that did not converge or stopped in pin access, so setup
  has to be met before routing.
- Hold in shift mode misses by 0.25 ns at ss (24 endpoints) between the APB
  bridge's request registers and the APB registers, which shift mode clocks
  from two trees. The tree stage repairs shift hold on placement estimates
  only, and the ECO has no shift round.
- 613 pins break the slew limit and 14 the capacitance limit at ss. The worst
  is a state-memory write pin whose far-side register also feeds a scan input
  in the band over a net kept from buffering.
- 182 nets break the antenna rule after the route stage's round (4,072
  diodes). The ECO's antenna round stopped in pin access (DRT-1231) and is
  not run.
- DRC finds 4 npc.2 spacing breaks where an and2_0 abuts an o21ai_0 or a
  decap_12. The ECO round that moves those cells stopped in pin access
  (DRT-1231), so the final layout stands as routed. The padding belongs in the
  placement stages before routing.
- The design is larger than planned: 47,758 synthesized cells against about
  37,000, and 65,387 in the layout. Timing-driven global placement keeps 8,994
  buffers, the largest share of the growth (see run 12's cell table).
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

## RTL freeze and outline

The RTL is frozen at 6c69de4, the last commit that changed `rtl/` or
`design.json`. It holds the revision that run 09 called for, and at it the
bench, coverage and mutants meet their bars (sign-off at 78c4b33), and the
`equiv` and `rtl` checks pass on run 12's layout. A later RTL change names its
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
default; run 09 used 11, run 12 used 8).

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
