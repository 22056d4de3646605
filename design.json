{
  "top": "knn_scorer",
  "files": [
    "rtl/knn_clock_gate.sv",
    "rtl/knn_reset_sync.sv",
    "rtl/knn_sram.sv",
    "rtl/knn_revision.sv",
    "rtl/knn_input.sv",
    "rtl/knn_lane.sv",
    "rtl/knn_sorter.sv",
    "rtl/knn_merge.sv",
    "rtl/knn_threshold.sv",
    "rtl/knn_flagged.sv",
    "rtl/knn_regport.sv",
    "rtl/knn_scorer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "aclk",
      "period_ns": 1.882,
      "target_ns": 1.882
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
    "top": "knn_scorer_tb",
    "files": [
      "tb/knn_tb_pkg.sv",
      "tb/knn_scorer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=registers",
      "+test=traffic",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=thresholds",
      "+test=segments",
      "+test=extremes",
      "+test=random",
      "+test=clustered"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/knn_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/knn_scorer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital Word-Parallel Associative Memory in 180nm CMOS for Nearest Euclidean Distance Search Based on Distance Mapping into Clock-Number Domain",
      "Digital Word-Parallel Low-Power Recognition SoC for Mobile Equipment Based on Nearest Euclidean Distance Search and KNN Classification"
    ]
  }
}
