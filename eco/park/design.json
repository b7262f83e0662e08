{
  "top": "barrow_acq",
  "files": [
    "build/rel16/src/rtl/acq_pkg.sv",
    "build/rel16/src/rtl/acq_tables_pkg.sv",
    "build/rel16/src/rtl/acq_sync.sv",
    "build/rel16/src/rtl/acq_rst_sync.sv",
    "build/rel16/src/rtl/acq_icg.sv",
    "build/rel16/src/rtl/acq_clkmux.sv",
    "build/rel16/src/rtl/acq_sram.sv",
    "build/rel16/src/rtl/acq_xfer_tx.sv",
    "build/rel16/src/rtl/acq_xfer_rx.sv",
    "build/rel16/src/rtl/acq_toggle_tx.sv",
    "build/rel16/src/rtl/acq_toggle_rx.sv",
    "build/rel16/src/rtl/acq_clkctl.sv",
    "build/rel16/src/rtl/acq_intake.sv",
    "build/rel16/src/rtl/acq_seq.sv",
    "build/rel16/src/rtl/acq_mf.sv",
    "build/rel16/src/rtl/acq_lane.sv",
    "build/rel16/src/rtl/acq_peak.sv",
    "build/rel16/src/rtl/acq_fll.sv",
    "build/rel16/src/rtl/acq_sleep.sv",
    "build/rel16/src/rtl/acq_apb.sv",
    "build/rel16/src/rtl/barrow_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_apb",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "clk_sleep",
      "period_ns": 30517.578,
      "target_ns": 30517.578
    },
    {
      "port": "clk_scan",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sleep_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barrow_acq_tb",
    "files": [
      "build/rel16/src/tb/barrow_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stops +seed=2",
      "+test=resets +seed=3",
      "+test=reset_min +seed=4",
      "+test=stopped_partner +seed=5",
      "+test=apb_reset +seed=6",
      "+test=dither +seed=7",
      "+test=single +seed=8",
      "+test=runs32 +seed=9",
      "+test=bins +seed=10",
      "+test=slow_sleep +seed=11 +sleep_ns=30517.578",
      "+test=agc +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rel16/src/model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capture_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
