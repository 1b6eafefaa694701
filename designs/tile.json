{
  "top": "tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/rf_128x64.sv",
    "rtl/lib/rf_64x64.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_64x21.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/nodelet/alu.sv",
    "rtl/nodelet/context_packer.sv",
    "rtl/nodelet/context_unpacker.sv",
    "rtl/nodelet/decoder.sv",
    "rtl/nodelet/flit_queue.sv",
    "rtl/nodelet/home_hash.sv",
    "rtl/nodelet/icache.sv",
    "rtl/nodelet/ingress_spill.sv",
    "rtl/nodelet/link_relay.sv",
    "rtl/nodelet/mem_port.sv",
    "rtl/nodelet/nodelet.sv",
    "rtl/nodelet/nodelet_config.sv",
    "rtl/nodelet/pipeline.sv",
    "rtl/nodelet/priority_pick.sv",
    "rtl/nodelet/regfile.sv",
    "rtl/nodelet/thread_table.sv",
    "rtl/tile/config_decoder.sv",
    "rtl/tile/context_switch.sv",
    "rtl/tile/input_buffer.sv",
    "rtl/tile/overflow_queue.sv",
    "rtl/tile/round_robin_arbiter.sv",
    "rtl/tile/tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk_even",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_odd",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=basic",
      "+test=migrate",
      "+test=config",
      "+test=overflow",
      "+test=regfile",
      "+test=reset",
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=illegal_register"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "nodelet",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/setup.tcl",
    "sdc": [
      "constraints/tile/flow.sdc",
      "constraints/tile/budgets.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RISC-based moving threads multicore architecture"
    ]
  }
}
