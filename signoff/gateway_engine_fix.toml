# Gateway engine after the ECO of response_error (eco/eco.mk): the frozen RTL and bench with
# eco/response_error.patch, against the ECO's layout
include = "signoff/gateway_engine.limits.toml"
design = "build/fix/src/design.json"
patience = 4

[files]
synth = "build/fix/resynth/synth/gateway_engine.v"
odb = "build/fix/gateway_engine.odb"
gds = "build/fix/gateway_engine.gds"

[frozen]
start = "build/eco/gateway_engine.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO swaps one register for the same scan flop without reset and reroutes its nets alone"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drc also runs the kit's density rules (the layout has no fill). A probe on run 26's ECO layout
# read the clear-area share of li1 and met1 to met5 at 0.74 to 0.82, against at least 0.40
# (0.24 on met5)
[decks]
density = true

# The kit's SRAM LEFs give their inputs no gate area, so the flow routes and repairs antennas
# against run-time copies that add it (flow/backend.mk)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM view's 0.04 ns input slew limit is met by no cell of the library at the slow corner; both SDCs hold these pins to 1.0 ns"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lock-up latch where scan chain 6 passes from the core clock tree to the APB clock tree, open while the core clock is low"

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds scan_en and test_mode at 0"

# Resets enter every domain through reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside resets, asserted at once and released through a reset synchronizer in each domain"

# The core reset, as seen by the APB bridge, through a synchronizer of its own
[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_*_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "the bridge answers with pslverr while the core is in reset; the level passes a two-flop synchronizer in pclk"

# The last flops of scan chain 6 are pclk flops, and scan_out is timed against clk_core. The
# entry stands ahead of the handshake, whose data registers can end the chain.
[[crossing]]
scheme = "static"
from = ["u_apb_bridge.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "scan_out is read only in shift mode, where every flop runs on scan_clk; in functional mode the port is not read"

# Four-phase handshake between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_reg", "u_apb_regs.acknowledge_reg", "u_apb_regs.core_busy_reg"]
reason = "request, acknowledge and core-busy of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write_reg", "u_apb_bridge.request_address[*]_reg", "u_apb_bridge.request_wdata[*]_reg"]
reason = "held stable from before the request rises until the acknowledge is seen; when apb_presetn drops the request they hold for two more pclk edges, past the last core edge that can still see the request high; the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_rdata[*]_reg", "u_apb_regs.response_error_reg"]
reason = "set when an access executes, before its acknowledge rises, and held until the next access executes, through a core reset too, since neither has a reset; the bridge takes them on the synchronized acknowledge"

# The ECO's own targets: one register changes master in place, and only its nets and those of a
# register whose pin the router could not reach are rerouted (run 29's trial: 1 and 14)
[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
