{
  "top": "tellin_cpe",
  "files": [
    "build/metal/src/rtl/cpe_clock_divider.sv",
    "build/metal/src/rtl/cpe_clock_gate.sv",
    "build/metal/src/rtl/cpe_csr.sv",
    "build/metal/src/rtl/cpe_data_banks.sv",
    "build/metal/src/rtl/cpe_dma.sv",
    "build/metal/src/rtl/cpe_line_flags.sv",
    "build/metal/src/rtl/cpe_migrate.sv",
    "build/metal/src/rtl/cpe_park_queue.sv",
    "build/metal/src/rtl/cpe_req_pipe.sv",
    "build/metal/src/rtl/cpe_reset_sync.sv",
    "build/metal/src/rtl/cpe_rf_64x64.sv",
    "build/metal/src/rtl/cpe_sram_256x128.sv",
    "build/metal/src/rtl/cpe_sram_256x32.sv",
    "build/metal/src/rtl/cpe_sram_256x64.sv",
    "build/metal/src/rtl/cpe_tracker.sv",
    "build/metal/src/rtl/cpe_wb_buffer.sv",
    "build/metal/src/rtl/tellin_cpe.sv"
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
      "build/metal/src/tb/cpe_ref_model.sv",
      "build/metal/src/tb/tcp_driver.sv",
      "build/metal/src/tb/tcp_scoreboard.sv",
      "build/metal/src/tb/host_memory.sv",
      "build/metal/src/tb/axi_monitor.sv",
      "build/metal/src/tb/csr_master.sv",
      "build/metal/src/tb/csr_monitor.sv",
      "build/metal/src/tb/tellin_cpe_tb.sv"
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
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "compact/config.mk",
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
