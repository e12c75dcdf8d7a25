// ============================================================================
// gsf_seed_in.sv : seed stream into the seed buffer ring
// ============================================================================

module gsf_seed_in (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        run,

  input  logic        s_seed_tvalid,
  output logic        s_seed_tready,
  input  logic [63:0] s_seed_tdata,

  input  logic [8:0]  head_pointer,
  output logic [8:0]  write_pointer,

  input  logic        read_soon,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic        open_q;
  logic        last_slot_q;
  logic        beat_valid_q;
  logic [63:0] beat_data_q;
  logic [8:0]  write_pointer_q;
  logic        transfer;
  logic [8:0]  used;
  logic        open_slots;
  logic        last_slot;
  logic        allowed;
  logic        open_d;
  logic        last_slot_d;

  // --------------------------------------------------------------------------
  // Stream handshake
  // --------------------------------------------------------------------------

  // A beat accepted in cycle c is written in c + 1, so the ready for c + 1 is
  // decided in c against the slots that the beats in flight will take and
  // against the scheduler's read two cycles ahead. The last slot is open only
  // if no beat comes in c. Because tvalid arrives late from the west edge,
  // both cases are registered and the beat register picks between them in
  // c + 1.
  assign s_seed_tready = (open_q | (last_slot_q & ~beat_valid_q)) & ~port_reset;
  assign transfer      = s_seed_tvalid & s_seed_tready;

  assign used        = write_pointer_q - head_pointer;

  // The beat in flight only selects between two compares, so that it does
  // not ripple through an adder.
  assign open_slots  = beat_valid_q ? (used < 9'd254) : (used < 9'd255);
  assign last_slot   = beat_valid_q ? (used == 9'd254) : (used == 9'd255);
  assign allowed     = run & ~read_soon;
  assign open_d      = allowed & (open_slots | (last_slot & ~s_seed_tready));
  assign last_slot_d = allowed & last_slot & s_seed_tready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      open_q      <= 1'b0;
      last_slot_q <= 1'b0;
    end
    else begin
      open_q      <= open_d;
      last_slot_q <= last_slot_d;
    end
  end

  // --------------------------------------------------------------------------
  // Input register and ring write
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      beat_valid_q    <= 1'b0;
      write_pointer_q <= 9'd0;
    end
    else begin
      beat_valid_q <= transfer;
      if (beat_valid_q) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end
    end
  end

  // The data register follows the stream whenever it is ready, so that
  // tvalid does not reach its 64 enables.
  always_ff @(posedge core_clk) begin
    if (s_seed_tready) begin
      beat_data_q <= s_seed_tdata;
    end
  end

  assign write_pointer = write_pointer_q;

  // --------------------------------------------------------------------------
  // Seed buffer
  // --------------------------------------------------------------------------

  gsf_sram_256x64 u_seed_buffer (
    .core_clk     (core_clk),
    .chip_enable  (beat_valid_q | read_enable),
    .write_enable (beat_valid_q),
    .address      (read_enable ? read_address : write_pointer_q[7:0]),
    .write_data   (beat_data_q),
    .read_data    (read_data)
  );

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

  read_over_write : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (!(beat_valid_q && read_enable)));

  ring_overflow : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (!(beat_valid_q && used >= 9'd256)));

endmodule
