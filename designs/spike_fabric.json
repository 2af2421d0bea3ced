{
  "top": "spike_fabric",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/link_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/router_input.sv",
    "rtl/router_allocator.sv",
    "rtl/router_crossbar.sv",
    "rtl/router_output_buffer.sv",
    "rtl/spike_router.sv",
    "rtl/reset_sync.sv",
    "rtl/axi_clock.sv",
    "rtl/axi_slave.sv",
    "rtl/register_file.sv",
    "rtl/saturating_counter.sv",
    "rtl/tick_control.sv",
    "rtl/fire_buffer.sv",
    "rtl/lookup_side.sv",
    "rtl/inject_merge.sv",
    "rtl/table_port0.sv",
    "rtl/table_memory.sv",
    "rtl/merge_slice.sv",
    "rtl/split_unit.sv",
    "rtl/link_slice.sv",
    "rtl/prbs_generator.sv",
    "rtl/prbs_checker.sv",
    "rtl/link_transmit.sv",
    "rtl/link_receive.sv",
    "rtl/link_lane.sv",
    "rtl/link_phy.sv",
    "rtl/spike_fabric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "i_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "i_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spike_fabric_tb",
    "files": [
      "tb/phy_model_pkg.sv",
      "tb/spike_fabric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=multicast",
      "+test=lanes",
      "+test=framing",
      "+test=prbs",
      "+test=axi",
      "+test=tick",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_phase +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mesh"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amphipod/fabric.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "link_phy",
    "spike_router"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/spike_fabric/config.mk",
    "sdc": [
      "constraints/spike_fabric.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spike_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
