// ============================================================================
// gsf_stream_monitor.sv : AXI4-Stream port rules at one fitter port
// ============================================================================

`timescale 1ns / 1ps

module gsf_stream_monitor #(
  parameter string NAME      = "stream",
  parameter int    WIDTH     = 64,
  parameter bit    IS_OUTPUT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  input  logic             last,
  output int               errors
);

  // The port gates are registers set on the first edge of a reset, so a port
  // may still transfer on that edge.
  localparam int RESET_GRACE = 1;

  int               reset_edges = 0;
  bit               armed = 1'b0;
  bit               waiting = 1'b0;
  logic [WIDTH-1:0] held_data = '0;
  logic             held_last = 1'b0;

  initial errors = 0;

  task automatic complain(input string message);
    errors = errors + 1;
    $display("ERROR %.3f ns %s: %s", $realtime, NAME, message);
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges = reset_edges + 1;
    end
    else begin
      reset_edges = 0;
    end
    if (reset_edges > RESET_GRACE) begin
      armed = 1'b1;
    end

    if (armed) begin
      // no unknown handshake once the first reset has acted
      if ($isunknown(valid) || $isunknown(ready)) begin
        complain("tvalid or tready unknown");
      end
      else if (IS_OUTPUT && valid && $isunknown({data, last})) begin
        complain("tdata or tlast unknown while tvalid is high");
      end

      // nothing crosses a port whose domain is in reset
      if (reset_edges > RESET_GRACE) begin
        if (IS_OUTPUT && valid !== 1'b0) begin
          complain("tvalid high while the core is in reset");
        end
        if (!IS_OUTPUT && ready !== 1'b0) begin
          complain("tready high while the core is in reset");
        end
      end

      // a beat offered and not taken stays as it is
      if (waiting && reset_edges == 0) begin
        if (valid !== 1'b1) begin
          complain("tvalid dropped before tready");
        end
        else if (data !== held_data || last !== held_last) begin
          complain("tdata or tlast changed while waiting for tready");
        end
      end
    end

    waiting = (valid === 1'b1) && (ready !== 1'b1) && (reset_edges == 0);
    held_data = data;
    held_last = last;
  end

endmodule
