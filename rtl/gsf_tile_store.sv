// ============================================================================
// gsf_tile_store.sv : component store, one entry per position
// ============================================================================

module gsf_tile_store (
  input  logic         core_clk,
  input  logic         advance,
  input  logic         write,
  input  logic [3:0]   write_position,
  input  logic [105:0] write_word,
  input  logic [3:0]   read_position,
  output logic [105:0] read_word
);

  logic [11:0][105:0] entry;

  always_ff @(posedge core_clk) begin
    for (int position = 0; position < 12; position++) begin
      if (advance && write && write_position == 4'(position)) begin
        entry[position] <= write_word;
      end
    end
  end

  // Positions 12 to 15 do not occur and read as zero.
  always_comb begin
    read_word = '0;
    for (int position = 0; position < 12; position++) begin
      if (read_position == 4'(position)) begin
        read_word = entry[position];
      end
    end
  end

endmodule
