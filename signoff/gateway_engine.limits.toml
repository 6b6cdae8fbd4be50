# Gateway engine: limits from the specification (sky130, 83.3 MHz core clock)

kind = "block"
kit = "sky130hd"

# planned size is about 37,000 cells; the bar is twice that, since synthesis settings move the count
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
# crossings get one core period
max_delay_ns = 12.0

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.72]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 48.0
uncertainty_ns = [0.05, 1.44]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# port budgets, functional mode
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["eth_*"]
modes = ["func"]
input_ns = [0.0, 10.8]
output_ns = [0.0, 10.8]

[[timing.port]]
name = ["event_*"]
modes = ["func"]
input_ns = [0.0, 19.2]
output_ns = [0.0, 19.2]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# port budgets, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# boundary drive and load, every port and mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# sustained workload: a 4,096-PDU burst
[[goal]]
figure = "bench_burst_cycles"
max = 4200

# outline frozen at the first full pass: 2:1 core sized from 46% starting utilization
# (core 3,400.32 x 1,700.00 um, die 3,420.56 x 1,721.76 um)
[[goal]]
figure = "die_area_um2"
min = 5880000
max = 5890000
