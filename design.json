{
  "top": "cdep_top",
  "files": [
    "rtl/tile/cdep_clock_gate.v",
    "rtl/tile/cdep_mbist.v",
    "rtl/tile/cdep_bank.v",
    "rtl/tile/cdep_accum.v",
    "rtl/tile/cdep_tile_drain.v",
    "rtl/tile/cdep_ptcl_queue.v",
    "rtl/tile/cdep_splitter.v",
    "rtl/tile/cdep_flux.v",
    "rtl/tile/cdep_comp_pipe.v",
    "rtl/tile/cdep_tile.v",
    "rtl/top/cdep_sync.v",
    "rtl/top/cdep_reset_sync.v",
    "rtl/top/cdep_clock_mux.v",
    "rtl/top/cdep_seam_buf.v",
    "rtl/top/cdep_router.v",
    "rtl/top/cdep_drain.v",
    "rtl/top/cdep_ring.v",
    "rtl/top/cdep_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cdep_tb",
    "files": [
      "tb/cdep_model_pkg.sv",
      "tb/cdep_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=faces",
      "+test=limits",
      "+test=resets",
      "+test=ring",
      "+test=drain_seams",
      "+test=bist",
      "+test=conflict",
      "+test=commands",
      "+test=hazards +seed=2",
      "+test=conflict +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/cdep_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "cdep_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdep_top/config.mk",
    "sdc": [
      "constraints/cdep_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_particles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}