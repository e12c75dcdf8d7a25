// ============================================================================
// gsf_stall.sv : loop stall decision and the top's copy
// ============================================================================

module gsf_stall (
  input  logic       core_clk,
  input  logic       reset,
  input  logic [6:0] buffer_used,
  input  logic       result_computing,
  output logic       stall_q,
  output logic       hold
);

  localparam int BUFFER_RESULTS = 64;
  localparam int MARGIN         = 2;

  logic [7:0] claimed;
  logic       hold_q;

  // The stall takes two cycles to freeze the loop, in which one more result
  // can enter the result unit, so two free results are kept beyond those
  // still being computed.
  assign claimed = {1'b0, buffer_used} + {7'd0, result_computing};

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

endmodule
