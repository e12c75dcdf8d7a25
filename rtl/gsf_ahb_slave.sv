// ============================================================================
// gsf_ahb_slave.sv : AHB-Lite slave on the fab clock
// ============================================================================

module gsf_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_reset,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Registers hold at most 18 bits, so only those cross to the core
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic        request_word,
  output logic [17:0] request_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    START        = 3'd0,
    IDLE         = 3'd1,
    DATA         = 3'd2,
    WAIT         = 3'd3,
    ERROR_FIRST  = 3'd4,
    ERROR_SECOND = 3'd5,
    CUT          = 3'd6
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        hresp_q;
  logic        port_open;
  logic        first_shown;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        transfer;
  logic        take;
  logic        launch;
  logic        give_up;
  logic        stale;
  logic        handed;
  logic        bus_phase;
  logic        bus_phase_next;
  logic [2:0]  wait_count;
  logic [9:0]  phase_address;
  logic        phase_write;
  logic        phase_word;

  // ==========================================================================
  // Core status
  // ==========================================================================

  gsf_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (fab_clk),
    .d   ({acknowledge, core_ready}),
    .q   ({acknowledge_sync, core_ready_sync})
  );

  // ==========================================================================
  // Bus decisions
  // ==========================================================================

  // The port follows the reset directly: from the first edge after fab_rst_n
  // falls, both response outputs are low. The state machine still moves on
  // that edge, since its reset acts from the next one, so the port stays
  // open for the second cycle of an ERROR response (ready_q and hresp_q both
  // high only there) whose first cycle the bus sampled on that edge. Any
  // other response is withheld whole, first cycle included, and the data
  // phase it belonged to ends with ERROR after the release. The port's own
  // record of that first cycle has no reset, so that a start from an
  // arbitrary state cannot show a second cycle without a first.
  always_ff @(posedge fab_clk) begin
    first_shown <= ahb_hresp && !ahb_hreadyout;
  end

  assign port_open     = !fab_reset || (ready_q && hresp_q && first_shown);
  assign ahb_hreadyout = ready_q && port_open;
  assign ahb_hresp     = hresp_q && port_open;

  assign transfer = ahb_hsel && ((ahb_htrans == HTRANS_NONSEQ) || (ahb_htrans == HTRANS_SEQ));
  assign handed   = transfer && ahb_hready;
  assign take     = handed && ahb_hreadyout;

  // A data phase addressed to the slave is in progress. As on the bus, the
  // phase changes only on an edge with ahb_hready high, so the record holds
  // through a reset: a data phase that the reset cuts, or that the bus hands
  // the slave during the reset, is still owed a response when it ends. The
  // record has no reset of its own for that reason; it is known once the bus
  // has moved with ahb_hready high.
  assign bus_phase_next = ahb_hready ? transfer : bus_phase;

  always_ff @(posedge fab_clk) begin
    bus_phase <= bus_phase_next;
  end

  // A new request waits for the previous acknowledge to fall. A request
  // withdrawn by a fab reset can still hold the acknowledge high for four
  // core cycles (2.8 ns). The reset lasts two fab cycles at least and is
  // followed by the START, address and data cycles, so the first launch
  // after it sees the acknowledge as it was 4 ns after the withdrawal, when
  // that pulse is over.
  assign launch = (state == DATA) && core_ready_sync && !acknowledge_sync;

  // Eight fab cycles without a ready core end the access. That covers the
  // core's recovery after a reset that ended before the address phase.
  assign give_up = (state == DATA) && !core_ready_sync && (wait_count == 3'd7);

  // ==========================================================================
  // Transfer state and response
  // ==========================================================================

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      state         <= START;
      ready_q       <= 1'b0;
      hresp_q       <= 1'b0;
      request       <= 1'b0;
    end else begin
      case (state)
        // A data phase in progress as the reset ends, whether the reset cut
        // it or the bus handed it over during the reset or on this edge,
        // ends with the ERROR response
        START: begin
          if (bus_phase_next) begin
            state     <= CUT;
            hresp_q   <= 1'b1;
          end else begin
            state     <= IDLE;
            ready_q   <= 1'b1;
          end
        end

        CUT: begin
          state         <= ERROR_SECOND;
          ready_q       <= 1'b1;
        end

        IDLE, ERROR_SECOND: begin
          hresp_q   <= take && stale;
          if (take) begin
            state         <= stale ? ERROR_FIRST : DATA;
            ready_q       <= 1'b0;
          end else begin
            state         <= IDLE;
            ready_q       <= 1'b1;
          end
        end

        DATA: begin
          if (launch) begin
            state   <= WAIT;
            request <= 1'b1;
          end else if (give_up) begin
            state     <= ERROR_FIRST;
            hresp_q   <= 1'b1;
          end
        end

        WAIT: begin
          if (acknowledge_sync) begin
            state         <= response_error ? ERROR_FIRST : IDLE;
            ready_q       <= !response_error;
            hresp_q       <= response_error;
            request       <= 1'b0;
          end else if (!core_ready_sync) begin
            state     <= ERROR_FIRST;
            hresp_q   <= 1'b1;
            request   <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_SECOND;
          ready_q       <= 1'b1;
        end

        default: begin
          state         <= IDLE;
          ready_q       <= 1'b1;
          hresp_q       <= 1'b0;
          request       <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Reset exit
  // ==========================================================================

  // An address phase already on the bus at the edge at which ahb_hreadyout
  // rises after the reset is answered with ERROR, because the master may have
  // driven it against a slave in reset.
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      stale <= 1'b0;
    end else if ((state == START) || (state == CUT)) begin
      stale <= transfer;
    end else if (take || !transfer) begin
      stale <= 1'b0;
    end
  end

  // ==========================================================================
  // Core ready timeout
  // ==========================================================================

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      wait_count <= 3'd0;
    end else if (take || core_ready_sync) begin
      wait_count <= 3'd0;
    end else if (state == DATA) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // ==========================================================================
  // Address phase and request words
  // ==========================================================================

  always_ff @(posedge fab_clk) begin
    if (take) begin
      phase_address <= ahb_haddr[11:2];
      phase_write   <= ahb_hwrite;
      phase_word    <= (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
    end
  end

  // The request words are not reset. They stay stable through a fab reset
  // while the core may still be taking a withdrawn request.
  always_ff @(posedge fab_clk) begin
    if (launch) begin
      request_address <= phase_address;
      request_write   <= phase_write;
      request_word    <= phase_word;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (launch && phase_write) begin
      request_data <= ahb_hwdata[17:0];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      ahb_hrdata <= '0;
    end else if ((state == WAIT) && acknowledge_sync) begin
      ahb_hrdata <= response_data;
    end
  end

endmodule
