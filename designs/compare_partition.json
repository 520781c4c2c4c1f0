{
  "top": "compare_partition",
  "files": [
    "rtl/timing_unit_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/compare_cell.sv",
    "rtl/base_pipeline.sv",
    "rtl/return_decoder.sv",
    "rtl/request_arbiter.sv",
    "rtl/event_arbiter.sv",
    "rtl/partition_registers.sv",
    "rtl/channel_output.sv",
    "rtl/compare_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "timing_unit_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/descriptor_ram.sv",
      "rtl/angle_generator.sv",
      "rtl/queue_table.sv",
      "rtl/refill_arbiter.sv",
      "rtl/return_crossbar.sv",
      "rtl/descriptor_store.sv",
      "rtl/event_queue.sv",
      "rtl/control_registers.sv",
      "rtl/host_interface.sv",
      "rtl/timing_unit.sv",
      "tb/timing_unit_model.sv",
      "tb/timing_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=basic",
      "+test=angle",
      "+test=wrap",
      "+test=collision",
      "+test=workload",
      "+test=saturate",
      "+test=starve",
      "+test=reset",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/timing_unit_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/compare_partition/settings.tcl",
    "sdc": [
      "constraints/compare_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refill_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}