{
  "top": "llc_slice",
  "files": [
    "rtl/llc_bank.sv",
    "rtl/llc_bank_data.sv",
    "rtl/llc_bank_data_cmdq.sv",
    "rtl/llc_bank_data_exec.sv",
    "rtl/llc_bank_data_fillbuf.sv",
    "rtl/llc_bank_data_rsp.sv",
    "rtl/llc_bank_data_wbbuf.sv",
    "rtl/llc_bank_data_wslots.sv",
    "rtl/llc_bank_events.sv",
    "rtl/llc_bank_factors.sv",
    "rtl/llc_bank_inbuf.sv",
    "rtl/llc_bank_inject.sv",
    "rtl/llc_bank_lookup.sv",
    "rtl/llc_bank_max4.sv",
    "rtl/llc_bank_miss.sv",
    "rtl/llc_bank_rank.sv",
    "rtl/llc_bank_replay.sv",
    "rtl/llc_bank_scale.sv",
    "rtl/llc_bank_sweep.sv",
    "rtl/llc_bank_tagcheck.sv",
    "rtl/llc_bank_victim.sv",
    "rtl/llc_bank_wbtags.sv",
    "rtl/llc_clock_gate.sv",
    "rtl/llc_reset_sync.sv",
    "rtl/llc_slice.sv",
    "rtl/llc_sram_data.sv",
    "rtl/llc_sram_rank.sv",
    "rtl/llc_sram_tag.sv",
    "rtl/llc_sync.sv",
    "rtl/llc_top_bank_queue.sv",
    "rtl/llc_top_clock_control.sv",
    "rtl/llc_top_feedback.sv",
    "rtl/llc_top_fifo.sv",
    "rtl/llc_top_fill_router.sv",
    "rtl/llc_top_memory_merge.sv",
    "rtl/llc_top_output_queue.sv",
    "rtl/llc_top_register_file.sv",
    "rtl/llc_top_register_port.sv",
    "rtl/llc_top_request_router.sv",
    "rtl/llc_top_response_buffer.sv",
    "rtl/llc_top_response_merge.sv",
    "rtl/llc_top_tree_arbiter.sv",
    "rtl/llc_top_tree_select.sv",
    "rtl/llc_top_write_steering.sv"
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
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "llc_slice_tb",
    "files": [
      "tb/llc_tb_pkg.sv",
      "tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=collide",
      "+test=victims",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=feedback",
      "+test=regs",
      "+test=parity",
      "+test=reset +seed=3",
      "+test=regreset",
      "+test=latency",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/llc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "llc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_slice/config.mk",
    "sdc": [
      "constraints/llc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
