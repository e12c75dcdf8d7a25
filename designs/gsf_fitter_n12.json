{
 "top": "gsf_fitter",
 "files": [
  "rtl/gsf_ahb_slave.sv",
  "rtl/gsf_collapse.sv",
  "rtl/gsf_collapse_align.sv",
  "rtl/gsf_collapse_rank.sv",
  "rtl/gsf_csr.sv",
  "rtl/gsf_exp_table.sv",
  "rtl/gsf_fitter.sv",
  "rtl/gsf_hit_in.sv",
  "rtl/gsf_recip_table.sv",
  "rtl/gsf_reg_counter.sv",
  "rtl/gsf_register_bus.sv",
  "rtl/gsf_reset_sync.sv",
  "rtl/gsf_result.sv",
  "rtl/gsf_result_calc.sv",
  "rtl/gsf_result_calc_round.sv",
  "rtl/gsf_rsqrt_table.sv",
  "rtl/gsf_scheduler.sv",
  "rtl/gsf_scheduler_pairing.sv",
  "rtl/gsf_seed_in.sv",
  "rtl/gsf_sram_128x64.sv",
  "rtl/gsf_sram_256x32.sv",
  "rtl/gsf_sram_256x64.sv",
  "rtl/gsf_stall.sv",
  "rtl/gsf_sync.sv",
  "rtl/gsf_tile.sv",
  "rtl/gsf_tile_check.sv",
  "rtl/gsf_tile_child.sv",
  "rtl/gsf_tile_hold.sv",
  "rtl/gsf_tile_leading_one.sv",
  "rtl/gsf_tile_merge.sv",
  "rtl/gsf_tile_multiply.sv",
  "rtl/gsf_tile_recip_index.sv",
  "rtl/gsf_tile_round.sv",
  "rtl/gsf_tile_shift_round.sv",
  "rtl/gsf_tile_store.sv"
 ],
 "inc": [],
 "defines": [
  "GSF_N_TILES=12",
  "GSF_STALL_COPIES=4",
  "GSF_EGRESS_RESET_COPY=1"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "fab_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gsf_fitter_tb",
  "files": [
   "tb/gsf_stream_monitor.sv",
   "tb/gsf_ahb_monitor.sv",
   "tb/gsf_fitter_tb.sv"
  ],
  "inc": [],
  "defines": [
   "GSF_N_TILES=12",
   "GSF_STALL_COPIES=4",
   "GSF_EGRESS_RESET_COPY=1"
  ],
  "data": [
   "tests/cases/n12"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=smoke",
   "+test=workload",
   "+test=stalls",
   "+test=backpressure",
   "+test=core_reset",
   "+test=fab_reset",
   "+test=config",
   "+test=numeric",
   "+test=saturation",
   "+test=arrival",
   "+test=packets",
   "+test=rings"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/gsf_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram_256x64",
  "fakeram7_128x64",
  "gsf_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/gsf_fitter_n12/config.mk",
  "sdc": [
   "constraints/gsf_fitter.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mtracks_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
