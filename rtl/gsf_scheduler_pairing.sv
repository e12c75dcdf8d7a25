// ============================================================================
// gsf_scheduler_pairing.sv : ring heads, tag check and ring pointers
// ============================================================================

module gsf_scheduler_pairing (
  input  logic        core_clk,
  input  logic        reset,

  input  logic [8:0]  seed_write_pointer,
  output logic [8:0]  seed_head_pointer,
  output logic        seed_read_soon,
  output logic        seed_read_enable,
  output logic [7:0]  seed_read_address,
  // ignored fields of the stored words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] seed_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [8:0]  hit_write_pointer,
  output logic [8:0]  hit_tail_pointer,
  output logic        hit_read_soon,
  output logic        hit_read_enable,
  output logic [7:0]  hit_read_address,
  // first bit and ignored field of the layer 0 word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hit_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        consume,
  input  logic        any_busy,
  input  logic        free_event,
  input  logic [7:0]  free_slot,

  output logic        paired,
  output logic [53:0] seed_state,
  output logic [7:0]  seed_tag,
  output logic [17:0] hit_phi,
  output logic [7:0]  hit_slot,

  output logic [1:0]  ev_unpaired
);

  logic [8:0]  seed_head_q;
  logic        seed_valid_q;
  logic        seed_busy_q;
  logic [3:0]  seed_read_q;
  logic [61:0] seed_word_q;

  logic [8:0]  hit_head_q;
  logic [8:0]  hit_tail_q;
  logic        hit_valid_q;
  logic        hit_busy_q;
  logic [3:0]  hit_read_q;
  logic [25:0] hit_word_q;

  logic        seed_plan;
  logic        hit_plan;
  logic        compared_q;
  logic        equal_q;
  logic        seed_older_q;
  logic        both;
  logic [7:0]  difference;
  logic        discard_seed;
  logic        discard_hit;
  logic        seed_advance;
  logic        hit_advance;

  // --------------------------------------------------------------------------
  // Head reads
  // --------------------------------------------------------------------------

  // A head is read whenever its ring holds a seed or packet that is not in
  // the head register yet. Request bit 0 warns the ingress two cycles before
  // the read in bit 2, and bit 3 marks the returned word. The head pointer
  // does not move while a read is in flight, so it addresses the macro.
  assign seed_plan = (seed_write_pointer != seed_head_q) & ~seed_valid_q & ~seed_busy_q;
  assign hit_plan  = (hit_write_pointer != hit_head_q) & ~hit_valid_q & ~hit_busy_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      seed_read_q <= 4'd0;
      hit_read_q  <= 4'd0;
      seed_busy_q <= 1'b0;
      hit_busy_q  <= 1'b0;
    end
    else begin
      seed_read_q <= {seed_read_q[2:0], seed_plan};
      hit_read_q  <= {hit_read_q[2:0], hit_plan};
      seed_busy_q <= (seed_busy_q | seed_plan) & ~seed_read_q[3];
      hit_busy_q  <= (hit_busy_q | hit_plan) & ~hit_read_q[3];
    end
  end

  assign seed_read_soon    = seed_read_q[0];
  assign seed_read_enable  = seed_read_q[2];
  assign seed_read_address = seed_head_q[7:0];

  assign hit_read_soon    = hit_read_q[0];
  assign hit_read_enable  = hit_read_q[2];
  assign hit_read_address = hit_head_q[7:0];

  // --------------------------------------------------------------------------
  // Head registers
  // --------------------------------------------------------------------------

  // These hold the returned words whatever the stall does.
  always_ff @(posedge core_clk) begin
    if (seed_read_q[3]) begin
      seed_word_q <= seed_read_data[63:2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (hit_read_q[3]) begin
      hit_word_q <= hit_read_data[25:0];
    end
  end

  assign seed_tag   = seed_word_q[61:54];
  assign seed_state = seed_word_q[53:0];
  assign hit_phi    = hit_word_q[17:0];
  assign hit_slot   = hit_head_q[7:0];

  // --------------------------------------------------------------------------
  // Tag check
  // --------------------------------------------------------------------------

  // Tags are sequence numbers modulo 256. The seed is the older head when the
  // hit tag is 1 to 127 ahead of it. The comparison is registered, and its
  // result counts only while neither head has moved since.
  assign both       = seed_valid_q & hit_valid_q;
  assign difference = hit_word_q[25:18] - seed_tag;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      compared_q <= 1'b0;
    end
    else begin
      compared_q <= both & ~seed_advance & ~hit_advance;
    end
  end

  always_ff @(posedge core_clk) begin
    equal_q      <= (difference == 8'd0);
    seed_older_q <= (difference < 8'd128);
  end

  assign discard_seed = compared_q & both & ~equal_q & seed_older_q;
  assign discard_hit  = compared_q & both & ~equal_q & ~seed_older_q;
  assign paired       = compared_q & both & equal_q;

  // number of heads discarded in this cycle, at most one
  assign ev_unpaired = {1'b0, discard_seed | discard_hit};

  assign seed_advance = discard_seed | consume;
  assign hit_advance  = discard_hit | consume;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      seed_head_q  <= 9'd0;
      seed_valid_q <= 1'b0;
      hit_head_q   <= 9'd0;
      hit_valid_q  <= 1'b0;
    end
    else begin
      if (seed_advance) begin
        seed_head_q <= seed_head_q + 9'd1;
      end
      seed_valid_q <= (seed_valid_q | seed_read_q[3]) & ~seed_advance;

      if (hit_advance) begin
        hit_head_q <= hit_head_q + 9'd1;
      end
      hit_valid_q <= (hit_valid_q | hit_read_q[3]) & ~hit_advance;
    end
  end

  assign seed_head_pointer = seed_head_q;

  // --------------------------------------------------------------------------
  // Hit ring tail
  // --------------------------------------------------------------------------

  // Tracks free their slots in start order, so the tail moves past the slot
  // of each track that has read its last hit. With no track running, the
  // tail follows the head and so also frees the slots of discarded packets.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      hit_tail_q <= 9'd0;
    end
    else if (!any_busy) begin
      hit_tail_q <= hit_head_q;
    end
    else if (free_event) begin
      hit_tail_q <= {hit_tail_q[8] ^ (free_slot < hit_tail_q[7:0]), free_slot} + 9'd1;
    end
  end

  assign hit_tail_pointer = hit_tail_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks start once the reset has been seen, because before it the
  // registers hold their random power-up values.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  consume_paired : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (consume |-> paired));

endmodule
