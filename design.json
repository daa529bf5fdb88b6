{
  "top": "oconee_dbf",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_sync.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_load_gate.sv",
    "rtl/dbf_revision_cell.sv",
    "rtl/dbf_sram_1024x64.sv",
    "rtl/dbf_sram_256x64.sv",
    "rtl/dbf_sram_256x16.sv",
    "rtl/dbf_apb.sv",
    "rtl/dbf_seq.sv",
    "rtl/dbf_meta.sv",
    "rtl/dbf_window.sv",
    "rtl/dbf_edge_lane.sv",
    "rtl/dbf_edge_pass.sv",
    "rtl/dbf_transpose.sv",
    "rtl/dbf_dering.sv",
    "rtl/dbf_fbw.sv",
    "rtl/oconee_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oconee_dbf_tb",
    "files": [
      "build/bench/tb/oconee_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=stalls +seed=1 +gap_pct=20 +fbw=random +fbw_pct=60",
      "+case=pad8 +seed=3 +gap_pct=5 +fbw=random +fbw_pct=80",
      "+case=widths +seed=4 +gap_pct=5 +fbw=long +fbw_low=600 +fbw_high=600",
      "+case=backtoback +seed=5 +fbw=long +idle_watch",
      "+case=race +seed=6 +gap_pct=5 +fbw=random +fbw_pct=80 +race_idle +race_rounds=6 +race_both",
      "+case=resets +seed=7 +part=1 +gap_pct=5",
      "+case=resets +seed=8 +part=2 +test_mode_drop",
      "+case=w48 +seed=9 +fbw=long +idle_watch +meta_lag=2000",
      "+case=tall,tall_cut +seed=10 +gap_pct=2 +fbw=random +fbw_pct=95",
      "+case=mixed,flat +seed=11 +gap_pct=10 +fbw=random +fbw_pct=70 +drop_first +reuse +sop_inside +idle_last",
      "+case=stalls +seed=12 +gap_pct=40 +fbw=long +fbw_low=1200 +fbw_high=600"
    ],
    "defines": {
      "CASE_FOLDER": "\"build/bench/tests/cases\"",
      "EXPECTED_ID": "32'h0DBF_0400"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "mb_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
