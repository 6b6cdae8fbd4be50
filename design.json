{
  "top": "gateway_engine",
  "files": [
    "rtl/gateway_pkg.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x32_single.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/ingress_port.sv",
    "rtl/container_parser.sv",
    "rtl/lane_steer.sv",
    "rtl/payload_queue.sv",
    "rtl/lane_crc.sv",
    "rtl/lane_record.sv",
    "rtl/check_lane.sv",
    "rtl/time_base.sv",
    "rtl/supervisor.sv",
    "rtl/repacker.sv",
    "rtl/assembly_buffer.sv",
    "rtl/eth_port.sv",
    "rtl/event_queue.sv",
    "rtl/event_port.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/gateway_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gateway_engine_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/gateway_engine_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=checks",
      "+test=spacing",
      "+test=malformed",
      "+test=forwarding",
      "+test=events",
      "+test=timeouts",
      "+test=apb",
      "+test=resets",
      "+test=divider",
      "+test=single_handle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
