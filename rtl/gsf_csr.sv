// ============================================================================
// gsf_csr.sv : control and status registers on the core clock
// ============================================================================

module gsf_csr (
  input  logic          core_clk,
  input  logic          core_reset,

  input  logic          request,
  input  logic [9:0]    request_address,
  input  logic          request_write,
  input  logic          request_word,
  input  logic [17:0]   request_data,
  output logic          acknowledge,
  output logic          core_ready,
  output logic          response_error,
  output logic [31:0]   response_data,

  input  logic          positions_busy,
  input  logic          result_busy,
  input  logic [3:0]    n_tiles,
  input  logic          ev_track,
  input  logic          ev_stall,
  input  logic          ev_hit_drop,
  input  logic [1:0]    ev_unpaired,
  input  logic          ev_underflow,

  output logic          run,
  output logic [17:0]   init_cpp,
  output logic [1279:0] layer_table
);

  // Word addresses (byte address / 4)
  localparam logic [9:0] ADDRESS_CTRL          = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS        = 10'h001;
  localparam logic [9:0] ADDRESS_INIT_CPP      = 10'h002;
  localparam logic [9:0] ADDRESS_TILES         = 10'h003;
  localparam logic [9:0] ADDRESS_CNT_TRACKS    = 10'h004;
  localparam logic [9:0] ADDRESS_CNT_STALL     = 10'h005;
  localparam logic [9:0] ADDRESS_CNT_HIT_DROP  = 10'h006;
  localparam logic [9:0] ADDRESS_CNT_UNPAIRED  = 10'h007;
  localparam logic [9:0] ADDRESS_CNT_REFUSED   = 10'h008;
  localparam logic [9:0] ADDRESS_CNT_UNDERFLOW = 10'h009;
  localparam logic [9:0] ADDRESS_LAYER_BASE    = 10'h040;
  localparam int         LAYER_REGISTERS       = 80;

  logic        request_sync;
  logic        take;
  logic        fetch;
  logic        execute;
  logic [9:0]  access_address;
  logic        access_write;
  logic        access_word;
  logic [17:0] access_data;
  logic        idle;

  logic [9:0]  layer_offset;
  logic [6:0]  layer_index;
  logic        is_layer;
  logic        is_low;
  logic        mapped;
  logic        writable;
  logic        configuration;
  logic        refused;
  logic        error;
  logic        write_enable;
  logic [15:0] layer_word;
  logic [31:0] read_value;

  logic        commit_ctrl;
  logic        commit_init_cpp;
  logic        commit_layer;
  logic        refused_event;
  logic        clear_counters;

  logic        event_track;
  logic        event_stall;
  logic        event_hit_drop;
  logic [1:0]  event_unpaired;
  logic        event_underflow;

  logic [31:0] count_tracks;
  logic [31:0] count_stall;
  logic [31:0] count_hit_drop;
  logic [31:0] count_unpaired;
  logic [31:0] count_refused;
  logic [31:0] count_underflow;

  logic [15:0] layer_register [LAYER_REGISTERS];

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  gsf_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // After a reset the request line must be seen low before a request is
  // taken, so a request pending when the reset began is never carried out.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else if (!request_sync) begin
      core_ready <= 1'b1;
    end
  end

  assign take = request_sync && core_ready && !fetch && !execute && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fetch       <= 1'b0;
      execute     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      fetch       <= take;
      execute     <= fetch;

      // The acknowledge follows the request, so a request withdrawn by a
      // fab reset before its execute cycle is never acknowledged
      acknowledge <= request_sync && (execute || acknowledge);
    end
  end

  // Request words are stable while the synchronized request is high
  always_ff @(posedge core_clk) begin
    if (take) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_word    <= request_word;
      access_data    <= request_data;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign layer_offset  = access_address - ADDRESS_LAYER_BASE;
  assign layer_index   = layer_offset[6:0];
  assign is_layer      = layer_offset < 10'(LAYER_REGISTERS);
  assign is_low        = access_address <= ADDRESS_CNT_UNDERFLOW;
  assign mapped        = access_word && (is_layer || is_low);
  assign configuration = is_layer || (access_address == ADDRESS_INIT_CPP);
  assign writable      = configuration || (access_address == ADDRESS_CTRL);
  assign refused       = mapped && access_write && configuration && !idle;
  assign error         = !mapped || (access_write && !writable) || refused;

  assign write_enable = execute && access_write && !error;

  // ==========================================================================
  // Response
  // ==========================================================================

  // The layer word is fetched a cycle ahead, since its 80-way select is the
  // deepest logic of the register file
  always_ff @(posedge core_clk) begin
    if (fetch) begin
      layer_word <= is_layer ? layer_register[layer_index] : 16'b0;
    end
  end

  always_comb begin
    case (access_address)
      ADDRESS_CTRL:          read_value = {31'b0, run};
      ADDRESS_STATUS:        read_value = {30'b0, run, idle};
      ADDRESS_INIT_CPP:      read_value = {14'b0, init_cpp};
      ADDRESS_TILES:         read_value = {28'b0, n_tiles};
      ADDRESS_CNT_TRACKS:    read_value = count_tracks;
      ADDRESS_CNT_STALL:     read_value = count_stall;
      ADDRESS_CNT_HIT_DROP:  read_value = count_hit_drop;
      ADDRESS_CNT_UNPAIRED:  read_value = count_unpaired;
      ADDRESS_CNT_REFUSED:   read_value = count_refused;
      ADDRESS_CNT_UNDERFLOW: read_value = count_underflow;
      default:               read_value = {16'b0, layer_word};
    endcase
  end

  // The response words are not reset. An acknowledge cut short by a core
  // reset can still be seen on the fab side, which then reads them.
  always_ff @(posedge core_clk) begin
    if (execute) begin
      response_error <= error;
      response_data  <= (mapped && !access_write) ? read_value : 32'b0;
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  // Writes land one cycle after the decode, to keep the decode off the
  // enables of the wide register file. The access words stay unchanged
  // until the next request is taken.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      commit_ctrl     <= 1'b0;
      commit_init_cpp <= 1'b0;
      commit_layer    <= 1'b0;
      refused_event   <= 1'b0;
    end else begin
      commit_ctrl     <= write_enable && (access_address == ADDRESS_CTRL);
      commit_init_cpp <= write_enable && (access_address == ADDRESS_INIT_CPP);
      commit_layer    <= write_enable && is_layer;
      refused_event   <= execute && refused;
    end
  end

  assign clear_counters = commit_ctrl && access_data[1];

  // ==========================================================================
  // Control and configuration
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      idle <= 1'b0;
    end else begin
      idle <= !run && !positions_busy && !result_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      run <= 1'b0;
    end else if (commit_ctrl) begin
      run <= access_data[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_cpp <= '0;
    end else if (commit_init_cpp) begin
      init_cpp <= access_data;
    end
  end

  for (genvar index = 0; index < LAYER_REGISTERS; index++) begin : g_layer
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        layer_register[index] <= '0;
      end else if (commit_layer && (layer_index == 7'(index))) begin
        layer_register[index] <= access_data[15:0];
      end
    end

    assign layer_table[index*16 +: 16] = layer_register[index];
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_track     <= 1'b0;
      event_stall     <= 1'b0;
      event_hit_drop  <= 1'b0;
      event_unpaired  <= 2'd0;
      event_underflow <= 1'b0;
    end else begin
      event_track     <= ev_track;
      event_stall     <= ev_stall;
      event_hit_drop  <= ev_hit_drop;
      event_unpaired  <= ev_unpaired;
      event_underflow <= ev_underflow;
    end
  end

  gsf_reg_counter u_count_tracks (
    .clk       (core_clk),
    .reset     (core_reset),
    .clear     (clear_counters),
    .increment ({1'b0, event_track}),
    .count     (count_tracks)
  );

  gsf_reg_counter u_count_stall (
    .clk       (core_clk),
    .reset     (core_reset),
    .clear     (clear_counters),
    .increment ({1'b0, event_stall}),
    .count     (count_stall)
  );

  gsf_reg_counter u_count_hit_drop (
    .clk       (core_clk),
    .reset     (core_reset),
    .clear     (clear_counters),
    .increment ({1'b0, event_hit_drop}),
    .count     (count_hit_drop)
  );

  gsf_reg_counter u_count_unpaired (
    .clk       (core_clk),
    .reset     (core_reset),
    .clear     (clear_counters),
    .increment (event_unpaired),
    .count     (count_unpaired)
  );

  gsf_reg_counter u_count_refused (
    .clk       (core_clk),
    .reset     (core_reset),
    .clear     (clear_counters),
    .increment ({1'b0, refused_event}),
    .count     (count_refused)
  );

  gsf_reg_counter u_count_underflow (
    .clk       (core_clk),
    .reset     (core_reset),
    .clear     (clear_counters),
    .increment ({1'b0, event_underflow}),
    .count     (count_underflow)
  );

endmodule
