// ============================================================================
// gsf_stall.sv : loop stall decision and its copies
// ============================================================================

module gsf_stall #(
  parameter int COPIES = 1
) (
  input  logic              core_clk,
  input  logic              reset,
  input  logic [6:0]        buffer_used,
  input  logic              result_computing,
  output logic              stall_q,
  output logic [COPIES-1:0] stall_copy_q,
  output logic              hold
);

  localparam int BUFFER_RESULTS = 64;
  localparam int MARGIN         = 2;

  logic [7:0] claimed;
  logic       hold_q;

  // The stall takes two cycles to freeze the loop, in which one more result
  // can enter the result unit, so two free results are kept beyond those
  // still being computed.
  assign claimed = {1'b0, buffer_used} + {7'd0, result_computing};

  // ==========================================================================
  // Decision for the top
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stall_q <= 1'b0;
      hold_q  <= 1'b0;
    end
    else begin
      stall_q <= (claimed > 8'(BUFFER_RESULTS - MARGIN));
      hold_q  <= stall_q;
    end
  end

  assign hold = hold_q;

  // ==========================================================================
  // Copies for the tiles
  // ==========================================================================

  // Every copy is its own register on the same inputs as stall_q, so that it
  // can be placed among its tiles and still change in the same cycle. None
  // may be retimed or fed from another copy, or its tiles hold a cycle late.
  if (COPIES == 1) begin : g_single
    assign stall_copy_q = stall_q;
  end
  else begin : g_copies
    always_ff @(posedge core_clk) begin
      if (reset) begin
        stall_copy_q <= '0;
      end
      else begin
        stall_copy_q <= {COPIES{claimed > 8'(BUFFER_RESULTS - MARGIN)}};
      end
    end
  end

endmodule
