{
  "top": "thaw_chk",
  "files": [
    "rtl/chk_pkg.sv",
    "rtl/chk_alu.sv",
    "rtl/chk_cache_ctrl.sv",
    "rtl/chk_cfg.sv",
    "rtl/chk_clock_gate.sv",
    "rtl/chk_counters.sv",
    "rtl/chk_ctl_gated_reg.sv",
    "rtl/chk_decode.sv",
    "rtl/chk_front.sv",
    "rtl/chk_lane.sv",
    "rtl/chk_lane_mod15.sv",
    "rtl/chk_lanes.sv",
    "rtl/chk_mem_bank.sv",
    "rtl/chk_mem_pipe.sv",
    "rtl/chk_port.sv",
    "rtl/chk_recovery.sv",
    "rtl/chk_ready_gate.sv",
    "rtl/chk_regfile.sv",
    "rtl/chk_regstage.sv",
    "rtl/chk_reset_sync.sv",
    "rtl/chk_residue.sv",
    "rtl/chk_rvc_expand.sv",
    "rtl/chk_sram_data.sv",
    "rtl/chk_sram_tag.sv",
    "rtl/chk_writeback.sv",
    "rtl/thaw_chk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thaw_chk_tb",
    "files": [
      "tb/thaw_chk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=memory +seed=2",
      "+test=faults +seed=3",
      "+test=control +seed=4",
      "+test=axi +seed=5",
      "+test=core_reset +seed=6",
      "+test=cfg_reset +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=random_mem +seed=10",
      "+test=port +seed=13",
      "+test=random_mem +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/thaw_chk_model.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "macros/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram7_64x28",
      "model": "macros/fakeram7_64x28.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DIVA: A Dynamic Approach to Microprocessor Verification"
    ]
  }
}
