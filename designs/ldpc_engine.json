{
  "top": "ldpc_engine",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_code_pkg.sv",
    "rtl/common/ldpc_clock_gate.sv",
    "rtl/common/ldpc_sram_256x128.sv",
    "rtl/common/ldpc_sram_256x64.sv",
    "rtl/common/ldpc_sram_64x28.sv",
    "rtl/engine/ldpc_activity.sv",
    "rtl/engine/ldpc_canceller.sv",
    "rtl/engine/ldpc_check_lane.sv",
    "rtl/engine/ldpc_control.sv",
    "rtl/engine/ldpc_decoder.sv",
    "rtl/engine/ldpc_edge_cursor.sv",
    "rtl/engine/ldpc_layer_scheduler.sv",
    "rtl/engine/ldpc_loader.sv",
    "rtl/engine/ldpc_mbist.sv",
    "rtl/engine/ldpc_output.sv",
    "rtl/engine/ldpc_rotator.sv",
    "rtl/engine/ldpc_syndrome.sv",
    "rtl/engine/ldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "rtl/common/ldpc_reset_sync.sv",
      "rtl/common/ldpc_sync.sv",
      "rtl/top/ldpc_collector.sv",
      "rtl/top/ldpc_crc_check.sv",
      "rtl/top/ldpc_descrambler.sv",
      "rtl/top/ldpc_dispatcher.sv",
      "rtl/top/ldpc_engine_link.sv",
      "rtl/top/ldpc_input_link.sv",
      "rtl/top/ldpc_link_stage.sv",
      "rtl/top/ldpc_pipe.sv",
      "rtl/top/ldpc_reg_file.sv",
      "rtl/top/ldpc_reg_port.sv",
      "rtl/top/ldpc_top.sv",
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=framing",
      "+test=backpressure",
      "+test=r2",
      "+test=engines",
      "+test=bist_fault +sram_fault=u_engine_3.u_cn_1 +sram_aggressor=129 +sram_victim=127"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_engine/config.mk",
    "sdc": [
      "constraints/ldpc_engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}