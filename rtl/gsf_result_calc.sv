// ============================================================================
// gsf_result_calc.sv : mixture mean, covariance and dominant component
// ============================================================================

module gsf_result_calc #(
  parameter int N_TILES = 12
) (
  input  logic                   core_clk,
  input  logic                   reset,
  input  logic                   hold,

  input  logic                   gather_q_valid,
  input  logic                   gather_q_merged,
  input  logic [3:0]             gather_q_position,
  input  logic [N_TILES*106-1:0] gather_q_data,

  output logic                   result_valid,
  output logic [3:0]             result_position,
  output logic [3:0]             result_dominant,
  output logic [17:0]            result_mean_k,
  output logic [17:0]            result_mean_phi,
  output logic [17:0]            result_cov_kk,
  output logic [17:0]            result_cov_kp,
  output logic [17:0]            result_cov_pp,
  output logic [105:0]           result_component,
  output logic                   busy
);

  localparam int PAIRS = N_TILES / 2;
  localparam int SLOT  = $clog2(N_TILES);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Steps count from the cycle after the capture. A lane loads its operands
  // in one step, multiplies in the next and accumulates in the one after.
  // Each rounding takes two steps.
  localparam int STEP_SCALE    = PAIRS;
  localparam int STEP_MEAN     = PAIRS + 3;
  localparam int STEP_ROUND_K  = PAIRS + 6;
  localparam int STEP_ROUND_P  = PAIRS + 7;
  localparam int STEP_SPREAD   = PAIRS + 9;
  localparam int STEP_FINAL    = STEP_SPREAD + N_TILES + 4;
  localparam int STEP_ROUND_KK = STEP_FINAL + 3;
  localparam int STEP_ROUND_KP = STEP_FINAL + 4;
  localparam int STEP_ROUND_PP = STEP_FINAL + 5;
  localparam int STEP_LAST     = STEP_FINAL + 6;

  localparam logic signed [20:0] MAX20 = 21'sd524287;
  localparam logic signed [20:0] MIN20 = -21'sd524288;

  function automatic logic [17:0] saturate18(input logic signed [21:0] value);
    if (value > 22'sd131071) begin
      return 18'h1FFFF;
    end
    if (value < -22'sd131072) begin
      return 18'h20000;
    end
    return 18'(value);
  endfunction

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic         capture;
  logic [105:0] component_q [N_TILES];

  assign capture = ~hold & gather_q_valid & gather_q_merged;

  always_ff @(posedge core_clk) begin
    if (capture) begin
      for (int t = 0; t < N_TILES; t++) begin
        component_q[t] <= gather_q_data[106*t +: 106];
      end
      result_position <= gather_q_position;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The sequence runs to its end without hold. A capture never arrives while
  // it runs, because results are at least 48 cycles apart.
  logic       running_q;
  logic [5:0] step_q;
  logic       next_running;
  logic [5:0] next_step;

  assign next_running = capture | (running_q & (step_q != 6'(STEP_LAST)));
  assign next_step    = capture ? 6'd0 : step_q + 6'd1;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      running_q    <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      running_q    <= next_running;
      result_valid <= running_q & (step_q == 6'(STEP_LAST));
    end
  end

  always_ff @(posedge core_clk) begin
    if (next_running) begin
      step_q <= next_step;
    end
  end

  assign busy = running_q;

  // Step decodes, registered one step ahead
  logic sweep_q;
  logic first_pair_q;
  logic last_pair_q;
  logic scale_q;
  logic halves_q;
  logic final_pp_q;
  logic accumulate_sweep_q;
  logic accumulate_first_q;
  logic accumulate_correction_q;
  logic accumulate_halves_q;
  logic accumulate_spread_q;
  logic accumulate_pp_q;
  logic round_k_q;
  logic round_p_q;
  logic round_kk_q;
  logic round_kp_q;
  logic round_pp_q;
  logic spread_start_q;
  logic spread_select_q;
  logic spread_last_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      sweep_q                 <= 1'b0;
      first_pair_q            <= 1'b0;
      last_pair_q             <= 1'b0;
      scale_q                 <= 1'b0;
      halves_q                <= 1'b0;
      final_pp_q              <= 1'b0;
      accumulate_sweep_q      <= 1'b0;
      accumulate_first_q      <= 1'b0;
      accumulate_correction_q <= 1'b0;
      accumulate_halves_q     <= 1'b0;
      accumulate_spread_q     <= 1'b0;
      accumulate_pp_q         <= 1'b0;
      round_k_q               <= 1'b0;
      round_p_q               <= 1'b0;
      round_kk_q              <= 1'b0;
      round_kp_q              <= 1'b0;
      round_pp_q              <= 1'b0;
      spread_start_q          <= 1'b0;
      spread_select_q         <= 1'b0;
      spread_last_q           <= 1'b0;
    end
    else begin
      sweep_q                 <= next_running & (next_step < 6'(PAIRS));
      first_pair_q            <= next_running & (next_step == 6'd0);
      last_pair_q             <= next_running & (next_step == 6'(PAIRS - 1));
      scale_q                 <= next_running & (next_step == 6'(STEP_SCALE));
      halves_q                <= next_running & (next_step == 6'(STEP_MEAN) || next_step == 6'(STEP_FINAL));
      final_pp_q              <= next_running & (next_step == 6'(STEP_FINAL + 1));
      accumulate_sweep_q      <= next_running & (next_step >= 6'd2) & (next_step < 6'(PAIRS + 2));
      accumulate_first_q      <= next_running & (next_step == 6'd2 || next_step == 6'(STEP_SPREAD + 4));
      accumulate_correction_q <= next_running & (next_step == 6'(STEP_SCALE + 2));
      accumulate_halves_q     <= next_running & (next_step == 6'(STEP_MEAN + 2) || next_step == 6'(STEP_FINAL + 2));
      accumulate_spread_q     <= next_running & (next_step >= 6'(STEP_SPREAD + 4)) & (next_step < 6'(STEP_SPREAD + N_TILES + 4));
      accumulate_pp_q         <= next_running & (next_step == 6'(STEP_FINAL + 3));
      round_k_q               <= next_running & (next_step == 6'(STEP_ROUND_K));
      round_p_q               <= next_running & (next_step == 6'(STEP_ROUND_P));
      round_kk_q              <= next_running & (next_step == 6'(STEP_ROUND_KK));
      round_kp_q              <= next_running & (next_step == 6'(STEP_ROUND_KP));
      round_pp_q              <= next_running & (next_step == 6'(STEP_ROUND_PP));
      spread_start_q          <= next_running & (next_step == 6'(STEP_SPREAD - 1));
      spread_select_q         <= next_running & (next_step >= 6'(STEP_SPREAD)) & (next_step < 6'(STEP_SPREAD + N_TILES));
      spread_last_q           <= next_running & (next_step == 6'(STEP_SPREAD + N_TILES - 1));
    end
  end

  // ==========================================================================
  // Component select
  // ==========================================================================

  // One index serves every read: pairs in the first pass, single components
  // in the spread pass, and the dominant component in between and after.
  logic [3:0]   select_q;
  logic [3:0]   dominant_next;
  logic [105:0] even_word;
  logic [105:0] odd_word;
  logic [105:0] word;

  assign even_word = component_q[SLOT'({select_q[3:1], 1'b0})];
  assign odd_word  = component_q[SLOT'({select_q[3:1], 1'b1})];
  assign word      = select_q[0] ? odd_word : even_word;

  always_ff @(posedge core_clk) begin
    if (capture) begin
      select_q <= 4'd0;
    end
    else if (sweep_q) begin
      select_q <= last_pair_q ? dominant_next : select_q + 4'd2;
    end
    else if (spread_start_q) begin
      select_q <= 4'd0;
    end
    else if (spread_select_q) begin
      select_q <= spread_last_q ? result_dominant : select_q + 4'd1;
    end
  end

  assign result_component = word;

  // ==========================================================================
  // Weight sum and dominant component
  // ==========================================================================

  logic [15:0] even_weight;
  logic [15:0] odd_weight;
  logic [15:0] pair_weight;
  logic [3:0]  pair_index;
  logic        take;
  logic [19:0] total_q;
  logic [15:0] best_q;

  assign even_weight   = even_word[15:0];
  assign odd_weight    = odd_word[15:0];
  assign pair_weight   = (odd_weight > even_weight) ? odd_weight : even_weight;
  assign pair_index    = {select_q[3:1], odd_weight > even_weight};
  assign take          = first_pair_q | (pair_weight > best_q);
  assign dominant_next = take ? pair_index : result_dominant;

  always_ff @(posedge core_clk) begin
    if (sweep_q) begin
      total_q <= (first_pair_q ? 20'd0 : total_q) + {4'd0, even_weight} + {4'd0, odd_weight};
      if (take) begin
        best_q          <= pair_weight;
        result_dominant <= pair_index;
      end
    end
  end

  // ==========================================================================
  // Reciprocal of the weight sum
  // ==========================================================================

  logic [4:0]  lead;
  logic [7:0]  recip_index;
  logic [15:0] reciprocal;
  logic [15:0] reciprocal_q;
  logic [4:0]  lead_q;
  logic        zero_q;

  always_comb begin
    lead = 5'd0;
    for (int n = 1; n < 20; n++) begin
      if (total_q[n]) begin
        lead = 5'(n);
      end
    end
  end

  // Leading one moved to bit 17, index from bits 16:9
  assign recip_index = (lead > 5'd17) ? 8'(total_q >> (lead - 5'd17) >> 9) : 8'((total_q << (5'd17 - lead)) >> 9);

  gsf_recip_table u_recip (
    .index (recip_index),
    .value (reciprocal)
  );

  always_ff @(posedge core_clk) begin
    if (scale_q) begin
      reciprocal_q <= reciprocal;
      lead_q       <= lead;
      zero_q       <= total_q == 20'd0;
    end
  end

  // ==========================================================================
  // Spread pass, offsets and terms
  // ==========================================================================

  logic signed [21:0] mean_k_q;
  logic signed [21:0] mean_phi_q;
  logic signed [20:0] offset_k;
  logic signed [20:0] offset_phi;
  logic signed [20:0] negated_k;
  logic signed [20:0] negated_phi;
  logic [20:0]        size_k;
  logic [20:0]        size_phi;
  logic               small_k;
  logic [15:0]        cross_a;
  logic signed [20:0] cross_b;

  // The mean fits 21 bits, so the offsets of 18-bit values from it do too.
  assign offset_k    = 21'($signed(word[105:88]) - mean_k_q);
  assign negated_k   = 21'(mean_k_q - $signed(word[105:88]));
  assign offset_phi  = 21'($signed(word[87:70]) - mean_phi_q);
  assign negated_phi = 21'(mean_phi_q - $signed(word[87:70]));
  assign size_k      = offset_k[20] ? negated_k : offset_k;
  assign size_phi    = offset_phi[20] ? negated_phi : offset_phi;

  // The cross product takes the smaller offset as the unsigned operand. When
  // both are 2^16 or more the term saturates, and the product is not used.
  assign small_k = size_k[20:16] == 5'd0;
  assign cross_a = small_k ? size_k[15:0] : size_phi[15:0];
  assign cross_b = small_k ? (offset_k[20] ? negated_phi : offset_phi) : (offset_phi[20] ? negated_k : offset_k);

  // Squares only below the size that saturates the term: 2^13 for k and
  // 2^11 for phi.
  logic [12:0] root_k_q;
  logic [10:0] root_phi_q;
  logic [2:0]  large_q [2];
  logic        negative_q [2];
  logic [69:0] fields_q [2];
  logic [25:0] square_k_q;
  logic [21:0] square_phi_q;
  logic        spread_square_q;
  logic        spread_terms_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      spread_square_q <= 1'b0;
      spread_terms_q  <= 1'b0;
    end
    else begin
      spread_square_q <= spread_select_q;
      spread_terms_q  <= spread_square_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (spread_select_q) begin
      root_k_q      <= size_k[12:0];
      root_phi_q    <= size_phi[10:0];
      large_q[0]    <= {size_k[20:16] != 5'd0 && size_phi[20:16] != 5'd0, size_phi[20:11] != 10'd0, size_k[20:13] != 8'd0};
      negative_q[0] <= offset_k[20] ^ offset_phi[20];
      fields_q[0]   <= word[69:0];
    end
    if (spread_square_q) begin
      square_k_q    <= root_k_q * root_k_q;
      square_phi_q  <= root_phi_q * root_phi_q;
      large_q[1]    <= large_q[0];
      negative_q[1] <= negative_q[0];
      fields_q[1]   <= fields_q[0];
    end
  end

  // Each lane product is kept as two partial products of the low and high
  // bytes of its unsigned operand, and the readers add them.
  logic signed [29:0] low_q [4];
  logic signed [29:0] high_q [4];
  logic signed [22:0] sum_kk;
  logic signed [33:0] sum_kp;
  logic signed [22:0] sum_pp;
  logic signed [20:0] term_kk;
  logic signed [20:0] term_kp;
  logic signed [20:0] term_pp;
  logic               round_kk;
  logic               round_kp;
  logic               round_pp;

  // Inner terms: ckk + rne(ek^2, 6), ckp + rne(ek ep, 4), cpp + rne(ep^2, 2).
  // The low five bits of the cross product are those of its low part.
  assign round_kk = square_k_q[5] & ((square_k_q[4:0] != 5'd0) | square_k_q[6]);
  assign round_kp = low_q[1][3] & ((low_q[1][2:0] != 3'd0) | low_q[1][4]);
  assign round_pp = square_phi_q[1] & (square_phi_q[0] | square_phi_q[2]);

  assign sum_kk = 23'($signed(fields_q[1][69:52])) + 23'(square_k_q[25:6]) + 23'(round_kk);
  assign sum_kp = 34'($signed(fields_q[1][51:34])) + 34'(low_q[1] >>> 4) + (34'(high_q[1]) <<< 4) + 34'(round_kp);
  assign sum_pp = 23'($signed(fields_q[1][33:16])) + 23'(square_phi_q[21:2]) + 23'(round_pp);

  always_comb begin
    if (large_q[1][0] || sum_kk > 23'(MAX20)) begin
      term_kk = MAX20;
    end
    else begin
      term_kk = 21'(sum_kk);
    end

    if (large_q[1][2]) begin
      term_kp = negative_q[1] ? MIN20 : MAX20;
    end
    else if (sum_kp > 34'(MAX20)) begin
      term_kp = MAX20;
    end
    else if (sum_kp < 34'(MIN20)) begin
      term_kp = MIN20;
    end
    else begin
      term_kp = 21'(sum_kp);
    end

    if (large_q[1][1] || sum_pp > 23'(MAX20)) begin
      term_pp = MAX20;
    end
    else begin
      term_pp = 21'(sum_pp);
    end
  end

  // ==========================================================================
  // Multiply lanes
  // ==========================================================================

  // Lanes 0 and 1 feed accumulator 0, lanes 2 and 3 accumulator 1, and
  // lanes 2 and 3 also accumulator 2. A 40-bit sum is multiplied by the
  // reciprocal in two halves, the upper half on the odd lane.
  logic signed [57:0] accumulator_q [3];
  logic [15:0]        operand_a [4];
  logic signed [20:0] operand_b [4];
  logic [15:0]        operand_a_q [4];
  logic signed [20:0] operand_b_q [4];
  logic signed [17:0] dominant_k;
  logic signed [17:0] dominant_phi;

  assign dominant_k   = word[105:88];
  assign dominant_phi = word[87:70];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      operand_a[l] = 16'd0;
      operand_b[l] = 21'sd0;
    end

    if (sweep_q) begin
      operand_a[0] = even_weight;
      operand_b[0] = 21'(signed'(even_word[105:88]));
      operand_a[1] = odd_weight;
      operand_b[1] = 21'(signed'(odd_word[105:88]));
      operand_a[2] = even_weight;
      operand_b[2] = 21'(signed'(even_word[87:70]));
      operand_a[3] = odd_weight;
      operand_b[3] = 21'(signed'(odd_word[87:70]));
    end

    // Sums about the dominant component: sum(w k) - k_d W, exact
    if (scale_q) begin
      operand_a[0] = total_q[15:0];
      operand_b[0] = -21'(dominant_k);
      operand_a[1] = {12'd0, total_q[19:16]};
      operand_b[1] = -21'(dominant_k);
      operand_a[2] = total_q[15:0];
      operand_b[2] = -21'(dominant_phi);
      operand_a[3] = {12'd0, total_q[19:16]};
      operand_b[3] = -21'(dominant_phi);
    end

    if (halves_q) begin
      operand_a[0] = reciprocal_q;
      operand_b[0] = {1'b0, accumulator_q[0][19:0]};
      operand_a[1] = reciprocal_q;
      operand_b[1] = 21'(signed'(accumulator_q[0][39:20]));
      operand_a[2] = reciprocal_q;
      operand_b[2] = {1'b0, accumulator_q[1][19:0]};
      operand_a[3] = reciprocal_q;
      operand_b[3] = 21'(signed'(accumulator_q[1][39:20]));
    end

    if (final_pp_q) begin
      operand_a[2] = reciprocal_q;
      operand_b[2] = {1'b0, accumulator_q[2][19:0]};
      operand_a[3] = reciprocal_q;
      operand_b[3] = 21'(signed'(accumulator_q[2][39:20]));
    end

    if (spread_select_q) begin
      operand_a[1] = cross_a;
      operand_b[1] = cross_b;
    end

    if (spread_terms_q) begin
      operand_a[0] = fields_q[1][15:0];
      operand_b[0] = term_kk;
      operand_a[2] = fields_q[1][15:0];
      operand_b[2] = term_kp;
      operand_a[3] = fields_q[1][15:0];
      operand_b[3] = term_pp;
    end
  end

  always_ff @(posedge core_clk) begin
    if (running_q) begin
      for (int l = 0; l < 4; l++) begin
        operand_a_q[l] <= operand_a[l];
        operand_b_q[l] <= operand_b[l];
        low_q[l]       <= $signed({1'b0, operand_a_q[l][7:0]}) * operand_b_q[l];
        high_q[l]      <= $signed({1'b0, operand_a_q[l][15:8]}) * operand_b_q[l];
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic signed [57:0] product [4];

  for (genvar l = 0; l < 4; l++) begin : g_product
    assign product[l] = 58'(low_q[l]) + (58'(high_q[l]) <<< 8);
  end

  always_ff @(posedge core_clk) begin
    if (accumulate_sweep_q) begin
      accumulator_q[0] <= (accumulate_first_q ? 58'sd0 : accumulator_q[0]) + product[0] + product[1];
      accumulator_q[1] <= (accumulate_first_q ? 58'sd0 : accumulator_q[1]) + product[2] + product[3];
    end
    else if (accumulate_correction_q) begin
      accumulator_q[0] <= accumulator_q[0] + product[0] + (product[1] <<< 16);
      accumulator_q[1] <= accumulator_q[1] + product[2] + (product[3] <<< 16);
    end
    else if (accumulate_halves_q) begin
      accumulator_q[0] <= product[0] + (product[1] <<< 20);
      accumulator_q[1] <= product[2] + (product[3] <<< 20);
    end
    else if (accumulate_spread_q) begin
      accumulator_q[0] <= (accumulate_first_q ? 58'sd0 : accumulator_q[0]) + product[0];
      accumulator_q[1] <= (accumulate_first_q ? 58'sd0 : accumulator_q[1]) + product[2];
    end

    if (accumulate_spread_q) begin
      accumulator_q[2] <= (accumulate_first_q ? 58'sd0 : accumulator_q[2]) + product[3];
    end
    else if (accumulate_pp_q) begin
      accumulator_q[2] <= product[2] + (product[3] <<< 20);
    end
  end

  // ==========================================================================
  // Rounding and results
  // ==========================================================================

  logic signed [57:0] round_value;
  logic signed [21:0] quotient;
  logic               round_up;
  logic signed [21:0] quotient_q;
  logic               round_up_q;
  logic               write_k_q;
  logic               write_phi_q;
  logic               write_kk_q;
  logic               write_kp_q;
  logic               write_pp_q;
  logic signed [21:0] mean;
  logic signed [21:0] covariance;
  logic [17:0]        covariance_out;

  assign round_value = (round_p_q | round_kp_q) ? accumulator_q[1] : (round_pp_q ? accumulator_q[2] : accumulator_q[0]);

  gsf_result_calc_round u_round (
    .value    (round_value),
    .exponent (lead_q),
    .quotient (quotient),
    .round_up (round_up)
  );

  always_ff @(posedge core_clk) begin
    quotient_q <= quotient;
    round_up_q <= round_up;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_k_q   <= 1'b0;
      write_phi_q <= 1'b0;
      write_kk_q  <= 1'b0;
      write_kp_q  <= 1'b0;
      write_pp_q  <= 1'b0;
    end
    else begin
      write_k_q   <= round_k_q;
      write_phi_q <= round_p_q;
      write_kk_q  <= round_kk_q;
      write_kp_q  <= round_kp_q;
      write_pp_q  <= round_pp_q;
    end
  end

  assign mean           = 22'(write_k_q ? dominant_k : dominant_phi) + quotient_q + 22'(round_up_q);
  assign covariance     = quotient_q + 22'(round_up_q);
  assign covariance_out = saturate18(covariance);

  // A zero weight sum gives tile 0's component, which is then the dominant one.
  always_ff @(posedge core_clk) begin
    if (write_k_q) begin
      mean_k_q      <= mean;
      result_mean_k <= zero_q ? word[105:88] : saturate18(mean);
    end
    if (write_phi_q) begin
      mean_phi_q      <= mean;
      result_mean_phi <= zero_q ? word[87:70] : saturate18(mean);
    end
    if (write_kk_q) begin
      result_cov_kk <= zero_q ? word[69:52] : covariance_out;
    end
    if (write_kp_q) begin
      result_cov_kp <= zero_q ? word[51:34] : covariance_out;
    end
    if (write_pp_q) begin
      result_cov_pp <= zero_q ? word[33:16] : covariance_out;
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

  assert property (@(posedge core_clk) disable iff (reset || !checks_armed) 1'b1 |=> (capture |-> !running_q));

endmodule
