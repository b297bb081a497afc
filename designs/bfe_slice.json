{
  "top": "bfe_slice",
  "files": [
    "rtl/bfe_pkg.sv",
    "rtl/bfe_clock_gate.sv",
    "rtl/bfe_neighbor_ram.sv",
    "rtl/bfe_mask_ram.sv",
    "rtl/bfe_slice_first_set.sv",
    "rtl/bfe_slice_loop.sv",
    "rtl/bfe_slice_output.sv",
    "rtl/bfe_slice_queue.sv",
    "rtl/bfe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_sync",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "bfe_tb",
    "files": [
      "rtl/bfe_config_pkg.sv",
      "rtl/bfe_ahb_slave.sv",
      "rtl/bfe_config.sv",
      "rtl/bfe_config_counter.sv",
      "rtl/bfe_config_inflight.sv",
      "rtl/bfe_copy.sv",
      "rtl/bfe_copy_arbiter.sv",
      "rtl/bfe_copy_label_stage.sv",
      "rtl/bfe_copy_lane_fifo.sv",
      "rtl/bfe_copy_skid.sv",
      "rtl/bfe_frontend.sv",
      "rtl/bfe_frontend_buffer.sv",
      "rtl/bfe_frontend_dispatch.sv",
      "rtl/bfe_frontend_label.sv",
      "rtl/bfe_frontend_lookup.sv",
      "rtl/bfe_label_ram.sv",
      "rtl/bfe_reset_sync.sv",
      "rtl/bfe_reset_tree.sv",
      "rtl/bfe_sync.sv",
      "rtl/bfe_top.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/bfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_stimulus.hex",
      "tests/cases/model_expected.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=parse",
      "+test=vectors",
      "+test=tables",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/bfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfe_slice/setup.tcl",
    "sdc": [
      "constraints/bfe_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copies_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
