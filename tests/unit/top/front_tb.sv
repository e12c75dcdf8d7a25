// ============================================================================
// front_tb.sv : ingress, pairing and frame tests of the scheduler
// ============================================================================

module front_tb;

  logic          clk;
  logic          reset;
  logic          run;
  logic          free_hold;
  logic          held_hold;
  logic          held_hold_next;
  logic [1279:0] layer_table;
  logic [17:0]   init_cpp;
  string         test_name;
  int            stall_percent;
  int            cycle;
  int            burst;
  int            held_cycles;
  int            reset_at;
  int            seed;

  // Copy "free" never stalls. Copy "held" gets random stall bursts in the
  // stall test and must produce the same frames in its unheld cycles.
  front_bench u_free (
    .clk         (clk),
    .reset       (reset),
    .hold        (free_hold),
    .hold_next   (free_hold),
    .run         (run),
    .layer_table (layer_table),
    .init_cpp    (init_cpp)
  );

  front_bench u_held (
    .clk         (clk),
    .reset       (reset),
    .hold        (held_hold),
    .hold_next   (held_hold_next),
    .run         (run),
    .layer_table (layer_table),
    .init_cpp    (init_cpp)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Stall bursts
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    held_hold <= held_hold_next;
    if (burst > 0) begin
      held_hold_next <= 1'b1;
      burst = burst - 1;
    end
    else begin
      held_hold_next <= 1'b0;
      if (test_name == "stall" && cycle > 60 && ($urandom % 100) < stall_percent / 3) begin
        burst = 1 + ($urandom % 6);
      end
    end
    if (held_hold) begin
      held_cycles = held_cycles + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  task automatic finish_test();
    int errors;
    if (test_name == "stall" || test_name == "throughput") begin
      int length;
      length = (u_free.frame_record.size() < u_held.frame_record.size()) ? u_free.frame_record.size()
                                                                         : u_held.frame_record.size();
      if (length < 6000) begin
        $display("ERROR only %0d frame beats compared", length);
        u_free.errors = u_free.errors + 1;
      end
      for (int i = 0; i < length; i++) begin
        if (u_free.frame_record[i] !== u_held.frame_record[i]) begin
          $display("ERROR beat %0d differs with stalls: %h against %h", i, u_held.frame_record[i],
                   u_free.frame_record[i]);
          u_free.errors = u_free.errors + 1;
          break;
        end
      end
      if (u_free.missed_slots != 0 || u_held.missed_slots != 0) begin
        $display("ERROR %0d and %0d start slots passed while tracks waited", u_free.missed_slots,
                 u_held.missed_slots);
        u_free.errors = u_free.errors + 1;
      end
      $display("compared %0d frame beats, %0d held cycles", length, held_cycles);
    end
    u_free.final_checks();
    u_held.final_checks();
    errors = u_free.errors + u_held.errors;
    $display("starts %0d, drops %0d, seed discards %0d, packet discards %0d",
             u_free.starts, u_free.seen_drops, u_free.seen_seed_discards, u_free.seen_hit_discards);
    if (errors == 0) begin
      $display("PASS front %s seed %0d", test_name, seed);
    end
    else begin
      $display("FAIL front %s seed %0d: %0d errors", test_name, seed, errors);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "rules";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    void'($urandom(seed));
    for (int i = 0; i < 40; i++) begin
      layer_table[32 * i +: 32] = $urandom;
    end
    init_cpp       = 18'($urandom);
    cycle          = 0;
    burst          = 0;
    held_cycles    = 0;
    free_hold      = 1'b0;
    held_hold      = 1'b0;
    held_hold_next = 1'b0;
    reset          = 1'b1;
    run            = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    run   = 1'b1;

    if (test_name == "stall" || test_name == "throughput") begin
      u_free.plenty = 1'b1;
      u_held.plenty = 1'b1;
    end

    if (test_name == "full" || test_name == "seedfull") begin
      repeat (2900) @(posedge clk);
      if (test_name == "full") begin
        if (u_free.model_packets.size() != 256 || u_free.s_hit_tready) begin
          $display("ERROR hit ring took %0d packets, ready %b", u_free.model_packets.size(),
                   u_free.s_hit_tready);
          u_free.errors = u_free.errors + 1;
        end
      end
      else begin
        if (u_free.model_seeds.size() != 256 || u_free.s_seed_tready) begin
          $display("ERROR seed ring took %0d seeds, ready %b", u_free.model_seeds.size(),
                   u_free.s_seed_tready);
          u_free.errors = u_free.errors + 1;
        end
      end
    end

    if (test_name == "run") begin
      repeat (3000) @(posedge clk);
      @(negedge clk);
      run = 1'b0;
      repeat (2) @(posedge clk);
      repeat (1500) begin
        @(posedge clk);
        if (u_free.s_seed_tready || u_free.s_hit_tready) begin
          $display("ERROR stream ready while run is clear");
          u_free.errors = u_free.errors + 1;
        end
      end
      if (u_free.u_harness.positions_busy) begin
        $display("ERROR positions did not drain with run clear");
        u_free.errors = u_free.errors + 1;
      end
      @(negedge clk);
      run = 1'b1;
    end

    if (test_name == "reset") begin
      reset_at = 500 + ($urandom % 1000);
      repeat (reset_at) @(posedge clk);
      while (u_free.u_harness.u_hit_in.packet_q == 2'd0) begin
        @(posedge clk);
        if (u_free.hit_sent >= u_free.hit_beats.size()) begin
          $display("ERROR no packet in progress to cut");
          u_free.errors = u_free.errors + 1;
          break;
        end
      end
      @(negedge clk);
      reset = 1'b1;
      repeat (4) @(negedge clk);
      reset = 1'b0;
    end

    fork
      begin
        while (!(u_free.drained() && u_held.drained())) begin
          @(posedge clk);
        end
        repeat (200) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR watchdog: streams or positions did not drain");
        u_free.errors = u_free.errors + 1;
      end
    join_any
    finish_test();
  end

endmodule
