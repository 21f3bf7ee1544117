{
  "top": "cmu_tile",
  "files": [
    "rtl/cmu_pkg.sv",
    "rtl/cmu_clock_gate.sv",
    "rtl/cmu_sram_64x64.sv",
    "rtl/cmu_tile.sv",
    "rtl/cmu_tile_adder.sv",
    "rtl/cmu_tile_atom_fifo.sv",
    "rtl/cmu_tile_bank.sv",
    "rtl/cmu_tile_crossbar.sv",
    "rtl/cmu_tile_lane.sv",
    "rtl/cmu_tile_lanes.sv",
    "rtl/cmu_tile_multiplier.sv",
    "rtl/cmu_tile_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmu_tb",
    "files": [
      "rtl/cmu.sv",
      "rtl/cmu_bspline.sv",
      "rtl/cmu_bspline_axis.sv",
      "rtl/cmu_counters.sv",
      "rtl/cmu_dispatch.sv",
      "rtl/cmu_drain_collector.sv",
      "rtl/cmu_drain_stage.sv",
      "rtl/cmu_fifo.sv",
      "rtl/cmu_filter.sv",
      "rtl/cmu_import_queue.sv",
      "rtl/cmu_link_stage.sv",
      "rtl/cmu_output_fifo.sv",
      "rtl/cmu_regfile.sv",
      "rtl/cmu_reset.sv",
      "rtl/cmu_reset_register.sv",
      "rtl/cmu_spine_stage.sv",
      "rtl/cmu_toggle_to_pulse.sv",
      "tb/cmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=sorted",
      "+test=backpressure",
      "+test=steps",
      "+test=reset",
      "+test=axi",
      "+test=overflow",
      "+test=wrap",
      "+test=unaligned",
      "+test=drain",
      "+test=interleaved"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmu_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cmu_tile/config.mk",
    "sdc": [
      "flow/cmu_tile/cmu_tile.sdc",
      "flow/cmu_tile/cmu_tile_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atoms_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
