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
  input  logic       hreadyout,
  input  logic       hresp,
  output int         errors
);

  localparam int RESET_GRACE = 2;

  int reset_edges = 0;
  bit armed = 1'b0;
  bit settling = 1'b1;
  bit data_phase = 1'b0;
  bit error_first = 1'b0;
  int wait_states = 0;

  initial errors = 0;

  task automatic complain(input string message);
    errors = errors + 1;
    $display("ERROR %.3f ns ahb: %s", $realtime, message);
  endtask

  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1) begin
      reset_edges = reset_edges + 1;
      if (reset_edges > RESET_GRACE) begin
        armed = 1'b1;
        if (hreadyout !== 1'b0) begin
          complain("hreadyout high during the register bus reset");
        end
      end
      data_phase = 1'b0;
      error_first = 1'b0;
      settling = 1'b1;
      wait_states = 0;
    end
    else begin
      reset_edges = 0;

      // hreadyout stays low after the release until the slave's own reset ends
      if (settling && hreadyout === 1'b1) begin
        settling = 1'b0;
      end

      if (armed && !settling) begin
        if ($isunknown({hreadyout, hresp})) begin
          complain("hreadyout or hresp unknown");
        end
        else if (data_phase) begin
          if (hresp && !hreadyout) begin
            if (error_first) begin
              complain("ERROR response longer than two cycles");
            end
            error_first = 1'b1;
          end
          else if (hresp && hreadyout) begin
            if (!error_first) begin
              complain("ERROR response without its first cycle");
            end
            error_first = 1'b0;
          end
          else begin
            if (error_first) begin
              complain("ERROR response not completed in its second cycle");
            end
            error_first = 1'b0;
            if (!hreadyout) begin
              wait_states = wait_states + 1;
              if (wait_states == LONGEST_WAIT) begin
                complain($sformatf("access still waiting after %0d cycles", LONGEST_WAIT));
              end
            end
          end
        end
        else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          complain("no zero-wait OKAY without a transfer in the data phase");
        end
      end

      // the address phase on the bus moves into the data phase
      if (hreadyout === 1'b1 && !settling) begin
        data_phase = (hsel === 1'b1) && (htrans[1] === 1'b1);
        wait_states = 0;
      end
    end
  end

endmodule
