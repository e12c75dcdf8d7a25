// ============================================================================
// tile_tb.sv : gsf_tile unit testbench against model vectors
// ============================================================================
// The bench stands in for the top: its bus registers hold in the same cycles
// as the tile's, one cycle after stall_in. A track-layer's re-broadcast
// starts a fixed number of bench cycles after its child 1 is captured. The
// bench drives and samples on the falling edge, so that it never races the
// design's rising edge.

`timescale 1ns / 1ps

module tile_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int MAX_FRAMES   = 8192;
  localparam int MAX_GROUPS   = 8192;
  localparam int MAX_CHILDREN = 16384;
  localparam int MAX_MERGED   = 2048;

  string  vectors;
  int     seed;
  int     stall_percent;
  int     collapse_delay;
  int     watchdog_cycles;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [63:0]  frame_words [6*MAX_FRAMES];
  logic [449:0] group_beats [6*MAX_GROUPS];
  logic [110:0] child_words [MAX_CHILDREN];
  logic [110:0] merged_words [MAX_MERGED];
  logic [31:0]  params [10];

  int frames_first;
  int frames_second;
  int groups_first;
  int children_first;
  int merged_first;
  int reset_frame;
  int groups_total;
  int children_total;
  int merged_total;
  int frames_total;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic [3:0]   tile_index;
  logic         stall_in;
  logic         frame_start;
  logic [63:0]  frame_data;
  logic         bcast_valid;
  logic         bcast_last;
  logic [3:0]   bcast_position;
  logic [9:0]   bcast_rank;
  logic [211:0] bcast_child;
  logic         gather_valid;
  logic         gather_merged;
  logic [105:0] gather_data;
  logic [3:0]   gather_position;
  logic         gather_last;
  logic [3:0]   scan_out;

  gsf_tile dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tile_index      (tile_index),
    .stall_in        (stall_in),
    .frame_start     (frame_start),
    .frame_data      (frame_data),
    .bcast_valid     (bcast_valid),
    .bcast_last      (bcast_last),
    .bcast_position  (bcast_position),
    .bcast_rank      (bcast_rank),
    .bcast_child     (bcast_child),
    .gather_valid    (gather_valid),
    .gather_merged   (gather_merged),
    .gather_data     (gather_data),
    .gather_position (gather_position),
    .gather_last     (gather_last),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  always #0.3545 core_clk = ~core_clk;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int   cycle;
  int   advance_count;
  int   frame_index;
  int   frame_beat;
  int   child_index;
  int   merged_index;
  int   group_index;
  int   group_beat;
  int   group_ready [MAX_GROUPS];
  int   groups_ready;
  int   errors;
  int   stall_cycles;
  int   reset_cycles;
  bit   in_reset;
  bit   reset_done;
  bit   segment_done;
  logic         held_valid;
  logic         held_merged;
  logic [105:0] held_data;
  logic [3:0]   held_position;
  logic         held_last;
  logic         held_check;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // ==========================================================================
  // Gather check
  // ==========================================================================
  task automatic check_gather();
    logic [110:0] expected;
    if (!gather_valid) begin
      return;
    end
    if (gather_merged) begin
      if (merged_index >= merged_total) begin
        fail("merged beat beyond the expected ones");
        return;
      end
      expected = merged_words[merged_index];
      if (!gather_last || gather_position != expected[109:106] || gather_data != expected[105:0]) begin
        fail($sformatf("merged %0d: got pos %0d last %0d %027h, want pos %0d %027h", merged_index,
                       gather_position, gather_last, gather_data, expected[109:106], expected[105:0]));
      end
      merged_index++;
    end else begin
      if (child_index >= children_total) begin
        fail("child beat beyond the expected ones");
        return;
      end
      expected = child_words[child_index];
      if (gather_last != expected[110] || gather_position != expected[109:106] || gather_data != expected[105:0]) begin
        fail($sformatf("child %0d: got pos %0d last %0d %027h, want pos %0d last %0d %027h", child_index,
                       gather_position, gather_last, gather_data, expected[109:106], expected[110],
                       expected[105:0]));
      end
      if (child_index % 2 == 1) begin
        group_ready[child_index / 2] = advance_count + collapse_delay;
        groups_ready++;
      end
      child_index++;
    end
  endtask

  // ==========================================================================
  // Bench cycle
  // ==========================================================================
  task automatic drive_cycle();
    logic [449:0] beat;
    logic         hold;

    // Outputs must hold across a cycle that the stall holds.
    if (held_check && (gather_valid !== held_valid || gather_merged !== held_merged || gather_data !== held_data
                       || gather_position !== held_position || gather_last !== held_last)) begin
      fail($sformatf("gather output changed in a held cycle: valid %0d->%0d merged %0d->%0d pos %0d->%0d",
                     held_valid, gather_valid, held_merged, gather_merged, held_position, gather_position));
    end
    held_check    = stall_in;
    held_valid    = gather_valid;
    held_merged   = gather_merged;
    held_data     = gather_data;
    held_position = gather_position;
    held_last     = gather_last;

    if (gather_valid === 1'bx || gather_merged === 1'bx) begin
      fail("gather control unknown");
    end

    // stall_in as seen here was taken by the tile on the last rising edge,
    // so the tile and the bench both hold on the next one.
    hold      = stall_in;
    stall_in = ($urandom_range(99) < stall_percent) || (stall_in && $urandom_range(99) < 50);
    if (hold) begin
      stall_cycles++;
      return;
    end

    advance_count++;
    check_gather();

    // Frames
    if (frame_index < frames_total) begin
      frame_start = frame_beat == 0;
      frame_data  = frame_words[6*frame_index + frame_beat];
      if (frame_beat == 5) begin
        frame_beat  = 0;
        frame_index = frame_index + 1;
      end else begin
        frame_beat = frame_beat + 1;
      end
    end else begin
      frame_start = 1'b0;
      frame_data  = '0;
    end

    // Re-broadcasts, in consecutive bench cycles from the ready time
    bcast_valid = 1'b0;
    if (group_index < groups_ready && advance_count >= group_ready[group_index]) begin
      beat = group_beats[6*group_index + group_beat];
      if (beat[449]) begin
        bcast_valid    = 1'b1;
        bcast_last     = beat[448];
        bcast_position = beat[447:444];
        bcast_rank     = beat[433:424];
        bcast_child    = beat[211:0];
      end
      if (group_beat == 5 || !group_beats[6*group_index + group_beat + 1][449]) begin
        group_beat  = 0;
        group_index = group_index + 1;
      end else begin
        group_beat = group_beat + 1;
      end
    end
  endtask

  // ==========================================================================
  // Reset in mid-traffic
  // ==========================================================================
  // The first segment is cut at reset_frame. What it still had in flight is
  // dropped, and the second segment starts in the first cycle after reset.
  task automatic start_second_segment();
    frame_index    = frames_first;
    frame_beat     = 0;
    group_index    = groups_first;
    group_beat     = 0;
    groups_ready   = groups_first;
    child_index    = children_first;
    merged_index   = merged_first;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL: no +vectors=");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("collapse=%d", collapse_delay)) begin
      collapse_delay = 8;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 200000;
    end
    void'($urandom(seed));

    $readmemh({vectors, "/params.hex"}, params);
    $readmemh({vectors, "/frames.hex"}, frame_words);
    $readmemh({vectors, "/bcast.hex"}, group_beats);
    $readmemh({vectors, "/children.hex"}, child_words);
    $readmemh({vectors, "/merged.hex"}, merged_words);

    tile_index     = params[0][3:0];
    reset_frame    = int'(params[1]);
    frames_first   = int'(params[2]);
    groups_first   = int'(params[3]);
    children_first = int'(params[4]);
    merged_first   = int'(params[5]);
    frames_second  = int'(params[6]);
    frames_total   = frames_first + frames_second;
    groups_total   = groups_first + int'(params[7]);
    children_total = children_first + int'(params[8]);
    merged_total   = merged_first + int'(params[9]);
    if (reset_frame == 0) begin
      frames_total = frames_second;
    end

    // Reset
    core_rst_n  = 1'b0;
    stall_in    = 1'b0;
    frame_start = 1'b0;
    frame_data  = '0;
    bcast_valid = 1'b0;
    bcast_last  = 1'b0;
    bcast_position = '0;
    bcast_rank  = '0;
    bcast_child = '0;
    held_check  = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    frame_index  = 0;
    frame_beat   = 0;
    group_index  = 0;
    group_beat   = 0;
    groups_ready = 0;
    child_index  = 0;
    merged_index = 0;
    if (reset_frame == 0) begin
      frame_index  = 0;
      child_index  = 0;
      merged_index = 0;
    end

    while (cycle < watchdog_cycles) begin
      @(negedge core_clk);
      cycle++;

      if (reset_frame != 0 && !reset_done && frame_index == reset_frame && frame_beat == 3) begin
        // Cut the first segment in the middle of a frame.
        core_rst_n  = 1'b0;
        stall_in    = 1'b0;
        frame_start = 1'b0;
        bcast_valid = 1'b0;
        held_check   = 1'b0;
        reset_cycles = 2 + $urandom_range(3);
        reset_done   = 1'b1;
        in_reset     = 1'b1;
        continue;
      end
      if (in_reset) begin
        frame_start = 1'b0;
        bcast_valid = 1'b0;
        if (reset_cycles > 0) begin
          reset_cycles--;
        end else begin
          core_rst_n = 1'b1;
          in_reset = 1'b0;
          start_second_segment();
          // The first frame goes out in the first cycle after the release.
          frame_start = 1'b1;
          frame_data  = frame_words[6*frame_index];
          frame_beat   = 1;
        end
        continue;
      end

      drive_cycle();

      segment_done = frame_index >= frames_total && child_index >= children_total
                     && merged_index >= merged_total && group_index >= groups_total;
      if (segment_done) begin
        break;
      end
    end

    // A few quiet cycles catch stray beats.
    repeat (200) begin
      @(negedge core_clk);
      cycle++;
      stall_in = 1'b0;
      frame_start = 1'b0;
      bcast_valid = 1'b0;
      if (gather_valid) begin
        fail("gather beat after the last expected one");
      end
    end

    if (!segment_done) begin
      fail($sformatf("watchdog: children %0d of %0d, merged %0d of %0d, frames %0d of %0d",
                     child_index, children_total, merged_index, merged_total, frame_index, frames_total));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("stalled cycles %0d of %0d", stall_cycles, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
