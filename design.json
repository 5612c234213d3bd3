{
  "top": "krill_ofe",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe_sync.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_rsqrt_table.sv",
    "rtl/ofe_sram_512x64.sv",
    "rtl/ofe_sram_256x64.sv",
    "rtl/ofe_sram_256x32.sv",
    "rtl/ofe_mbist.sv",
    "rtl/ofe_memories.sv",
    "rtl/ofe_bank_switch.sv",
    "rtl/ofe_tile_in.sv",
    "rtl/ofe_pyramid.sv",
    "rtl/ofe_warp.sv",
    "rtl/ofe_coef.sv",
    "rtl/ofe_lane.sv",
    "rtl/ofe_relax.sv",
    "rtl/ofe_flow_out.sv",
    "rtl/ofe_regs.sv",
    "rtl/ofe_seq.sv",
    "rtl/ofe_tdr.sv",
    "rtl/krill_ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "krill_ofe_tb",
    "files": ["tb/krill_ofe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=registers",
      "+test=framing",
      "+test=resets",
      "+test=crossing",
      "+test=mbist",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/krill_ofe/setup.tcl",
    "sdc": ["constraints/krill_ofe_func.sdc"]
  },
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
