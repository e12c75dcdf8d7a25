// ============================================================================
// tb_collapse.sv : collapse and result unit against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_collapse;

  parameter int N_TILES = 12;

  localparam int WORD          = 106 * N_TILES;
  localparam int STIMULUS_BITS = 7 + WORD;
  localparam int LAYER_BEATS   = N_TILES / 2;
  localparam int MAX_CYCLES    = 20000;
  localparam int MAX_BEATS     = 8000;
  localparam int MAX_EVENTS    = 2000;
  localparam int BEAT_LATENCY  = 7;
  localparam int RESULT_LIMIT  = 40;

  // ==========================================================================
  // Clock, reset and hold
  // ==========================================================================

  logic core_clk = 1'b0;
  logic reset    = 1'b1;
  logic hold     = 1'b0;

  always #0.3545 core_clk = ~core_clk;

  int unsigned random_state;
  int          hold_percent;
  int          burst;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Single held cycles, short runs and occasional long runs
  always @(posedge core_clk) begin
    if (burst > 0) begin
      hold  <= 1'b1;
      burst <= burst - 1;
    end
    else if (next_random() % 100 < hold_percent) begin
      hold  <= 1'b1;
      burst <= (next_random() % 10 == 0) ? int'(next_random() % 40) : int'(next_random() % 3);
    end
    else begin
      hold <= 1'b0;
    end
  end

  // ==========================================================================
  // Units under test, connected as in the top
  // ==========================================================================

  logic                 gather_valid;
  logic                 gather_merged;
  logic                 gather_last;
  logic [3:0]           gather_position;
  logic [WORD-1:0]      gather_data;
  logic                 gather_q_valid;
  logic                 gather_q_merged;
  logic [3:0]           gather_q_position;
  logic [WORD-1:0]      gather_q_data;
  logic                 bcast_valid;
  logic                 bcast_last;
  logic [3:0]           bcast_position;
  logic [19:0]          bcast_rank;
  logic [423:0]         bcast_child;
  logic                 underflow_event;
  logic [3:0]           underflow_position;
  logic                 result_valid;
  logic [3:0]           result_position;
  logic [3:0]           result_dominant;
  logic [17:0]          result_mean_k;
  logic [17:0]          result_mean_phi;
  logic [17:0]          result_cov_kk;
  logic [17:0]          result_cov_kp;
  logic [17:0]          result_cov_pp;
  logic [105:0]         result_component;
  logic                 busy;

  gsf_collapse #(
    .N_TILES (N_TILES)
  ) dut_collapse (
    .core_clk           (core_clk),
    .reset              (reset),
    .hold               (hold),
    .gather_valid       (gather_valid),
    .gather_merged      (gather_merged),
    .gather_last        (gather_last),
    .gather_position    (gather_position),
    .gather_data        (gather_data),
    .gather_q_valid     (gather_q_valid),
    .gather_q_merged    (gather_q_merged),
    .gather_q_position  (gather_q_position),
    .gather_q_data      (gather_q_data),
    .bcast_valid        (bcast_valid),
    .bcast_last         (bcast_last),
    .bcast_position     (bcast_position),
    .bcast_rank         (bcast_rank),
    .bcast_child        (bcast_child),
    .underflow_event    (underflow_event),
    .underflow_position (underflow_position)
  );

  gsf_result_calc #(
    .N_TILES (N_TILES)
  ) dut_result (
    .core_clk          (core_clk),
    .reset             (reset),
    .hold              (hold),
    .gather_q_valid    (gather_q_valid),
    .gather_q_merged   (gather_q_merged),
    .gather_q_position (gather_q_position),
    .gather_q_data     (gather_q_data),
    .result_valid      (result_valid),
    .result_position   (result_position),
    .result_dominant   (result_dominant),
    .result_mean_k     (result_mean_k),
    .result_mean_phi   (result_mean_phi),
    .result_cov_kk     (result_cov_kk),
    .result_cov_kp     (result_cov_kp),
    .result_cov_pp     (result_cov_pp),
    .result_component  (result_component),
    .busy              (busy)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [448:0]             beats [MAX_BEATS];
  logic [3:0]               underflows [MAX_EVENTS];
  logic [203:0]             results [MAX_EVENTS];
  logic [31:0]              counts [4];

  int stimulus_count;
  int beat_total;
  int underflow_total;
  int result_total;

  initial begin
    string folder;
    int    seed;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/collapse/vectors";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("hold_percent=%d", hold_percent)) begin
      hold_percent = 0;
    end
    random_state = 32'h9E3779B9 ^ seed;
    burst        = 0;

    $readmemh({folder, "/counts.hex"}, counts);
    stimulus_count  = int'(counts[0]);
    beat_total      = int'(counts[1]);
    underflow_total = int'(counts[2]);
    result_total    = int'(counts[3]);
    if (stimulus_count > MAX_CYCLES || beat_total > MAX_BEATS || underflow_total > MAX_EVENTS
        || result_total > MAX_EVENTS) begin
      $display("BENCH FAIL vectors exceed the bench's arrays");
      $finish;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    if (beat_total > 0) begin
      $readmemh({folder, "/beats.hex"}, beats, 0, beat_total - 1);
    end
    if (underflow_total > 0) begin
      $readmemh({folder, "/underflows.hex"}, underflows, 0, underflow_total - 1);
    end
    if (result_total > 0) begin
      $readmemh({folder, "/results.hex"}, results, 0, result_total - 1);
    end
    $display("vectors %s: %0d cycles, %0d beats, %0d underflows, %0d results, hold %0d%%",
             folder, stimulus_count, beat_total, underflow_total, result_total, hold_percent);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // A gather beat stays on the inputs until a cycle without hold takes it, as
  // the tiles' output registers are held with the collapse.
  int step;
  int cycle;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      step <= 0;
    end
    else if (!hold && step < stimulus_count) begin
      step <= step + 1;
    end
  end

  always_comb begin
    {gather_valid, gather_merged, gather_last, gather_position, gather_data} = '0;
    if (!reset && step < stimulus_count) begin
      {gather_valid, gather_merged, gather_last, gather_position, gather_data} = stimulus[step];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;
  int beat_count;
  int underflow_count;
  int result_count;
  int unheld;
  int second;
  int child_capture [$];
  int last_beat_edge;
  int result_capture [$];
  int beat_latency_min;
  int beat_latency_max;
  int result_latency_min;
  int result_latency_max;
  int held_cycles;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge core_clk) begin
    if (!reset) begin
      if ($isunknown({gather_q_valid, bcast_valid, underflow_event, result_valid, busy})) begin
        fail("a control output is unknown after reset");
      end
      if (hold) begin
        held_cycles = held_cycles + 1;
      end

      // Child 1 captured into the gather register at this edge
      if (!hold && gather_valid && !gather_merged) begin
        if (second == 1) begin
          child_capture.push_back(unheld);
        end
        second = 1 - second;
      end

      // Re-broadcast beats are taken by the tiles at edges without hold
      if (!hold && bcast_valid) begin
        if (beat_count >= beat_total) begin
          fail("re-broadcast beat beyond the expected ones");
        end
        else begin
          if ({bcast_last, bcast_position, bcast_rank, bcast_child} !== beats[beat_count]) begin
            fail($sformatf("beat %0d differs: rank %05h expected %05h", beat_count, bcast_rank,
                           beats[beat_count][443:424]));
          end
          if (beat_count % LAYER_BEATS == 0) begin
            int latency;
            latency = unheld - child_capture.pop_front() - 1;
            if (latency < beat_latency_min) beat_latency_min = latency;
            if (latency > beat_latency_max) beat_latency_max = latency;
          end
          else if (unheld != last_beat_edge + 1) begin
            fail($sformatf("beat %0d does not follow its predecessor", beat_count));
          end
        end
        last_beat_edge = unheld;
        beat_count     = beat_count + 1;
      end

      if (!hold && underflow_event) begin
        if (underflow_count >= underflow_total || underflow_position !== underflows[underflow_count]) begin
          fail($sformatf("underflow event %0d at position %0d", underflow_count, underflow_position));
        end
        underflow_count = underflow_count + 1;
      end

      // Results are not held
      if (!hold && gather_q_valid && gather_q_merged) begin
        result_capture.push_back(cycle);
      end
      if (result_valid) begin
        int latency;
        latency = cycle - 1 - result_capture.pop_front();
        if (latency < result_latency_min) result_latency_min = latency;
        if (latency > result_latency_max) result_latency_max = latency;
        if (latency > RESULT_LIMIT) begin
          fail($sformatf("result %0d took %0d cycles", result_count, latency));
        end
        if (result_count >= result_total) begin
          fail("result beyond the expected ones");
        end
        else if ({result_position, result_dominant, result_mean_k, result_mean_phi, result_cov_kk,
                  result_cov_kp, result_cov_pp, result_component} !== results[result_count]) begin
          fail($sformatf("result %0d differs: got %051h expected %051h", result_count,
                         {result_position, result_dominant, result_mean_k, result_mean_phi,
                          result_cov_kk, result_cov_kp, result_cov_pp, result_component},
                         results[result_count]));
        end
        if (busy) begin
          fail("busy with the result");
        end
        result_count = result_count + 1;
      end

      if (!hold) begin
        unheld = unheld + 1;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors             = 0;
    beat_latency_min   = 1000;
    beat_latency_max   = 0;
    result_latency_min = 1000;
    result_latency_max = 0;

    repeat (8) @(posedge core_clk);
    reset <= 1'b0;

    while ((step < stimulus_count || busy) && cycle < 20 * MAX_CYCLES) begin
      @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);

    if (beat_count != beat_total || underflow_count != underflow_total || result_count != result_total) begin
      fail($sformatf("saw %0d beats, %0d underflows, %0d results", beat_count, underflow_count, result_count));
    end
    $display("cycles %0d, held %0d", cycle, held_cycles);
    $display("child 1 to first beat: %0d to %0d cycles without hold", beat_latency_min, beat_latency_max);
    $display("capture to result: %0d to %0d cycles", result_latency_min, result_latency_max);
    if (beat_total > 0 && (beat_latency_min != BEAT_LATENCY || beat_latency_max != BEAT_LATENCY)) begin
      fail("first beat latency differs from 7");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
