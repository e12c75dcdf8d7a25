// ============================================================================
// gsf_result.sv : result beats, result buffer and result stream
// ============================================================================

module gsf_result (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         port_reset,

  input  logic         result_valid,
  input  logic [3:0]   result_dominant,
  input  logic [17:0]  result_mean_k,
  input  logic [17:0]  result_mean_phi,
  input  logic [17:0]  result_cov_kk,
  input  logic [17:0]  result_cov_kp,
  input  logic [17:0]  result_cov_pp,
  input  logic [105:0] result_component,
  input  logic [7:0]   result_tag,
  input  logic         result_underflow,

  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic [127:0] m_res_tdata,
  output logic         m_res_tlast,

  output logic [6:0]   buffer_used,
  output logic         write_busy,
  output logic         ev_track
);

  localparam int BUFFER_RESULTS = 64;

  logic [102:0] summary_q;
  logic [105:0] component_q;
  logic [1:0]   write_q;
  logic [7:0]   write_word_q;
  logic [6:0]   reserve_q;
  logic [7:0]   read_word_q;
  logic         inflight_q;
  logic         inflight_last_q;
  logic [127:0] skid_q;
  logic         skid_last_q;
  logic         skid_valid_q;
  logic [127:0] out_q;
  logic         out_last_q;
  logic         out_valid_q;
  logic         offer_q;

  logic         writing;
  logic         read_now;
  logic         pop;
  logic         move;
  logic         out_valid_d;
  logic         out_last_d;
  logic         skid_valid_d;
  logic [127:0] write_word;
  logic [127:0] read_word;
  logic         chip_enable;
  logic [6:0]   address;

  // --------------------------------------------------------------------------
  // Result capture
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (result_valid) begin
      summary_q   <= {result_tag, result_dominant, result_underflow,
                      result_mean_k, result_mean_phi, result_cov_kk, result_cov_kp, result_cov_pp};
      component_q <= result_component;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------

  // Beat 0 is written in the cycle after the result, beat 1 in the next. The
  // write always has the port.
  assign writing = write_q[0] | write_q[1];

  always_comb begin
    write_word = 128'd0;
    if (write_q[1]) begin
      write_word[105:0] = component_q;
    end
    else begin
      write_word[127:115] = summary_q[102:90];
      write_word[107:18]  = summary_q[89:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_q      <= 2'd0;
      write_word_q <= 8'd0;
      reserve_q    <= 7'd0;
    end
    else begin
      write_q <= {write_q[0], result_valid};
      if (writing) begin
        write_word_q <= write_word_q + 8'd1;
      end
      if (result_valid) begin
        reserve_q <= reserve_q + 7'd1;
      end
    end
  end

  assign ev_track   = write_q[1];
  assign write_busy = writing;

  // A result holds its place from its capture until its beat 1 has been read.
  assign buffer_used = reserve_q - read_word_q[7:1];

  // --------------------------------------------------------------------------
  // Result buffer
  // --------------------------------------------------------------------------

  // Reads go in free cycles, and only when the word will find the skid
  // register empty or moving on.
  assign read_now = ~writing & (read_word_q != write_word_q)
                    & ({1'b0, out_valid_q} + {1'b0, skid_valid_q} + {1'b0, inflight_q} < 2'd2);

  assign chip_enable = writing | read_now;
  assign address     = writing ? write_word_q[6:0] : read_word_q[6:0];

  gsf_sram_128x64 u_buffer_high (
    .core_clk     (core_clk),
    .chip_enable  (chip_enable),
    .write_enable (writing),
    .address      (address),
    .write_data   (write_word[127:64]),
    .read_data    (read_word[127:64])
  );

  gsf_sram_128x64 u_buffer_low (
    .core_clk     (core_clk),
    .chip_enable  (chip_enable),
    .write_enable (writing),
    .address      (address),
    .write_data   (write_word[63:0]),
    .read_data    (read_word[63:0])
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_word_q <= 8'd0;
      inflight_q  <= 1'b0;
    end
    else begin
      inflight_q <= read_now;
      if (read_now) begin
        read_word_q <= read_word_q + 8'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_now) begin
      inflight_last_q <= read_word_q[0];
    end
  end

  // --------------------------------------------------------------------------
  // Skid and output registers
  // --------------------------------------------------------------------------

  // Words pass from the macro to the skid register and then to the output
  // register, which drives the stream. Beat 0 is offered only with its beat 1
  // in the skid register, so that tvalid stays high within a result.
  assign pop  = m_res_tvalid & m_res_tready;
  assign move = skid_valid_q & (~out_valid_q | pop);

  assign out_valid_d  = (out_valid_q & ~pop) | move;
  assign out_last_d   = move ? skid_last_q : out_last_q;
  assign skid_valid_d = (skid_valid_q & ~move) | inflight_q;

  always_ff @(posedge core_clk) begin
    if (inflight_q) begin
      skid_q      <= read_word;
      skid_last_q <= inflight_last_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (move) begin
      out_q <= skid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      skid_valid_q <= 1'b0;
      out_valid_q  <= 1'b0;
      out_last_q   <= 1'b0;
      offer_q      <= 1'b0;
    end
    else begin
      skid_valid_q <= skid_valid_d;
      out_valid_q  <= out_valid_d;
      out_last_q   <= out_last_d;
      offer_q      <= out_valid_d & (out_last_d | skid_valid_d);
    end
  end

  assign m_res_tvalid = offer_q & ~port_reset;
  assign m_res_tdata  = out_q;
  assign m_res_tlast  = out_last_q;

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

  buffer_room : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (result_valid |-> buffer_used < 7'(BUFFER_RESULTS)));

  result_spacing : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (result_valid |-> !writing));

  skid_free : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (inflight_q |-> (!skid_valid_q || move)));

endmodule
