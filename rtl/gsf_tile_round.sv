// ============================================================================
// gsf_tile_round.sv : round to nearest even, add and saturate
// ============================================================================

module gsf_tile_round #(
  parameter int ROWS      = 1,
  parameter int IN_WIDTH  = 34,
  parameter int SHIFT     = 14,
  parameter int ADD_WIDTH = 18,
  parameter int OUT_WIDTH = 18
) (
  input  logic [ROWS-1:0][IN_WIDTH-1:0] rows,
  input  logic signed [ADD_WIDTH-1:0]   addend,
  output logic signed [OUT_WIDTH-1:0]   result
);

  localparam int ADD_SPAN       = ADD_WIDTH + SHIFT;
  localparam int SUM_WIDTH      = (IN_WIDTH > ADD_SPAN ? IN_WIDTH : ADD_SPAN) + 2;
  localparam int QUOTIENT_WIDTH = SUM_WIDTH - SHIFT;

  logic signed [SUM_WIDTH-1:0]      total;
  logic signed [QUOTIENT_WIDTH-1:0] quotient;

  // ==========================================================================
  // Sum
  // ==========================================================================
  // The value is the sum of the rows. rne(x, s) is (x + 2^(s-1) - 1 + x[s])
  // >> s, so the rows, the addend, the half and the odd bit x[s] go into one
  // sum with a single carry chain. x[s] comes from a short sum of the low
  // bits alone.
  generate
    if (SHIFT >= 1) begin : g_round
      logic [SHIFT:0] low_sum;
      logic           odd;

      always_comb begin
        low_sum = '0;
        for (int row = 0; row < ROWS; row++) begin
          low_sum = low_sum + rows[row][SHIFT:0];
        end
      end

      assign odd = low_sum[SHIFT];

      always_comb begin
        total = (SUM_WIDTH'(addend) <<< SHIFT) + SUM_WIDTH'((64'd1 << (SHIFT - 1)) - 64'd1) + SUM_WIDTH'({1'b0, odd});
        for (int row = 0; row < ROWS; row++) begin
          total = total + SUM_WIDTH'($signed(rows[row]));
        end
      end
    end else begin : g_exact
      always_comb begin
        total = SUM_WIDTH'(addend);
        for (int row = 0; row < ROWS; row++) begin
          total = total + SUM_WIDTH'($signed(rows[row]));
        end
      end
    end
  endgenerate

  assign quotient = total[SUM_WIDTH-1:SHIFT];

  // ==========================================================================
  // Saturation
  // ==========================================================================
  generate
    if (QUOTIENT_WIDTH > OUT_WIDTH) begin : g_saturate
      logic fits;

      assign fits = (&quotient[QUOTIENT_WIDTH-1:OUT_WIDTH-1]) | ~(|quotient[QUOTIENT_WIDTH-1:OUT_WIDTH-1]);

      always_comb begin
        if (fits) begin
          result = quotient[OUT_WIDTH-1:0];
        end else begin
          result = {quotient[QUOTIENT_WIDTH-1], {(OUT_WIDTH-1){~quotient[QUOTIENT_WIDTH-1]}}};
        end
      end
    end else begin : g_extend
      assign result = OUT_WIDTH'(quotient);
    end
  endgenerate

endmodule
