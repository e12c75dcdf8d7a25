// ============================================================================
// gsf_hit_in.sv : hit packets into the ten hit buffers
// ============================================================================

module gsf_hit_in (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         run,

  input  logic         s_hit_tvalid,
  output logic         s_hit_tready,
  input  logic [127:0] s_hit_tdata,
  input  logic         s_hit_tlast,

  input  logic [8:0]   tail_pointer,
  output logic [8:0]   write_pointer,

  input  logic         read_soon,
  input  logic [9:0]   read_enable,
  input  logic [7:0]   head_read_address,
  input  logic [7:0]   layer_read_address,
  output logic [319:0] read_data,

  output logic         ev_hit_drop
);

  localparam logic [1:0] OUTSIDE     = 2'd0;
  localparam logic [1:0] AFTER_BEAT0 = 2'd1;
  localparam logic [1:0] AFTER_BEAT1 = 2'd2;

  logic         open_q;
  logic         last_slot_q;
  logic         beat_valid_q;
  logic [127:0] beat_data_q;
  logic         beat_last_q;
  logic [1:0]   packet_q;
  logic [8:0]   write_pointer_q;
  logic [2:0]   drop_backlog_q;

  logic         transfer;
  logic [8:0]   used;
  logic         open_slots;
  logic         last_slot;
  logic         allowed;
  logic         open_d;
  logic         last_slot_d;
  logic         first;
  logic [1:0]   packet_d;
  logic [2:0]   write_group;
  logic         commit;
  logic [1:0]   dropped;

  // --------------------------------------------------------------------------
  // Stream handshake
  // --------------------------------------------------------------------------

  // A beat accepted in cycle c is written in c + 1 into slot write_pointer.
  // The ready for c + 1 therefore counts the packet that the beat in the input
  // register completes and, pessimistically, any beat with tlast arriving in c.
  // Because tvalid and tlast arrive late from the west edge, both cases are
  // registered and the beat registers pick between them in c + 1.
  // A beat's layer group is only known from its own first bit, so any hit
  // buffer read two cycles ahead holds the stream for one cycle.
  assign s_hit_tready = (open_q | (last_slot_q & ~(beat_valid_q & beat_last_q))) & ~port_reset;
  assign transfer     = s_hit_tvalid & s_hit_tready;

  assign used        = write_pointer_q - tail_pointer;

  // The beat in flight only selects between two compares, so that it does
  // not ripple through an adder.
  assign open_slots  = commit ? (used < 9'd254) : (used < 9'd255);
  assign last_slot   = commit ? (used == 9'd254) : (used == 9'd255);
  assign allowed     = run & ~read_soon;
  assign open_d      = allowed & (open_slots | (last_slot & ~s_hit_tready));
  assign last_slot_d = allowed & last_slot & s_hit_tready;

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
  // Input register
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end
    else begin
      beat_valid_q <= transfer;
    end
  end

  // The data register follows the stream whenever it is ready, so that
  // tvalid does not reach its 129 enables.
  always_ff @(posedge core_clk) begin
    if (s_hit_tready) begin
      beat_data_q <= s_hit_tdata;
      beat_last_q <= s_hit_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Packet rules
  // --------------------------------------------------------------------------

  assign first = beat_data_q[31];

  always_comb begin
    packet_d    = packet_q;
    write_group = 3'b000;
    commit      = 1'b0;
    dropped     = 2'd0;

    if (beat_valid_q) begin
      if (first) begin
        // restart: the beats so far go, and this beat opens a packet
        dropped  = packet_q;
        packet_d = AFTER_BEAT0;
        if (beat_last_q) begin
          dropped  = packet_q + 2'd1;
          packet_d = OUTSIDE;
        end
        else begin
          write_group[0] = 1'b1;
        end
      end
      else begin
        packet_d = OUTSIDE;
        case (packet_q)
          AFTER_BEAT0: begin
            if (beat_last_q) begin
              dropped = 2'd2;
            end
            else begin
              write_group[1] = 1'b1;
              packet_d       = AFTER_BEAT1;
            end
          end
          AFTER_BEAT1: begin
            if (beat_last_q) begin
              write_group[2] = 1'b1;
              commit         = 1'b1;
            end
            else begin
              dropped = 2'd3;
            end
          end
          default: begin
            dropped = 2'd1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      packet_q        <= OUTSIDE;
      write_pointer_q <= 9'd0;
    end
    else begin
      packet_q <= packet_d;
      if (commit) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end
    end
  end

  assign write_pointer = write_pointer_q;

  // --------------------------------------------------------------------------
  // Drop events
  // --------------------------------------------------------------------------

  // One beat can drop up to three, and the counter takes one event a cycle.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      drop_backlog_q <= 3'd0;
    end
    else begin
      drop_backlog_q <= drop_backlog_q - {2'd0, ev_hit_drop} + {1'b0, dropped};
    end
  end

  assign ev_hit_drop = (drop_backlog_q != 3'd0);

  // --------------------------------------------------------------------------
  // Hit buffers
  // --------------------------------------------------------------------------

  // Checks start once the reset has been seen, because before it the
  // registers hold their random power-up values.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Layer l sits in word l mod 4 of beat l / 4.
  for (genvar l = 0; l < 10; l++) begin : g_buffer
    logic       write;
    logic [7:0] read_address;

    assign write        = write_group[l / 4];
    assign read_address = (l == 0) ? head_read_address : layer_read_address;

    gsf_sram_256x32 u_buffer (
      .core_clk     (core_clk),
      .chip_enable  (write | read_enable[l]),
      .write_enable (write),
      .address      (read_enable[l] ? read_address : write_pointer_q[7:0]),
      .write_data   (beat_data_q[32 * (l % 4) +: 32]),
      .read_data    (read_data[32 * l +: 32])
    );

    read_over_write : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
      1'b1 |=> (!(write && read_enable[l])));
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  ring_overflow : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (!((write_group != 3'b000) && used >= 9'd256)));

  drop_backlog_bound : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
    1'b1 |=> (drop_backlog_q <= 3'd4));

endmodule
