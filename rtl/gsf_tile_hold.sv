// ============================================================================
// gsf_tile_hold.sv : values kept across frames, one slot per child
// ============================================================================

module gsf_tile_hold #(
  parameter int WIDTH  = 18,
  parameter int LEVELS = 1,
  parameter int SLOTS  = 2
) (
  input  logic                                    core_clk,
  input  logic                                    advance,
  input  logic [LEVELS-1:0][SLOTS-1:0]            load,
  input  logic [WIDTH-1:0]                        value_in,
  output logic [LEVELS-1:0][SLOTS-1:0][WIDTH-1:0] value
);

  // Level 0 takes the new value. Every further level takes the level before
  // it six cycles later, on the edge where the next frame's value arrives
  // below it.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (level == 0) begin : g_first
        always_ff @(posedge core_clk) begin
          if (advance && load[level][slot]) begin
            value[level][slot] <= value_in;
          end
        end
      end else begin : g_later
        always_ff @(posedge core_clk) begin
          if (advance && load[level][slot]) begin
            value[level][slot] <= value[level-1][slot];
          end
        end
      end
    end
  end

endmodule
