{
  "top": "jep_slice",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[8]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[9]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "rx_clk[10]",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ro_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[4]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[5]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[6]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[7]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[8]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[9]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[10]",
      "active": "low",
      "sync": false
    },
    {
      "port": "ro_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jep_slice_tb",
    "files": [
      "tb/jep_tb_pkg.sv",
      "tb/jep_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=config_reset",
      "+test=orbit",
      "+test=framing",
      "+test=config_deposit",
      "+test=stopped_clock +seed=2",
      "+test=derand +seed=3",
      "+test=resets_alone +seed=4",
      "+test=resets_min +seed=5",
      "+test=skew +seed=6",
      "+test=vectors",
      "+test=readback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jep_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_latency_cycles",
    "claimed": 10
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
