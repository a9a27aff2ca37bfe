{
  "top": "rosalind_ilp",
  "files": [
    "rtl/ilp_dbf.sv",
    "rtl/ilp_dbf_edge.sv",
    "rtl/ilp_dbf_filter.sv",
    "rtl/ilp_dbf_params.sv",
    "rtl/ilp_dbf_tables.sv",
    "rtl/ilp_intake.sv",
    "rtl/ilp_mot.sv",
    "rtl/ilp_mot_lookup.sv",
    "rtl/ilp_mot_slots.sv",
    "rtl/ilp_mot_write.sv",
    "rtl/ilp_out.sv",
    "rtl/ilp_ram_256x128.sv",
    "rtl/ilp_ram_64x256.sv",
    "rtl/ilp_rf_128x64.sv",
    "rtl/ilp_ring.sv",
    "rtl/ilp_ring_core.sv",
    "rtl/ilp_ring_node.sv",
    "rtl/ilp_ring_receive.sv",
    "rtl/ilp_reset_sync.sv",
    "rtl/ilp_sync.sv",
    "rtl/ilp_ups.sv",
    "rtl/ilp_ups_hfilter.sv",
    "rtl/ilp_ups_hpass.sv",
    "rtl/ilp_ups_vfilter.sv",
    "rtl/ilp_ups_vseq.sv",
    "rtl/ilp_ups_window.sv",
    "rtl/ilp_window.sv",
    "rtl/rosalind_ilp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rosalind_ilp_tb",
    "files": [
      "tb/ilp_tb_motion.sv",
      "tb/ilp_tb_pixels.sv",
      "tb/ilp_tb_ring.sv",
      "tb/rosalind_ilp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=power_virus",
      "+test=edges",
      "+test=motion",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=stall",
      "+test=late_commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.264, clause 8.7 (deblocking filter)",
      "Inter-layer prediction dissertation on H.264/SVC, section 3.3.2 (upsampling filters)"
    ]
  }
}
