// ============================================================================
// gsf_tile_check.sv : assertions on frames, the loop and re-broadcasts
// ============================================================================

module gsf_tile_check (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        advance,
  input  logic [3:0]  tile_index,
  input  logic        frame_start,
  input  logic        launch,
  input  logic [3:0]  launch_position,
  input  logic        child_sent,
  input  logic [3:0]  child_position,
  input  logic        bcast_valid,
  input  logic        bcast_first,
  input  logic [3:0]  bcast_position,
  input  logic [9:0]  bcast_rank,
  input  logic        merge_start,
  input  logic        store_write,
  input  logic [3:0]  store_position
);

  // Nothing outside reads this module, so synthesis leaves none of it. Every
  // count advances only in cycles that the stall does not hold.

  // ==========================================================================
  // Frame spacing
  // ==========================================================================
  logic [2:0] frame_gap;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      frame_gap <= 3'd6;
    end else if (advance) begin
      if (frame_start) begin
        frame_gap <= 3'd1;
      end else if (frame_gap != 3'd6) begin
        frame_gap <= frame_gap + 3'd1;
      end
    end
  end

  // Checks start once the reset has been held for four cycles. Before that
  // the registers hold their random power-up values, and so do the plain
  // registers that carry the reset, for up to three cycles.
  logic       checks_armed = 1'b0;
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset && reset_cycles == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  frame_spacing : assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    1'b1 |=> ((advance && frame_start) |-> frame_gap == 3'd6));

  // ==========================================================================
  // Loop bound
  // ==========================================================================
  // loop_cycles counts the cycles from the parent read to now, both
  // included. The write must land within 72 cycles, before the next read of
  // the same position.
  logic [15:0] loop_busy;
  logic [15:0][6:0] loop_cycles;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      loop_busy <= '0;
    end else if (advance) begin
      for (int position = 0; position < 16; position++) begin
        if (launch && launch_position == 4'(position)) begin
          loop_busy[position] <= 1'b1;
        end else if (store_write && store_position == 4'(position)) begin
          loop_busy[position] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int position = 0; position < 16; position++) begin
        if (launch && launch_position == 4'(position)) begin
          loop_cycles[position] <= 7'd2;
        end else if (loop_cycles[position] != 7'd127) begin
          loop_cycles[position] <= loop_cycles[position] + 7'd1;
        end
      end
    end
  end

  loop_closed : assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    1'b1 |=> ((advance && launch) |-> !loop_busy[launch_position]));

  loop_bound : assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    1'b1 |=> ((advance && store_write) |-> loop_busy[store_position] && loop_cycles[store_position] <= 7'd72));

  // A loop still open in its 73rd cycle fails there, so that a merged write
  // that never comes is caught even when the position is not read again.
  for (genvar position = 0; position < 16; position++) begin : g_loop_deadline
    loop_deadline : assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
      1'b1 |=> (loop_busy[position] |-> loop_cycles[position] <= 7'd72));
  end

  // ==========================================================================
  // Children before their re-broadcast
  // ==========================================================================
  logic [15:0][1:0] children_sent;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      children_sent <= '0;
    end else if (advance) begin
      for (int position = 0; position < 16; position++) begin
        if (bcast_first && bcast_position == 4'(position)) begin
          children_sent[position] <= 2'd0;
        end else if (child_sent && child_position == 4'(position)) begin
          children_sent[position] <= children_sent[position] + 2'd1;
        end
      end
    end
  end

  children_first : assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    1'b1 |=> ((advance && bcast_first) |-> children_sent[bcast_position] == 2'd2));

  // ==========================================================================
  // Ranks
  // ==========================================================================
  // Within a track-layer every rank tag on the tile's two lanes comes once,
  // and this tile's two ranks are among them when the merge starts.
  logic [31:0] ranks_seen;
  logic [31:0] ranks_before;
  logic [31:0] ranks_now;
  logic        rank_repeated;
  logic [4:0]  own_rank;

  assign ranks_before = bcast_first ? 32'd0 : ranks_seen;
  assign own_rank     = {tile_index, 1'b1};

  always_comb begin
    ranks_now     = '0;
    rank_repeated = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (ranks_before[bcast_rank[5*lane +: 5]] || ranks_now[bcast_rank[5*lane +: 5]]) begin
        rank_repeated = 1'b1;
      end
      ranks_now[bcast_rank[5*lane +: 5]] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ranks_seen <= '0;
    end else if (advance && bcast_valid) begin
      ranks_seen <= ranks_before | ranks_now;
    end
  end

  ranks_once : assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    1'b1 |=> ((advance && bcast_valid) |-> !rank_repeated));

  ranks_complete : assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    1'b1 |=> ((advance && merge_start) |-> ranks_seen[own_rank] && ranks_seen[own_rank - 5'd1]));

endmodule
