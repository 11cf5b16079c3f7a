{
  "top": "conv_engine",
  "files": [
    "build/eco1/rtl/conv_pkg.sv",
    "build/eco1/rtl/majority_voter.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/sram_512x32.sv",
    "build/eco1/rtl/copy_log.sv",
    "build/eco1/rtl/mac_lane.sv",
    "build/eco1/rtl/requantizer.sv",
    "build/eco1/rtl/mac_copy.sv",
    "build/eco1/rtl/conv_partition.sv",
    "build/eco1/rtl/sync_2ff.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/reset_control.sv",
    "build/eco1/rtl/cam_port.sv",
    "build/eco1/rtl/pixel_fifo.sv",
    "build/eco1/rtl/secded_30_24_encoder.sv",
    "build/eco1/rtl/secded_30_24_decoder.sv",
    "build/eco1/rtl/line_writer.sv",
    "build/eco1/rtl/line_buffers.sv",
    "build/eco1/rtl/ahb_port.sv",
    "build/eco1/rtl/register_handshake.sv",
    "build/eco1/rtl/reg_file.sv",
    "build/eco1/rtl/result_stream.sv",
    "build/eco1/rtl/sram_512x64.sv",
    "build/eco1/rtl/sram_512x16.sv",
    "build/eco1/rtl/secded_72_64_encoder.sv",
    "build/eco1/rtl/secded_72_64_decoder.sv",
    "build/eco1/rtl/weight_store.sv",
    "build/eco1/rtl/tile_loader.sv",
    "build/eco1/rtl/broadcast_set.sv",
    "build/eco1/rtl/layer_seq.sv",
    "build/eco1/rtl/vote_log.sv",
    "build/eco1/rtl/conv_engine.sv"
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
      "build/eco1/model/conv_model_pkg.sv",
      "build/eco1/tb/conv_engine_tb.sv"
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
  "model": "build/eco1/model/conv_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
