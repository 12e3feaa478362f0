{
  "top": "tile_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/skid_buffer.sv",
    "rtl/token_queue.sv",
    "rtl/chunk_fifo.sv",
    "rtl/context_quantizer.sv",
    "rtl/statistics_update.sv",
    "rtl/code_unpacker.sv",
    "rtl/decoder_lane.sv",
    "rtl/ingress_parser.sv",
    "rtl/tile_writer.sv",
    "rtl/tile_buffer.sv",
    "rtl/rotator.sv",
    "rtl/band_placer.sv",
    "rtl/tile_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tile_engine_tb",
    "files": [
      "tb/tile_engine_tb.sv",
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=rotations +case=rot0,rot90,rot180,rot270",
      "+test=sharing +case=step,share",
      "+test=stalls +case=stalls,share,rot90 +ready=random +seed=1 +in_gaps=8",
      "+test=toggle +case=stalls,rot270 +ready=toggle",
      "+test=after_valid +case=stalls,rot180 +ready=after_valid",
      "+test=long +case=step,stalls +ready=long +seed=3",
      "+test=protocol +case=late,config,status2,count,lane_ahead +ready=random +seed=2",
      "+test=malformed +case=bad_kind,bad_length,bad_lane,no_group,dup_start,early_last,no_last,zeros,big_m,overrun",
      "+test=reset +case=small +traffic=workload +seed=5",
      "+test=worst +case=worst,flat,clamp +ready=random +seed=4",
      "+test=backpressure +case=step,worst +ready=random +seed=7 +in_gaps=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tile_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
