{
  "top": "beam_refine",
  "files": [
    "rtl/beam_refine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/phase_weight.sv",
    "rtl/cov_bank.sv",
    "rtl/codebook.sv",
    "rtl/mac_lane.sv",
    "rtl/rsqrt_seed.sv",
    "rtl/normalizer.sv",
    "rtl/vector_file.sv",
    "rtl/quantizer.sv",
    "rtl/sequencer.sv",
    "rtl/snapshot_rx.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_port.sv",
    "rtl/result_port.sv",
    "rtl/beam_refine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beam_refine_tb",
    "files": [
      "tb/beam_refine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=zero,rank_one,equal_diag,antiphase,equal_gain +rewrite=rank_one",
      "+test=cases +cases=search_tie,phase_wrap,full_scale,framing +gaps=30 +seed=3",
      "+test=cases +cases=seed_sweep0,seed_sweep1,seed_sweep2,seed_sweep3,seed_sweep4,seed_sweep5,seed_sweep6,seed_sweep7,seed_sweep8,seed_carry0,seed_carry1,seed_carry2,seed_carry3",
      "+test=regs +seed=1",
      "+test=framing +seed=2",
      "+test=reset_stream +seed=4",
      "+test=reset_reg +seed=5",
      "+test=reset_both +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/beam_refine_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/beam_refine_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}