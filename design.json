{
  "top": "tsf_top",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_sp_512x64.v",
    "rtl/common/sram_tp_512x32.v",
    "rtl/common/sync_2ff.v",
    "rtl/strip_engine/best_track.v",
    "rtl/strip_engine/bist_collar.v",
    "rtl/strip_engine/cfg_shadow.v",
    "rtl/strip_engine/hit_queue.v",
    "rtl/strip_engine/lane_accum.v",
    "rtl/strip_engine/lane_shift.v",
    "rtl/strip_engine/layer_mem.v",
    "rtl/strip_engine/peak_find.v",
    "rtl/strip_engine/row_fetch.v",
    "rtl/strip_engine/strip_engine.v",
    "rtl/strip_engine/vote_seq.v",
    "rtl/strip_engine/wr_port.v",
    "rtl/tsf_top/cand_fifo.v",
    "rtl/tsf_top/cand_merge.v",
    "rtl/tsf_top/cfg_regs.v",
    "rtl/tsf_top/hit_buffer.v",
    "rtl/tsf_top/link_rx.v",
    "rtl/tsf_top/mbist.v",
    "rtl/tsf_top/mbist_portb.v",
    "rtl/tsf_top/out_framer.v",
    "rtl/tsf_top/tile_ctrl.v",
    "rtl/tsf_top/tsf_top.v",
    "rtl/tsf_top/write_steer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_host",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsf_tb",
    "files": [
      "tb/tsf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=bist",
      "+test=edges",
      "+test=back2back",
      "+test=stalls",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsf_model.py",
  "macros": [
    "strip_engine",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/tsf_top.func.sdc",
      "sdc/tsf_top.shift.sdc"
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
