{
  "top": "conv_partition",
  "files": [
    "rtl/conv_pkg.sv",
    "rtl/majority_voter.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/copy_log.sv",
    "rtl/mac_lane.sv",
    "rtl/requantizer.sv",
    "rtl/mac_copy.sv",
    "rtl/conv_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "copy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conv_engine_tb",
    "files": [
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
      "rtl/conv_engine.sv",
      "model/conv_model_pkg.sv",
      "tb/conv_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/settings/conv_partition.tcl",
    "sdc": [
      "constraints/conv_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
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
