{
  "top": "pelister_ctm",
  "files": [
    "build/rv125/src/rtl/ctm_addr_gen.sv",
    "build/rv125/src/rtl/ctm_addr_map.sv",
    "build/rv125/src/rtl/ctm_bank_timer.sv",
    "build/rv125/src/rtl/ctm_clock_gate.sv",
    "build/rv125/src/rtl/ctm_clock_mux.sv",
    "build/rv125/src/rtl/ctm_clock_or.sv",
    "build/rv125/src/rtl/ctm_clock_reset.sv",
    "build/rv125/src/rtl/ctm_cmd_queue.sv",
    "build/rv125/src/rtl/ctm_control.sv",
    "build/rv125/src/rtl/ctm_desc_fifo.sv",
    "build/rv125/src/rtl/ctm_dfi_port.sv",
    "build/rv125/src/rtl/ctm_ecc_decode.sv",
    "build/rv125/src/rtl/ctm_ecc_encode.sv",
    "build/rv125/src/rtl/ctm_egress_buffer.sv",
    "build/rv125/src/rtl/ctm_egress_stream.sv",
    "build/rv125/src/rtl/ctm_event_counter.sv",
    "build/rv125/src/rtl/ctm_fifo_clear.sv",
    "build/rv125/src/rtl/ctm_glitch_free_mux.sv",
    "build/rv125/src/rtl/ctm_gray_counter.sv",
    "build/rv125/src/rtl/ctm_gray_decode.sv",
    "build/rv125/src/rtl/ctm_ingest_fifo.sv",
    "build/rv125/src/rtl/ctm_ingest_port.sv",
    "build/rv125/src/rtl/ctm_page_ctrl.sv",
    "build/rv125/src/rtl/ctm_read_path.sv",
    "build/rv125/src/rtl/ctm_read_seq.sv",
    "build/rv125/src/rtl/ctm_refresh.sv",
    "build/rv125/src/rtl/ctm_regfile.sv",
    "build/rv125/src/rtl/ctm_reset_sync.sv",
    "build/rv125/src/rtl/ctm_scheduler.sv",
    "build/rv125/src/rtl/ctm_sdram_ctrl.sv",
    "build/rv125/src/rtl/ctm_sdram_init.sv",
    "build/rv125/src/rtl/ctm_sram_1p_512x64.sv",
    "build/rv125/src/rtl/ctm_sram_2p_1024x32.sv",
    "build/rv125/src/rtl/ctm_sync.sv",
    "build/rv125/src/rtl/ctm_write_seq.sv",
    "build/rv125/src/rtl/pelister_ctm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "smp_clk_s",
      "period_ns": 10.416,
      "target_ns": 10.416
    },
    {
      "port": "smp_clk_w",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_sys_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ing_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctm_tb",
    "files": [
      "build/rv125/src/tb/ctm_axi_master.sv",
      "build/rv125/src/tb/ctm_egress_sink.sv",
      "build/rv125/src/tb/ctm_ingest_driver.sv",
      "build/rv125/src/tb/ctm_phy_model.sv",
      "build/rv125/src/tb/ctm_scoreboard.sv",
      "build/rv125/src/tb/ctm_sdram_model.sv",
      "build/rv125/src/tb/ctm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_sys",
      "+test=reset_cfg",
      "+test=reset_ing",
      "+test=ecc",
      "+test=overflow",
      "+test=frames",
      "+test=scan",
      "+test=stray",
      "+test=dropped",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rv125/src/model/ctm_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "rv125/constraints/func_s.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Structure and Implementation of the Two-Frame Corner Turn Memory (CTM) in Real Time Imaging of SAR"
    ]
  }
}
