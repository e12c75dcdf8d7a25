// ============================================================================
// gsf_tile_child.sv : mixture, propagation, update and child weight
// ============================================================================

module gsf_tile_child (
  input  logic               core_clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               launch,
  input  logic [105:0]       parent,
  input  logic [15:0]        a0,
  input  logic [15:0]        f0,
  input  logic [15:0]        q0,
  input  logic [15:0]        a1,
  input  logic [15:0]        f1,
  input  logic [15:0]        q1,
  input  logic [15:0]        distance,
  input  logic [15:0]        variance,
  input  logic signed [17:0] hit,
  input  logic [3:0]         position,
  input  logic               last,
  output logic               child_load,
  output logic [105:0]       child_word,
  output logic [3:0]         child_position,
  output logic               child_last
);

  // Levels of a hold that only feed the next level, and product bits above
  // an operation's own width, are left unread.
  /* verilator lint_off UNUSEDSIGNAL */

  // ==========================================================================
  // Frame age
  // ==========================================================================
  // Both children of a track-layer pass one cycle apart, child 0 first.
  // age[x] is set in cycle x after a parent read, and the cycles named below
  // are child 0's. Reads are at least six cycles apart, so age[x] and
  // age[x + 1] never both hold.
  logic [25:0] age;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      age <= '0;
    end else if (advance) begin
      age <= {age[24:0], launch};
    end
  end

  // ==========================================================================
  // Track-layer context
  // ==========================================================================
  // Loaded with the parent, then moved up one level every six cycles.
  logic [0:0][0:0][135:0] mix_context;
  logic [1:0][0:0][51:0]  propagation_context;
  logic [2:0][0:0][63:0]  update_context;
  logic [4:0][0:0][4:0]   tag_context;

  gsf_tile_hold #(.WIDTH(136), .LEVELS(1), .SLOTS(1)) u_mix_context (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (launch),
    .value_in ({f0, q0, f1, q1, parent[105:34]}),
    .value    (mix_context)
  );

  gsf_tile_hold #(.WIDTH(52), .LEVELS(2), .SLOTS(1)) u_propagation_context (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[5], launch}),
    .value_in ({distance, hit, parent[33:16]}),
    .value    (propagation_context)
  );

  gsf_tile_hold #(.WIDTH(64), .LEVELS(3), .SLOTS(1)) u_update_context (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[11], age[5], launch}),
    .value_in ({variance, parent[15:0], a0, a1}),
    .value    (update_context)
  );

  gsf_tile_hold #(.WIDTH(5), .LEVELS(5), .SLOTS(1)) u_tag_context (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[23], age[17], age[11], age[5], launch}),
    .value_in ({position, last}),
    .value    (tag_context)
  );

  // Context fields
  logic [15:0]        f0_held;
  logic [15:0]        q0_held;
  logic [15:0]        f1_held;
  logic [15:0]        q1_held;
  logic signed [17:0] k;
  logic signed [17:0] phi;
  logic signed [17:0] ckk;
  logic signed [17:0] ckp;

  assign {f0_held, q0_held, f1_held, q1_held} = mix_context[0][0][135:72];
  assign k   = $signed(mix_context[0][0][71:54]);
  assign phi = $signed(mix_context[0][0][53:36]);
  assign ckk = $signed(mix_context[0][0][35:18]);
  assign ckp = $signed(mix_context[0][0][17:0]);

  // ==========================================================================
  // Held values, one slot per child
  // ==========================================================================
  // A value ready in cycle x for child 0 is loaded on age[x - 1] for child 0
  // and age[x] for child 1, and every further level six cycles later.
  logic signed [17:0] k1;
  logic signed [17:0] ckp1;
  logic signed [17:0] ckk1;
  logic signed [17:0] phi2;
  logic signed [18:0] r;
  logic signed [17:0] ckp2;
  logic signed [17:0] cpp2;
  logic [17:0]        s;
  logic [4:0]         e;
  logic [7:0]         index;
  logic [15:0]        recip;
  logic signed [35:0] ckp2_square;
  logic signed [36:0] x_difference;
  logic [17:0]        gain_b;
  logic [17:0]        gain_kp;
  logic signed [17:0] gain_g;
  logic [31:0]        wa;
  logic signed [17:0] k3;
  logic signed [17:0] phi3;
  logic signed [17:0] ckk3;
  logic signed [17:0] ckp3;
  logic signed [17:0] cpp3;
  logic [5:0]         n;

  logic [2:0][1:0][17:0] k1_held;
  logic [0:0][1:0][17:0] ckp1_held;
  logic [1:0][1:0][17:0] ckk1_held;
  logic [3:0][1:0][17:0] phi2_held;
  logic [2:0][1:0][18:0] r_held;
  logic [2:0][1:0][17:0] ckp2_held;
  logic [1:0][1:0][17:0] cpp2_held;
  logic [0:0][1:0][17:0] s_held;
  logic [1:0][1:0][12:0] scale_held;
  logic [0:0][1:0][15:0] recip_held;
  logic [0:0][1:0][35:0] ckp2_square_held;
  logic [0:0][1:0][36:0] x_difference_held;
  logic [0:0][1:0][53:0] gain_held;
  logic [0:0][1:0][31:0] wa_held;
  logic [0:0][1:0][17:0] k3_held;
  logic [0:0][1:0][17:0] phi3_held;
  logic [0:0][1:0][17:0] ckk3_held;
  logic [0:0][1:0][35:0] ckp3_cpp3_held;
  logic [0:0][1:0][5:0]  n_held;

  gsf_tile_hold #(.WIDTH(18), .LEVELS(3)) u_k1_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[15:14], age[9:8], age[3:2]}),
    .value_in (k1),
    .value    (k1_held)
  );

  gsf_tile_hold #(.WIDTH(18), .LEVELS(1)) u_ckp1_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[4:3]),
    .value_in (ckp1),
    .value    (ckp1_held)
  );

  gsf_tile_hold #(.WIDTH(18), .LEVELS(2)) u_ckk1_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[11:10], age[5:4]}),
    .value_in (ckk1),
    .value    (ckk1_held)
  );

  gsf_tile_hold #(.WIDTH(18), .LEVELS(4)) u_phi2_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[23:22], age[17:16], age[11:10], age[5:4]}),
    .value_in (phi2),
    .value    (phi2_held)
  );

  gsf_tile_hold #(.WIDTH(19), .LEVELS(3)) u_r_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[18:17], age[12:11], age[6:5]}),
    .value_in (r),
    .value    (r_held)
  );

  gsf_tile_hold #(.WIDTH(18), .LEVELS(3)) u_ckp2_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[19:18], age[13:12], age[7:6]}),
    .value_in (ckp2),
    .value    (ckp2_held)
  );

  gsf_tile_hold #(.WIDTH(18), .LEVELS(2)) u_cpp2_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[16:15], age[10:9]}),
    .value_in (cpp2),
    .value    (cpp2_held)
  );

  gsf_tile_hold #(.WIDTH(18), .LEVELS(1)) u_s_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[11:10]),
    .value_in (s),
    .value    (s_held)
  );

  gsf_tile_hold #(.WIDTH(13), .LEVELS(2)) u_scale_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     ({age[17:16], age[11:10]}),
    .value_in ({e, index}),
    .value    (scale_held)
  );

  gsf_tile_hold #(.WIDTH(16), .LEVELS(1)) u_recip_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[12:11]),
    .value_in (recip),
    .value    (recip_held)
  );

  gsf_tile_hold #(.WIDTH(36), .LEVELS(1)) u_ckp2_square_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[13:12]),
    .value_in (ckp2_square),
    .value    (ckp2_square_held)
  );

  gsf_tile_hold #(.WIDTH(37), .LEVELS(1)) u_x_difference_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[15:14]),
    .value_in (x_difference),
    .value    (x_difference_held)
  );

  gsf_tile_hold #(.WIDTH(54), .LEVELS(1)) u_gain_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[16:15]),
    .value_in ({gain_b, gain_kp, gain_g}),
    .value    (gain_held)
  );

  gsf_tile_hold #(.WIDTH(32), .LEVELS(1)) u_wa_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[18:17]),
    .value_in (wa),
    .value    (wa_held)
  );

  gsf_tile_hold #(.WIDTH(18), .LEVELS(1)) u_k3_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[20:19]),
    .value_in (k3),
    .value    (k3_held)
  );

  gsf_tile_hold #(.WIDTH(18), .LEVELS(1)) u_phi3_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[24:23]),
    .value_in (phi3),
    .value    (phi3_held)
  );

  gsf_tile_hold #(.WIDTH(18), .LEVELS(1)) u_ckk3_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[21:20]),
    .value_in (ckk3),
    .value    (ckk3_held)
  );

  gsf_tile_hold #(.WIDTH(36), .LEVELS(1)) u_ckp3_cpp3_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[23:22]),
    .value_in ({ckp3, cpp3}),
    .value    (ckp3_cpp3_held)
  );

  gsf_tile_hold #(.WIDTH(6), .LEVELS(1)) u_n_hold (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (age[19:18]),
    .value_in (n),
    .value    (n_held)
  );

  // ==========================================================================
  // Child selection
  // ==========================================================================
  // second_at[x] marks child 1 in a step whose child 0 runs in cycle x.
  logic [24:0] second_at;

  assign second_at = age[25:1];

  logic [15:0] f_child;
  logic [15:0] q_child;
  logic [15:0] a_child;

  // Step results that also feed the multipliers
  logic signed [19:0] t;
  logic signed [18:0] ckp_sum;
  logic [15:0]        variance_at_recip;
  logic signed [23:0] z;

  assign f_child = (age[1] || age[3]) ? f1_held : f0_held;
  assign q_child = age[5] ? q1_held : q0_held;
  assign a_child = age[16] ? update_context[2][0][15:0] : update_context[2][0][31:16];

  // ==========================================================================
  // Multipliers
  // ==========================================================================
  // Each of the seven shared multipliers takes up to three steps whose
  // cycles differ by two or four modulo six, so that frames six cycles apart
  // never meet on one of them. O units multiply in odd cycles and E units in
  // even ones.
  logic               o1_load;
  logic               o1_multiply;
  logic signed [19:0] o1_x;
  logic signed [18:0] o1_y;
  logic signed [38:0] o1_product;
  logic [4:0][38:0]  o1_rows;
  logic               o2_load;
  logic               o2_multiply;
  logic signed [19:0] o2_x;
  logic signed [18:0] o2_y;
  logic signed [38:0] o2_product;
  logic [4:0][38:0]  o2_rows;
  logic               o3_load;
  logic               o3_multiply;
  logic signed [19:0] o3_x;
  logic signed [18:0] o3_y;
  logic signed [38:0] o3_product;
  logic [4:0][38:0]  o3_rows;
  logic               o4_load;
  logic               o4_multiply;
  logic signed [23:0] o4_x;
  logic signed [18:0] o4_y;
  logic signed [42:0] o4_product;
  logic [4:0][42:0]  o4_rows;
  logic               e1_load;
  logic               e1_multiply;
  logic signed [19:0] e1_x;
  logic signed [18:0] e1_y;
  logic signed [38:0] e1_product;
  logic [4:0][38:0]  e1_rows;
  logic               e2_load;
  logic               e2_multiply;
  logic signed [19:0] e2_x;
  logic signed [18:0] e2_y;
  logic signed [38:0] e2_product;
  logic [4:0][38:0]  e2_rows;
  logic               e3_load;
  logic               e3_multiply;
  logic signed [19:0] e3_x;
  logic signed [18:0] e3_y;
  logic signed [38:0] e3_product;
  logic [4:0][38:0]  e3_rows;

  // O1: f*ckk at 1, f*t at 3, D*ckk1 at 5
  assign o1_load     = |age[5:0];
  assign o1_multiply = |age[6:1];

  always_comb begin
    if (age[0] || age[1]) begin
      o1_x = 20'(ckk);
      o1_y = 19'($signed({1'b0, f_child}));
    end else if (age[2] || age[3]) begin
      o1_x = t;
      o1_y = 19'($signed({1'b0, f_child}));
    end else begin
      o1_x = 20'(ckk1);
      o1_y = 19'($signed({1'b0, propagation_context[0][0][51:36]}));
    end
  end

  // O2: f*k at 1, D*k1 at 3, ckp2*(-ckp2) at 11
  assign o2_load     = |age[3:0] || age[10] || age[11];
  assign o2_multiply = |age[4:1] || age[11] || age[12];

  always_comb begin
    if (age[0] || age[1]) begin
      o2_x = 20'(k);
      o2_y = 19'($signed({1'b0, f_child}));
    end else if (age[2] || age[3]) begin
      o2_x = 20'(k1);
      o2_y = 19'($signed({1'b0, propagation_context[0][0][51:36]}));
    end else begin
      o2_x = 20'($signed(ckp2_held[0][second_at[10]]));
      o2_y = -19'($signed(ckp2_held[0][second_at[10]]));
    end
  end

  // O3: f*ckp at 1, G*r at 17, Kp*r at 21
  assign o3_load     = age[0] || age[1] || age[16] || age[17] || age[20] || age[21];
  assign o3_multiply = age[1] || age[2] || age[17] || age[18] || age[21] || age[22];

  always_comb begin
    if (age[0] || age[1]) begin
      o3_x = 20'(ckp);
      o3_y = 19'($signed({1'b0, f_child}));
    end else if (age[16] || age[17]) begin
      o3_x = 20'($signed(gain_held[0][second_at[16]][17:0]));
      o3_y = $signed(r_held[1][second_at[16]]);
    end else begin
      o3_x = 20'($signed({1'b0, gain_held[0][second_at[20]][35:18]}));
      o3_y = $signed(r_held[2][second_at[20]]);
    end
  end

  // O4: ckk1*S at 13, r*z at 15
  logic signed [42:0] o4_addend;

  assign o4_load     = |age[15:12];
  assign o4_multiply = |age[16:13];
  assign o4_addend   = (age[14] || age[15]) ? 43'($signed(ckp2_square_held[0][second_at[14]])) : 43'sd0;

  always_comb begin
    if (age[12] || age[13]) begin
      o4_x = 24'($signed(ckk1_held[1][second_at[12]]));
      o4_y = 19'($signed({1'b0, s_held[0][second_at[12]]}));
    end else begin
      o4_x = z;
      o4_y = $signed(r_held[1][second_at[14]]);
    end
  end

  // E1: D*(ckp1 + ckp2) at 8, r*R at 12, w*a at 16
  assign e1_load     = age[7] || age[8] || age[11] || age[12] || age[15] || age[16];
  assign e1_multiply = age[8] || age[9] || age[12] || age[13] || age[16] || age[17];

  always_comb begin
    if (age[7] || age[8]) begin
      e1_x = 20'(ckp_sum);
      e1_y = 19'($signed({1'b0, propagation_context[1][0][51:36]}));
    end else if (age[11] || age[12]) begin
      e1_x = 20'($signed(r_held[0][second_at[11]]));
      e1_y = 19'($signed({1'b0, recip}));
    end else begin
      e1_x = 20'($signed({1'b0, update_context[2][0][47:32]}));
      e1_y = 19'($signed({1'b0, a_child}));
    end
  end

  // E2: V*R at 12, X_low*R at 16, cpp2*B at 20
  assign e2_load     = age[11] || age[12] || age[15] || age[16] || age[19] || age[20];
  assign e2_multiply = age[12] || age[13] || age[16] || age[17] || age[20] || age[21];

  always_comb begin
    if (age[11] || age[12]) begin
      e2_x = 20'($signed({1'b0, variance_at_recip}));
      e2_y = 19'($signed({1'b0, recip}));
    end else if (age[15] || age[16]) begin
      e2_x = 20'($signed({1'b0, x_difference_held[0][second_at[15]][18:0]}));
      e2_y = 19'($signed({1'b0, recip_held[0][second_at[15]]}));
    end else begin
      e2_x = 20'($signed(cpp2_held[1][second_at[19]]));
      e2_y = 19'($signed({1'b0, gain_held[0][second_at[19]][53:36]}));
    end
  end

  // E3: ckp2*R at 12, X_high*R at 16, ckp2*B at 20
  assign e3_load     = e2_load;
  assign e3_multiply = e2_multiply;

  always_comb begin
    if (age[11] || age[12]) begin
      e3_x = 20'($signed(ckp2_held[0][second_at[11]]));
      e3_y = 19'($signed({1'b0, recip}));
    end else if (age[15] || age[16]) begin
      e3_x = 20'($signed(x_difference_held[0][second_at[15]][36:19]));
      e3_y = 19'($signed({1'b0, recip_held[0][second_at[15]]}));
    end else begin
      e3_x = 20'($signed(ckp2_held[2][second_at[19]]));
      e3_y = 19'($signed({1'b0, gain_held[0][second_at[19]][53:36]}));
    end
  end

  gsf_tile_multiply #(.X_WIDTH(20), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_o1 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (o1_load),
    .x_next   (o1_x),
    .y_next   (o1_y),
    .multiply (o1_multiply),
    .addend   ('0),
    .rows     (o1_rows),
    .product  (o1_product)
  );

  gsf_tile_multiply #(.X_WIDTH(20), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_o2 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (o2_load),
    .x_next   (o2_x),
    .y_next   (o2_y),
    .multiply (o2_multiply),
    .addend   ('0),
    .rows     (o2_rows),
    .product  (o2_product)
  );

  gsf_tile_multiply #(.X_WIDTH(20), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_o3 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (o3_load),
    .x_next   (o3_x),
    .y_next   (o3_y),
    .multiply (o3_multiply),
    .addend   ('0),
    .rows     (o3_rows),
    .product  (o3_product)
  );

  gsf_tile_multiply #(.X_WIDTH(24), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_o4 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (o4_load),
    .x_next   (o4_x),
    .y_next   (o4_y),
    .multiply (o4_multiply),
    .addend   (o4_addend),
    .rows     (o4_rows),
    .product  (o4_product)
  );

  gsf_tile_multiply #(.X_WIDTH(20), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_e1 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (e1_load),
    .x_next   (e1_x),
    .y_next   (e1_y),
    .multiply (e1_multiply),
    .addend   ('0),
    .rows     (e1_rows),
    .product  (e1_product)
  );

  gsf_tile_multiply #(.X_WIDTH(20), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_e2 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (e2_load),
    .x_next   (e2_x),
    .y_next   (e2_y),
    .multiply (e2_multiply),
    .addend   ('0),
    .rows     (e2_rows),
    .product  (e2_product)
  );

  gsf_tile_multiply #(.X_WIDTH(20), .Y_WIDTH(19), .PIECE_WIDTH(7)) u_e3 (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (e3_load),
    .x_next   (e3_x),
    .y_next   (e3_y),
    .multiply (e3_multiply),
    .addend   ('0),
    .rows     (e3_rows),
    .product  (e3_product)
  );

  // O3, E2 and E3 feed steps with room in the schedule, so their products
  // take a register of their own and the rounding behind them has a cycle.
  logic signed [38:0] o3_product_q;
  logic signed [38:0] e2_product_q;
  logic signed [38:0] e3_product_q;

  always_ff @(posedge core_clk) begin
    if (advance && (age[2] || age[3] || age[18] || age[19] || age[22] || age[23])) begin
      o3_product_q <= o3_product;
    end
    if (advance && (age[13] || age[14] || age[17] || age[18] || age[21] || age[22])) begin
      e2_product_q <= e2_product;
      e3_product_q <= e3_product;
    end
  end

  // ==========================================================================
  // Mixture, cycles 2 to 4
  // ==========================================================================
  logic signed [0:0] no_addend;

  assign no_addend = 1'b0;

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(14), .ADD_WIDTH(1), .OUT_WIDTH(20)) u_t (
    .rows   (o1_rows),
    .addend (no_addend),
    .result (t)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(14), .ADD_WIDTH(1), .OUT_WIDTH(18)) u_k1 (
    .rows   (o2_rows),
    .addend (no_addend),
    .result (k1)
  );

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(39), .SHIFT(14), .ADD_WIDTH(1), .OUT_WIDTH(18)) u_ckp1 (
    .rows   (o3_product_q),
    .addend (no_addend),
    .result (ckp1)
  );

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(14), .ADD_WIDTH(17), .OUT_WIDTH(18)) u_ckk1 (
    .rows   (o1_rows),
    .addend ($signed({1'b0, q_child})),
    .result (ckk1)
  );

  // ==========================================================================
  // Propagation, cycles 4 to 10
  // ==========================================================================
  logic signed [17:0] hit_at_residual;
  logic signed [18:0] s_sum;
  logic [15:0]        variance_at_s;

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(11), .ADD_WIDTH(18), .OUT_WIDTH(18)) u_phi2 (
    .rows   (o2_rows),
    .addend (phi),
    .result (phi2)
  );

  // Residual in cycle 5, from phi2 held in cycle 4
  assign hit_at_residual = age[6] ? $signed(propagation_context[1][0][35:18]) : $signed(propagation_context[0][0][35:18]);
  assign r = 19'(hit_at_residual) - 19'($signed(phi2_held[0][second_at[5]]));

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(9), .ADD_WIDTH(18), .OUT_WIDTH(18)) u_ckp2 (
    .rows   (o1_rows),
    .addend ($signed(ckp1_held[0][second_at[6]])),
    .result (ckp2)
  );

  assign ckp_sum = 19'($signed(ckp1_held[0][second_at[7]])) + 19'($signed(ckp2_held[0][second_at[7]]));

  gsf_tile_round #(.ROWS(5), .IN_WIDTH(39), .SHIFT(9), .ADD_WIDTH(18), .OUT_WIDTH(18)) u_cpp2 (
    .rows   (e1_rows),
    .addend ($signed(propagation_context[1][0][17:0])),
    .result (cpp2)
  );

  // S = max(cpp2 + V, 1), its leading one and table index in cycle 10
  assign variance_at_s = update_context[1][0][63:48];
  assign s_sum = 19'($signed(cpp2_held[0][second_at[10]])) + 19'($signed({1'b0, variance_at_s}));
  assign s     = (s_sum > 19'sd0) ? s_sum[17:0] : 18'd1;

  gsf_tile_recip_index #(.WIDTH(18)) u_s_index (
    .value   (s),
    .leading (e),
    .index   (index)
  );

  // ==========================================================================
  // Gains, cycles 11 to 15
  // ==========================================================================
  logic signed [18:0] b_quotient;
  logic               b_round;
  logic signed [18:0] g_quotient;
  logic               g_round;
  logic signed [24:0] z_quotient;
  logic               z_round;
  logic signed [18:0] b_quotient_q;
  logic               b_round_q;
  logic signed [18:0] g_quotient_q;
  logic               g_round_q;
  logic signed [24:0] z_quotient_q;
  logic               z_round_q;
  logic [18:0]        b_rounded;
  logic [4:0]         e_at_z;
  logic [4:0]         e_at_gain;

  gsf_recip_table u_recip (
    .index (scale_held[0][second_at[11]][7:0]),
    .value (recip)
  );

  assign variance_at_recip = age[12] ? update_context[2][0][63:48] : update_context[1][0][63:48];
  assign e_at_z            = scale_held[0][second_at[13]][12:8];
  assign e_at_gain         = scale_held[0][second_at[14]][12:8];

  // B = min(rne(V*R, e - 1), 2^17), taken as rne(2 V R, e)
  gsf_tile_shift_round #(.IN_WIDTH(34), .SHIFT_WIDTH(5), .KEEP_WIDTH(19)) u_b_shift (
    .value    ({e2_product_q[32:0], 1'b0}),
    .shift    (e_at_gain),
    .quotient (b_quotient),
    .round_up (b_round)
  );

  // G = sat18(rne(ckp2*R, e + 2))
  gsf_tile_shift_round #(.IN_WIDTH(34), .SHIFT_WIDTH(5), .KEEP_WIDTH(19)) u_g_shift (
    .value    ($signed(e3_product_q[33:0])),
    .shift    (e_at_gain + 5'd2),
    .quotient (g_quotient),
    .round_up (g_round)
  );

  // z = sat24(rne(r*R, e - 2)), taken as rne(4 r R, e)
  gsf_tile_shift_round #(.IN_WIDTH(37), .SHIFT_WIDTH(5), .KEEP_WIDTH(25)) u_z_shift (
    .value    ({e1_product[34:0], 2'b00}),
    .shift    (e_at_z),
    .quotient (z_quotient),
    .round_up (z_round)
  );

  always_ff @(posedge core_clk) begin
    if (advance && (age[13] || age[14])) begin
      z_quotient_q <= z_quotient;
      z_round_q    <= z_round;
    end
    if (advance && (age[14] || age[15])) begin
      b_quotient_q <= b_quotient;
      b_round_q    <= b_round;
      g_quotient_q <= g_quotient;
      g_round_q    <= g_round;
    end
  end

  assign b_rounded = b_quotient_q[18:0] + 19'(b_round_q);
  assign gain_b    = (b_rounded >= 19'h20000) ? 18'h20000 : b_rounded[17:0];
  assign gain_kp   = 18'h20000 - gain_b;

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(19), .SHIFT(0), .ADD_WIDTH(2), .OUT_WIDTH(18)) u_g (
    .rows   (g_quotient_q),
    .addend ($signed({1'b0, g_round_q})),
    .result (gain_g)
  );

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(25), .SHIFT(0), .ADD_WIDTH(2), .OUT_WIDTH(24)) u_z (
    .rows   (z_quotient_q),
    .addend ($signed({1'b0, z_round_q})),
    .result (z)
  );

  // ==========================================================================
  // Update, cycles 12 to 23
  // ==========================================================================
  logic signed [52:0] xr;
  logic signed [52:0] xr_q;
  logic signed [18:0] ckk3_quotient;
  logic               ckk3_round;
  logic signed [18:0] ckk3_quotient_q;
  logic               ckk3_round_q;
  logic [5:0]         ckk3_shift;

  assign ckp2_square = $signed(o2_product[35:0]);

  // ckk3 = sat18(rne((ckk1 S - ckp2^2) R, 16 + e)), with X = ckk1 S - ckp2^2
  // taken from O4 with -ckp2^2 as its addend. O2 forms -ckp2^2 from a
  // negated operand, so that no carry chain stands before the addend.
  assign x_difference = o4_product[36:0];

  // X R from the low and high parts of X, cycle 18
  assign xr = (53'($signed(e3_product_q[33:0])) <<< 19) + 53'($signed(e2_product_q[35:0]));

  always_ff @(posedge core_clk) begin
    if (advance && (age[18] || age[19])) begin
      xr_q <= xr;
    end
  end

  assign ckk3_shift = 6'd16 + 6'(scale_held[1][second_at[19]][12:8]);

  gsf_tile_shift_round #(.IN_WIDTH(53), .SHIFT_WIDTH(6), .KEEP_WIDTH(19)) u_ckk3_shift (
    .value    (xr_q),
    .shift    (ckk3_shift),
    .quotient (ckk3_quotient),
    .round_up (ckk3_round)
  );

  always_ff @(posedge core_clk) begin
    if (advance && (age[19] || age[20])) begin
      ckk3_quotient_q <= ckk3_quotient;
      ckk3_round_q    <= ckk3_round;
    end
  end

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(19), .SHIFT(0), .ADD_WIDTH(2), .OUT_WIDTH(18)) u_ckk3 (
    .rows   (ckk3_quotient_q),
    .addend ($signed({1'b0, ckk3_round_q})),
    .result (ckk3)
  );

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(39), .SHIFT(12), .ADD_WIDTH(18), .OUT_WIDTH(18)) u_k3 (
    .rows   (o3_product_q),
    .addend ($signed(k1_held[2][second_at[19]])),
    .result (k3)
  );

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(39), .SHIFT(17), .ADD_WIDTH(18), .OUT_WIDTH(18)) u_phi3 (
    .rows   (o3_product_q),
    .addend ($signed(phi2_held[3][second_at[23]])),
    .result (phi3)
  );

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(39), .SHIFT(17), .ADD_WIDTH(1), .OUT_WIDTH(18)) u_cpp3 (
    .rows   (e2_product_q),
    .addend (no_addend),
    .result (cpp3)
  );

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(39), .SHIFT(17), .ADD_WIDTH(1), .OUT_WIDTH(18)) u_ckp3 (
    .rows   (e3_product_q),
    .addend (no_addend),
    .result (ckp3)
  );

  // ==========================================================================
  // Likelihood, cycles 16 to 20
  // ==========================================================================
  logic signed [33:0] chi_rounded;
  logic [15:0]        chi;
  logic [15:0]        chi_q;
  logic [31:0]        chi_scaled_q;
  logic signed [16:0] y;
  logic [7:0]         j;
  logic [12:0]        exp_value;
  logic [12:0]        rsqrt_value;
  logic [8:0]         rsqrt_index;
  logic               exp_rsqrt_load;
  logic               exp_rsqrt_multiply;
  logic signed [27:0] exp_rsqrt_product;
  logic [4:0][27:0]  exp_rsqrt_rows;
  logic [25:0]        likelihood;
  logic signed [14:0] l13_high;
  logic signed [14:0] l13_low;
  logic [12:0]        l13;
  logic [1:0]         l_exponent;
  logic [1:0]         l_exponent_q;
  logic [1:0]         l_exponent_qq;

  // chi = min(rne(r z, 10), 65535); r z is never negative.
  gsf_tile_round #(.ROWS(5), .IN_WIDTH(43), .SHIFT(10), .ADD_WIDTH(1), .OUT_WIDTH(34)) u_chi (
    .rows   (o4_rows),
    .addend (no_addend),
    .result (chi_rounded)
  );

  assign chi = (|chi_rounded[33:16]) ? 16'hFFFF : chi_rounded[15:0];

  always_ff @(posedge core_clk) begin
    if (advance && (age[16] || age[17])) begin
      chi_q <= chi;
    end
  end

  // 47274 is 2^16 / (2 ln 2), which turns the exponent to base 2.
  always_ff @(posedge core_clk) begin
    if (advance && (age[17] || age[18])) begin
      chi_scaled_q <= 32'(chi_q) * 32'd47274;
    end
  end

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(33), .SHIFT(16), .ADD_WIDTH(1), .OUT_WIDTH(17)) u_y (
    .rows   ($signed({1'b0, chi_scaled_q})),
    .addend (no_addend),
    .result (y)
  );

  assign n = y[15:10];
  assign j = y[9:2];

  gsf_exp_table u_exp (
    .index (j),
    .value (exp_value)
  );

  assign rsqrt_index = {scale_held[1][second_at[18]][8], scale_held[1][second_at[18]][7:0]};

  gsf_rsqrt_table u_rsqrt (
    .index (rsqrt_index),
    .value (rsqrt_value)
  );

  // EXPT * RSQRT at 19
  assign exp_rsqrt_load     = age[18] || age[19];
  assign exp_rsqrt_multiply = age[19] || age[20];

  gsf_tile_multiply #(.X_WIDTH(14), .Y_WIDTH(14), .PIECE_WIDTH(7)) u_exp_rsqrt (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (exp_rsqrt_load),
    .x_next   ($signed({1'b0, exp_value})),
    .y_next   ($signed({1'b0, rsqrt_value})),
    .multiply (exp_rsqrt_multiply),
    .addend   ('0),
    .rows     (exp_rsqrt_rows),
    .product  (exp_rsqrt_product)
  );

  // L13 with eL in cycle 20; a mantissa of 8192 becomes 4096 and eL + 1.
  assign likelihood = exp_rsqrt_product[25:0];

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(27), .SHIFT(13), .ADD_WIDTH(1), .OUT_WIDTH(15)) u_l13_high (
    .rows   ($signed({1'b0, likelihood})),
    .addend (no_addend),
    .result (l13_high)
  );

  gsf_tile_round #(.ROWS(1), .IN_WIDTH(27), .SHIFT(12), .ADD_WIDTH(1), .OUT_WIDTH(15)) u_l13_low (
    .rows   ($signed({1'b0, likelihood})),
    .addend (no_addend),
    .result (l13_low)
  );

  always_comb begin
    if (likelihood[25]) begin
      l13        = l13_high[13] ? 13'd4096 : l13_high[12:0];
      l_exponent = l13_high[13] ? 2'd2 : 2'd1;
    end else begin
      l13        = l13_low[13] ? 13'd4096 : l13_low[12:0];
      l_exponent = l13_low[13] ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && (age[20] || age[21])) begin
      l_exponent_q <= l_exponent;
    end
    if (advance && (age[21] || age[22])) begin
      l_exponent_qq <= l_exponent_q;
    end
  end

  // ==========================================================================
  // Child weight, cycles 17 to 24
  // ==========================================================================
  logic               weight_load;
  logic               weight_multiply;
  logic signed [46:0] weight_product;
  logic [4:0][46:0]  weight_rows;
  logic [44:0]        p;
  logic [5:0]         p_leading;
  logic [6:0]         weight_shift;
  logic [44:0]        p_q;
  logic [5:0]         p_leading_q;
  logic [6:0]         weight_shift_q;
  logic signed [7:0]  exponent_margin;
  logic               normalized;
  logic [5:0]         mantissa_shift;
  logic signed [13:0] mantissa_quotient;
  logic               mantissa_round;
  logic [4:0]         exponent_start;
  logic signed [13:0] mantissa_quotient_q;
  logic               mantissa_round_q;
  logic               normalized_q;
  logic [4:0]         exponent_start_q;
  logic [13:0]        mantissa;
  logic [4:0]         exponent;
  logic [15:0]        g16;

  assign wa = e1_product[31:0];

  // wa * L13 at 21
  assign weight_load     = age[20] || age[21];
  assign weight_multiply = age[21] || age[22];

  gsf_tile_multiply #(.X_WIDTH(33), .Y_WIDTH(14), .PIECE_WIDTH(7)) u_weight (
    .core_clk (core_clk),
    .advance  (advance),
    .load     (weight_load),
    .x_next   ($signed({1'b0, wa_held[0][second_at[20]]})),
    .y_next   ($signed({1'b0, l13})),
    .multiply (weight_multiply),
    .addend   ('0),
    .rows     (weight_rows),
    .product  (weight_product)
  );

  // P, its leading one b and sh = 17 + n + (e >> 1) - eL in cycle 22
  assign p = weight_product[44:0];

  // L13 lies in [4096, 8191], so the leading one of P stands 12 or 13 places
  // above that of wa, which is found two cycles earlier.
  logic [4:0] wa_leading;
  logic [4:0] wa_leading_q;
  logic [4:0] wa_leading_qq;

  gsf_tile_leading_one #(.WIDTH(32), .POSITION_WIDTH(5)) u_wa_leading (
    .value    (wa_held[0][second_at[20]]),
    .position (wa_leading)
  );

  always_ff @(posedge core_clk) begin
    if (advance && (age[20] || age[21])) begin
      wa_leading_q <= wa_leading;
    end
    if (advance && (age[21] || age[22])) begin
      wa_leading_qq <= wa_leading_q;
    end
  end

  assign p_leading = 6'(wa_leading_qq) + 6'd12 + 6'(p[6'(wa_leading_qq) + 6'd13]);

  assign weight_shift = 7'd17 + 7'(n_held[0][second_at[22]]) + 7'(scale_held[1][second_at[22]][12:9]) - 7'(l_exponent_qq);

  always_ff @(posedge core_clk) begin
    if (advance && (age[22] || age[23])) begin
      p_q            <= p;
      p_leading_q    <= p_leading;
      weight_shift_q <= weight_shift;
    end
  end

  // Mantissa shift and round bit in cycle 23. A shift past bit 45 leaves
  // zero, so it stops at 46.
  assign exponent_margin = 8'(p_leading_q) - 8'(weight_shift_q);
  assign normalized           = exponent_margin >= 8'sd12;

  always_comb begin
    if (normalized) begin
      mantissa_shift = p_leading_q - 6'd12;
      exponent_start = 5'(exponent_margin - 8'sd11);
    end else begin
      mantissa_shift = (weight_shift_q > 7'd46) ? 6'd46 : weight_shift_q[5:0];
      exponent_start = 5'd0;
    end
  end

  gsf_tile_shift_round #(.IN_WIDTH(46), .SHIFT_WIDTH(6), .KEEP_WIDTH(14)) u_mantissa_shift (
    .value    ({1'b0, p_q}),
    .shift    (mantissa_shift),
    .quotient (mantissa_quotient),
    .round_up (mantissa_round)
  );

  always_ff @(posedge core_clk) begin
    if (advance && (age[23] || age[24])) begin
      mantissa_quotient_q <= mantissa_quotient;
      mantissa_round_q    <= mantissa_round;
      normalized_q             <= normalized;
      exponent_start_q    <= exponent_start;
    end
  end

  // Gather weight in cycle 24
  assign mantissa = mantissa_quotient_q + 14'(mantissa_round_q);

  always_comb begin
    if (normalized_q) begin
      exponent = mantissa[13] ? exponent_start_q + 5'd1 : exponent_start_q;
      if (exponent > 5'd15) begin
        g16 = 16'hFFFF;
      end else if (mantissa[13]) begin
        g16 = {exponent[3:0], 12'd0};
      end else begin
        g16 = {exponent[3:0], mantissa[11:0]};
      end
    end else begin
      exponent = 5'd0;
      g16      = mantissa[12] ? 16'h1000 : {4'd0, mantissa[11:0]};
    end
  end

  // ==========================================================================
  // Child word
  // ==========================================================================
  assign child_load = age[24] || age[25];

  assign child_word = {k3_held[0][second_at[24]],
                       phi3_held[0][second_at[24]],
                       ckk3_held[0][second_at[24]],
                       ckp3_cpp3_held[0][second_at[24]],
                       g16};

  assign {child_position, child_last} = tag_context[4][0];

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
