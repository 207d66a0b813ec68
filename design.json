{
  "top": "vdec",
  "files": [
    "rtl/vdec_pkg.sv",
    "rtl/vdec_sync.sv",
    "rtl/vdec_rst_sync.sv",
    "rtl/vdec_cg.sv",
    "rtl/vdec_sram_512x16.sv",
    "rtl/vdec_sram_512x64.sv",
    "rtl/vdec_afifo.sv",
    "rtl/vdec_bpd_bits.sv",
    "rtl/vdec_bpd.sv",
    "rtl/vdec_cmd.sv",
    "rtl/vdec_ref_seq.sv",
    "rtl/vdec_ref.sv",
    "rtl/vdec_axi.sv",
    "rtl/vdec_mc_setup.sv",
    "rtl/vdec_mc_vlane.sv",
    "rtl/vdec_mc_hlane.sv",
    "rtl/vdec_mc.sv",
    "rtl/vdec_itx_bfly.sv",
    "rtl/vdec_itx_tp.sv",
    "rtl/vdec_itx.sv",
    "rtl/vdec_ovl_pred.sv",
    "rtl/vdec_ovl.sv",
    "rtl/vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.417,
      "target_ns": 8.417
    },
    {
      "port": "clk_fab",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "tb/vdec_axi_mem.sv",
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=intra +seed=2",
      "+test=inter_p +seed=3",
      "+test=inter_b +seed=4",
      "+test=edges +seed=5",
      "+test=wide +seed=6",
      "+test=frames +seed=7",
      "+test=backpressure +seed=8",
      "+test=core_reset +seed=9",
      "+test=fab_reset +seed=10",
      "+test=protocol +seed=11",
      "+test=faults +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SMPTE 421M, VC-1 Compressed Video Bitstream Format and Decoding Process"
    ]
  }
}