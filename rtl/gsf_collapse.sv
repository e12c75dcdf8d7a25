// ============================================================================
// gsf_collapse.sv : child weight normalization, rank and re-broadcast
// ============================================================================

module gsf_collapse #(
  parameter int N_TILES = 12
) (
  input  logic                   core_clk,
  input  logic                   reset,
  input  logic                   hold,

  input  logic                   gather_valid,
  input  logic                   gather_merged,
  input  logic                   gather_last,
  input  logic [3:0]             gather_position,
  input  logic [N_TILES*106-1:0] gather_data,

  output logic                   gather_q_valid,
  output logic                   gather_q_merged,
  output logic [3:0]             gather_q_position,
  output logic [N_TILES*106-1:0] gather_q_data,

  output logic                   bcast_valid,
  output logic                   bcast_last,
  output logic [3:0]             bcast_position,
  output logic [19:0]            bcast_rank,
  output logic [423:0]           bcast_child,

  output logic                   underflow_event,
  output logic [3:0]             underflow_position
);

  localparam int CHILDREN = 2 * N_TILES;
  localparam int BEATS    = CHILDREN / 4;
  localparam int SLOT     = $clog2(CHILDREN);

  // Half-up rounding gives the round-to-even share here, because 32768 / 2N
  // has no tie for any accepted N.
  localparam logic [15:0] EQUAL_SHARE = 16'((32768 + N_TILES) / (2 * N_TILES));

  logic advance;

  assign advance = ~hold;

  // ==========================================================================
  // Gather capture
  // ==========================================================================

  logic gather_q_last;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      gather_q_valid    <= 1'b0;
      gather_q_merged   <= 1'b0;
      gather_q_last     <= 1'b0;
      gather_q_position <= 4'd0;
    end
    else if (advance) begin
      gather_q_valid    <= gather_valid;
      gather_q_merged   <= gather_merged;
      gather_q_last     <= gather_last;
      gather_q_position <= gather_position;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && gather_valid) begin
      gather_q_data <= gather_data;
    end
  end

  // ==========================================================================
  // Child beats
  // ==========================================================================

  logic child_beat;
  logic child_first;
  logic child_second;
  logic second_q;
  logic fill_bank_q;

  assign child_beat   = gather_q_valid & ~gather_q_merged;
  assign child_first  = child_beat & ~second_q;
  assign child_second = child_beat & second_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      second_q    <= 1'b0;
      fill_bank_q <= 1'b0;
    end
    else if (advance) begin
      if (child_beat) begin
        second_q <= ~second_q;
      end
      if (child_second) begin
        fill_bank_q <= ~fill_bank_q;
      end
    end
  end

  // ==========================================================================
  // Largest exponent
  // ==========================================================================

  // Bit v of a mask is set when some exponent is at least v. Child 0's mask
  // is kept, so the largest exponent is known when child 1 arrives.
  logic [15:1] gather_mask;
  logic [15:1] first_mask_q;
  logic [15:1] both_mask;
  logic [3:0]  top_exponent;

  always_comb begin
    gather_mask = '0;
    for (int t = 0; t < N_TILES; t++) begin
      for (int v = 1; v < 16; v++) begin
        if (gather_q_data[106*t+12 +: 4] >= 4'(v)) begin
          gather_mask[v] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && child_first) begin
      first_mask_q <= gather_mask;
    end
  end

  // An exponent of 0 aligns like exponent 1.
  assign both_mask = first_mask_q | gather_mask;

  always_comb begin
    top_exponent = 4'd1;
    for (int v = 2; v < 16; v++) begin
      if (both_mask[v]) begin
        top_exponent = 4'(v);
      end
    end
  end

  // ==========================================================================
  // Child banks
  // ==========================================================================

  // Two banks alternate between track-layers. A bank is filled by the two
  // gather beats, its weights are then replaced by the aligned magnitudes,
  // and it is read until the last re-broadcast beat.
  logic [89:0] bank_data     [2][CHILDREN];
  logic [15:0] bank_weight   [2][CHILDREN];
  logic [3:0]  bank_position [2];
  logic        bank_last     [2];

  // Child 0 of every tile is aligned in the first cycle and child 1 in the
  // second.
  logic        align_first_q;
  logic        align_second_q;
  logic        front_bank_q;
  logic [3:0]  top_exponent_q;
  logic [12:0] aligned [N_TILES];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_first;
    logic write_second;
    logic align_first;
    logic align_second;

    assign write_first  = advance & child_first & (fill_bank_q == 1'(b));
    assign write_second = advance & child_second & (fill_bank_q == 1'(b));
    assign align_first  = advance & align_first_q & (front_bank_q == 1'(b));
    assign align_second = advance & align_second_q & (front_bank_q == 1'(b));

    for (genvar t = 0; t < N_TILES; t++) begin : g_tile
      always_ff @(posedge core_clk) begin
        if (write_first) begin
          bank_data[b][2*t]   <= gather_q_data[106*t+16 +: 90];
          bank_weight[b][2*t] <= gather_q_data[106*t +: 16];
        end
        else if (align_first) begin
          bank_weight[b][2*t] <= {3'd0, aligned[t]};
        end
      end

      always_ff @(posedge core_clk) begin
        if (write_second) begin
          bank_data[b][2*t+1]   <= gather_q_data[106*t+16 +: 90];
          bank_weight[b][2*t+1] <= gather_q_data[106*t +: 16];
        end
        else if (align_second) begin
          bank_weight[b][2*t+1] <= {3'd0, aligned[t]};
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (write_second) begin
        bank_position[b] <= gather_q_position;
        bank_last[b]     <= gather_q_last;
      end
    end
  end

  // ==========================================================================
  // Alignment and sum
  // ==========================================================================

  logic        sum_valid_q;
  logic        scale_valid_q;
  logic [12:0] aligned_q [N_TILES];
  logic [17:0] total;
  logic [17:0] total_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      align_first_q  <= 1'b0;
      align_second_q <= 1'b0;
      sum_valid_q    <= 1'b0;
      scale_valid_q  <= 1'b0;
    end
    else if (advance) begin
      align_first_q  <= child_second;
      align_second_q <= align_first_q;
      sum_valid_q    <= align_second_q;
      scale_valid_q  <= sum_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && child_second) begin
      front_bank_q   <= fill_bank_q;
      top_exponent_q <= top_exponent;
    end
  end

  for (genvar t = 0; t < N_TILES; t++) begin : g_align
    gsf_collapse_align u_align (
      .weight       (bank_weight[front_bank_q][2*t + (align_second_q ? 1 : 0)]),
      .top_exponent (top_exponent_q),
      .aligned      (aligned[t])
    );

    always_ff @(posedge core_clk) begin
      if (advance && (align_first_q || align_second_q)) begin
        aligned_q[t] <= aligned[t];
      end
    end
  end

  // Child 0's magnitudes are summed while child 1 is aligned.
  always_comb begin
    total = sum_valid_q ? total_q : 18'd0;
    for (int t = 0; t < N_TILES; t++) begin
      total = total + {5'd0, aligned_q[t]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && (align_second_q || sum_valid_q)) begin
      total_q <= total;
    end
  end

  // ==========================================================================
  // Reciprocal of the sum
  // ==========================================================================

  logic [4:0]  lead;
  logic [7:0]  recip_index;
  logic [15:0] reciprocal;
  logic [15:0] reciprocal_q;
  logic [4:0]  shift_q;
  logic        zero_q;

  always_comb begin
    lead = 5'd0;
    for (int n = 1; n < 18; n++) begin
      if (total_q[n]) begin
        lead = 5'(n);
      end
    end
  end

  // Leading one moved to bit 17, index from bits 16:9
  assign recip_index = 8'((total_q << (5'd17 - lead)) >> 9);

  gsf_recip_table u_recip (
    .index (recip_index),
    .value (reciprocal)
  );

  always_ff @(posedge core_clk) begin
    if (advance && scale_valid_q) begin
      reciprocal_q <= reciprocal;
      shift_q      <= lead + 5'd1;
      zero_q       <= total_q == 18'd0;
    end
  end

  // The event is held with the loop, so it is counted in a cycle without hold.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      underflow_event <= 1'b0;
    end
    else if (advance) begin
      underflow_event <= scale_valid_q & (total_q == 18'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && scale_valid_q) begin
      underflow_position <= bank_position[front_bank_q];
    end
  end

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  // Read, multiply and output stages, each one cycle apart, for beats of four
  // children. The read of beat 0 runs beside the reciprocal.
  logic       read_valid_q;
  logic [2:0] read_beat_q;
  logic       read_bank_q;
  logic       mul_valid_q;
  logic [2:0] mul_beat_q;
  logic       mul_bank_q;
  logic       out_valid_q;
  logic [2:0] out_beat_q;
  logic       out_bank_q;
  logic [4:0] out_shift_q;
  logic       out_zero_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      mul_valid_q  <= 1'b0;
      out_valid_q  <= 1'b0;
    end
    else if (advance) begin
      if (sum_valid_q) begin
        read_valid_q <= 1'b1;
      end
      else if (read_beat_q == 3'(BEATS - 1)) begin
        read_valid_q <= 1'b0;
      end
      mul_valid_q <= read_valid_q;
      out_valid_q <= mul_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      if (sum_valid_q) begin
        read_beat_q <= 3'd0;
        read_bank_q <= front_bank_q;
      end
      else if (read_valid_q) begin
        read_beat_q <= read_beat_q + 3'd1;
      end
    end
    if (advance && read_valid_q) begin
      mul_beat_q <= read_beat_q;
      mul_bank_q <= read_bank_q;
    end
    if (advance && mul_valid_q) begin
      out_beat_q  <= mul_beat_q;
      out_bank_q  <= mul_bank_q;
      out_shift_q <= shift_q;
      out_zero_q  <= zero_q;
    end
  end

  // ==========================================================================
  // Ranks
  // ==========================================================================

  // Every child's rank is known before the first beat is read: the compares
  // run while child 0 is aligned, the counts while child 1 is aligned, and
  // the child of each rank is found beside the sum. Beat b then carries the
  // two tiles of row b: ranks 2b and 2b + 1 of the west column's tile b on
  // lanes 0 and 1, and ranks N + 2b and N + 2b + 1 of the east column's tile
  // N/2 + b on lanes 2 and 3, so that each column's tiles take lanes of their
  // own and no broadcast wire joins the two columns.
  logic [CHILDREN*18-1:0] front_curvatures;
  logic [CHILDREN-1:0]    below_q [CHILDREN];
  logic [SLOT-1:0]        rank_q  [CHILDREN];
  logic [SLOT-1:0]        slot_q  [CHILDREN];

  for (genvar j = 0; j < CHILDREN; j++) begin : g_curvature
    assign front_curvatures[18*j +: 18] = bank_data[front_bank_q][j][89:72];
  end

  for (genvar j = 0; j < CHILDREN; j++) begin : g_rank
    logic [CHILDREN-1:0] below;
    logic [SLOT-1:0]     rank;

    gsf_collapse_rank #(
      .CHILDREN (CHILDREN)
    ) u_rank (
      .curvature      (bank_data[front_bank_q][j][89:72]),
      .index          (5'(j)),
      .all_curvatures (front_curvatures),
      .below          (below)
    );

    always_ff @(posedge core_clk) begin
      if (advance && align_first_q) begin
        below_q[j] <= below;
      end
    end

    always_comb begin
      rank = '0;
      for (int k = 0; k < CHILDREN; k++) begin
        rank = rank + SLOT'(below_q[j][k]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (advance && align_second_q) begin
        rank_q[j] <= rank;
      end
    end
  end

  // The child of each rank. Every rank is held by one child.
  for (genvar r = 0; r < CHILDREN; r++) begin : g_slot
    logic [SLOT-1:0] slot;

    always_comb begin
      slot = '0;
      for (int j = 0; j < CHILDREN; j++) begin
        if (rank_q[j] == SLOT'(r)) begin
          slot = slot | SLOT'(j);
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (advance && sum_valid_q) begin
        slot_q[r] <= slot;
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [SLOT-1:0] read_rank;
    logic [SLOT-1:0] read_index;
    logic [SLOT-1:0] mul_index_q;
    logic [SLOT-1:0] out_index_q;
    logic [SLOT-1:0] out_rank;
    logic [12:0]     magnitude_q;
    logic [22:0]     product_high_q;
    logic [21:0]     product_low_q;
    logic [28:0]     product;
    logic [28:0]     halved;
    logic [15:0]     quotient;
    logic            guard;
    logic            sticky;
    logic [15:0]     weight;

    // Rank of the lane's child in beat b: 2b + (l mod 2), and N more on
    // the east column's lanes.
    assign read_rank  = SLOT'(2 * read_beat_q + (l % 2) + (l / 2) * N_TILES);
    assign out_rank   = SLOT'(2 * out_beat_q + (l % 2) + (l / 2) * N_TILES);
    assign read_index = slot_q[read_rank];

    // Read
    always_ff @(posedge core_clk) begin
      if (advance && read_valid_q) begin
        magnitude_q <= bank_weight[read_bank_q][read_index][12:0];
        mul_index_q <= read_index;
      end
    end

    // Multiply
    always_ff @(posedge core_clk) begin
      if (advance && mul_valid_q) begin
        product_high_q <= magnitude_q[12:6] * reciprocal_q;
        product_low_q  <= magnitude_q[5:0] * reciprocal_q;
        out_index_q    <= mul_index_q;
      end
    end

    // Normalized weight. The product is formed in two parts to shorten the
    // multiply. The quotient never exceeds 32824 (checked over every sum), so
    // the saturation to 16 bits is left out.
    assign product  = {product_high_q, 6'd0} + {7'd0, product_low_q};
    assign halved   = product >> (out_shift_q - 5'd1);
    assign quotient = 16'(halved >> 1);
    assign guard    = halved[0];
    assign sticky   = (product & ~(29'h1FFFFFFF << (out_shift_q - 5'd1))) != 29'd0;
    assign weight   = out_zero_q ? EQUAL_SHARE : quotient + {15'd0, guard & (sticky | quotient[0])};

    // Output
    always_ff @(posedge core_clk) begin
      if (advance && out_valid_q) begin
        bcast_child[106*l +: 106] <= {bank_data[out_bank_q][out_index_q], weight};
        bcast_rank[5*l +: 5]      <= 5'(out_rank);
      end
    end
  end

  // ==========================================================================
  // Re-broadcast control
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bcast_valid    <= 1'b0;
      bcast_last     <= 1'b0;
      bcast_position <= 4'd0;
    end
    else if (advance) begin
      bcast_valid <= out_valid_q;
      if (out_valid_q) begin
        bcast_last     <= bank_last[out_bank_q];
        bcast_position <= bank_position[out_bank_q];
      end
    end
  end

  // A bank is refilled only when no stage reads it after this edge. The
  // output stage may read it in the same cycle.
  logic front_busy;
  logic bank_hazard;

  assign front_busy  = align_first_q | align_second_q | sum_valid_q | scale_valid_q;
  assign bank_hazard = (front_busy && front_bank_q == fill_bank_q)
                     || (read_valid_q && read_bank_q == fill_bank_q)
                     || (mul_valid_q && mul_bank_q == fill_bank_q);

  // Checks start once the reset has been seen, because before it the
  // registers hold their random power-up values.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (reset || !checks_armed) 1'b1 |=> (advance && child_first |-> !bank_hazard));

endmodule
