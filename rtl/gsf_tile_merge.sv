// ============================================================================
// gsf_tile_merge.sv : moment-matching merge of two ranked children
// ============================================================================

module gsf_tile_merge (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         start,
  input  logic [105:0] child_a,
  input  logic [89:0]  state_b,
  input  logic [16:0]  ws,
  input  logic [3:0]   position,
  input  logic         last,
  output logic         merged_valid,
  output logic [105:0] merged_word,
  output logic [3:0]   merged_position,
  output logic         merged_last
);

  // Levels of a hold that only feed the next level, and product bits above
  // an operation's own width, are left unread.
  /* verilator lint_off UNUSEDSIGNAL */

  // ==========================================================================
  // Merge age
  // ==========================================================================
  // age[x] is set in cycle x after start, the cycle in which both children
  // are held. Merges are at least six cycles apart.
  logic [10:1] age;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      age <= '0;
    end else if (advance) begin
      age <= {age[9:1], start};
    end
  end

  // ==========================================================================
  // Sum, differences and table index, cycle 0
  // ==========================================================================
  logic signed [17:0] k_a;
  logic signed [17:0] phi_a;
  logic signed [17:0] ckk_a;
  logic signed [17:0] ckp_a;
  logic signed [17:0] cpp_a;
  logic [15:0]        w_a;
  logic [4:0]         e;
  logic [7:0]         index;
  logic [15:0]        w_m;
  logic signed [18:0] dk;
  logic signed [18:0] dp;
  logic signed [18:0] dckk;
  logic signed [18:0] dckp;
  logic signed [18:0] dcpp;

  assign k_a   = $signed(child_a[105:88]);
  assign phi_a = $signed(child_a[87:70]);
  assign ckk_a = $signed(child_a[69:52]);
  assign ckp_a = $signed(child_a[51:34]);
  assign cpp_a = $signed(child_a[33:16]);
  assign w_a   = child_a[15:0];

  assign w_m = ws[16] ? 16'hFFFF : ws[15:0];

  gsf_tile_recip_index #(.WIDTH(17)) u_ws_index (
    .value   (ws),
    .leading (e),
    .index   (index)
  );

  assign dk   = 19'(k_a) - 19'($signed(state_b[89:72]));
  assign dp   = 19'(phi_a) - 19'($signed(state_b[71:54]));
  assign dckk = 19'(ckk_a) - 19'($signed(state_b[53:36]));
  assign dckp = 19'(ckp_a) - 19'($signed(state_b[35:18]));
  assign dcpp = 19'(cpp_a) - 19'($signed(state_b[17:0]));

  // ==========================================================================
  // Merge context
  // ==========================================================================
  // Level 0 holds cycles 1 to 6 and level 1 cycles 7 to 12.
  logic [0:0][0:0][86:0]  first_context;
  logic [1:0][0:0][37:0]  difference_context;
  logic [1:0][0:0][110:0] state_context;

  gsf_tile_hold #(.WIDTH(87), .LEVELS(1), .SLOTS(1)) u_first_context (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (start),
    .value_in ({ws == 17'd0, e, index, w_a, dckk, dckp, dcpp}),
    .value    (first_context)
  );

  gsf_tile_hold #(.WIDTH(38), .LEVELS(2), .SLOTS(1)) u_difference_context (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[6], start}),
    .value_in ({dk, dp}),
    .value    (difference_context)
  );

  gsf_tile_hold #(.WIDTH(111), .LEVELS(2), .SLOTS(1)) u_state_context (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[6], start}),
    .value_in ({state_b, w_m, position, last}),
    .value    (state_context)
  );

  logic               weight_zero;
  logic [4:0]         e_held;
  logic [7:0]         index_held;
  logic [15:0]        w_a_held;
  logic signed [18:0] dckk_held;
  logic signed [18:0] dckp_held;
  logic signed [18:0] dcpp_held;
  logic signed [18:0] dk_first;
  logic signed [18:0] dp_first;
  logic signed [18:0] dk_second;
  logic signed [18:0] dp_second;

  assign weight_zero = first_context[0][0][86];
  assign e_held      = first_context[0][0][85:81];
  assign index_held  = first_context[0][0][80:73];
  assign w_a_held    = first_context[0][0][72:57];
  assign dckk_held   = $signed(first_context[0][0][56:38]);
  assign dckp_held   = $signed(first_context[0][0][37:19]);
  assign dcpp_held   = $signed(first_context[0][0][18:0]);
  assign dk_first    = $signed(difference_context[0][0][37:19]);
  assign dp_first    = $signed(difference_context[0][0][18:0]);
  assign dk_second   = $signed(difference_context[1][0][37:19]);
  assign dp_second   = $signed(difference_context[1][0][18:0]);

  // ==========================================================================
  // Multipliers
  // ==========================================================================
  // Three multipliers take the twelve products, each in cycles that differ
  // modulo six.
  logic [15:0]        recip;
  logic [16:0]        alpha;
  logic [16:0]        beta;
  logic [16:0]        alpha_q;
  logic [14:0]        gamma;
  logic signed [17:0] uk;
  logic signed [17:0] up;
  logic               m1_load;
  logic               m1_multiply;
  logic signed [19:0] m1_x;
  logic signed [18:0] m1_y;
  logic signed [38:0] m1_product;
  logic [4:0][38:0]  m1_rows;
  logic               m2_load;
  logic               m2_multiply;
  logic signed [19:0] m2_x;
  logic signed [18:0] m2_y;
  logic signed [38:0] m2_product;
  logic [4:0][38:0]  m2_rows;
  logic               m3_load;
  logic               m3_multiply;
  logic signed [19:0] m3_x;
  logic signed [18:0] m3_y;
  logic signed [38:0] m3_product;
  logic [4:0][38:0]  m3_rows;

  gsf_recip_table u_recip (
    .index (index_held),
    .value (recip)
  );

  // M1: wa*R at 2, alpha*beta at 5, alpha*dp at 6, gamma*dk at 7, uk*dk at 9
  assign m1_load     = age[1] || age[4] || age[5] || age[6] || age[8];
  assign m1_multiply = age[2] || age[5] || age[6] || age[7] || age[9];

  always_comb begin
    if (age[1]) begin
      m1_x = 20'($signed({1'b0, w_a_held}));
      m1_y = 19'($signed({1'b0, recip}));
    end else if (age[4]) begin
      m1_x = 20'($signed({1'b0, alpha}));
      m1_y = 19'($signed({1'b0, beta}));
    end else if (age[5]) begin
      m1_x = 20'($signed({1'b0, alpha_q}));
      m1_y = dp_first;
    end else if (age[6]) begin
      m1_x = 20'($signed({1'b0, gamma}));
      m1_y = dk_first;
    end else begin
      m1_x = 20'(uk);
      m1_y = dk_second;
    end
  end

  // M2: alpha*dk at 5, alpha*dckk at 6, gamma*dp at 7, uk*dp at 9
  assign m2_load     = age[4] || age[5] || age[6] || age[8];
  assign m2_multiply = age[5] || age[6] || age[7] || age[9];

  always_comb begin
    if (age[4]) begin
      m2_x = 20'($signed({1'b0, alpha}));
      m2_y = dk_first;
    end else if (age[5]) begin
      m2_x = 20'($signed({1'b0, alpha_q}));
      m2_y = dckk_held;
    end else if (age[6]) begin
      m2_x = 20'($signed({1'b0, gamma}));
      m2_y = dp_first;
    end else begin
      m2_x = 20'(uk);
      m2_y = dp_second;
    end
  end

  // M3: alpha*dckp at 6, alpha*dcpp at 7, up*dp at 9
  assign m3_load     = age[5] || age[6] || age[8];
  assign m3_multiply = age[6] || age[7] || age[9];

  always_comb begin
    if (age[5]) begin
      m3_x = 20'($signed({1'b0, alpha_q}));
      m3_y = dckp_held;
    end else if (age[6]) begin
      m3_x = 20'($signed({1'b0, alpha_q}));
      m3_y = dcpp_held;
    end else begin
      m3_x = 20'(up);
      m3_y = dp_second;
    end
  end

  gsf_tile_multiply #(.X_WIDTH(20), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_m1 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (m1_load),
    .x_next   (m1_x),
    .y_next   (m1_y),
    .multiply (m1_multiply),
    .addend   ('0),
    .rows     (m1_rows),
    .product  (m1_product)
  );

  gsf_tile_multiply #(.X_WIDTH(20), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_m2 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (m2_load),
    .x_next   (m2_x),
    .y_next   (m2_y),
    .multiply (m2_multiply),
    .addend   ('0),
    .rows     (m2_rows),
    .product  (m2_product)
  );

  gsf_tile_multiply #(.X_WIDTH(20), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_m3 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (m3_load),
    .x_next   (m3_x),
    .y_next   (m3_y),
    .multiply (m3_multiply),
    .addend   ('0),
    .rows     (m3_rows),
    .product  (m3_product)
  );

  // ==========================================================================
  // Weight ratio, cycles 3 and 4
  // ==========================================================================
  // alpha = min(rne(wa*R, e), 65536). With ws = 0 alpha is forced to 65536,
  // which leaves child a's state and a zero weight.
  logic signed [17:0] alpha_quotient;
  logic               alpha_round;
  logic signed [17:0] alpha_quotient_q;
  logic               alpha_round_q;
  logic [17:0]        alpha_rounded;

  gsf_tile_shift_round #(.IN_WIDTH(33), .SHIFT_WIDTH(5), .KEEP_WIDTH(18)) u_alpha_shift (
    .value    ($signed(m1_product[32:0])),
    .shift    (e_held),
    .quotient (alpha_quotient),
    .round_up (alpha_round)
  );

  always_ff @(posedge core_clk) begin
    if (advance && age[3]) begin
      alpha_quotient_q <= alpha_quotient;
      alpha_round_q    <= alpha_round;
    end
  end

  assign alpha_rounded = alpha_quotient_q[17:0] + 18'(alpha_round_q);
  assign alpha         = (weight_zero || alpha_rounded >= 18'h10000) ? 17'h10000 : alpha_rounded[16:0];
  assign beta          = 17'h10000 - alpha;

  always_ff @(posedge core_clk) begin
    if (advance && age[4]) begin
      alpha_q <= alpha;
    end
  end

  // ==========================================================================
  // Moment terms, cycles 6 to 8
  // ==========================================================================
  // Each mean term is added to child b's value as soon as it is rounded, so
  // that the last cycle has a single sum.
  logic signed [0:0]  no_addend;
  logic signed [15:0] gamma_rounded;
  logic signed [17:0] k_b_first;
  logic signed [17:0] phi_b;
  logic signed [17:0] ckk_b;
  logic signed [17:0] ckp_b;
  logic signed [17:0] cpp_b;
  logic signed [20:0] base_k;
  logic signed [20:0] base_phi;
  logic signed [20:0] base_ckk;
  logic signed [20:0] base_ckp;
  logic signed [20:0] base_cpp;
  logic signed [20:0] base_k_q;
  logic signed [20:0] base_phi_q;
  logic signed [20:0] base_ckk_q;
  logic signed [20:0] base_ckp_q;
  logic signed [20:0] base_cpp_q;

  assign no_addend = 1'b0;
  assign k_b_first = $signed(state_context[0][0][110:93]);
  assign phi_b     = $signed(state_context[1][0][92:75]);
  assign ckk_b     = $signed(state_context[1][0][74:57]);
  assign ckp_b     = $signed(state_context[1][0][56:39]);
  assign cpp_b     = $signed(state_context[1][0][38:21]);

  // gamma = rne(alpha*beta, 16) is at most 16384.
  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(16), .ADD_WIDTH(1), .OUT_WIDTH(16)) u_gamma (
    .rows   (m1_rows),
    .addend (no_addend),
    .result (gamma_rounded)
  );

  assign gamma = gamma_rounded[14:0];

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(16), .ADD_WIDTH(18), .OUT_WIDTH(21)) u_base_k (
    .rows   (m2_rows),
    .addend (k_b_first),
    .result (base_k)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(16), .ADD_WIDTH(18), .OUT_WIDTH(21)) u_base_phi (
    .rows   (m1_rows),
    .addend (phi_b),
    .result (base_phi)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(16), .ADD_WIDTH(18), .OUT_WIDTH(21)) u_base_ckk (
    .rows   (m2_rows),
    .addend (ckk_b),
    .result (base_ckk)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(16), .ADD_WIDTH(18), .OUT_WIDTH(21)) u_base_ckp (
    .rows   (m3_rows),
    .addend (ckp_b),
    .result (base_ckp)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(16), .ADD_WIDTH(18), .OUT_WIDTH(21)) u_base_cpp (
    .rows   (m3_rows),
    .addend (cpp_b),
    .result (base_cpp)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(16), .ADD_WIDTH(1), .OUT_WIDTH(18)) u_uk (
    .rows   (m1_rows),
    .addend (no_addend),
    .result (uk)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(16), .ADD_WIDTH(1), .OUT_WIDTH(18)) u_up (
    .rows   (m2_rows),
    .addend (no_addend),
    .result (up)
  );

  always_ff @(posedge core_clk) begin
    if (advance && age[6]) begin
      base_k_q <= base_k;
    end
    if (advance && age[7]) begin
      base_phi_q <= base_phi;
      base_ckk_q <= base_ckk;
      base_ckp_q <= base_ckp;
    end
    if (advance && age[8]) begin
      base_cpp_q <= base_cpp;
    end
  end

  // ==========================================================================
  // Merged component, cycle 10
  // ==========================================================================
  logic signed [17:0] k_m;
  logic signed [17:0] phi_m;
  logic signed [17:0] ckk_m;
  logic signed [17:0] ckp_m;
  logic signed [17:0] cpp_m;

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(21), .SHIFT(0), .ADD_WIDTH(1), .OUT_WIDTH(18)) u_k_m (
    .rows   (base_k_q),
    .addend (no_addend),
    .result (k_m)
  );

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(21), .SHIFT(0), .ADD_WIDTH(1), .OUT_WIDTH(18)) u_phi_m (
    .rows   (base_phi_q),
    .addend (no_addend),
    .result (phi_m)
  );

  // uk*dk, uk*dp and up*dp are each rounded before the sum.
  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(6), .ADD_WIDTH(21), .OUT_WIDTH(18)) u_ckk_m (
    .rows   (m1_rows),
    .addend (base_ckk_q),
    .result (ckk_m)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(4), .ADD_WIDTH(21), .OUT_WIDTH(18)) u_ckp_m (
    .rows   (m2_rows),
    .addend (base_ckp_q),
    .result (ckp_m)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(2), .ADD_WIDTH(21), .OUT_WIDTH(18)) u_cpp_m (
    .rows   (m3_rows),
    .addend (base_cpp_q),
    .result (cpp_m)
  );

  always_ff @(posedge core_clk) begin
    if (advance && age[10]) begin
      merged_word     <= {k_m, phi_m, ckk_m, ckp_m, cpp_m, state_context[1][0][20:5]};
      merged_position <= state_context[1][0][4:1];
      merged_last     <= state_context[1][0][0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      merged_valid <= 1'b0;
    end else if (advance) begin
      merged_valid <= age[10];
    end
  end

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
