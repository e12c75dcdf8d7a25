// ============================================================================
// gsf_fitter.f : RTL files of the top and its tiles
// ============================================================================
gsf_ahb_slave.sv
gsf_collapse.sv
gsf_collapse_align.sv
gsf_collapse_rank.sv
gsf_csr.sv
gsf_exp_table.sv
gsf_fitter.sv
gsf_hit_in.sv
gsf_recip_table.sv
gsf_reg_counter.sv
gsf_register_bus.sv
gsf_reset_sync.sv
gsf_result.sv
gsf_result_calc.sv
gsf_result_calc_round.sv
gsf_rsqrt_table.sv
gsf_scheduler.sv
gsf_scheduler_pairing.sv
gsf_seed_in.sv
gsf_sram_128x64.sv
gsf_sram_256x32.sv
gsf_sram_256x64.sv
gsf_stall.sv
gsf_sync.sv
gsf_tile.sv
gsf_tile_check.sv
gsf_tile_child.sv
gsf_tile_hold.sv
gsf_tile_leading_one.sv
gsf_tile_merge.sv
gsf_tile_multiply.sv
gsf_tile_recip_index.sv
gsf_tile_round.sv
gsf_tile_shift_round.sv
gsf_tile_store.sv
