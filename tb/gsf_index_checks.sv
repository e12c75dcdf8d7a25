// ============================================================================
// gsf_index_checks.sv : array reads held within their entries
// ============================================================================

`timescale 1ns / 1ps

// The equivalence check takes a read past an array's last entry as
// don't-care, so every such read is checked here in each cycle that stores it.

module gsf_checks_armed (
  input  logic core_clk,
  input  logic reset,
  output logic armed
);

  // Armed after four cycles of reset, like the RTL's own checks
  logic       checks_armed = 1'b0;
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge core_clk) begin
    if (reset !== 1'b1) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset === 1'b1 && reset_cycles == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  assign armed = checks_armed;

endmodule

// ============================================================================
// Collapse
// ============================================================================

module gsf_collapse_index_check #(
  parameter int CHILDREN = 24,
  parameter int SLOT     = 5
) (
  input  logic                 core_clk,
  input  logic                 reset,
  input  logic                 advance,
  input  logic                 read_valid,
  input  logic                 out_valid,
  input  logic [3:0][SLOT-1:0] read_rank,
  input  logic [3:0][SLOT-1:0] read_index,
  input  logic [3:0][SLOT-1:0] out_index
);

  logic armed;

  gsf_checks_armed u_armed (
    .core_clk (core_clk),
    .reset    (reset),
    .armed    (armed)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    slot_q_index : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !armed)
      1'b1 |=> ((advance && read_valid) |-> read_rank[l] < CHILDREN))
      else $error("slot_q read past its last entry on lane %0d", l);

    bank_weight_index : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !armed)
      1'b1 |=> ((advance && read_valid) |-> read_index[l] < CHILDREN))
      else $error("bank_weight read past its last entry on lane %0d", l);

    bank_data_index : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !armed)
      1'b1 |=> ((advance && out_valid) |-> out_index[l] < CHILDREN))
      else $error("bank_data read past its last entry on lane %0d", l);
  end

endmodule

// ============================================================================
// Result calculation
// ============================================================================

module gsf_result_index_check #(
  parameter int N_TILES = 12,
  parameter int SLOT    = 4
) (
  input  logic       core_clk,
  input  logic       reset,
  input  logic [3:0] select,
  input  logic       sweep,
  input  logic       scale,
  input  logic       spread_select,
  input  logic       write_mean,
  input  logic       write_covariance,
  input  logic       zero,
  input  logic       result_valid
);

  logic            armed;
  logic [SLOT-1:0] even_index;
  logic [SLOT-1:0] odd_index;
  logic            word_used;

  gsf_checks_armed u_armed (
    .core_clk (core_clk),
    .reset    (reset),
    .armed    (armed)
  );

  assign even_index = SLOT'({select[3:1], 1'b0});
  assign odd_index  = SLOT'({select[3:1], 1'b1});

  // The sweep uses both words of a pair. Elsewhere only the word that
  // select[0] picks is used, and a covariance takes it only for a zero sum.
  assign word_used = scale || spread_select || write_mean || (zero && write_covariance) || result_valid;

  component_q_even_index : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !armed)
    1'b1 |=> ((sweep || (word_used && !select[0])) |-> even_index < N_TILES))
    else $error("component_q even read past its last entry");

  component_q_odd_index : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !armed)
    1'b1 |=> ((sweep || (word_used && select[0])) |-> odd_index < N_TILES))
    else $error("component_q odd read past its last entry");

endmodule

// ============================================================================
// Register file
// ============================================================================

module gsf_csr_index_check #(
  parameter int ENTRIES = 80
) (
  input  logic       core_clk,
  input  logic       reset,
  input  logic       fetch,
  input  logic       is_layer,
  input  logic [6:0] layer_index
);

  logic armed;

  gsf_checks_armed u_armed (
    .core_clk (core_clk),
    .reset    (reset),
    .armed    (armed)
  );

  layer_register_index : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !armed)
    1'b1 |=> ((fetch && is_layer) |-> layer_index < ENTRIES))
    else $error("layer_register read past its last entry");

endmodule

// ============================================================================
// Binds
// ============================================================================

bind gsf_collapse gsf_collapse_index_check #(
  .CHILDREN (CHILDREN),
  .SLOT     (SLOT)
) u_index_check (
  .core_clk   (core_clk),
  .reset      (reset),
  .advance    (advance),
  .read_valid (read_valid_q),
  .out_valid  (out_valid_q),
  .read_rank  ({g_lane[3].read_rank, g_lane[2].read_rank, g_lane[1].read_rank, g_lane[0].read_rank}),
  .read_index ({g_lane[3].read_index, g_lane[2].read_index, g_lane[1].read_index, g_lane[0].read_index}),
  .out_index  ({g_lane[3].out_index_q, g_lane[2].out_index_q, g_lane[1].out_index_q, g_lane[0].out_index_q})
);

bind gsf_result_calc gsf_result_index_check #(
  .N_TILES (N_TILES),
  .SLOT    (SLOT)
) u_index_check (
  .core_clk         (core_clk),
  .reset            (reset),
  .select           (select_q),
  .sweep            (sweep_q),
  .scale            (scale_q),
  .spread_select    (spread_select_q),
  .write_mean       (write_k_q || write_phi_q),
  .write_covariance (write_kk_q || write_kp_q || write_pp_q),
  .zero             (zero_q),
  .result_valid     (result_valid)
);

bind gsf_csr gsf_csr_index_check #(
  .ENTRIES (LAYER_REGISTERS)
) u_index_check (
  .core_clk    (core_clk),
  .reset       (core_reset),
  .fetch       (fetch),
  .is_layer    (is_layer),
  .layer_index (layer_index)
);
