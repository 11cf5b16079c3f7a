{
  "top": "conv_engine",
  "files": [
    "rtl/conv_pkg.sv",
    "rtl/majority_voter.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/copy_log.sv",
    "rtl/mac_lane.sv",
    "rtl/requantizer.sv",
    "rtl/mac_copy.sv",
    "rtl/conv_partition.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_control.sv",
    "rtl/cam_port.sv",
    "rtl/pixel_fifo.sv",
    "rtl/secded_30_24_encoder.sv",
    "rtl/secded_30_24_decoder.sv",
    "rtl/line_writer.sv",
    "rtl/line_buffers.sv",
    "rtl/ahb_port.sv",
    "rtl/register_handshake.sv",
    "rtl/reg_file.sv",
    "rtl/result_stream.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/secded_72_64_encoder.sv",
    "rtl/secded_72_64_decoder.sv",
    "rtl/weight_store.sv",
    "rtl/tile_loader.sv",
    "rtl/broadcast_set.sv",
    "rtl/layer_seq.sv",
    "rtl/vote_compare.sv",
    "rtl/vote_log.sv",
    "rtl/conv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cam_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cam_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conv_engine_tb",
    "files": [
      "model/conv_model_pkg.sv",
      "tb/conv_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=lanes",
      "+test=stalls",
      "+test=window",
      "+test=wrap",
      "+test=inject",
      "+test=inject_top",
      "+test=secded",
      "+test=resets +verilator+rand+reset+2",
      "+test=camera +verilator+rand+reset+2",
      "+test=errors"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "conv_partition"
  ],
  "flow": {
    "config": "flow/settings/conv_engine.tcl",
    "sdc": [
      "constraints/conv_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "spec": "doc/plan.rst",
  "model": "model/conv_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
