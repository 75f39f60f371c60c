{
 "top": "mha_top",
 "files": [
  "rtl/common/mha_async_fifo.sv",
  "rtl/common/mha_clock_gate.sv",
  "rtl/common/mha_fifo.sv",
  "rtl/common/mha_reset_sync.sv",
  "rtl/common/mha_sync2.sv",
  "rtl/head/mha_head.sv",
  "rtl/head/mha_head_credit_queue.sv",
  "rtl/head/mha_head_decode.sv",
  "rtl/head/mha_head_regs.sv",
  "rtl/head/mha_head_s2m_land.sv",
  "rtl/head/mha_head_s2m_link.sv",
  "rtl/head/mha_head_write_order.sv",
  "rtl/head/mha_link_capture.sv",
  "rtl/mem/mha_ram_64x256.sv",
  "rtl/mem/mha_rf_128x64.sv",
  "rtl/mem/mha_rf_64x64.sv",
  "rtl/top/mha_first_set.sv",
  "rtl/top/mha_free_ids.sv",
  "rtl/top/mha_header_store.sv",
  "rtl/top/mha_mc_port.sv",
  "rtl/top/mha_pipe.sv",
  "rtl/top/mha_reg_bus.sv",
  "rtl/top/mha_reg_port.sv",
  "rtl/top/mha_s2m_dispatch.sv",
  "rtl/top/mha_slot_grant.sv",
  "rtl/top/mha_snoop_queue.sv",
  "rtl/top/mha_snoop_table.sv",
  "rtl/top/mha_top.sv",
  "rtl/top/mha_top_regs.sv",
  "rtl/top/mha_transaction_table.sv",
  "rtl/top/mha_write_assembly.sv",
  "rtl/top/mha_write_buffer.sv",
  "rtl/top/mha_write_spare.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "head_clk_0",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "head_clk_1",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "head_clk_2",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "head_clk_3",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "cfg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "head_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "head_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "head_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "head_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mha_top_tb",
  "files": [
   "model/mha_model_pkg.sv",
   "tb/mha_tb_pkg.sv",
   "tb/mha_host_agent.sv",
   "tb/mha_mc_model.sv",
   "tb/mha_reg_driver.sv",
   "tb/mha_top_tb.sv"
  ],
  "inc": [],
  "seconds": 30,
  "plusargs": {
   "basic": "+test=basic",
   "collide_line": "+test=collide_line",
   "collide_set": "+test=collide_set",
   "one_head_replay": "+test=one_head_replay",
   "errors": "+test=errors",
   "biconflict": "+test=biconflict",
   "reset_head": "+test=reset_head",
   "reset_core": "+test=reset_core",
   "reset_cfg": "+test=reset_cfg",
   "workload": "+test=workload",
   "one_head_rate": "+test=one_head_rate",
   "model_cases": "+test=model_cases"
  },
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/mha_model_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "mha_head"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mha_top/config.mk",
  "sdc": [
   "constraints/mha_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lines_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
