// ============================================================================
// gsf_collapse_rank.sv : curvature compares of one child against all
// ============================================================================

module gsf_collapse_rank #(
  parameter int CHILDREN = 24
) (
  input  logic [17:0]            curvature,
  input  logic [4:0]             index,
  input  logic [CHILDREN*18-1:0] all_curvatures,
  output logic [CHILDREN-1:0]    below
);

  // Child j counts toward the rank when its curvature is lower, or equal with
  // a lower index. The index order is appended as a low bit, so one signed
  // compare per child covers both cases.
  for (genvar j = 0; j < CHILDREN; j++) begin : g_child
    logic signed [18:0] other;
    logic signed [18:0] own;

    assign other    = {all_curvatures[18*j +: 18], 1'b0};
    assign own      = {curvature, 5'(j) < index};
    assign below[j] = other < own;
  end

endmodule
