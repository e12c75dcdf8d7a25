// ============================================================================
// gsf_xcheck_tb.sv : unknown control outputs after reset
// ============================================================================
// +undriven=core_rst_n or +undriven=fab_rst_n leaves that reset floating.

`timescale 1ns / 1ps

module gsf_xcheck_tb;

  localparam int CORE_CYCLES   = 3000;
  localparam int SETTLE_CYCLES = 4;
  localparam int REPORT_LIMIT  = 5;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;
  logic core_rst_drive;
  logic fab_rst_drive;
  logic core_rst_float;
  logic fab_rst_float;
  wire  core_rst_n;
  wire  fab_rst_n;
  string undriven;

  // 709 ps at a precision of 1 ps
  always begin
    #0.355 core_clk = 1'b1;
    #0.354 core_clk = 1'b0;
  end

  initial begin
    #0.371;
    forever #1.0 fab_clk = ~fab_clk;
  end

  assign core_rst_n = core_rst_float ? 1'bz : core_rst_drive;
  assign fab_rst_n  = fab_rst_float ? 1'bz : fab_rst_drive;

  // ==========================================================================
  // Inputs
  // ==========================================================================
  // Data that the ports ignore while their valid or select is low stay at X.
  logic         s_seed_tvalid = 1'b0;
  logic [63:0]  s_seed_tdata  = 'x;
  logic         s_hit_tvalid  = 1'b0;
  logic [127:0] s_hit_tdata   = 'x;
  logic         s_hit_tlast   = 1'bx;
  logic         m_res_tready  = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = 'x;
  logic [1:0]   ahb_htrans    = 'x;
  logic         ahb_hwrite    = 1'bx;
  logic [2:0]   ahb_hsize     = 'x;
  logic [31:0]  ahb_hwdata    = 'x;
  logic [8:0]   scan_in       = 'x;

  wire          s_seed_tready;
  wire          s_hit_tready;
  wire          m_res_tvalid;
  wire  [127:0] m_res_tdata;
  wire          m_res_tlast;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [8:0]   scan_out;

  // Interconnect. The data phase select starts at the default slave, whose
  // ready is 1, so the bus ready is known before the fitter's first reset.
  logic fitter_data_phase = 1'b0;

  always @(posedge fab_clk) begin
    if (ahb_hready === 1'b1) begin
      fitter_data_phase <= ahb_hsel;
    end
  end

  assign ahb_hready = fitter_data_phase ? ahb_hreadyout : 1'b1;

  gsf_fitter dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .s_seed_tvalid (s_seed_tvalid),
    .s_seed_tready (s_seed_tready),
    .s_seed_tdata  (s_seed_tdata),
    .s_hit_tvalid  (s_hit_tvalid),
    .s_hit_tready  (s_hit_tready),
    .s_hit_tdata   (s_hit_tdata),
    .s_hit_tlast   (s_hit_tlast),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (m_res_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tlast   (m_res_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Each output is checked at every falling edge of its clock, from
  // SETTLE_CYCLES edges after the first reset is asserted.
  int core_edges = 0;
  int fab_edges  = 0;
  int core_checked = 0;
  int fab_checked  = 0;
  int unknown [string];

  function automatic void check(input string name, input logic value);
    if (!$isunknown(value)) return;
    if (!unknown.exists(name)) unknown[name] = 0;
    unknown[name]++;
    if (unknown[name] <= REPORT_LIMIT) begin
      $display("XCHECK unknown %s = %b at %t", name, value, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    core_edges++;
    if (core_edges > SETTLE_CYCLES) begin
      check("s_seed_tready", s_seed_tready);
      check("s_hit_tready", s_hit_tready);
      check("m_res_tvalid", m_res_tvalid);
      check("m_res_tlast", m_res_tlast);
      for (int chain = 0; chain < 8; chain++) begin
        check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
      core_checked++;
    end
  end

  always @(negedge fab_clk) begin
    fab_edges++;
    if (fab_edges > SETTLE_CYCLES) begin
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
      check("scan_out[8]", scan_out[8]);
      fab_checked++;
    end
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================
  // One transfer at a time: address phase, then the data phase until
  // hreadyout. The bus returns to X as soon as the slave has taken a phase.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge fab_clk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'd2;
    do @(posedge fab_clk); while (ahb_hready !== 1'b1);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 'x;
    ahb_haddr  <= 'x;
    ahb_hwrite <= 1'bx;
    ahb_hsize  <= 'x;
    ahb_hwdata <= write ? data : 'x;
    do @(posedge fab_clk); while (ahb_hready !== 1'b1);
    $display("XCHECK access %s %03h %s %08h at %t", write ? "write" : "read ", address,
             ahb_hresp ? "ERROR" : "OKAY ", ahb_hrdata, $realtime);
    ahb_hwdata <= 'x;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 0);
    undriven = "";
    void'($value$plusargs("undriven=%s", undriven));
    core_rst_float = (undriven == "core_rst_n");
    fab_rst_float  = (undriven == "fab_rst_n");
    if (undriven != "" && !core_rst_float && !fab_rst_float) begin
      $fatal(1, "XCHECK no reset named %s", undriven);
    end

    // Both resets from the start
    core_rst_drive = 1'b0;
    fab_rst_drive  = 1'b0;
    repeat (16) @(posedge core_clk);
    core_rst_drive = 1'b1;
    repeat (8) @(posedge fab_clk);
    fab_rst_drive = 1'b1;
    repeat (16) @(posedge fab_clk);

    // Run set, status, the tile count and an address outside the table
    transfer(1'b1, 12'h000, 32'h1);
    transfer(1'b0, 12'h004, 'x);
    transfer(1'b0, 12'h00C, 'x);
    transfer(1'b0, 12'h0F0, 'x);

    // Result ready toggling, a core reset alone and a fab reset alone
    fork
      forever begin
        repeat (37) @(posedge core_clk);
        m_res_tready <= ~m_res_tready;
      end
    join_none
    repeat (800) @(posedge core_clk);
    core_rst_drive = 1'b0;
    repeat (12) @(posedge core_clk);
    core_rst_drive = 1'b1;
    repeat (400) @(posedge core_clk);
    transfer(1'b0, 12'h004, 'x);
    fab_rst_drive = 1'b0;
    repeat (6) @(posedge fab_clk);
    fab_rst_drive = 1'b1;
    repeat (40) @(posedge fab_clk);
    transfer(1'b0, 12'h010, 'x);

    while (core_edges < CORE_CYCLES) @(posedge core_clk);
    summarize();
    $finish;
  end

  // A transfer that never ends stops the run.
  initial begin
    #(CORE_CYCLES * 2.0);
    $display("XCHECK FAIL watchdog at %t", $realtime);
    summarize();
    $error("XCHECK watchdog");
    $finish;
  end

  function automatic void summarize();
    $display("XCHECK CHECKED core %0d fab %0d", core_checked, fab_checked);
    if (unknown.num() == 0) begin
      $display("XCHECK PASS");
      return;
    end
    foreach (unknown[name]) begin
      $display("XCHECK FAIL %s unknown on %0d edges", name, unknown[name]);
    end
    $error("XCHECK %0d control outputs were unknown", unknown.num());
  endfunction

endmodule
