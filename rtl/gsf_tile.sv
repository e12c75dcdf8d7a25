// ============================================================================
// gsf_tile.sv : component tile for one Gaussian component
// ============================================================================

module gsf_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   tile_index,
  input  logic         stall_in,
  input  logic         frame_start,
  input  logic [63:0]  frame_data,
  input  logic         bcast_valid,
  input  logic         bcast_last,
  input  logic [3:0]   bcast_position,
  input  logic [9:0]   bcast_rank,
  input  logic [211:0] bcast_child,
  output logic         gather_valid,
  output logic         gather_merged,
  output logic [105:0] gather_data,
  output logic [3:0]   gather_position,
  output logic         gather_last,
  // Scan is stitched by the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset and stall
  // ==========================================================================
  // In a cycle where stall_in_q is set no other register takes a new value.
  // The stall register has one copy per block, each with a few hundred
  // enables behind it, so that the stall reaches all of them in one cycle.
  logic       core_rst_n_q;
  logic [3:0] stall_in_q;
  logic       reset;
  logic       advance;
  logic       advance_child;
  logic       advance_merge;
  logic       advance_store;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
    stall_in_q   <= {4{stall_in}};
  end

  assign reset         = ~core_rst_n_q;
  assign advance       = ~stall_in_q[0];
  assign advance_child = ~stall_in_q[1];
  assign advance_merge = ~stall_in_q[2];
  assign advance_store = ~stall_in_q[3];

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic [3:0] tile_index_q;
  logic       frame_start_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] frame_data_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         bcast_valid_q;
  logic         bcast_last_q;
  logic [3:0]   bcast_position_q;
  logic [9:0]   bcast_rank_q;
  logic [211:0] bcast_child_q;

  always_ff @(posedge core_clk) begin
    if (advance) begin
      tile_index_q     <= tile_index;
      frame_start_q    <= frame_start;
      frame_data_q     <= frame_data;
      bcast_valid_q    <= bcast_valid;
      bcast_last_q     <= bcast_last;
      bcast_position_q <= bcast_position;
      bcast_rank_q     <= bcast_rank;
      bcast_child_q    <= bcast_child;
    end
  end

  // ==========================================================================
  // Frame
  // ==========================================================================
  // frame_beat[i] is set while the input register holds beat i + 1.
  logic [3:0]         frame_beat;
  logic               frame_active;
  logic               frame_track_start;
  logic [3:0]         frame_position;
  logic               frame_last;
  logic signed [17:0] frame_hit;
  logic [15:0]        frame_variance;
  logic [15:0]        frame_distance;
  logic [15:0]        frame_a0;
  logic [15:0]        frame_f0;
  logic [15:0]        frame_q0;
  logic [15:0]        frame_a1;
  logic [15:0]        frame_f1;
  logic [15:0]        frame_q1;
  logic [53:0]        seed_state;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      frame_beat <= '0;
    end else if (advance) begin
      frame_beat <= {frame_beat[2:0], frame_start_q};
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && frame_start_q) begin
      frame_active      <= frame_data_q[63];
      frame_track_start <= frame_data_q[62];
      frame_position    <= frame_data_q[61:58];
      frame_last        <= frame_data_q[57:54] == 4'd9;
      frame_hit         <= $signed(frame_data_q[53:36]);
      frame_variance    <= frame_data_q[35:20];
      frame_distance    <= frame_data_q[19:4];
    end
    if (advance && frame_beat[0]) begin
      frame_a0 <= frame_data_q[63:48];
      frame_f0 <= frame_data_q[47:32];
      frame_q0 <= frame_data_q[31:16];
      frame_a1 <= frame_data_q[15:0];
    end
    if (advance && frame_beat[1]) begin
      frame_f1 <= frame_data_q[63:48];
      frame_q1 <= frame_data_q[47:32];
    end
    if (advance && frame_beat[2]) begin
      seed_state <= frame_data_q[63:10];
    end
  end

  // ==========================================================================
  // Parent read, beat 4
  // ==========================================================================
  // A start takes the seed with ckp = 0 and cpp from beat 4. Tile 0 gives it
  // the whole weight.
  logic         launch;
  logic [105:0] store_word;
  logic [15:0]  seed_weight;
  logic [105:0] parent;

  assign launch      = frame_beat[3] && frame_active;
  assign seed_weight = (tile_index_q == 4'd0) ? 16'h8000 : 16'h0000;
  assign parent      = frame_track_start ? {seed_state, 18'd0, frame_data_q[45:28], seed_weight} : store_word;

  // ==========================================================================
  // Children
  // ==========================================================================
  logic         child_load;
  logic [105:0] child_word;
  logic [3:0]   child_position;
  logic         child_last;

  gsf_tile_child u_child (
    .core_clk       (core_clk),
    .reset          (reset),
    .advance        (advance_child),
    .launch         (launch),
    .parent         (parent),
    .a0             (frame_a0),
    .f0             (frame_f0),
    .q0             (frame_q0),
    .a1             (frame_a1),
    .f1             (frame_f1),
    .q1             (frame_q1),
    .distance       (frame_distance),
    .variance       (frame_variance),
    .hit            (frame_hit),
    .position       (frame_position),
    .last           (frame_last),
    .child_load     (child_load),
    .child_word     (child_word),
    .child_position (child_position),
    .child_last     (child_last)
  );

  // ==========================================================================
  // Re-broadcast
  // ==========================================================================
  // A track-layer's beats come in consecutive cycles and the next track-layer
  // has another position, so a beat is the first when the previous cycle had
  // no beat or another position. The merge starts six cycles after the first
  // beat whatever the number of tiles, so that every tile writes and sends
  // in the same cycle.
  logic         bcast_previous_valid;
  logic [3:0]   bcast_previous_position;
  logic         bcast_first;
  logic [5:0]   bcast_age;
  logic [3:0]   merge_position;
  logic         merge_last;
  logic [4:0]   rank_a;
  logic [4:0]   rank_b;
  logic [1:0]   lane_a;
  logic [1:0]   lane_b;
  logic [105:0] lane_child_a;
  logic [105:0] lane_child_b;
  logic [105:0] child_a;
  logic [105:0] child_b;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bcast_previous_valid <= 1'b0;
      bcast_age            <= '0;
    end else if (advance) begin
      bcast_previous_valid <= bcast_valid_q;
      bcast_age            <= {bcast_age[4:0], bcast_first};
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      bcast_previous_position <= bcast_position_q;
    end
    if (advance && bcast_first) begin
      merge_position <= bcast_position_q;
      merge_last     <= bcast_last_q;
    end
  end

  assign bcast_first = bcast_valid_q && (!bcast_previous_valid || bcast_previous_position != bcast_position_q);

  // Ranks 2j and 2j + 1. The tile sees the two lanes of its column, which
  // carry its two children in one beat of each track-layer.
  assign rank_a = {tile_index_q, 1'b0};
  assign rank_b = {tile_index_q, 1'b1};

  always_comb begin
    lane_child_a = '0;
    lane_child_b = '0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_a[lane] = bcast_valid_q && bcast_rank_q[5*lane +: 5] == rank_a;
      lane_b[lane] = bcast_valid_q && bcast_rank_q[5*lane +: 5] == rank_b;
      lane_child_a = lane_child_a | ({106{lane_a[lane]}} & bcast_child_q[106*lane +: 106]);
      lane_child_b = lane_child_b | ({106{lane_b[lane]}} & bcast_child_q[106*lane +: 106]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && (|lane_a)) begin
      child_a <= lane_child_a;
    end
    if (advance && (|lane_b)) begin
      child_b <= lane_child_b;
    end
  end

  // The weight sum is formed as each child arrives, to keep it off the
  // merge's first cycle.
  logic [15:0] weight_a;
  logic [15:0] weight_b;
  logic [16:0] weight_sum;

  assign weight_a = (|lane_a) ? lane_child_a[15:0] : child_a[15:0];
  assign weight_b = (|lane_b) ? lane_child_b[15:0] : child_b[15:0];

  always_ff @(posedge core_clk) begin
    if (advance && ((|lane_a) || (|lane_b))) begin
      weight_sum <= 17'(weight_a) + 17'(weight_b);
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  logic         merged_valid;
  logic [105:0] merged_word;
  logic [3:0]   merged_position;
  logic         merged_last;

  gsf_tile_merge u_merge (
    .core_clk        (core_clk),
    .reset           (reset),
    .advance         (advance_merge),
    .start           (bcast_age[5]),
    .child_a         (child_a),
    .state_b         (child_b[105:16]),
    .ws              (weight_sum),
    .position        (merge_position),
    .last            (merge_last),
    .merged_valid    (merged_valid),
    .merged_word     (merged_word),
    .merged_position (merged_position),
    .merged_last     (merged_last)
  );

  // ==========================================================================
  // Store
  // ==========================================================================
  gsf_tile_store u_store (
    .core_clk       (core_clk),
    .advance        (advance_store),
    .write          (merged_valid),
    .write_position (merged_position),
    .write_word     (merged_word),
    .read_position  (frame_position),
    .read_word      (store_word)
  );

  // ==========================================================================
  // Gather
  // ==========================================================================
  // Children have the bus. The merged component of a tenth layer waits in
  // merged_pending for a cycle without a child, at most two cycles, while
  // the merge still holds it.
  logic merged_pending;
  logic send_merged;

  assign send_merged = (merged_valid && merged_last) || merged_pending;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      gather_valid    <= 1'b0;
      gather_merged   <= 1'b0;
      gather_position <= 4'd0;
      gather_last     <= 1'b0;
      merged_pending  <= 1'b0;
    end else if (advance) begin
      gather_valid   <= child_load || send_merged;
      gather_merged  <= !child_load && send_merged;
      merged_pending <= child_load && send_merged;
      if (child_load) begin
        gather_position <= child_position;
        gather_last     <= child_last;
      end else if (send_merged) begin
        gather_position <= merged_position;
        gather_last     <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && child_load) begin
      gather_data <= child_word;
    end else if (advance && send_merged) begin
      gather_data <= merged_word;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  gsf_tile_check u_check (
    .core_clk        (core_clk),
    .reset           (reset),
    .advance         (advance),
    .tile_index      (tile_index_q),
    .frame_start     (frame_start_q),
    .launch          (launch),
    .launch_position (frame_position),
    .child_sent      (child_load),
    .child_position  (child_position),
    .bcast_valid     (bcast_valid_q),
    .bcast_first     (bcast_first),
    .bcast_position  (bcast_position_q),
    .bcast_rank      (bcast_rank_q),
    .merge_start     (bcast_age[5]),
    .store_write     (merged_valid),
    .store_position  (merged_position)
  );

endmodule
