{
  "top": "lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/lane/fp_add.sv",
    "rtl/lane/fp_mul.sv",
    "rtl/lane/lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": null,
  "bench": {
    "top": "spe_tb",
    "files": [
      "rtl/common/synchronizer.sv",
      "rtl/spe/plane_ram.sv",
      "rtl/spe/halo_ram.sv",
      "rtl/spe/halo_buffer.sv",
      "rtl/spe/result_queue.sv",
      "rtl/spe/reg_block.sv",
      "rtl/spe/sequencer.sv",
      "rtl/spe/feeder.sv",
      "rtl/spe/spe.sv",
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
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=alternate",
      "+test=special",
      "+test=registers",
      "+test=phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/setup.tcl",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
