{
  "top": "ceiba_spm",
  "files": [
    "rtl/common/spm_pkg.sv",
    "rtl/common/spm_clock_gate.sv",
    "rtl/common/spm_clock_mux.sv",
    "rtl/common/spm_reset_sync.sv",
    "rtl/common/spm_sync.sv",
    "rtl/top/ceiba_spm.sv",
    "rtl/top/spm_ahb_slave.sv",
    "rtl/top/spm_async_fifo.sv",
    "rtl/top/spm_clock_root.sv",
    "rtl/top/spm_home_agent.sv",
    "rtl/top/spm_link_ctrl.sv",
    "rtl/top/spm_link_unit.sv",
    "rtl/top/spm_local_port.sv",
    "rtl/top/spm_reg_bridge.sv",
    "rtl/top/spm_reg_shadow.sv",
    "rtl/top/spm_regs.sv",
    "rtl/top/spm_remote_port.sv",
    "rtl/top/spm_rsp_merge.sv",
    "rtl/top/spm_xbar_req.sv",
    "rtl/top/spm_xbar_rsp.sv",
    "rtl/bank/spm_bank_pkg.sv",
    "rtl/bank/spm_bank.sv",
    "rtl/bank/spm_bank_arbiter.sv",
    "rtl/bank/spm_bank_input_queue.sv",
    "rtl/bank/spm_bank_response_queue.sv",
    "rtl/bank/spm_ecc_decode.sv",
    "rtl/bank/spm_ecc_encode.sv",
    "rtl/bank/spm_sram_check.sv",
    "rtl/bank/spm_sram_data.sv",
    "rtl/bank/spm_wcb.sv",
    "rtl/bank/spm_writeback_ctrl.sv",
    "sim/fakeram_256x64.sv",
    "sim/fakeram7_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_link",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ahb",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceiba_spm_tb",
    "files": [
      "tb/spm_tb_pkg.sv",
      "tb/ceiba_spm_tb.sv",
      "tb/spm_tb_ahb_master.sv",
      "tb/spm_tb_link_adapter.sv",
      "tb/spm_tb_local_master.sv"
    ],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=ordering,read_stream,read_after_writes,read_near_full_wcb",
      "+test=fence",
      "+test=ecc,inject_stream,poison_idle,wcb_full_poison",
      "+test=errors,backpressure,stalled_errors,merged_sources",
      "+test=reset_core,core_reset_response",
      "+test=reset_link,reset_ahb,ahb_reset_core_write",
      "+test=model_cases,pipeline_cases",
      "+test=random +seed=2",
      "+test=stopped_bank,xr_rotation,read_write_mix,partial_stream,line_write_stream",
      "+test=flush_mixed,epoch_wrap,fourth_entry_oldest,start_patience_rmw,flush_held_writes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ceiba_spm_model.py",
  "macros": [
    "spm_bank",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ceiba_spm/config.mk",
    "sdc": [
      "constraints/ceiba_spm/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
