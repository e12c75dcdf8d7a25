// ============================================================================
// gsf_ahb_monitor.sv : AHB-Lite response rules at the register bus
// ============================================================================

`timescale 1ns / 1ps

module gsf_ahb_monitor #(
  parameter int LONGEST_WAIT = 200
) (
  input  logic       fab_clk,
  input  logic       fab_rst_n,
  input  logic       hsel,
  input  logic [1:0] htrans,
  input  logic       hready,
  input  logic       hreadyout,
  input  logic       hresp,
  output int         errors,
  output int         cut_accesses
);

  int edges_since_fall = 0;
  bit fall_seen = 1'b0;
  bit armed = 1'b0;
  bit resetting = 1'b0;
  bit owned = 1'b0;
  bit cut = 1'b0;
  bit stale = 1'b0;
  bit first_sampled = 1'b0;
  int wait_states = 0;
  string cut_reason = "";

  initial begin
    errors = 0;
    cut_accesses = 0;
  end

  task automatic complain(input string message);
    errors = errors + 1;
    $display("ERROR %.3f ns ahb: %s", $realtime, message);
  endtask

  // A pulse shorter than a cycle still resets the slave
  always @(negedge fab_rst_n) begin
    fall_seen = 1'b1;
  end

  always @(posedge fab_clk) begin
    bit address_phase;
    bit handed;
    bit rises;
    bit known;
    bit first;
    bit second;
    bit paired;

    // Edges since the fall
    if (fall_seen) begin
      fall_seen = 1'b0;
      edges_since_fall = 1;
    end
    else if (edges_since_fall > 0 && edges_since_fall < 1000) begin
      edges_since_fall = edges_since_fall + 1;
    end

    known = !$isunknown({hreadyout, hresp});
    first = known && hresp && !hreadyout;
    second = known && hresp && hreadyout;

    // Power-up judged from the third edge
    // The slave starts from an unknown state, and its reset acts from the
    // second edge, so the samples before the third edge are not judged and
    // no ERROR response is taken to have begun in them.
    if (!armed && edges_since_fall == 3) begin
      armed = 1'b1;
      first_sampled = 1'b0;
    end

    // Port gate
    // The sample at the first edge is still the one from before the fall. At
    // the second the port is closed, but for the second cycle of an ERROR
    // response whose first cycle the first edge sampled.
    if (edges_since_fall == 2) begin
      resetting = 1'b1;
      if (hreadyout !== 1'b0 && !(second && first_sampled)) begin
        complain("hreadyout high at the second fab_clk edge of the register bus reset");
      end
    end
    if (resetting && fab_rst_n !== 1'b1 && edges_since_fall > 2) begin
      if (hreadyout !== 1'b0) begin
        complain("hreadyout high during the register bus reset");
      end
      if (hresp !== 1'b0) begin
        complain("hresp high during the register bus reset");
      end
    end
    rises = resetting && edges_since_fall > 2 && fab_rst_n === 1'b1 && hreadyout === 1'b1;
    if (resetting && owned && !cut) begin
      cut = 1'b1;
      cut_reason = "an access cut by the register bus reset";
    end

    // ERROR pairing at every edge
    paired = 1'b1;
    if (armed) begin
      if (!known) begin
        complain("hreadyout or hresp unknown");
        paired = 1'b0;
      end
      else if (first_sampled && first) begin
        complain("ERROR response longer than two cycles");
        paired = 1'b0;
      end
      else if (first_sampled && !second) begin
        complain("ERROR response not completed in its second cycle");
        paired = 1'b0;
      end
      else if (second && !first_sampled) begin
        complain("ERROR response without its first cycle");
        paired = 1'b0;
      end
    end
    first_sampled = first;

    // Response of the data phase in progress
    if (armed && paired) begin
      if (owned) begin
        if (!hreadyout && !hresp && !resetting) begin
          wait_states = wait_states + 1;
          if (wait_states == LONGEST_WAIT) begin
            complain($sformatf("access still waiting after %0d cycles", LONGEST_WAIT));
          end
        end
        if (hreadyout && !hresp && cut) begin
          complain({cut_reason, " ended OKAY"});
        end
        if (hreadyout && cut) begin
          cut_accesses = cut_accesses + 1;
        end
      end
      else if (hresp) begin
        complain("ERROR response while no access is in its data phase");
      end
      else if (!resetting && !hreadyout) begin
        complain("no zero-wait OKAY without a transfer in the data phase");
      end
    end

    if (rises) begin
      resetting = 1'b0;
    end

    // Data phase ownership
    // It follows the bus alone and survives the reset. A phase handed from
    // the first edge after the fall until hreadyout rises is cut, and so is
    // an address phase that waited on the bus at the edge where it rose.
    address_phase = (hsel === 1'b1) && (htrans[1] === 1'b1);
    handed = (hready === 1'b1);
    if (handed) begin
      if (owned && hreadyout !== 1'b1) begin
        complain("bus ready high while the slave holds its data phase");
      end
      owned = address_phase;
      cut = 1'b0;
      wait_states = 0;
      if (owned && (edges_since_fall == 1 || resetting)) begin
        cut = 1'b1;
        cut_reason = "an access handed to the slave in its reset";
      end
      else if (owned && stale) begin
        cut = 1'b1;
        cut_reason = "an address phase on the bus as hreadyout rose";
      end
      stale = 1'b0;
    end
    else if (resetting) begin
      stale = address_phase;
    end
    else begin
      stale = stale && address_phase;
    end
  end

endmodule
