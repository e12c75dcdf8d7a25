// ============================================================================
// gsf_tile_multiply.sv : shared multiplier with split partial products
// ============================================================================

module gsf_tile_multiply #(
  parameter int X_WIDTH     = 20,
  parameter int Y_WIDTH     = 19,
  parameter int PIECE_WIDTH = 7
) (
  input  logic                              core_clk,
  input  logic                              advance,
  input  logic                              load,
  input  logic signed [X_WIDTH-1:0]         x_next,
  input  logic signed [Y_WIDTH-1:0]         y_next,
  input  logic                              multiply,
  input  logic signed [X_WIDTH+Y_WIDTH-1:0] addend,
  output logic [4:0][X_WIDTH+Y_WIDTH-1:0]   rows,
  output logic signed [X_WIDTH+Y_WIDTH-1:0] product
);

  localparam int PIECES        = (Y_WIDTH + PIECE_WIDTH - 1) / PIECE_WIDTH;
  localparam int TOP_SHIFT     = (PIECES - 1) * PIECE_WIDTH;
  localparam int TOP_WIDTH     = Y_WIDTH - TOP_SHIFT;
  localparam int PRODUCT_WIDTH = X_WIDTH + Y_WIDTH;

  logic signed [X_WIDTH-1:0] x;
  logic signed [Y_WIDTH-1:0] y;

  // ==========================================================================
  // Operands
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (advance && load) begin
      x <= x_next;
      y <= y_next;
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // The whole product does not fit a cycle at the slow corner, so y is cut
  // into pieces of PIECE_WIDTH bits, each a product of four Booth rows that
  // is registered on its own. The lower pieces are unsigned and take a zero
  // sign bit; the top piece keeps y's sign.
  for (genvar piece = 0; piece < 4; piece++) begin : g_piece
    if (piece < PIECES - 1) begin : g_low
      localparam int WIDTH = X_WIDTH + PIECE_WIDTH + 1;

      logic signed [PIECE_WIDTH:0] y_piece;
      logic signed [WIDTH-1:0]     piece_product;

      assign y_piece = {1'b0, y[piece*PIECE_WIDTH +: PIECE_WIDTH]};

      always_ff @(posedge core_clk) begin
        if (advance && multiply) begin
          piece_product <= WIDTH'(x) * WIDTH'(y_piece);
        end
      end

      assign rows[piece] = PRODUCT_WIDTH'(piece_product) <<< (piece * PIECE_WIDTH);
    end else if (piece == PIECES - 1) begin : g_top
      localparam int WIDTH = X_WIDTH + TOP_WIDTH;

      logic signed [TOP_WIDTH-1:0] y_piece;
      logic signed [WIDTH-1:0]     piece_product;

      assign y_piece = y[Y_WIDTH-1:TOP_SHIFT];

      always_ff @(posedge core_clk) begin
        if (advance && multiply) begin
          piece_product <= WIDTH'(x) * WIDTH'(y_piece);
        end
      end

      assign rows[piece] = PRODUCT_WIDTH'(piece_product) <<< TOP_SHIFT;
    end else begin : g_none
      assign rows[piece] = '0;
    end
  end

  // ==========================================================================
  // Product
  // ==========================================================================
  // The rows go out apart as well, so that a rounding can take them into
  // its own sum. The addend joins them, rather than waiting for the product
  // in a second carry chain.
  assign rows[4]  = addend;
  assign product = $signed(rows[0]) + $signed(rows[1]) + $signed(rows[2]) + $signed(rows[3]) + $signed(rows[4]);

endmodule
