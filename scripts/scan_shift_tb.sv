// ============================================================================
// scan_shift_tb.sv : shift harness for a final netlist
// ============================================================================
// scan_shift.py writes the two included files: the chain count and length of
// the run, and the netlist's instance with its test controls and clocks.

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift_size.svh"

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  integer            response;

  // 100 MHz on every clock of the netlist
  always #5 clock = ~clock;

  `include "scan_shift_dut.svh"

  // Bit k of the stimulus is set up before rising edge k + 1, and line k of
  // the response is read at the falling edge after rising edge k + 1.
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      $fwrite(response, "%b\n", scan_out);
      if (cycle < CYCLES) begin
        scan_in = stimulus[cycle];
      end
    end
    $fclose(response);
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
