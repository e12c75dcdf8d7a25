// ============================================================================
// gsf_reset_sync.sv : reset synchronizer with two registered stages
// ============================================================================

module gsf_reset_sync #(
  parameter bit EGRESS_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic port_reset,
  output logic egress_port_reset
);

  logic [1:0] release_chain;
  logic       reset_early;

  // Asynchronous assertion, synchronous release. These two flops are the only
  // ones in the design with an asynchronous clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // Two plain registers, so the reset reaches the logic only on an edge
  always_ff @(posedge clk) begin
    reset_early <= !release_chain[1];
    reset       <= reset_early;
  end

  // The port gates are registers of their own. They rise on the first edge
  // after the reset pin falls, one edge ahead of the domain reset, so that no
  // port takes a transfer on the edge before the logic behind it is reset,
  // and they fall on the same edge as the domain reset. Separate copies, so
  // that the port paths do not wait on the buffer tree of the domain reset.
  logic port_gate_next;

  assign port_gate_next = !release_chain[1] || reset_early;

  always_ff @(posedge clk) begin
    port_reset <= port_gate_next;
  end

  // Where the egress stands across the die from the ingress, it takes a copy
  // of its own, placed by its port registers
  if (EGRESS_COPY) begin : g_egress_copy
    logic egress_reset_q;

    always_ff @(posedge clk) begin
      egress_reset_q <= port_gate_next;
    end

    assign egress_port_reset = egress_reset_q;
  end
  else begin : g_shared
    assign egress_port_reset = port_reset;
  end

endmodule
