// ============================================================================
// gsf_register_bus_tb.sv : unit testbench of the register bus path
// ============================================================================

`timescale 1ps / 100fs

module gsf_register_bus_tb;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] INIT_CPP      = 12'h008;
  localparam logic [11:0] TILES         = 12'h00C;
  localparam logic [11:0] CNT_TRACKS    = 12'h010;
  localparam logic [11:0] CNT_REFUSED   = 12'h020;
  localparam logic [11:0] LAYER_BASE    = 12'h100;

  // Counter order in the model: tracks, stall, hit drop, unpaired, refused, underflow
  localparam int REFUSED = 4;

  localparam int ACCESS_LIMIT = 40;

  // ==========================================================================
  // Clocks, resets and random numbers
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;
  logic core_reset;
  logic fab_reset;

  int unsigned seed;
  int unsigned random_state;
  int unsigned fab_phase;
  int          errors = 0;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    repeat (8) begin
      void'(random32());
    end
    fab_phase = random_below(2000);
    $display("seed %0d, fab_clk phase %0d ps", seed, fab_phase);
    fork
      forever #354.5 core_clk = ~core_clk;
      begin
        #(fab_phase * 1.0);
        forever #1000 fab_clk = ~fab_clk;
      end
    join_none
  end

  gsf_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  // The slave takes the port gate, as in the fitter
  /* verilator lint_off PINCONNECTEMPTY */
  gsf_reset_sync u_fab_reset_sync (
    .clk               (fab_clk),
    .rst_n             (fab_rst_n),
    .reset             (),
    .port_reset        (fab_reset),
    .egress_port_reset ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          ahb_hsel   = 1'b0;
  logic [11:0]   ahb_haddr  = '0;
  logic [1:0]    ahb_htrans = IDLE;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize  = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  logic          run;
  logic [17:0]   init_cpp;
  logic [1279:0] layer_table;
  logic          positions_busy = 1'b0;
  logic          result_busy    = 1'b0;
  logic          ev_track       = 1'b0;
  logic          ev_stall       = 1'b0;
  logic          ev_hit_drop    = 1'b0;
  logic [1:0]    ev_unpaired    = 2'd0;
  logic          ev_underflow   = 1'b0;

  gsf_register_bus dut (
    .fab_clk        (fab_clk),
    .fab_reset      (fab_reset),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .run            (run),
    .init_cpp       (init_cpp),
    .layer_table    (layer_table),
    .positions_busy (positions_busy),
    .result_busy    (result_busy),
    .n_tiles        (4'd12),
    .ev_track       (ev_track),
    .ev_stall       (ev_stall),
    .ev_hit_drop    (ev_hit_drop),
    .ev_unpaired    (ev_unpaired),
    .ev_underflow   (ev_underflow)
  );

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic        model_run = 1'b0;
  logic [17:0] model_init_cpp = '0;
  logic [15:0] model_layer [80];
  logic [31:0] model_count [6];

  function automatic void model_reset();
    model_run      = 1'b0;
    model_init_cpp = '0;
    for (int index = 0; index < 80; index++) begin
      model_layer[index] = '0;
    end
    for (int index = 0; index < 6; index++) begin
      model_count[index] = '0;
    end
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input int unsigned amount);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(amount);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Expected outcome of one access, applied to the model in issue order
  function automatic void predict(input logic [11:0] address, input logic write, input logic [2:0] size,
                                  input logic [31:0] wdata, output logic error, output logic [31:0] rdata);
    logic [9:0] word;
    logic       aligned;
    logic       is_layer;
    logic       mapped;
    logic       idle;
    int         layer_index;

    word        = address[11:2];
    aligned     = (size == 3'd2) && (address[1:0] == 2'd0);
    is_layer    = (word >= 10'h040) && (word < 10'h090);
    layer_index = int'(word) - 64;
    mapped      = aligned && (is_layer || (word <= 10'h009));
    idle        = !model_run && !positions_busy && !result_busy;
    error       = 1'b0;
    rdata       = '0;

    if (!mapped) begin
      error = 1'b1;
    end else if (write) begin
      if (is_layer || (word == 10'h002)) begin
        if (!idle) begin
          error = 1'b1;
          model_count[REFUSED] = saturating_add(model_count[REFUSED], 1);
        end else if (is_layer) begin
          model_layer[layer_index] = wdata[15:0];
        end else begin
          model_init_cpp = wdata[17:0];
        end
      end else if (word == 10'h000) begin
        model_run = wdata[0];
        if (wdata[1]) begin
          for (int index = 0; index < 6; index++) begin
            model_count[index] = '0;
          end
        end
      end else begin
        error = 1'b1;
      end
    end else if (is_layer) begin
      rdata = {16'b0, model_layer[layer_index]};
    end else begin
      case (word)
        10'h000: rdata = {31'b0, model_run};
        10'h001: rdata = {30'b0, model_run, idle};
        10'h002: rdata = {14'b0, model_init_cpp};
        10'h003: rdata = 32'd12;
        default: rdata = model_count[int'(word) - 4];
      endcase
    end
  endfunction

  task automatic check_outputs(input string label);
    if (run !== model_run) begin
      fail($sformatf("%s: run is %b, expected %b", label, run, model_run));
    end
    if (init_cpp !== model_init_cpp) begin
      fail($sformatf("%s: init_cpp is %h, expected %h", label, init_cpp, model_init_cpp));
    end
    for (int index = 0; index < 80; index++) begin
      if (layer_table[index*16 +: 16] !== model_layer[index]) begin
        fail($sformatf("%s: layer word %0d is %h, expected %h", label, index, layer_table[index*16 +: 16], model_layer[index]));
      end
    end
  endtask

  // ==========================================================================
  // Core events
  // ==========================================================================

  logic       events_on = 1'b0;
  logic [5:0] manual_event = '0;

  always @(posedge core_clk) begin
    logic [5:0]  drive;
    int unsigned value;

    // drive: {track, stall, hit_drop, unpaired code (3 counts 2), underflow}
    drive = '0;
    if (events_on) begin
      value    = random32();
      drive[5] = value[0] && value[1];
      drive[4] = value[2];
      drive[3] = value[3] && value[4];
      drive[2] = value[5] && value[6];
      drive[1] = value[7] && value[8];
      drive[0] = value[9] && value[10] && value[11];
    end else begin
      drive = manual_event;
      manual_event = '0;
    end

    ev_track     <= drive[5];
    ev_stall     <= drive[4];
    ev_hit_drop  <= drive[3];
    ev_unpaired  <= (drive[2:1] == 2'd3) ? 2'd2 : drive[2:1];
    ev_underflow <= drive[0];

    if (core_rst_n) begin
      model_count[0] = saturating_add(model_count[0], 32'(drive[5]));
      model_count[1] = saturating_add(model_count[1], 32'(drive[4]));
      model_count[2] = saturating_add(model_count[2], 32'(drive[3]));
      model_count[3] = saturating_add(model_count[3], (drive[2:1] == 2'd3) ? 2 : 32'(drive[2:1]));
      model_count[5] = saturating_add(model_count[5], 32'(drive[0]));
    end
  end

  task automatic quiet_events();
    events_on = 1'b0;
    repeat (6) @(posedge core_clk);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Transfers are posted into a queue. Each one is presented as soon as the
  // address bus is free, also while HREADY is low, and completes in its data
  // phase. With master_follows_reset the master is reset by fab_rst_n.
  int          pending_ids[$];
  logic        master_follows_reset = 1'b1;
  logic        address_valid = 1'b0;
  int          address_id = 0;
  logic        data_valid = 1'b0;
  int          data_id = 0;
  int          transfer_count = 0;

  logic [1:0]  transfer_trans  [int];
  logic [11:0] transfer_address[int];
  logic        transfer_write  [int];
  logic [2:0]  transfer_size   [int];
  logic [31:0] transfer_wdata  [int];
  logic        transfer_check  [int];
  logic        transfer_expect_error[int];
  logic [31:0] transfer_expect_rdata[int];
  logic        transfer_done   [int];
  logic        transfer_aborted[int];
  logic        transfer_error  [int];
  logic [31:0] transfer_rdata  [int];
  int          transfer_taken  [int];
  int          transfer_cycles [int];

  int          fab_cycle = 0;
  int          latency_count [ACCESS_LIMIT + 1];

  // Interconnect. The data phase select is reset with the master and then
  // points at the default slave, whose ready is 1.
  logic        fitter_data_phase = 1'b0;

  assign ahb_hready = fitter_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk) begin
    if (master_follows_reset && !fab_rst_n) begin
      fitter_data_phase <= 1'b0;
    end else if (ahb_hready === 1'b1) begin
      fitter_data_phase <= ahb_hsel;
    end
  end

  function automatic void complete(input int id);
    transfer_done[id]   = 1'b1;
    transfer_error[id]  = ahb_hresp;
    transfer_rdata[id]  = ahb_hrdata;
    transfer_cycles[id] = fab_cycle - transfer_taken[id];
    if (transfer_trans[id] != NONSEQ) begin
      if (ahb_hresp || (transfer_cycles[id] != 1)) begin
        fail($sformatf("idle or busy transfer %0d answered with hresp %b after %0d cycles", id, ahb_hresp, transfer_cycles[id]));
      end
    end else if (transfer_check[id]) begin
      if (ahb_hresp !== transfer_expect_error[id]) begin
        fail($sformatf("transfer %0d to %h (write %b, size %0d): hresp %b, expected %b", id, transfer_address[id],
                       transfer_write[id], transfer_size[id], ahb_hresp, transfer_expect_error[id]));
      end else if (!ahb_hresp && !transfer_write[id] && (ahb_hrdata !== transfer_expect_rdata[id])) begin
        fail($sformatf("transfer %0d read %h: data %h, expected %h", id, transfer_address[id], ahb_hrdata, transfer_expect_rdata[id]));
      end
      if (!ahb_hresp && (transfer_cycles[id] <= ACCESS_LIMIT)) begin
        latency_count[transfer_cycles[id]]++;
      end
    end
  endfunction

  function automatic void abort_in_flight();
    if (address_valid) begin
      transfer_aborted[address_id] = 1'b1;
      transfer_done[address_id]    = 1'b1;
    end
    if (data_valid) begin
      transfer_aborted[data_id] = 1'b1;
      transfer_done[data_id]    = 1'b1;
    end
    while (pending_ids.size() > 0) begin
      int id;
      id = pending_ids.pop_front();
      transfer_aborted[id] = 1'b1;
      transfer_done[id]    = 1'b1;
    end
  endfunction

  always @(posedge fab_clk) begin
    logic present;
    int   next_id;

    fab_cycle++;
    if (master_follows_reset && !fab_rst_n) begin
      abort_in_flight();
      address_valid <= 1'b0;
      data_valid    <= 1'b0;
      ahb_hsel      <= 1'b0;
      ahb_htrans    <= IDLE;
    end else begin
      present = !address_valid;
      if (ahb_hready) begin
        if (data_valid) begin
          complete(data_id);
        end
        data_valid <= address_valid;
        data_id    <= address_id;
        if (address_valid) begin
          ahb_hwdata <= transfer_wdata[address_id];
          transfer_taken[address_id] = fab_cycle;
        end
        present = 1'b1;
      end
      if (present) begin
        if (pending_ids.size() > 0) begin
          next_id = pending_ids.pop_front();
          address_valid <= 1'b1;
          address_id    <= next_id;
          ahb_hsel      <= 1'b1;
          ahb_htrans    <= transfer_trans[next_id];
          ahb_haddr     <= transfer_address[next_id];
          ahb_hwrite    <= transfer_write[next_id];
          ahb_hsize     <= transfer_size[next_id];
        end else begin
          address_valid <= 1'b0;
          ahb_hsel      <= random32() % 4 == 0;
          ahb_htrans    <= IDLE;
          ahb_haddr     <= 12'(random32());
        end
      end
    end
  end

  task automatic post(input logic [1:0] trans, input logic [11:0] address, input logic write, input logic [2:0] size,
                      input logic [31:0] wdata, input logic check, output int id);
    logic        error;
    logic [31:0] rdata;

    id = transfer_count;
    transfer_count++;
    transfer_trans[id]   = trans;
    transfer_address[id] = address;
    transfer_write[id]   = write;
    transfer_size[id]    = size;
    transfer_wdata[id]   = wdata;
    transfer_check[id]   = check;
    transfer_done[id]    = 1'b0;
    transfer_aborted[id] = 1'b0;
    transfer_taken[id]   = 0;
    if (check && (trans == NONSEQ)) begin
      predict(address, write, size, wdata, error, rdata);
      transfer_expect_error[id] = error;
      transfer_expect_rdata[id] = rdata;
    end
    pending_ids.push_back(id);
  endtask

  task automatic wait_done(input int id);
    int cycles;
    cycles = 0;
    while (!transfer_done[id]) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        fail($sformatf("transfer %0d to %h did not complete in %0d fab cycles", id, transfer_address[id], ACCESS_LIMIT));
        $display("REGBUS FAIL");
        $finish;
      end
    end
  endtask

  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] wdata);
    int id;
    post(NONSEQ, address, write, 3'd2, wdata, 1'b1, id);
    wait_done(id);
  endtask

  task automatic access_sized(input logic [11:0] address, input logic write, input logic [2:0] size, input logic [31:0] wdata);
    int id;
    post(NONSEQ, address, write, size, wdata, 1'b1, id);
    wait_done(id);
  endtask

  // Posts without a model update and returns the response
  task automatic access_unchecked(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                                  output logic error, output logic [31:0] rdata);
    int id;
    post(NONSEQ, address, write, 3'd2, wdata, 1'b0, id);
    wait_done(id);
    error = transfer_error[id];
    rdata = transfer_rdata[id];
  endtask

  task automatic expect_response(input string label, input logic [11:0] address, input logic write, input logic [31:0] wdata,
                                 input logic expect_error, input logic [31:0] expect_rdata);
    logic        error;
    logic [31:0] rdata;
    access_unchecked(address, write, wdata, error, rdata);
    if (error !== expect_error) begin
      fail($sformatf("%s: access to %h ended with hresp %b, expected %b", label, address, error, expect_error));
    end else if (!error && !write && (rdata !== expect_rdata)) begin
      fail($sformatf("%s: read %h gave %h, expected %h", label, address, rdata, expect_rdata));
    end
  endtask

  // ==========================================================================
  // Bus monitor
  // ==========================================================================

  logic [1:0] response_last = 2'b01;
  logic       fab_reset_last = 1'b1;
  logic       fab_reset_done = 1'b0;
  logic       core_reset_done = 1'b0;

  // No output may be unknown once its domain has been through a reset. This
  // matters in a four-state simulator only.
  always @(posedge core_clk) begin
    core_reset_done <= core_reset_done || (core_reset === 1'b1);
    if (core_reset_done && (core_reset === 1'b0) && $isunknown({run, init_cpp, layer_table})) begin
      fail("core outputs unknown after the core reset");
    end
  end

  always @(posedge fab_clk) begin
    logic [1:0] response;

    fab_reset_done <= fab_reset_done || (fab_reset === 1'b1);
    if (fab_reset_done && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      fail("AHB outputs unknown after the fab reset");
    end
    response = {ahb_hresp, ahb_hreadyout};
    if (fab_reset_last && ahb_hreadyout) begin
      fail("ahb_hreadyout is high while the fab reset is asserted");
    end
    if (!fab_reset_last && !fab_reset) begin
      if ((response_last == 2'b10) && (response != 2'b11)) begin
        fail($sformatf("first ERROR cycle followed by hresp %b, hreadyout %b", response[1], response[0]));
      end
      if ((response == 2'b11) && (response_last != 2'b10)) begin
        fail("second ERROR cycle without the first");
      end
    end
    response_last  = response;
    fab_reset_last = fab_reset;
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic power_up();
    model_reset();
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    repeat (4) @(posedge fab_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    wait (ahb_hreadyout === 1'b1);
    repeat (2) @(posedge fab_clk);
  endtask

  task automatic test_reset_values();
    check_outputs("after reset");
    for (int word = 0; word < 10; word++) begin
      access(12'(word * 4), 1'b0, '0);
    end
    for (int index = 0; index < 80; index++) begin
      access(LAYER_BASE + 12'(index * 4), 1'b0, '0);
    end
  endtask

  task automatic test_read_write();
    for (int index = 0; index < 80; index++) begin
      access(LAYER_BASE + 12'(index * 4), 1'b1, random32());
    end
    access(INIT_CPP, 1'b1, random32());
    check_outputs("after writes");
    for (int index = 0; index < 80; index++) begin
      access(LAYER_BASE + 12'(index * 4), 1'b0, '0);
    end
    access(INIT_CPP, 1'b0, '0);
    access(CTRL, 1'b1, 32'hFFFF_FFFD);
    access(CTRL, 1'b0, '0);
    access(STATUS, 1'b0, '0);
    check_outputs("run set");
    access(CTRL, 1'b1, 32'h0000_0000);
    access(STATUS, 1'b0, '0);
    access(TILES, 1'b0, '0);
    check_outputs("run clear");
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [8];
    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h0FC, 12'h240, 12'h244, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      access(unmapped[index], 1'b0, '0);
      access(unmapped[index], 1'b1, random32());
    end
    for (int offset = 1; offset < 4; offset++) begin
      access(CTRL + 12'(offset), 1'b1, 32'h1);
      access(INIT_CPP + 12'(offset), 1'b1, random32());
      access(LAYER_BASE + 12'h20 + 12'(offset), 1'b1, random32());
      access(STATUS + 12'(offset), 1'b0, '0);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access_sized(CTRL, 1'b1, 3'(size), 32'h1);
        access_sized(INIT_CPP, 1'b1, 3'(size), random32());
        access_sized(LAYER_BASE + 12'h13C, 1'b1, 3'(size), random32());
        access_sized(TILES, 1'b0, 3'(size), '0);
      end
    end
    for (int word = 1; word < 10; word++) begin
      if (word != 2) begin
        access(12'(word * 4), 1'b1, random32());
      end
    end
    check_outputs("after errors");
    for (int word = 0; word < 10; word++) begin
      access(12'(word * 4), 1'b0, '0);
    end
  endtask

  task automatic test_refused();
    access(CTRL, 1'b1, 32'h1);
    access(INIT_CPP, 1'b1, random32());
    access(LAYER_BASE + 12'h0A4, 1'b1, random32());
    access(STATUS, 1'b0, '0);
    access(CTRL, 1'b1, 32'h0);
    positions_busy = 1'b1;
    repeat (4) @(posedge core_clk);
    access(STATUS, 1'b0, '0);
    access(LAYER_BASE + 12'h1FC, 1'b1, random32());
    access(CTRL, 1'b1, 32'h1);
    access(CTRL, 1'b1, 32'h0);
    positions_busy = 1'b0;
    result_busy    = 1'b1;
    repeat (4) @(posedge core_clk);
    access(INIT_CPP, 1'b1, random32());
    access(STATUS, 1'b0, '0);
    result_busy = 1'b0;
    repeat (4) @(posedge core_clk);
    access(STATUS, 1'b0, '0);
    access(INIT_CPP, 1'b1, random32());
    access(CNT_REFUSED, 1'b0, '0);
    check_outputs("after refused writes");
  endtask

  task automatic pulse_events(input logic [5:0] drive);
    @(posedge fab_clk);
    manual_event = drive;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic test_counters();
    events_on = 1'b1;
    repeat (300 + random_below(300)) @(posedge core_clk);
    quiet_events();
    for (int word = 4; word < 10; word++) begin
      access(12'(word * 4), 1'b0, '0);
    end

    // Clear with run kept, while events arrive
    access(CTRL, 1'b1, 32'h3);
    events_on = 1'b1;
    repeat (50) @(posedge core_clk);
    quiet_events();
    for (int word = 4; word < 10; word++) begin
      access(12'(word * 4), 1'b0, '0);
    end
    access(CTRL, 1'b1, 32'h2);
    for (int word = 4; word < 10; word++) begin
      access(12'(word * 4), 1'b0, '0);
    end
    access(CTRL, 1'b0, '0);

    // Saturation, with the counts placed near the top
    force dut.u_csr.u_count_tracks.count = 32'hFFFF_FFFD;
    force dut.u_csr.u_count_unpaired.count = 32'hFFFF_FFFC;
    @(posedge core_clk);
    release dut.u_csr.u_count_tracks.count;
    release dut.u_csr.u_count_unpaired.count;
    model_count[0] = 32'hFFFF_FFFD;
    model_count[3] = 32'hFFFF_FFFC;
    pulse_events(6'b100100);
    access(CNT_TRACKS, 1'b0, '0);
    access(CNT_TRACKS + 12'h00C, 1'b0, '0);
    pulse_events(6'b100100);
    access(CNT_TRACKS, 1'b0, '0);
    access(CNT_TRACKS + 12'h00C, 1'b0, '0);
    pulse_events(6'b100010);
    pulse_events(6'b100110);
    access(CNT_TRACKS, 1'b0, '0);
    access(CNT_TRACKS + 12'h00C, 1'b0, '0);
    access(CTRL, 1'b1, 32'h2);
    access(CNT_TRACKS, 1'b0, '0);
    access(CNT_TRACKS + 12'h00C, 1'b0, '0);
  endtask

  // Pipelined transfers with idle and busy cycles between them
  task automatic test_random(input int count);
    int ids [$];
    int id;
    for (int step = 0; step < count; step++) begin
      int unsigned choice;
      logic [11:0] address;
      logic [2:0]  size;

      choice = random_below(100);
      if (choice < 40) begin
        address = LAYER_BASE + 12'(random_below(80) * 4);
      end else if (choice < 75) begin
        address = 12'(random_below(10) * 4);
      end else begin
        address = 12'(random32());
      end
      size = (random_below(10) == 0) ? 3'(random_below(8)) : 3'd2;
      if (random_below(8) == 0) begin
        address[1:0] = 2'(random32());
      end
      if ((address[11:2] == 10'h000) && (random_below(4) == 0)) begin
        post(NONSEQ, address, 1'b1, size, 32'(random_below(2)), 1'b1, id);
      end else begin
        post(NONSEQ, address, random_below(2) == 1, size, random32(), 1'b1, id);
      end
      ids.push_back(id);
      if (random_below(5) == 0) begin
        post((random_below(2) == 0) ? IDLE : BUSY, 12'(random32()), 1'b0, 3'd2, '0, 1'b0, id);
        ids.push_back(id);
      end
      if ((random_below(4) == 0) || (step == count - 1)) begin
        while (ids.size() > 0) begin
          wait_done(ids.pop_front());
        end
        if (random_below(3) == 0) begin
          access(CTRL, 1'b1, '0);
          positions_busy = random_below(4) == 0;
          result_busy    = random_below(4) == 0;
          repeat (4) @(posedge core_clk);
        end
      end
    end
    positions_busy = 1'b0;
    result_busy    = 1'b0;
    access(CTRL, 1'b1, '0);
    repeat (4) @(posedge core_clk);
    check_outputs("after random transfers");
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic assert_core_reset();
    #(random_below(709) * 1.0);
    core_rst_n = 1'b0;
    model_reset();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    #1;
  endtask

  task automatic test_core_reset_in_access();
    int id;

    access(LAYER_BASE + 12'h040, 1'b1, random32());
    access(CTRL, 1'b1, 32'h1);

    // A write in flight when the reset starts, at a random point
    post(NONSEQ, CTRL, 1'b1, 3'd2, 32'h0, 1'b0, id);
    repeat (random_below(8)) @(posedge fab_clk);
    assert_core_reset();

    // Every access during the reset ends with ERROR
    repeat (3) @(posedge fab_clk);
    expect_response("during core reset", STATUS, 1'b0, '0, 1'b1, '0);
    expect_response("during core reset", INIT_CPP, 1'b1, 32'h5, 1'b1, '0);
    wait_done(id);
    repeat (random_below(20)) @(posedge core_clk);
    check_outputs("in core reset");

    // An access in the first cycle after the release
    release_core_reset();
    post(NONSEQ, STATUS, 1'b0, 3'd2, '0, 1'b1, id);
    wait_done(id);
    access(INIT_CPP, 1'b1, random32());
    access(INIT_CPP, 1'b0, '0);
    check_outputs("after core reset");
    for (int word = 0; word < 10; word++) begin
      access(12'(word * 4), 1'b0, '0);
    end
    access(LAYER_BASE + 12'h040, 1'b0, '0);
  endtask

  // After an odd number of accesses ending with run = 1, a core reset must
  // not bring run back
  task automatic watch_run(input int cycles);
    wait (core_reset === 1'b1);
    wait (core_reset === 1'b0);
    repeat (cycles) begin
      @(posedge core_clk);
      if (run !== 1'b0) begin
        fail("run set again after a core reset");
        break;
      end
    end
  endtask

  task automatic test_no_replay(input logic in_flight);
    int id;
    int accesses;

    accesses = 2 * int'(random_below(3)) + 1;
    for (int step = 1; step < accesses; step++) begin
      access(LAYER_BASE + 12'(random_below(80) * 4), 1'b1, random32());
    end
    if (in_flight) begin
      post(NONSEQ, CTRL, 1'b1, 3'd2, 32'h1, 1'b0, id);
      repeat (random_below(7)) @(posedge fab_clk);
    end else begin
      access(CTRL, 1'b1, 32'h1);
      check_outputs("run before the core reset");
      repeat (random_below(10)) @(posedge fab_clk);
    end
    assert_core_reset();
    repeat (2 + random_below(30)) @(posedge core_clk);
    release_core_reset();
    fork
      watch_run(400);
      begin
        if (in_flight) begin
          wait_done(id);
        end
      end
    join
    access(CTRL, 1'b0, '0);
    access(STATUS, 1'b0, '0);
    check_outputs("after a core reset, no replay");
  endtask

  // A short core reset while the request line is high. The request that the
  // core may already have carried out must not be carried out again.
  task automatic test_reset_with_request_high();
    int id;

    access(CTRL, 1'b1, 32'h0);
    post(NONSEQ, CTRL, 1'b1, 3'd2, 32'h1, 1'b0, id);
    wait (dut.request === 1'b1);
    repeat (random_below(8)) @(posedge core_clk);
    assert_core_reset();
    repeat (1 + random_below(6)) @(posedge core_clk);
    release_core_reset();
    fork
      watch_run(400);
      wait_done(id);
    join
    access(CTRL, 1'b0, '0);
    check_outputs("after a short core reset with the request high");
  endtask

  // ==========================================================================
  // Fab reset alone
  // ==========================================================================

  task automatic test_fab_reset(input logic present_early);
    int id;

    access(INIT_CPP, 1'b1, random32());
    access(LAYER_BASE + 12'(random_below(80) * 4), 1'b1, random32());
    access(CTRL, 1'b1, 32'h1);
    events_on = 1'b1;

    // A transfer in flight when the reset starts. Its write of run = 1
    // changes nothing, whether or not the core carries it out.
    master_follows_reset = 1'b1;
    post(NONSEQ, CTRL, 1'b1, 3'd2, 32'h1, 1'b0, id);
    repeat (random_below(8)) @(posedge fab_clk);
    #(random_below(2000) * 1.0);
    fab_rst_n = 1'b0;
    repeat (2 + random_below(10)) @(posedge fab_clk);
    if (!transfer_done[id]) begin
      fail("the master did not drop its transfer in the fab reset");
    end
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    #1;

    if (present_early) begin
      // Presented in the first cycle after fab_rst_n rises, while the slave
      // is still held by its reset registers
      expect_response("address phase on the bus when the fab reset ends", CTRL, 1'b0, '0, 1'b1, '0);
    end else begin
      while (ahb_hreadyout !== 1'b1) begin
        @(posedge fab_clk);
      end
      #1;
    end
    post(NONSEQ, CTRL, 1'b0, 3'd2, '0, 1'b1, id);
    wait_done(id);
    access(STATUS, 1'b0, '0);
    access(INIT_CPP, 1'b0, '0);
    quiet_events();
    for (int word = 4; word < 10; word++) begin
      access(12'(word * 4), 1'b0, '0);
    end
    access(CTRL, 1'b1, '0);
    check_outputs("after fab reset");
  endtask

  // A master outside the fab reset holds a transfer on the bus through it
  task automatic test_fab_reset_held_transfer();
    int id;

    master_follows_reset = 1'b0;
    @(posedge fab_clk);
    #(random_below(2000) * 1.0);
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    post(NONSEQ, INIT_CPP, 1'b1, 3'd2, 32'h1234, 1'b0, id);
    repeat (random_below(6)) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    wait_done(id);
    if (!transfer_error[id]) begin
      fail("a transfer held through the fab reset was not answered with ERROR");
    end
    access(INIT_CPP, 1'b0, '0);
    master_follows_reset = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #400us;
    fail("watchdog");
    $display("REGBUS FAIL");
    $finish;
  end

  initial begin
    #1;
    power_up();
    test_reset_values();
    test_read_write();
    test_errors();
    test_refused();
    test_counters();
    test_random(150);
    test_core_reset_in_access();
    test_no_replay(1'b0);
    test_no_replay(1'b1);
    repeat (4) begin
      test_reset_with_request_high();
    end
    test_fab_reset(1'b1);
    test_fab_reset(1'b0);
    test_fab_reset_held_transfer();
    test_random(100);
    test_core_reset_in_access();
    test_fab_reset(random_below(2) == 1);
    test_no_replay(random_below(2) == 1);
    check_outputs("end");

    for (int cycles = 0; cycles <= ACCESS_LIMIT; cycles++) begin
      if (latency_count[cycles] != 0) begin
        $display("latency %0d fab cycles: %0d OKAY transfers", cycles, latency_count[cycles]);
      end
    end
    if (errors == 0) begin
      $display("REGBUS PASS");
    end else begin
      $display("%0d errors", errors);
      $display("REGBUS FAIL");
    end
    $finish;
  end

endmodule
