// ============================================================================
// gsf_scheduler.sv : frame count, track starts and frame broadcast
// ============================================================================

module gsf_scheduler (
  input  logic          core_clk,
  input  logic          reset,
  input  logic          hold,
  input  logic          run,
  input  logic [1279:0] layer_table,
  input  logic [17:0]   init_cpp,

  input  logic [8:0]    seed_write_pointer,
  output logic [8:0]    seed_head_pointer,
  output logic          seed_read_soon,
  output logic          seed_read_enable,
  output logic [7:0]    seed_read_address,
  input  logic [63:0]   seed_read_data,

  input  logic [8:0]    hit_write_pointer,
  output logic [8:0]    hit_tail_pointer,
  output logic          hit_read_soon,
  output logic [9:0]    hit_read_enable,
  output logic [7:0]    hit_head_read_address,
  output logic [7:0]    hit_layer_read_address,
  // only the azimuth of layers 1 to 9 is read back here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [319:0]  hit_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          frame_start,
  output logic [63:0]   frame_data,

  input  logic          underflow_event,
  input  logic [3:0]    underflow_position,

  input  logic          result_valid,
  input  logic [3:0]    result_position,
  output logic [7:0]    result_tag,
  output logic          result_underflow,

  output logic          positions_busy,
  output logic [1:0]    ev_unpaired
);

  localparam int POSITIONS = 12;
  localparam int LAYERS    = 10;
  localparam int FRAMES    = 120;

  // frame engine
  logic [2:0]  phase_q;
  logic [6:0]  frame_q;
  logic [3:0]  position_q;
  logic        slot_q;
  logic        current_busy_q;
  logic [3:0]  current_layer_q;
  logic [7:0]  current_slot_q;
  logic        frame_active_q;
  logic        frame_first_q;
  logic [3:0]  frame_layer_q;
  logic        frame_start_q;
  logic [63:0] frame_data_q;

  // positions
  logic [11:0] busy_q;
  logic [3:0]  layer_q [POSITIONS];
  logic [7:0]  hit_slot_q [POSITIONS];
  logic [7:0]  tag_q [POSITIONS];
  logic [11:0] underflow_q;
  logic [11:0] pending_q;
  logic [11:0] retired_q;
  logic [7:0]  retired_tag_q [POSITIONS];
  logic [11:0] retired_underflow_q;

  // layer hit reads
  logic [9:1]  layer_read_q [4];
  logic [7:0]  layer_address_q [3];
  logic [17:0] layer_hit_q [1:9];

  logic        advance;
  logic        frame_edge;
  logic        decide;
  logic [3:0]  next_position;
  logic [6:0]  next_frame;
  logic        next_slot;
  logic        start_now;
  logic        active_now;
  logic [3:0]  layer_now;
  logic [17:0] hit_now;
  logic [63:0] beat;
  logic        consume;
  logic        free_event;
  logic        layer_plan;
  logic [9:1]  layer_plan_select;

  logic        paired;
  logic [53:0] seed_state;
  logic [7:0]  seed_tag;
  logic [17:0] head_phi;
  logic [7:0]  head_slot;
  logic        head_read_soon;
  logic        head_read_enable;

  // layer registers DR, HITVAR and then A0, F0, Q0, A1, F1, Q1, from bit 0 up
  logic [31:0]  hit_constants;
  logic [95:0]  mixture_constants;
  logic         next_busy;
  logic [3:0]   next_layer;
  logic [7:0]   next_hit_slot;

  // --------------------------------------------------------------------------
  // Selections
  // --------------------------------------------------------------------------

  // Written as explicit selects so that indexes past the last layer or
  // position give zero in simulation and netlist alike.
  always_comb begin
    hit_constants     = '0;
    mixture_constants = '0;
    hit_now           = head_phi;
    for (int l = 0; l < LAYERS; l++) begin
      if (layer_now == 4'(l)) begin
        hit_constants = layer_table[128 * l +: 32];
      end
      if (frame_layer_q == 4'(l)) begin
        mixture_constants = layer_table[128 * l + 32 +: 96];
      end
    end
    for (int l = 1; l < LAYERS; l++) begin
      if (layer_now == 4'(l)) begin
        hit_now = layer_hit_q[l];
      end
    end
  end

  always_comb begin
    next_busy        = 1'b0;
    next_layer       = 4'd0;
    next_hit_slot    = 8'd0;
    result_tag       = 8'd0;
    result_underflow = 1'b0;
    for (int p = 0; p < POSITIONS; p++) begin
      if (next_position == 4'(p)) begin
        next_busy     = busy_q[p];
        next_layer    = layer_q[p];
        next_hit_slot = hit_slot_q[p];
      end
      if (result_position == 4'(p)) begin
        result_tag       = retired_q[p] ? retired_tag_q[p] : tag_q[p];
        result_underflow = retired_q[p] ? retired_underflow_q[p] : underflow_q[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame count
  // --------------------------------------------------------------------------

  // Every frame engine register is a loop register and moves only in cycles
  // that the stall does not hold.
  assign advance    = ~hold;
  assign frame_edge = advance & (phase_q == 3'd5);
  assign decide     = advance & (phase_q == 3'd0);

  assign next_position = (position_q == 4'(POSITIONS - 1)) ? 4'd0 : position_q + 4'd1;
  assign next_frame    = (frame_q == 7'(FRAMES - 1)) ? 7'd0 : frame_q + 7'd1;

  // start slots of positions 0, 8, 4, 1, 9, 5, 2, 10, 6, 3, 11 and 7
  always_comb begin
    case (next_frame)
      7'd0, 7'd8, 7'd16, 7'd25, 7'd33, 7'd41,
      7'd50, 7'd58, 7'd66, 7'd75, 7'd83, 7'd91: next_slot = 1'b1;
      default:                                   next_slot = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      phase_q         <= 3'd0;
      frame_q         <= 7'd0;
      position_q      <= 4'd0;
      slot_q          <= 1'b1;
      current_busy_q  <= 1'b0;
      current_layer_q <= 4'd0;
    end
    else if (advance) begin
      phase_q <= (phase_q == 3'd5) ? 3'd0 : phase_q + 3'd1;
      if (frame_edge) begin
        frame_q         <= next_frame;
        position_q      <= next_position;
        slot_q          <= next_slot;
        current_busy_q  <= next_busy;
        current_layer_q <= next_layer;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_edge) begin
      current_slot_q <= next_hit_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Frame decision
  // --------------------------------------------------------------------------

  assign start_now  = slot_q & run & paired;
  assign active_now = current_busy_q | start_now;
  assign layer_now  = start_now ? 4'd0 : current_layer_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      frame_active_q <= 1'b0;
      frame_first_q  <= 1'b0;
      frame_layer_q  <= 4'd0;
    end
    else if (decide) begin
      frame_active_q <= active_now;
      frame_first_q  <= start_now;
      frame_layer_q  <= layer_now;
    end
  end

  // The seed stays in the head register until its last field has been sent.
  assign consume = advance & (phase_q == 3'd3) & frame_first_q;

  // --------------------------------------------------------------------------
  // Frame beats
  // --------------------------------------------------------------------------

  always_comb begin
    beat = 64'd0;
    case (phase_q)
      3'd0: begin
        beat[61:58] = position_q;
        if (active_now) begin
          beat[63]    = 1'b1;
          beat[62]    = start_now;
          beat[57:54] = layer_now;
          beat[53:36] = hit_now;
          beat[35:20] = hit_constants[31:16];
          beat[19:4]  = hit_constants[15:0];
        end
      end
      3'd1: begin
        if (frame_active_q) begin
          beat = {mixture_constants[15:0], mixture_constants[31:16], mixture_constants[47:32], mixture_constants[63:48]};
        end
      end
      3'd2: begin
        if (frame_active_q) begin
          beat[63:32] = {mixture_constants[79:64], mixture_constants[95:80]};
        end
      end
      3'd3: begin
        if (frame_first_q) begin
          beat[63:10] = seed_state;
        end
      end
      3'd4: begin
        if (frame_first_q) begin
          beat[45:28] = init_cpp;
        end
      end
      default: begin
        beat = 64'd0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      frame_start_q <= 1'b0;
    end
    else if (advance) begin
      frame_start_q <= (phase_q == 3'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      frame_data_q <= beat;
    end
  end

  assign frame_start = frame_start_q;
  assign frame_data  = frame_data_q;

  // --------------------------------------------------------------------------
  // Positions
  // --------------------------------------------------------------------------

  assign free_event = decide & current_busy_q & (current_layer_q == 4'(LAYERS - 1));

  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    logic here;
    logic start_here;
    logic step_here;
    logic last_here;
    logic underflow_here;
    logic result_here;
    logic retire_here;

    assign here           = (position_q == 4'(p));
    assign start_here     = decide & start_now & here;
    assign step_here      = decide & current_busy_q & here;
    assign last_here      = step_here & (current_layer_q == 4'(LAYERS - 1));
    assign underflow_here = underflow_event & advance & (underflow_position == 4'(p));
    assign result_here    = result_valid & (result_position == 4'(p));

    // A track can start before the result of the previous track in its
    // position has left the loop. Its tag and flag then move aside until
    // that result comes.
    assign retire_here = start_here & pending_q[p] & ~(result_here & ~retired_q[p]);

    always_ff @(posedge core_clk) begin
      if (reset) begin
        busy_q[p]      <= 1'b0;
        underflow_q[p] <= 1'b0;
        pending_q[p]   <= 1'b0;
        retired_q[p]   <= 1'b0;
      end
      else begin
        if (start_here) begin
          busy_q[p] <= 1'b1;
        end
        else if (last_here) begin
          busy_q[p] <= 1'b0;
        end

        if (start_here) begin
          underflow_q[p] <= 1'b0;
        end
        else if (underflow_here) begin
          underflow_q[p] <= 1'b1;
        end

        if (last_here) begin
          pending_q[p] <= 1'b1;
        end
        else if (retire_here || (result_here && !retired_q[p])) begin
          pending_q[p] <= 1'b0;
        end

        if (retire_here) begin
          retired_q[p] <= 1'b1;
        end
        else if (result_here) begin
          retired_q[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (start_here) begin
        layer_q[p]    <= 4'd1;
        hit_slot_q[p] <= head_slot;
        tag_q[p]      <= seed_tag;
      end
      else if (step_here) begin
        layer_q[p] <= current_layer_q + 4'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (retire_here) begin
        retired_tag_q[p]       <= tag_q[p];
        retired_underflow_q[p] <= underflow_q[p] | underflow_here;
      end
    end
  end

  assign positions_busy = (busy_q != 12'd0) | (pending_q != 12'd0) | (retired_q != 12'd0);

  // --------------------------------------------------------------------------
  // Layer hit reads
  // --------------------------------------------------------------------------

  // The hit of the next frame's layer is read while this frame is sent. The
  // request made in the decision cycle is announced to the ingress in the
  // next cycle, reaches the macro two cycles later and is held from the fifth
  // cycle on, whatever the stall does. Layer 0 comes from the pairing's head
  // register.
  assign layer_plan = decide & next_busy;

  always_comb begin
    layer_plan_select = '0;
    for (int l = 1; l < LAYERS; l++) begin
      layer_plan_select[l] = layer_plan & (next_layer == 4'(l));
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      layer_read_q[0] <= '0;
      layer_read_q[1] <= '0;
      layer_read_q[2] <= '0;
      layer_read_q[3] <= '0;
    end
    else begin
      layer_read_q[0] <= layer_plan_select;
      layer_read_q[1] <= layer_read_q[0];
      layer_read_q[2] <= layer_read_q[1];
      layer_read_q[3] <= layer_read_q[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (layer_plan) begin
      layer_address_q[0] <= next_hit_slot;
    end
    if (layer_read_q[0] != '0) begin
      layer_address_q[1] <= layer_address_q[0];
    end
    if (layer_read_q[1] != '0) begin
      layer_address_q[2] <= layer_address_q[1];
    end
  end

  for (genvar l = 1; l < LAYERS; l++) begin : g_layer_hit
    always_ff @(posedge core_clk) begin
      if (layer_read_q[3][l]) begin
        layer_hit_q[l] <= hit_read_data[32 * l +: 18];
      end
    end
  end

  assign hit_read_soon          = head_read_soon | (layer_read_q[0] != '0);
  assign hit_read_enable        = {layer_read_q[2], head_read_enable};
  assign hit_layer_read_address = layer_address_q[2];

  // --------------------------------------------------------------------------
  // Ring heads and tag check
  // --------------------------------------------------------------------------

  gsf_scheduler_pairing u_pairing (
    .core_clk           (core_clk),
    .reset              (reset),
    .seed_write_pointer (seed_write_pointer),
    .seed_head_pointer  (seed_head_pointer),
    .seed_read_soon     (seed_read_soon),
    .seed_read_enable   (seed_read_enable),
    .seed_read_address  (seed_read_address),
    .seed_read_data     (seed_read_data),
    .hit_write_pointer  (hit_write_pointer),
    .hit_tail_pointer   (hit_tail_pointer),
    .hit_read_soon      (head_read_soon),
    .hit_read_enable    (head_read_enable),
    .hit_read_address   (hit_head_read_address),
    .hit_read_data      (hit_read_data[31:0]),
    .consume            (consume),
    .any_busy           (busy_q != 12'd0),
    .free_event         (free_event),
    .free_slot          (current_slot_q),
    .paired             (paired),
    .seed_state         (seed_state),
    .seed_tag           (seed_tag),
    .hit_phi            (head_phi),
    .hit_slot           (head_slot),
    .ev_unpaired        (ev_unpaired)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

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

  start_free : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> ((decide && start_now) |-> !current_busy_q));

  layer_range : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (current_busy_q |-> current_layer_q < 4'(LAYERS)));

  result_expected : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (result_valid |-> (pending_q[result_position] || retired_q[result_position])));

  retire_single : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (decide && start_now |-> !retired_q[position_q]));

endmodule
