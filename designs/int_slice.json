{
  "top": "int_slice",
  "files": [
    "rtl/slice/int_slice_pkg.sv",
    "rtl/slice/desc_queue.sv",
    "rtl/slice/hdr_parser.sv",
    "rtl/slice/hdr_update.sv",
    "rtl/slice/head_buffer.sv",
    "rtl/slice/int_slice.sv",
    "rtl/slice/md_queue.sv",
    "rtl/slice/merge.sv",
    "rtl/slice/pkt_in_stage.sv",
    "rtl/slice/pkt_out_stage.sv",
    "rtl/slice/record_builder.sv",
    "rtl/slice/slice_counters.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "arouca_int_tb",
    "files": [
      "rtl/top/arouca_int.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/clock_divider.sv",
      "rtl/top/global_regs.sv",
      "rtl/top/md_stage.sv",
      "rtl/top/port_regs.sv",
      "rtl/top/reg_bus_stage.sv",
      "rtl/top/reset_pipeline.sv",
      "rtl/top/timestamp.sv",
      "rtl/top/tod_sync.sv",
      "rtl/top/ts_spine.sv",
      "rtl/top/util_meter.sv",
      "tb/arouca_int_tb_pkg.sv",
      "tb/arouca_int_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=headers",
      "+test=axi",
      "+test=reset_credit",
      "+test=reset_metadata",
      "+test=reset_axi",
      "+test=resets",
      "+test=tod",
      "+test=tod_resets",
      "+test=tod_merge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/int_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/int_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
