// ============================================================================
// gsf_tile.f : RTL files of the tile
// ============================================================================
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
gsf_recip_table.sv
gsf_rsqrt_table.sv
gsf_exp_table.sv
