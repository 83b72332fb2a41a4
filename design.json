{
  "top": "fdmd",
  "files": [
    "rtl/fdmd_tables_pkg.sv",
    "rtl/fdmd_clkgate.sv",
    "rtl/fdmd_rst_sync.sv",
    "rtl/fdmd_sync.sv",
    "rtl/fdmd_sram_2p256x32.sv",
    "rtl/fdmd_sram_2p256x16.sv",
    "rtl/fdmd_sram_1p256x64.sv",
    "rtl/fdmd_sram_1p512x64.sv",
    "rtl/fdmd_smp_in.sv",
    "rtl/fdmd_chan.sv",
    "rtl/fdmd_fft_bf1.sv",
    "rtl/fdmd_fft_bf2.sv",
    "rtl/fdmd_fft_rotator.sv",
    "rtl/fdmd_fft_delay.sv",
    "rtl/fdmd_fft.sv",
    "rtl/fdmd_carrier.sv",
    "rtl/fdmd_tile.sv",
    "rtl/fdmd_readout.sv",
    "rtl/fdmd_csr.sv",
    "rtl/fdmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdmd_tb",
    "files": [
      "tb/fdmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=binning",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=table",
      "+test=registers",
      "+test=stalls",
      "+test=stop",
      "+test=phase",
      "+test=config",
      "+test=run_end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdmd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fdmd_func.sdc"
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
