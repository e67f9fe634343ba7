{
  "top": "clp_top",
  "files": [
    "rtl/common/clp_pkg.sv",
    "rtl/common/clp_clock_gate.sv",
    "rtl/common/clp_sync.sv",
    "rtl/common/clp_reset_sync.sv",
    "rtl/common/clp_dram_phase.sv",
    "rtl/common/clp_sram_256x128.sv",
    "rtl/common/clp_sram_256x64.sv",
    "rtl/common/clp_sram_256x32.sv",
    "rtl/lane/clp_lane_*.sv",
    "rtl/lane/clp_lane.sv",
    "rtl/remap/clp_remap_*.sv",
    "rtl/remap/clp_remap.sv",
    "rtl/top/clp_*.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dram_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clp_tb",
    "files": [
      "model/clp_ref_pkg.sv",
      "tb/clp_tb*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=rates",
      "+test=remap +seed=3",
      "+test=poison +seed=4",
      "+test=persist +seed=5",
      "+test=reset_alone +seed=6",
      "+test=reset_min +seed=7 +verilator+rand+reset+2",
      "+test=directed +seed=8",
      "+test=corners +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clp_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "clp_lane",
    "clp_remap"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clp_top/setup.tcl",
    "sdc": [
      "constraints/clp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "lines_per_kcycle_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}