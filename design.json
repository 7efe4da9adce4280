{
  "top": "spe",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/lane/fp_add.sv",
    "rtl/lane/fp_mul.sv",
    "rtl/lane/lane.sv",
    "rtl/spe/plane_ram.sv",
    "rtl/spe/halo_ram.sv",
    "rtl/spe/halo_buffer.sv",
    "rtl/spe/result_queue.sv",
    "rtl/spe/reg_block.sv",
    "rtl/spe/sequencer.sv",
    "rtl/spe/feeder.sv",
    "rtl/spe/spe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spe_tb",
    "files": [
      "tb/spe_bench_package.sv",
      "tb/halo_link_driver.sv",
      "tb/output_monitor.sv",
      "tb/register_host.sv",
      "tb/spe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=alternate",
      "+test=special",
      "+test=registers",
      "+test=phases",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_request"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spe/setup.tcl",
    "sdc": [
      "constraints/spe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
