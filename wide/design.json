{
  "top": "tellin_cpe",
  "files": [
    "build/wide/src/rtl/cpe_clock_divider.sv",
    "build/wide/src/rtl/cpe_clock_gate.sv",
    "build/wide/src/rtl/cpe_csr.sv",
    "build/wide/src/rtl/cpe_data_banks.sv",
    "build/wide/src/rtl/cpe_dma.sv",
    "build/wide/src/rtl/cpe_line_flags.sv",
    "build/wide/src/rtl/cpe_migrate.sv",
    "build/wide/src/rtl/cpe_park_queue.sv",
    "build/wide/src/rtl/cpe_req_pipe.sv",
    "build/wide/src/rtl/cpe_reset_sync.sv",
    "build/wide/src/rtl/cpe_rf_64x64.sv",
    "build/wide/src/rtl/cpe_sram_256x256.sv",
    "build/wide/src/rtl/cpe_sram_256x32.sv",
    "build/wide/src/rtl/cpe_sram_256x64.sv",
    "build/wide/src/rtl/cpe_tracker.sv",
    "build/wide/src/rtl/cpe_wb_buffer.sv",
    "build/wide/src/rtl/tellin_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tellin_cpe_tb",
    "files": [
      "build/wide/src/tb/cpe_ref_model.sv",
      "build/wide/src/tb/tcp_driver.sv",
      "build/wide/src/tb/tcp_scoreboard.sv",
      "build/wide/src/tb/host_memory.sv",
      "build/wide/src/tb/axi_monitor.sv",
      "build/wide/src/tb/csr_master.sv",
      "build/wide/src/tb/csr_monitor.sv",
      "build/wide/src/tb/tellin_cpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=set_conflict",
      "+test=writeback",
      "+test=fetch_rate",
      "+test=dma_error",
      "+test=csr",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=full",
      "+test=stress +seed=7"
    ],
    "defines": [
      "CPE_FORWARD",
      "CPE_METAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cpe_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "wide/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
