// ============================================================================
// gsf_reg_counter.sv : 32-bit saturating event counter with clear
// ============================================================================

module gsf_reg_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic [31:0] sum;
  logic        overflow;

  // The overflow test looks at the count alone, so it runs beside the
  // adder instead of waiting for its carry out
  assign sum      = count + {30'b0, increment};
  assign overflow = (&count[31:1]) && (count[0] || increment[1]);

  // Clear wins over an event in the same cycle
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (increment != 2'd0) begin
      count <= overflow ? '1 : sum;
    end
  end

endmodule
