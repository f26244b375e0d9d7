{
  "top": "cgra_tile",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/clk_rst.sv",
    "rtl/alu.sv",
    "rtl/mul16.sv",
    "rtl/crf.sv",
    "rtl/fu_top.sv",
    "rtl/fu_array.sv",
    "rtl/imem.sv",
    "rtl/ctx_mem.sv",
    "rtl/spm_bank.sv",
    "rtl/lsu_xbar.sv",
    "rtl/seq.sv",
    "rtl/bt_port.sv",
    "rtl/axi_regs.sv",
    "rtl/cgra_tile.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cgra_tile_tb",
    "files": [
      "tb/cgra_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vliw",
      "+test=conflict",
      "+test=array",
      "+test=bt_traffic +seed=1",
      "+test=bt_traffic +seed=2 +phase=1",
      "+test=axi +phase=0",
      "+test=axi +phase=1 +seed=3",
      "+test=rst_core +phase=0",
      "+test=rst_core +phase=1 +seed=5",
      "+test=rst_axi +phase=0",
      "+test=rst_axi +phase=1 +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Tool Flow of Multimedia MPSoC Platforms, Section 3.1"
    ]
  }
}
