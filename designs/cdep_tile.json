{
  "top": "cdep_tile",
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
    "rtl/tile/cdep_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cdep_tb",
    "files": [
      "rtl/top/cdep_sync.v",
      "rtl/top/cdep_reset_sync.v",
      "rtl/top/cdep_clock_mux.v",
      "rtl/top/cdep_seam_buf.v",
      "rtl/top/cdep_router.v",
      "rtl/top/cdep_drain.v",
      "rtl/top/cdep_ring.v",
      "rtl/top/cdep_top.v",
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
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/cdep_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdep_tile/config.mk",
    "sdc": [
      "constraints/cdep_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}