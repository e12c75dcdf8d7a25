// ============================================================================
// gsf_fitter_tb.sv : self-checking top-level testbench of the fitter
// ============================================================================

`timescale 1ns / 1ps

// The design file selects the tile count for the RTL and the bench alike.
`ifndef GSF_N_TILES
`define GSF_N_TILES 6
`endif

module gsf_fitter_tb;

  // ==========================================================================
  // Registers and formats
  // ==========================================================================
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] INIT_CPP      = 12'h008;
  localparam logic [11:0] TILES         = 12'h00C;
  localparam logic [11:0] CNT_TRACKS    = 12'h010;
  localparam logic [11:0] CNT_STALL     = 12'h014;
  localparam logic [11:0] CNT_HIT_DROP  = 12'h018;
  localparam logic [11:0] CNT_UNPAIRED  = 12'h01C;
  localparam logic [11:0] CNT_REFUSED   = 12'h020;
  localparam logic [11:0] CNT_UNDERFLOW = 12'h024;
  localparam logic [11:0] LAYER_BASE    = 12'h100;

  localparam int N_TILES        = `GSF_N_TILES;
  localparam int TRACK_CYCLES   = 720;
  localparam int STARTS_A_ROUND = 12;
  localparam int MIN_SPACING    = 48;
  localparam int LONGEST_WAIT   = 174;
  localparam int ARRIVAL_INTERVAL = 66;
  localparam int BUFFER_RESULTS = 64;
  localparam int RING_SLOTS     = 256;

  localparam logic [31:0] MAGIC     = 32'h47534642;
  localparam logic [31:0] UNCHECKED = 32'hFFFFFFFF;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int ANY     = 3;

  localparam int PENDING  = 0;
  localparam int RECEIVED = 1;
  localparam int LOST     = 2;
  localparam int MISSED   = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  localparam int MAX_ERRORS = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b1;

  logic         s_seed_tvalid = 1'b0;
  logic         s_seed_tready;
  logic [63:0]  s_seed_tdata = '0;
  logic         s_hit_tvalid = 1'b0;
  logic         s_hit_tready;
  logic [127:0] s_hit_tdata = '0;
  logic         s_hit_tlast = 1'b0;
  logic         m_res_tvalid;
  logic         m_res_tready = 1'b0;
  logic [127:0] m_res_tdata;
  logic         m_res_tlast;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [8:0]   scan_out;

  // ==========================================================================
  // Interconnect and second slave
  // ==========================================================================
  // The data phase select is reset with the bench's master, so it starts at
  // the second slave and the bus ready is known before the fitter's first
  // reset.
  logic         fitter_data_phase = 1'b0;
  logic         second_hsel = 1'b0;
  logic         second_hreadyout = 1'b1;
  logic [31:0]  second_hrdata = '0;
  logic         bus_hresp;
  logic [31:0]  bus_hrdata;
  int           second_waits = 0;
  int unsigned  second_random = 32'h6;

  assign ahb_hready = fitter_data_phase ? ahb_hreadyout : second_hreadyout;
  assign bus_hresp  = fitter_data_phase ? ahb_hresp : 1'b0;
  assign bus_hrdata = fitter_data_phase ? ahb_hrdata : second_hrdata;

  always @(posedge fab_clk) begin : data_phase_select
    if (ahb_hready === 1'b1) begin
      fitter_data_phase <= ahb_hsel;
    end
  end

  function automatic logic [31:0] second_value(input logic [11:0] address);
    return {20'h5EC0D, address};
  endfunction

  // zero to three wait states, always OKAY
  always @(posedge fab_clk) begin : second_slave
    if (ahb_hready === 1'b1) begin
      second_waits = 0;
      if (second_hsel && ahb_htrans[1]) begin
        second_waits = draw_below(second_random, 4);
        second_hrdata <= second_value(ahb_haddr);
      end
      second_hreadyout <= (second_waits == 0);
    end
    else if (second_waits > 0) begin
      second_waits = second_waits - 1;
      second_hreadyout <= (second_waits == 0);
    end
  end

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
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  int seed_port_errors;
  int hit_port_errors;
  int result_port_errors;
  int ahb_port_errors;
  int monitor_cut_accesses;

  gsf_stream_monitor #(.NAME("s_seed"), .WIDTH(64), .IS_OUTPUT(1'b0)) seed_monitor (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .valid  (s_seed_tvalid),
    .ready  (s_seed_tready),
    .data   (s_seed_tdata),
    .last   (1'b0),
    .errors (seed_port_errors)
  );

  gsf_stream_monitor #(.NAME("s_hit"), .WIDTH(128), .IS_OUTPUT(1'b0)) hit_monitor (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .valid  (s_hit_tvalid),
    .ready  (s_hit_tready),
    .data   (s_hit_tdata),
    .last   (s_hit_tlast),
    .errors (hit_port_errors)
  );

  gsf_stream_monitor #(.NAME("m_res"), .WIDTH(128), .IS_OUTPUT(1'b1)) result_monitor (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .valid  (m_res_tvalid),
    .ready  (m_res_tready),
    .data   (m_res_tdata),
    .last   (m_res_tlast),
    .errors (result_port_errors)
  );

  gsf_ahb_monitor ahb_monitor (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel         (ahb_hsel),
    .htrans       (ahb_htrans),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .errors       (ahb_port_errors),
    .cut_accesses (monitor_cut_accesses)
  );

  // ==========================================================================
  // Run options, verdict and random numbers
  // ==========================================================================
  string       test = "smoke";
  real         period_ns = 0.709;
  int unsigned run_seed = 1;
  real         core_high_ns;
  real         core_low_ns;

  int          errors = 0;
  bit          finished = 1'b0;
  longint      cycle = 0;
  longint      max_cycles = 20000;

  function automatic int total_errors();
    return errors + seed_port_errors + hit_port_errors + result_port_errors + ahb_port_errors;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE cycles %0d", cycle);
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("%0d errors in test=%s", total_errors(), test);
        $display("BENCH FAIL");
        $fatal(1, "test=%s failed", test);
      end
      $finish;
    end
  endtask

  // xorshift32, one state per process so that every simulator draws alike
  function automatic int unsigned draw(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int draw_below(inout int unsigned state, input int limit);
    int unsigned value;
    value = draw(state);
    return (limit <= 0) ? 0 : int'(value % limit);
  endfunction

  // a gap of zero half the time, otherwise 1 to largest
  function automatic int draw_gap(inout int unsigned state, input int largest);
    int unsigned value;
    value = draw(state);
    if (largest <= 0 || value[0]) begin
      return 0;
    end
    return 1 + int'((value >> 1) % largest);
  endfunction

  int unsigned seed_random  = 32'h1;
  int unsigned hit_random   = 32'h2;
  int unsigned ready_random = 32'h3;
  int unsigned ahb_random   = 32'h4;
  int unsigned pace_random  = 32'h5;

  // ==========================================================================
  // Cases from the reference model
  // ==========================================================================
  localparam int MAX_WRITES  = 512;
  localparam int MAX_SEEDS   = 1024;
  localparam int MAX_BEATS   = 2048;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_GROUPS  = 1024;

  logic [31:0]  info [32];
  logic [47:0]  config_writes [MAX_WRITES];
  logic [79:0]  seed_words [MAX_SEEDS];
  logic [147:0] hit_beats [MAX_BEATS];
  logic [535:0] records [MAX_RECORDS];

  int n_writes  = 0;
  int n_seeds   = 0;
  int n_beats   = 0;
  int n_records = 0;
  int n_groups  = 0;

  int     record_state [MAX_RECORDS];
  longint result_cycle [MAX_RECORDS];
  real    result_time [MAX_RECORDS];
  longint seed_cycle [MAX_GROUPS];
  longint packet_cycle [MAX_GROUPS];

  function automatic int record_group(input int r);
    return int'(records[r][535:520]);
  endfunction

  function automatic bit record_has_alternative(input int r);
    return records[r][512];
  endfunction

  function automatic logic [7:0] record_tag(input int r);
    return records[r][511:504];
  endfunction

  function automatic int seed_group(input int index);
    return int'(seed_words[index][79:64]);
  endfunction

  function automatic int beat_group(input int index);
    return int'(hit_beats[index][147:132]);
  endfunction

  function automatic bit beat_first(input int index);
    return hit_beats[index][31];
  endfunction

  function automatic int phase_end(input int phase);
    return int'(info[16 + phase]);
  endfunction

  function automatic longint arrival_cycle(input int group);
    return (seed_cycle[group] > packet_cycle[group]) ? seed_cycle[group] : packet_cycle[group];
  endfunction

  function automatic int records_below(input int group_limit);
    int count;
    count = 0;
    for (int r = 0; r < n_records; r++) begin
      if (record_group(r) < group_limit) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pending_below(input int group_limit);
    int count;
    count = 0;
    for (int r = 0; r < n_records; r++) begin
      if (record_state[r] == PENDING && record_group(r) < group_limit) begin
        count++;
      end
    end
    return count;
  endfunction

  // Release 1.0's six-tile cases stay at the top of the folder, so that its
  // sign-off bench and figures do not move.
  task automatic load_cases();
    string base;
    if (N_TILES == 6) begin
      base = {"tests/cases/", test};
    end
    else begin
      base = $sformatf("tests/cases/n%0d/%s", N_TILES, test);
    end
    for (int i = 0; i < 32; i++) begin
      info[i] = '0;
    end
    $readmemh({base, ".info.hex"}, info);
    if (info[0] !== MAGIC) begin
      fail({"cannot read ", base, ".info.hex"});
      finish_run();
    end
    n_writes  = int'(info[1]);
    n_seeds   = int'(info[2]);
    n_beats   = int'(info[3]);
    n_records = int'(info[4]);
    n_groups  = int'(info[5]);
    if (n_writes > MAX_WRITES || n_seeds > MAX_SEEDS || n_beats > MAX_BEATS
        || n_records > MAX_RECORDS || n_groups > MAX_GROUPS) begin
      fail("case files larger than the bench's tables");
      finish_run();
    end
    $readmemh({base, ".config.hex"}, config_writes, 0, n_writes - 1);
    $readmemh({base, ".seeds.hex"}, seed_words, 0, n_seeds - 1);
    $readmemh({base, ".hits.hex"}, hit_beats, 0, n_beats - 1);
    $readmemh({base, ".results.hex"}, records, 0, n_records - 1);
    for (int r = 0; r < MAX_RECORDS; r++) begin
      record_state[r] = PENDING;
      result_cycle[r] = -1;
      result_time[r] = 0.0;
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      seed_cycle[g] = -1;
      packet_cycle[g] = -1;
    end
  endtask

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================
  // The core period is split into whole picoseconds so that it is exact. The
  // register bus clock starts at an offset that no core edge shares.
  task automatic start_clocks();
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(core_low_ns) core_clk = 1'b1;
        #(core_high_ns) core_clk = 1'b0;
      end
      begin
        #0.371;
        forever begin
          fab_clk = 1'b1;
          #1.0 fab_clk = 1'b0;
          #1.0;
        end
      end
    join_none
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin : watchdog
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test=%s still running after %0d cycles", test, max_cycles));
      finish_run();
    end
    if (total_errors() >= MAX_ERRORS) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // ==========================================================================
  // Group release
  // ==========================================================================
  // The drivers send the seeds and hit beats of groups up to the released one.
  // With an interval the groups are released one at a time, so tracks arrive
  // at that spacing, optionally varied by up to half of it.
  int     release_target = -1;
  int     released = -1;
  int     release_interval = 0;
  bit     release_jitter = 1'b0;
  longint release_next = 0;

  int     seeds_ahead = 0;

  function automatic bit group_released(input int group);
    return (release_interval == 0) ? (group <= release_target) : (group <= released);
  endfunction

  // seeds may be sent seeds_ahead groups before their hit packets
  function automatic bit seed_released(input int group);
    return group_released(group - seeds_ahead);
  endfunction

  always @(posedge core_clk) begin : release_pacer
    if (release_interval > 0 && released < release_target && cycle >= release_next) begin
      released <= released + 1;
      if (release_jitter) begin
        release_next <= cycle + release_interval / 2 + draw_below(pace_random, release_interval + 1);
      end
      else begin
        release_next <= cycle + release_interval;
      end
    end
  end

  // ==========================================================================
  // Seed and hit drivers
  // ==========================================================================
  int seed_gap_largest = 4;
  int packet_gap_largest = 4;
  int beat_gap_largest = 2;

  int seed_index = 0;
  int seed_wait = 0;
  int seed_position = 0;

  always @(posedge core_clk) begin : seed_driver
    bit accepted;
    accepted = (s_seed_tvalid === 1'b1) && (s_seed_tready === 1'b1);
    if (accepted) begin
      seed_cycle[seed_group(seed_index)] = cycle;
      seed_index = seed_index + 1;
      seed_wait = draw_gap(seed_random, seed_gap_largest);
    end
    if (s_seed_tvalid !== 1'b1 || accepted) begin
      if (seed_wait > 0) begin
        seed_wait = seed_wait - 1;
        s_seed_tvalid <= 1'b0;
      end
      else if (seed_index < n_seeds && seed_released(seed_group(seed_index))) begin
        s_seed_tvalid <= 1'b1;
        s_seed_tdata <= seed_words[seed_index][63:0];
      end
      else begin
        s_seed_tvalid <= 1'b0;
      end
    end
    seed_position <= seed_index;
  end

  int hit_index = 0;
  int hit_wait = 0;
  int hit_position = 0;
  int hit_beats_in_packet = 0;

  always @(posedge core_clk) begin : hit_driver
    bit accepted;
    accepted = (s_hit_tvalid === 1'b1) && (s_hit_tready === 1'b1);
    if (accepted) begin
      if (hit_beats[hit_index][128]) begin
        packet_cycle[beat_group(hit_index)] = cycle;
        hit_wait = draw_gap(hit_random, packet_gap_largest);
      end
      else begin
        hit_wait = (draw_below(hit_random, 4) == 0) ? draw_gap(hit_random, beat_gap_largest) : 0;
      end
      hit_index = hit_index + 1;
    end
    if (s_hit_tvalid !== 1'b1 || accepted) begin
      if (hit_wait > 0) begin
        hit_wait = hit_wait - 1;
        s_hit_tvalid <= 1'b0;
      end
      else if (hit_index < n_beats && group_released(beat_group(hit_index))) begin
        s_hit_tvalid <= 1'b1;
        s_hit_tdata <= hit_beats[hit_index][127:0];
        s_hit_tlast <= hit_beats[hit_index][128];
      end
      else begin
        s_hit_tvalid <= 1'b0;
      end
    end
    hit_position <= hit_index;
    if (hit_index >= n_beats || beat_first(hit_index)) begin
      hit_beats_in_packet <= 0;
    end
    else if (accepted) begin
      hit_beats_in_packet <= hit_beats_in_packet + 1;
    end
  end

  // ==========================================================================
  // Result ready
  // ==========================================================================
  int ready_mode = READY_LOW;
  int ready_permille = 1000;

  always @(posedge core_clk) begin : result_ready
    case (ready_mode)
      READY_ALWAYS: m_res_tready <= 1'b1;
      READY_LOW:    m_res_tready <= 1'b0;
      default:      m_res_tready <= draw_below(ready_random, 1000) < ready_permille;
    endcase
  end

  // ==========================================================================
  // Run bit and west ready
  // ==========================================================================
  // While run is known to be clear, neither west port may take a beat.
  bit     run_clear_known = 1'b1;
  longint run_clear_since = 0;

  always @(posedge core_clk) begin : run_gate_check
    if (run_clear_known && core_rst_n === 1'b1 && cycle > run_clear_since + 2) begin
      if (s_seed_tready === 1'b1 || s_hit_tready === 1'b1) begin
        fail("west tready high while run is clear");
      end
    end
  end

  // ==========================================================================
  // Port edges of a core reset, for the log
  // ==========================================================================
  bit         core_fell = 1'b0;
  int         core_fall_edges = 0;
  logic [2:0] ports_high_at_fall = '0;
  string      port_names [3] = '{"m_res_tvalid", "s_hit_tready", "s_seed_tready"};

  always @(negedge core_rst_n) begin
    core_fell = 1'b1;
  end

  always @(posedge core_clk) begin : core_reset_ports
    logic [2:0] ports;
    ports = {s_seed_tready, s_hit_tready, m_res_tvalid};
    if (core_fell) begin
      core_fell = 1'b0;
      core_fall_edges = 1;
      ports_high_at_fall = ports;
    end
    else if (core_fall_edges > 0) begin
      core_fall_edges++;
      for (int i = 0; i < 3; i++) begin
        if (ports_high_at_fall[i] && ports[i] !== 1'b1) begin
          ports_high_at_fall[i] = 1'b0;
          $display("core reset: %s first low at edge %0d after the fall", port_names[i], core_fall_edges);
        end
      end
      if (ports_high_at_fall == '0 || core_rst_n === 1'b1) begin
        core_fall_edges = 0;
      end
    end
  end

  // ==========================================================================
  // Result checker
  // ==========================================================================
  logic [127:0] first_beat = '0;
  bit           have_first_beat = 1'b0;
  longint       first_beat_cycle = 0;
  real          first_beat_time = 0.0;
  int           next_record = 0;
  int           results_received = 0;
  bit           alternative_seen = 1'b0;
  int           alternatives_used = 0;
  longint       last_result_cycle = -1;
  longint       shortest_spacing = 1 << 30;
  bit           check_spacing = 1'b0;
  bit           results_forbidden = 1'b0;
  bit           core_rst_seen = 1'b0;
  int           drops_after_reset = 0;
  int           unpaired_after_reset = 0;

  function automatic string fields(input logic [127:0] beat0, input logic [127:0] beat1);
    // The simulator reads a concatenated format as a value, so each part is formatted alone.
    return {$sformatf("tag %02h dominant %0d underflow %0d mean %05h %05h cov %05h %05h %05h",
                      beat0[127:120], beat0[119:116], beat0[115], beat0[107:90], beat0[89:72],
                      beat0[71:54], beat0[53:36], beat0[35:18]),
            $sformatf(" | component %05h %05h %05h %05h %05h w %04h",
                      beat1[105:88], beat1[87:70], beat1[69:52], beat1[51:34], beat1[33:16], beat1[15:0])};
  endfunction

  // Tracks with a seed or hit beat taken before a core reset ended were cut by
  // it: they are lost and must not come out. The rings then restart with the
  // first seed and the first whole packet taken after the release.
  task automatic core_reset_released();
    int seed_restart;
    int hit_restart;
    int cut;
    int tail;
    seed_restart = (seed_position < n_seeds) ? seed_group(seed_position) : n_groups;
    hit_restart = n_groups;
    tail = 0;
    for (int i = hit_position; i < n_beats; i++) begin
      if (beat_first(i)) begin
        hit_restart = beat_group(i);
        break;
      end
      tail++;
    end
    cut = (seed_restart > hit_restart) ? seed_restart : hit_restart;
    for (int r = 0; r < n_records; r++) begin
      if (record_state[r] == PENDING && record_group(r) < cut) begin
        record_state[r] = LOST;
      end
    end
    drops_after_reset = tail;
    unpaired_after_reset = (seed_restart > hit_restart) ? seed_restart - hit_restart : hit_restart - seed_restart;
    have_first_beat = 1'b0;
    last_result_cycle = -1;
  endtask

  task automatic check_result(input logic [127:0] beat0, input logic [127:0] beat1);
    int found;
    bit primary;
    bit alternative;
    found = -1;
    if (results_forbidden) begin
      fail({"result while no track may have started: ", fields(beat0, beat1)});
    end
    for (int r = next_record; r < n_records; r++) begin
      if (record_state[r] == PENDING && record_tag(r) === beat0[127:120]) begin
        found = r;
        break;
      end
    end
    if (found < 0) begin
      fail({"unexpected result: ", fields(beat0, beat1)});
      return;
    end
    for (int r = next_record; r < found; r++) begin
      if (record_state[r] == PENDING) begin
        fail($sformatf("result of group %0d (tag %02h) missing or out of order", record_group(r), record_tag(r)));
        record_state[r] = MISSED;
      end
    end

    primary = (beat0 === records[found][511:384]) && (beat1 === records[found][383:256]);
    alternative = record_has_alternative(found)
                  && (beat0 === records[found][255:128]) && (beat1 === records[found][127:0]);
    if (!primary && !alternative) begin
      fail($sformatf("result of group %0d differs from the model", record_group(found)));
      $display("  got      %s", fields(beat0, beat1));
      $display("  expected %s", fields(records[found][511:384], records[found][383:256]));
      if (record_has_alternative(found)) begin
        $display("  or       %s", fields(records[found][255:128], records[found][127:0]));
      end
    end
    else if (alternative && !primary) begin
      alternative_seen = 1'b1;
      alternatives_used++;
    end
    else if (primary && !alternative && alternative_seen && record_has_alternative(found)) begin
      fail($sformatf("group %0d used the old configuration after a later track used the new one",
                     record_group(found)));
    end

    record_state[found] = RECEIVED;
    result_cycle[found] = first_beat_cycle;
    result_time[found] = first_beat_time;
    next_record = found + 1;
    results_received++;
    if (last_result_cycle >= 0 && first_beat_cycle - last_result_cycle < shortest_spacing) begin
      shortest_spacing = first_beat_cycle - last_result_cycle;
    end
    if (check_spacing && last_result_cycle >= 0 && first_beat_cycle - last_result_cycle < MIN_SPACING) begin
      fail($sformatf("results only %0d cycles apart", first_beat_cycle - last_result_cycle));
    end
    last_result_cycle = first_beat_cycle;
  endtask

  always @(posedge core_clk) begin : result_checker
    if (core_rst_n === 1'b1 && !core_rst_seen) begin
      core_reset_released();
    end
    core_rst_seen = (core_rst_n === 1'b1);

    if (m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
      if (!have_first_beat) begin
        if (m_res_tlast !== 1'b0) begin
          fail("m_res_tlast set on the first beat of a result");
        end
        first_beat = m_res_tdata;
        first_beat_cycle = cycle;
        first_beat_time = $realtime;
        have_first_beat = 1'b1;
      end
      else begin
        if (m_res_tlast !== 1'b1) begin
          fail("m_res_tlast clear on the second beat of a result");
        end
        check_result(first_beat, m_res_tdata);
        have_first_beat = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register bus master
  // ==========================================================================
  // Accesses are queued by the test and run in order, pipelined, with random
  // idle cycles between them. The master is not reset with the fitter: every
  // access runs to its end on the bus, and the edges at which it was put on
  // the bus, handed to its slave and completed are kept for the fab reset run.
  localparam int AHB_QUEUE = 256;

  localparam int SELECT_RANDOM = 0;
  localparam int SELECT_HELD   = 1;
  localparam int SELECT_LOW    = 2;

  bit          queue_write [AHB_QUEUE];
  logic [11:0] queue_address [AHB_QUEUE];
  logic [31:0] queue_wdata [AHB_QUEUE];
  logic [2:0]  queue_size [AHB_QUEUE];
  bit          queue_second [AHB_QUEUE];
  int          queue_status [AHB_QUEUE];
  logic [31:0] queue_rdata [AHB_QUEUE];
  int          queue_presented [AHB_QUEUE];
  int          queue_handed [AHB_QUEUE];
  int          queue_completed [AHB_QUEUE];

  int ahb_posted = 0;
  int ahb_issued = 0;
  int ahb_completed = 0;
  int ahb_gap_largest = 3;
  int idle_select = SELECT_RANDOM;
  bit address_busy = 1'b0;
  int address_slot = 0;
  bit data_busy = 1'b0;
  int data_slot = 0;
  int idle_wait = 0;
  int core_reset_fab_edges = 0;

  // Fab reset as seen on the bus, in master edges
  int fab_edge = 0;
  bit fab_fell = 1'b0;
  bit fab_released = 1'b0;
  bit fab_reset_open = 1'b0;
  int fall_edge = -1;
  int release_edge = -1;
  int rise_edge = -1;
  int fab_resets = 0;
  bit fall_sample_high = 1'b0;
  int low_after_fall [16];
  int high_after_release [2][16];

  always @(negedge fab_rst_n) begin
    fab_fell = 1'b1;
  end

  always @(posedge fab_rst_n) begin
    fab_released = 1'b1;
  end

  task automatic complete(input int slot, input int status, input logic [31:0] rdata);
    queue_status[slot] = status;
    queue_rdata[slot] = rdata;
    queue_completed[slot] = fab_edge;
    ahb_completed = ahb_completed + 1;
    if (queue_second[slot]) begin
      if (status != OKAY || rdata !== second_value(queue_address[slot])) begin
        fail($sformatf("second slave access at %03h ended %0d with %08h", queue_address[slot], status, rdata));
      end
    end
    // the register bus reports the core's reset with ERROR
    else if (status == OKAY && core_reset_fab_edges > 8) begin
      fail($sformatf("register access at %03h ended OKAY while the core was in reset", queue_address[slot]));
    end
  endtask

  // Edge numbers of the fall (first edge after it), the release (first edge
  // after it) and the last edge before hreadyout is first sampled high
  task automatic follow_fab_reset();
    int after;
    if (fab_fell) begin
      fab_fell = 1'b0;
      fab_reset_open = 1'b1;
      fall_edge = fab_edge;
      release_edge = -1;
      rise_edge = -1;
      fall_sample_high = (ahb_hreadyout === 1'b1) && (fab_resets > 0);
    end
    else if (fab_reset_open && fall_sample_high && ahb_hreadyout !== 1'b1) begin
      fall_sample_high = 1'b0;
      low_after_fall[(fab_edge - fall_edge < 15) ? fab_edge - fall_edge + 1 : 15]++;
    end
    if (fab_released) begin
      fab_released = 1'b0;
      release_edge = fab_edge;
    end
    if (fab_reset_open && release_edge >= 0 && fab_edge > fall_edge + 1 && fab_rst_n === 1'b1
        && ahb_hreadyout === 1'b1) begin
      fab_reset_open = 1'b0;
      rise_edge = fab_edge - 1;
      fab_resets++;
      after = fab_edge - release_edge + 1;
      high_after_release[ahb_hresp === 1'b1][(after < 15) ? after : 15]++;
    end
  endtask

  always @(posedge fab_clk) begin : ahb_master
    fab_edge = fab_edge + 1;
    core_reset_fab_edges = (core_rst_n === 1'b1) ? 0 : core_reset_fab_edges + 1;
    follow_fab_reset();

    if (ahb_hready === 1'b1) begin
      if (data_busy) begin
        complete(data_slot, (bus_hresp === 1'b0) ? OKAY : ERROR, bus_hrdata);
        data_busy = 1'b0;
      end
      if (address_busy) begin
        data_busy = 1'b1;
        data_slot = address_slot;
        address_busy = 1'b0;
        queue_handed[data_slot] = fab_edge;
        ahb_hwdata <= queue_write[data_slot] ? queue_wdata[data_slot] : draw(ahb_random);
      end
    end

    if (!address_busy) begin
      if (idle_wait > 0) begin
        idle_wait = idle_wait - 1;
      end
      else if (ahb_issued < ahb_posted) begin
        address_slot = ahb_issued % AHB_QUEUE;
        address_busy = 1'b1;
        ahb_issued = ahb_issued + 1;
        idle_wait = draw_gap(ahb_random, ahb_gap_largest);
        queue_presented[address_slot] = fab_edge;
        ahb_hsel <= !queue_second[address_slot];
        second_hsel <= queue_second[address_slot];
        ahb_htrans <= 2'b10;
        ahb_haddr <= queue_address[address_slot];
        ahb_hwrite <= queue_write[address_slot];
        ahb_hsize <= queue_size[address_slot];
      end
      if (!address_busy) begin
        ahb_htrans <= 2'b00;
        second_hsel <= 1'b0;
        case (idle_select)
          SELECT_HELD: ahb_hsel <= 1'b1;
          SELECT_LOW:  ahb_hsel <= 1'b0;
          default:     ahb_hsel <= draw(ahb_random) & 1;
        endcase
      end
    end
  end

  // ==========================================================================
  // Register access tasks
  // ==========================================================================
  int accesses = 0;
  int okay_accesses = 0;

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address >= LAYER_BASE) return 32'h0000FFFF;
    case (address)
      CTRL:     return 32'h00000001;
      STATUS:   return 32'h00000003;
      INIT_CPP: return 32'h0003FFFF;
      TILES:    return 32'h0000000F;
      default:  return 32'hFFFFFFFF;
    endcase
  endfunction

  task automatic ahb_post(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output int ticket);
    int slot;
    wait (ahb_posted - ahb_completed < AHB_QUEUE - 2);
    ticket = ahb_posted;
    slot = ticket % AHB_QUEUE;
    queue_write[slot] = write;
    queue_address[slot] = address;
    queue_wdata[slot] = wdata;
    queue_size[slot] = size;
    queue_second[slot] = 1'b0;
    queue_status[slot] = ABORTED;
    queue_presented[slot] = -1;
    queue_handed[slot] = -1;
    queue_completed[slot] = -1;
    ahb_posted = ahb_posted + 1;
    if (write && address == CTRL && size == 3'd2 && wdata[0]) begin
      run_clear_known = 1'b0;
    end
  endtask

  task automatic post_second(input logic [11:0] address, output int ticket);
    ahb_post(1'b0, address, '0, 3'd2, ticket);
    queue_second[ticket % AHB_QUEUE] = 1'b1;
  endtask

  task automatic ahb_wait(input int ticket, output int status, output logic [31:0] rdata);
    int slot;
    wait (ahb_completed > ticket);
    slot = ticket % AHB_QUEUE;
    status = queue_status[slot];
    rdata = queue_rdata[slot];
    if (status != ABORTED && !queue_second[slot]) begin
      accesses++;
      if (status == OKAY) begin
        okay_accesses++;
      end
    end
    if (status == OKAY && queue_write[slot] && queue_address[slot] == CTRL && !queue_wdata[slot][0]) begin
      run_clear_known = 1'b1;
      run_clear_since = cycle;
    end
  endtask

  function automatic string status_name(input int status);
    case (status)
      OKAY:    return "OKAY";
      ERROR:   return "ERROR";
      ABORTED: return "no response";
      default: return "any";
    endcase
  endfunction

  task automatic check_status(input string what, input int status, input int expected);
    if (expected != ANY && status != expected) begin
      fail($sformatf("%s ended %s, expected %s", what, status_name(status), status_name(expected)));
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, input int expected, output logic [31:0] rdata);
    int ticket;
    int status;
    ahb_post(write, address, wdata, size, ticket);
    ahb_wait(ticket, status, rdata);
    check_status($sformatf("%s of %03h (size %0d)", write ? "write" : "read", address, size), status, expected);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input int expected = OKAY);
    logic [31:0] unused;
    access(1'b1, address, value, 3'd2, expected, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input int expected = OKAY);
    access(1'b0, address, '0, 3'd2, expected, value);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
    end
  endtask

  task automatic expect_counter(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    if (expected !== UNCHECKED) begin
      reg_read(address, value);
      if (value !== expected) begin
        fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
      end
    end
  endtask

  // Posts accesses with no idle cycle between them and checks each response,
  // and for a read that ends OKAY, its data.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          expected;
  } access_t;

  task automatic back_to_back(input access_t list [12]);
    int tickets [12];
    int status;
    logic [31:0] rdata;
    for (int i = 0; i < 12; i++) begin
      ahb_post(list[i].write, list[i].address, list[i].data, list[i].size, tickets[i]);
    end
    for (int i = 0; i < 12; i++) begin
      ahb_wait(tickets[i], status, rdata);
      check_status($sformatf("back-to-back %s of %03h (size %0d)", list[i].write ? "write" : "read",
                             list[i].address, list[i].size), status, list[i].expected);
      if (!list[i].write && status == OKAY && rdata !== list[i].data) begin
        fail($sformatf("back-to-back read of %03h gave %08h, expected %08h", list[i].address, rdata,
                       list[i].data));
      end
    end
  endtask

  // Writes one configuration set, pipelined, and checks every response.
  task automatic configure(input int config_set);
    int first;
    int count;
    int ticket;
    int status;
    logic [31:0] rdata;
    first = 0;
    count = 0;
    for (int i = 0; i < n_writes; i++) begin
      if (int'(config_writes[i][47:44]) == config_set) begin
        ahb_post(1'b1, config_writes[i][43:32], config_writes[i][31:0], 3'd2, ticket);
        if (count == 0) begin
          first = ticket;
        end
        count++;
      end
    end
    if (count == 0) begin
      fail($sformatf("no register writes in configuration set %0d", config_set));
    end
    for (int i = 0; i < count; i++) begin
      ahb_wait(first + i, status, rdata);
      check_status($sformatf("configuration write %0d of set %0d", i, config_set), status, OKAY);
    end
  endtask

  // Every register after a core reset: zero, but for STATUS (idle) and TILES.
  localparam int LOW_REGISTERS   = 10;
  localparam int LAYER_REGISTERS = 80;

  function automatic logic [11:0] register_address(input int index);
    if (index < LOW_REGISTERS) begin
      return 12'(4 * index);
    end
    return LAYER_BASE + 12'(4 * (index - LOW_REGISTERS));
  endfunction

  task automatic check_reset_values();
    int tickets [LOW_REGISTERS + LAYER_REGISTERS];
    int status;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    for (int i = 0; i < LOW_REGISTERS + LAYER_REGISTERS; i++) begin
      ahb_post(1'b0, register_address(i), '0, 3'd2, tickets[i]);
    end
    for (int i = 0; i < LOW_REGISTERS + LAYER_REGISTERS; i++) begin
      address = register_address(i);
      expected = (address == STATUS) ? 32'h1 : (address == TILES) ? 32'(N_TILES) : 32'h0;
      ahb_wait(tickets[i], status, value);
      check_status($sformatf("read of %03h after a core reset", address), status, OKAY);
      if (status == OKAY && value !== expected) begin
        fail($sformatf("register %03h reads %08h after a core reset, expected %08h", address, value, expected));
      end
    end
  endtask

  // Reads back every step-th register of a configuration set.
  task automatic check_configuration(input int config_set, input int step);
    int count;
    count = 0;
    for (int i = 0; i < n_writes; i++) begin
      if (int'(config_writes[i][47:44]) == config_set) begin
        if (count % step == 0) begin
          reg_expect(config_writes[i][43:32], config_writes[i][31:0] & register_mask(config_writes[i][43:32]));
        end
        count++;
      end
    end
  endtask

  // Reads the register that a configuration set last wrote at an address.
  function automatic logic [31:0] configured_value(input int config_set, input logic [11:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < n_writes; i++) begin
      if (int'(config_writes[i][47:44]) <= config_set && config_writes[i][43:32] == address) begin
        value = config_writes[i][31:0] & register_mask(address);
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // a point well away from any core edge, for asynchronous changes
  task automatic core_mid_cycle();
    @(posedge core_clk);
    #(core_high_ns * 0.6);
  endtask

  task automatic fab_mid_cycle();
    @(posedge fab_clk);
    #0.7;
  endtask

  task automatic release_groups(input int last_group);
    release_target = last_group;
  endtask

  task automatic wait_results(input int group_limit, input int timeout);
    longint start;
    start = cycle;
    while (pending_below(group_limit) > 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("%0d results of groups below %0d still missing after %0d cycles",
                       pending_below(group_limit), group_limit, timeout));
        return;
      end
      cycles(8);
    end
  endtask

  task automatic wait_received(input int count, input int timeout);
    longint start;
    start = cycle;
    while (results_received < count) begin
      if (cycle - start > timeout) begin
        fail($sformatf("only %0d of %0d results after %0d cycles", results_received, count, timeout));
        return;
      end
      cycles(4);
    end
  endtask

  task automatic wait_idle(input int timeout);
    logic [31:0] value;
    longint start;
    start = cycle;
    reg_read(STATUS, value);
    while (value[0] !== 1'b1) begin
      if (cycle - start > timeout) begin
        fail($sformatf("fitter not idle %0d cycles after run was cleared", timeout));
        return;
      end
      cycles(32);
      reg_read(STATUS, value);
    end
  endtask

  task automatic wait_stall(input int timeout);
    logic [31:0] value;
    longint start;
    start = cycle;
    reg_read(CNT_STALL, value);
    while (value == 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("no stall %0d cycles after the results were held back", timeout));
        return;
      end
      cycles(40);
      reg_read(CNT_STALL, value);
    end
  endtask

  // Both resets fall after time zero, so that the synchronizers see an edge.
  task automatic power_up();
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cycles(10);
    #(period_ns * 0.43);
    core_rst_n = 1'b1;
    fab_cycles(3);
    #0.77;
    fab_rst_n = 1'b1;
    fab_cycles(8);
    cycles(12);
  endtask

  task automatic assert_core_reset();
    core_mid_cycle();
    core_rst_n = 1'b0;
    run_clear_known = 1'b1;
    run_clear_since = cycle;
  endtask

  task automatic release_core_reset(input int length);
    cycles(length);
    #(core_high_ns * 0.6);
    core_rst_n = 1'b1;
  endtask

  task automatic start(input int config_set);
    configure(config_set);
    reg_write(CTRL, 32'h1);
  endtask

  task automatic settle(input int count);
    cycles(count);
    if (have_first_beat) begin
      fail("a result stopped after its first beat");
    end
  endtask

  task automatic check_plain_counters(input int tracks);
    expect_counter("CNT_TRACKS", CNT_TRACKS, tracks);
    expect_counter("CNT_HIT_DROP", CNT_HIT_DROP, info[6]);
    expect_counter("CNT_UNPAIRED", CNT_UNPAIRED, info[7]);
    expect_counter("CNT_UNDERFLOW", CNT_UNDERFLOW, info[8]);
    expect_counter("CNT_REFUSED", CNT_REFUSED, 0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---- smoke: configuration, a few tracks, register read-back ---------------
  task automatic test_smoke();
    ready_mode = READY_RANDOM;
    ready_permille = 850;
    check_reset_values();
    configure(0);
    check_configuration(0, 9);
    reg_expect(STATUS, 32'h1);
    reg_write(CTRL, 32'h1);
    reg_expect(STATUS, 32'h2);
    release_groups(n_groups - 1);
    wait_results(n_groups, 4 * TRACK_CYCLES);
    settle(200);
    check_plain_counters(n_records);
    expect_counter("CNT_STALL", CNT_STALL, 0);
    reg_write(CTRL, 32'h3);
    expect_counter("CNT_TRACKS", CNT_TRACKS, 0);
    reg_expect(CTRL, 32'h1);
  endtask

  // ---- workload: sustained load, throughput and result spacing --------------
  task automatic test_workload();
    int rounds;
    int last;
    real mtracks;
    ready_mode = READY_ALWAYS;
    check_spacing = 1'b1;
    seed_gap_largest = 2;
    packet_gap_largest = 2;
    beat_gap_largest = 1;
    start(0);
    release_groups(n_groups - 1);
    wait_results(n_groups, n_records * 60 + 2 * TRACK_CYCLES);
    settle(100);

    // Whole rounds of 12 starts between the first and the last result measured.
    rounds = (n_records - 1) / STARTS_A_ROUND;
    last = rounds * STARTS_A_ROUND;
    if (rounds < 1 || result_cycle[0] < 0 || result_cycle[last] < 0) begin
      fail("too few results to measure the throughput");
    end
    else begin
      mtracks = real'(last) / (result_time[last] - result_time[0]) * 1000.0;
      $display("FIGURE mtracks_per_s %.4f", mtracks);
      $display("%0d results in %0d cycles, shortest spacing %0d cycles",
               last, result_cycle[last] - result_cycle[0], shortest_spacing);
      for (int r = 0; r + STARTS_A_ROUND <= last; r++) begin
        if (result_cycle[r + STARTS_A_ROUND] - result_cycle[r] != TRACK_CYCLES) begin
          fail($sformatf("results %0d and %0d are %0d cycles apart, not one round of %0d",
                         r, r + STARTS_A_ROUND, result_cycle[r + STARTS_A_ROUND] - result_cycle[r],
                         TRACK_CYCLES));
        end
      end
    end
    check_plain_counters(n_records);
    expect_counter("CNT_STALL", CNT_STALL, 0);
  endtask

  // ---- stalls: random back-pressure, stall on a quarter of the cycles -------
  task automatic test_stalls();
    logic [31:0] stalled;
    longint window_start;
    longint window;
    real share;
    int first_end;
    int tracks;
    first_end = phase_end(0);
    ready_mode = READY_LOW;
    release_interval = 58;
    release_jitter = 1'b1;
    start(0);
    release_groups(first_end - 1);
    wait_stall(first_end * 60 + 2 * TRACK_CYCLES);

    // counters restart here, then the egress takes a beat on about 2% of cycles
    reg_write(CTRL, 32'h3);
    window_start = cycle;
    ready_mode = READY_RANDOM;
    ready_permille = 20;
    cycles(2000);
    reg_read(CNT_STALL, stalled);
    window = cycle - window_start;
    share = real'(stalled) / real'(window);
    $display("FIGURE stall_share %.4f", share);
    $display("stall_q set on %0d of %0d cycles", stalled, window);
    if (share < 0.25 || share > 1.0) begin
      fail($sformatf("stall share %.3f outside 0.25 to 1", share));
    end

    ready_mode = READY_RANDOM;
    ready_permille = 900;
    wait_results(first_end, first_end * 60 + 2 * TRACK_CYCLES);
    settle(200);
    expect_counter("CNT_HIT_DROP", CNT_HIT_DROP, info[6]);
    expect_counter("CNT_UNPAIRED", CNT_UNPAIRED, info[7]);

    // Stalls under each further configuration, with the egress about as fast
    // as the loop, so that most results end a stall. A stall always begins in
    // the same cycle of the frame, while each tile holds the gains of a child
    // 0 and the roundings of its child 1 are already formed.
    for (int phase = 1; phase < int'(info[9]); phase++) begin
      tracks = phase_end(phase) - phase_end(phase - 1);
      reg_write(CTRL, 32'h0);
      wait_idle(3 * TRACK_CYCLES);
      configure(phase);
      ready_mode = READY_LOW;
      reg_write(CTRL, 32'h3);
      release_groups(phase_end(phase) - 1);
      wait_stall(tracks * 60 + 2 * TRACK_CYCLES);
      ready_mode = READY_RANDOM;
      ready_permille = 30;
      cycles(6000);
      reg_read(CNT_STALL, stalled);
      $display("stall_q set on %0d cycles under configuration set %0d", stalled, phase);
      ready_permille = 900;
      wait_results(phase_end(phase), tracks * 60 + 2 * TRACK_CYCLES);
      settle(200);
    end
  endtask

  // ---- backpressure: results held back until the stall, then released ------
  task automatic test_backpressure();
    logic [31:0] written;
    logic [31:0] stalled;
    logic [31:0] arrived;
    ready_mode = READY_LOW;
    release_interval = 58;
    release_jitter = 1'b1;
    start(0);
    release_groups(n_groups - 1);
    wait_stall(n_groups * 60 + 2 * TRACK_CYCLES);

    // The first result moves on to the egress's two-word skid buffer and
    // leaves its place. stall_q rises when 62 places are taken and one more
    // result is being computed, which is still written. No later result
    // reaches the result unit while the loop is frozen, so exactly 64 results
    // are written: 63 in the buffer and one in the skid buffer.
    cycles(300);
    reg_read(CNT_TRACKS, written);
    $display("stall after %0d results written", written);
    if (written != BUFFER_RESULTS) begin
      fail($sformatf("%0d results written before the loop froze, expected %0d", written, BUFFER_RESULTS));
    end
    reg_read(CNT_STALL, stalled);
    if (stalled < 300) begin
      fail($sformatf("stall_q set on only %0d cycles while the buffer stayed full", stalled));
    end
    cycles(2 * TRACK_CYCLES);
    reg_read(CNT_TRACKS, arrived);
    if (arrived != written) begin
      fail($sformatf("%0d results written while the loop was frozen", arrived - written));
    end
    if (results_received != 0) begin
      fail("results taken while m_res_tready was low");
    end

    // results arrive while the egress drains the full buffer
    ready_mode = READY_ALWAYS;
    wait_received(written, 4 * written + 200);
    reg_read(CNT_TRACKS, arrived);
    $display("%0d results written while the egress drained %0d", arrived - written, written);
    if (arrived <= written) begin
      fail("no result arrived while the buffer drained");
    end
    wait_results(n_groups, n_groups * 60 + 2 * TRACK_CYCLES);
    settle(200);
    check_plain_counters(n_records);
  endtask

  // ---- core_reset: core reset alone in mid-packet and between packets -------
  task automatic test_core_reset();
    int pending_write;
    int status;
    int ticket;
    logic [31:0] rdata;
    longint start_wait;
    int first_end;
    first_end = phase_end(0);

    ready_mode = READY_RANDOM;
    ready_permille = 700;
    release_interval = 50;
    release_jitter = 1'b1;
    beat_gap_largest = 24;
    start(0);
    release_groups(first_end - 1);
    wait_received(3, 4 * TRACK_CYCLES);

    // Wait for a long gap inside a hit packet, start a register write, and
    // reset the core while the write waits for it and the packet is cut.
    start_wait = cycle;
    forever begin
      @(posedge core_clk);
      #(core_high_ns * 0.6);
      if (hit_beats_in_packet > 0 && hit_wait >= 12) break;
      if (cycle - start_wait > 4000) begin
        fail("no hit packet in progress to cut");
        break;
      end
    end
    ahb_post(1'b1, CTRL, 32'h1, 3'd2, pending_write);
    start_wait = cycle;
    while (!(data_busy && data_slot == pending_write % AHB_QUEUE) && cycle - start_wait < 12) begin
      @(posedge fab_clk);
    end
    #(core_high_ns * 0.3);
    core_rst_n = 1'b0;
    run_clear_known = 1'b1;
    run_clear_since = cycle;
    $display("core reset at cycle %0d, %0d beats into a packet, %0d results so far",
             cycle, hit_beats_in_packet, results_received);
    ahb_wait(pending_write, status, rdata);
    reg_read(STATUS, rdata, ERROR);

    // release, with a register access and stream beats in the first cycle after it
    release_core_reset(120);
    ahb_post(1'b0, CTRL, '0, 3'd2, ticket);
    ahb_wait(ticket, status, rdata);
    check_status("first read of CTRL after the core reset", status, OKAY);
    if (rdata[0] !== 1'b0) begin
      fail("run set after a core reset: an access was replayed");
    end
    check_reset_values();
    $display("after the reset: %0d beats of the cut packet to drop, %0d heads to discard",
             drops_after_reset, unpaired_after_reset);

    start(0);
    wait_results(first_end, first_end * 60 + 3 * TRACK_CYCLES);
    settle(100);
    expect_counter("CNT_HIT_DROP", CNT_HIT_DROP, drops_after_reset);
    expect_counter("CNT_UNPAIRED", CNT_UNPAIRED, unpaired_after_reset);

    // A reset between packets, with one seed sent ahead of its hit packet.
    // The packet that follows the reset is then the older head and is
    // discarded, and every later seed and packet pair up again.
    seeds_ahead = 1;
    start_wait = cycle;
    while ((seed_position < n_seeds && seed_group(seed_position) <= first_end)
           || (hit_position < n_beats && beat_group(hit_position) < first_end)) begin
      if (cycle - start_wait > 4000) begin
        fail("streams of the first phase did not finish");
        break;
      end
      cycles(4);
    end
    assert_core_reset();
    release_core_reset(60);
    seeds_ahead = 0;
    release_interval = 0;
    release_groups(n_groups - 1);
    check_reset_values();
    $display("after the second reset: %0d beats to drop, %0d heads to discard",
             drops_after_reset, unpaired_after_reset);
    start(0);
    start_wait = cycle;
    while (pending_below(n_groups) > 1) begin
      if (cycle - start_wait > (n_groups - first_end) * 60 + 3 * TRACK_CYCLES) begin
        fail($sformatf("%0d results still missing after the second reset", pending_below(n_groups)));
        break;
      end
      cycles(1);
    end

    // The last result is held at the egress for the third reset.
    ready_mode = READY_LOW;
    start_wait = cycle;
    while (m_res_tvalid !== 1'b1 && cycle - start_wait < 2 * TRACK_CYCLES) begin
      cycles(1);
    end
    settle(100);
    expect_counter("CNT_TRACKS", CNT_TRACKS, records_below(n_groups) - records_below(first_end + 1));
    expect_counter("CNT_HIT_DROP", CNT_HIT_DROP, drops_after_reset);
    expect_counter("CNT_UNPAIRED", CNT_UNPAIRED, unpaired_after_reset);

    // A third reset while that result waits for tready. tvalid must fall as
    // the reset reaches the port, and the result is lost with the buffer.
    if (m_res_tvalid !== 1'b1) begin
      fail("no result waiting at the egress for the third reset");
    end
    assert_core_reset();
    results_forbidden = 1'b1;
    release_core_reset(40);
    ready_mode = READY_ALWAYS;
    check_reset_values();
    settle(200);
    results_forbidden = 1'b0;
  endtask

  // ---- fab_reset: register bus reset alone in mid-access --------------------
  // Access classes against the last fab reset
  localparam int CLASS_BEFORE      = 0;
  localparam int CLASS_IN_PROGRESS = 1;
  localparam int CLASS_AT_FALL     = 2;
  localparam int CLASS_IN_RESET    = 3;
  localparam int CLASS_RELEASED    = 4;
  localparam int CLASS_WAITING     = 5;
  localparam int CLASS_AFTER       = 6;
  localparam int CLASSES           = 7;

  int unsigned fab_random = 32'h7;
  int          class_count [CLASSES];
  int          presented_at_rise = 0;
  logic [31:0] shadow [logic [11:0]];
  logic [31:0] shadow_other [logic [11:0]];
  bit          shadow_either [logic [11:0]];

  function automatic string class_name(input int kind);
    case (kind)
      CLASS_BEFORE:      return "completed by the first edge after the fall";
      CLASS_IN_PROGRESS: return "in the data phase at the fall";
      CLASS_AT_FALL:     return "taken at the first edge after the fall";
      CLASS_IN_RESET:    return "handed while fab_rst_n was low";
      CLASS_RELEASED:    return "handed after the release, before hreadyout rose";
      CLASS_WAITING:     return "on the bus as hreadyout rose";
      default:           return "presented after hreadyout rose";
    endcase
  endfunction

  function automatic int access_class(input int slot);
    int handed;
    handed = queue_handed[slot];
    if (handed < fall_edge) begin
      return (queue_completed[slot] <= fall_edge) ? CLASS_BEFORE : CLASS_IN_PROGRESS;
    end
    if (handed == fall_edge) begin
      return CLASS_AT_FALL;
    end
    if (handed <= rise_edge) begin
      return (handed < release_edge) ? CLASS_IN_RESET : CLASS_RELEASED;
    end
    if (queue_presented[slot] < rise_edge) begin
      return CLASS_WAITING;
    end
    return CLASS_AFTER;
  endfunction

  // fab_rst_n falls fall_offset after master edge number at_edge, and rises
  // rise_offset after the low_edges-th edge that follows
  task automatic fab_reset_at(input int at_edge, input real fall_offset, input int low_edges,
                              input real rise_offset);
    while (fab_edge < at_edge) begin
      @(posedge fab_clk);
      #0.01;
    end
    #(fall_offset);
    fab_rst_n = 1'b0;
    repeat (low_edges) @(posedge fab_clk);
    #(rise_offset);
    fab_rst_n = 1'b1;
  endtask

  task automatic wait_handed(input int ticket);
    while (queue_handed[ticket % AHB_QUEUE] < 0) begin
      @(posedge fab_clk);
      #0.01;
    end
  endtask

  // Waits for the accesses and the end of the reset, then judges each
  // fitter access by its class: ERROR for every access the reset cut, OKAY
  // otherwise, a read that ends OKAY with the register's value, and the
  // register model updated only by writes that were carried out.
  task automatic judge_cut(input int first, input int count, input string what);
    int slot;
    int kind;
    bit cut;
    string operation;
    logic [11:0] address;
    logic [31:0] value;
    wait (ahb_completed >= first + count);
    while (fab_reset_open) begin
      @(posedge fab_clk);
    end
    for (int ticket = first; ticket < first + count; ticket++) begin
      slot = ticket % AHB_QUEUE;
      if (queue_second[slot]) continue;
      kind = access_class(slot);
      class_count[kind]++;
      if (kind == CLASS_AFTER && queue_presented[slot] == rise_edge) begin
        presented_at_rise++;
      end
      address = queue_address[slot];
      cut = (kind != CLASS_BEFORE) && (kind != CLASS_AFTER);
      operation = "read";
      if (queue_write[slot]) begin
        operation = "write";
      end
      check_status($sformatf("%s, %s of %03h %s", what, operation, address, class_name(kind)),
                   queue_status[slot], cut ? ERROR : OKAY);
      if (queue_write[slot]) begin
        value = queue_wdata[slot] & register_mask(address);
        if (queue_status[slot] == OKAY) begin
          shadow[address] = value;
          shadow_either[address] = 1'b0;
        end
        else if (kind == CLASS_IN_PROGRESS) begin
          shadow_other[address] = value;
          shadow_either[address] = 1'b1;
        end
      end
      else if (queue_status[slot] == OKAY && queue_rdata[slot] !== shadow[address]
               && !(shadow_either[address] && queue_rdata[slot] === shadow_other[address])) begin
        fail($sformatf("%s, read of %03h %s gave %08h, expected %08h", what, address, class_name(kind),
                       queue_rdata[slot], shadow[address]));
      end
    end
  endtask

  task automatic read_back(input logic [11:0] address, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (shadow_either[address] && value === shadow_other[address]) begin
      shadow[address] = value;
    end
    else if (value !== shadow[address]) begin
      fail($sformatf("%s: %03h reads %08h after the reset, expected %08h", what, address, value,
                     shadow[address]));
    end
    shadow_either[address] = 1'b0;
  endtask

  function automatic logic [31:0] fresh_value(input logic [11:0] address);
    logic [31:0] value;
    value = draw(fab_random) & register_mask(address);
    return (value == shadow[address]) ? value ^ 32'h1 : value;
  endfunction

  function automatic real draw_offset();
    return 0.05 + 0.1 * real'(draw_below(fab_random, 19));
  endfunction

  task automatic test_fab_reset();
    localparam int READS = 6;
    localparam int WRITES = 4;
    real offsets [4] = '{0.05, 0.62, 1.31, 1.94};
    logic [11:0] layer_registers [WRITES] = '{LAYER_BASE + 12'h0A0, LAYER_BASE + 12'h0A4,
                                               LAYER_BASE + 12'h0A8, LAYER_BASE + 12'h0AC};
    logic [11:0] waited_register = LAYER_BASE + 12'h0E4;
    logic [11:0] shared_register = LAYER_BASE + 12'h0C8;
    int first;
    int ticket;
    int start_edge;
    int okay_reads;
    int error_reads;
    int write_in_flight;
    int held;
    int status;
    logic [31:0] rdata;
    longint start_wait;
    logic [31:0] init_cpp;

    shadow[TILES] = N_TILES;
    foreach (layer_registers[i]) begin
      shadow[layer_registers[i]] = '0;
      shadow_either[layer_registers[i]] = 1'b0;
    end
    shadow[waited_register] = '0;
    shadow[shared_register] = '0;
    shadow_either[TILES] = 1'b0;
    shadow_either[waited_register] = 1'b0;
    shadow_either[shared_register] = 1'b0;

    // Back-to-back TILES reads, hsel held, falls through a read's wait
    idle_select = SELECT_HELD;
    ahb_gap_largest = 0;
    for (int k = 0; k < 14; k++) begin
      foreach (offsets[o]) begin
        first = ahb_posted;
        for (int i = 0; i < READS; i++) begin
          ahb_post(1'b0, TILES, '0, 3'd2, ticket);
        end
        wait_handed(first + 1);
        fab_reset_at(queue_handed[(first + 1) % AHB_QUEUE] + k, offsets[o], 1 + draw_below(fab_random, 4),
                     draw_offset());
        judge_cut(first, READS, "back-to-back TILES reads");
      end
    end

    // Back-to-back layer writes while idle, then read back
    for (int k = 0; k < 14; k++) begin
      for (int o = 0; o < 2; o++) begin
        first = ahb_posted;
        foreach (layer_registers[i]) begin
          ahb_post(1'b1, layer_registers[i], fresh_value(layer_registers[i]), 3'd2, ticket);
        end
        ahb_post(1'b0, layer_registers[0], '0, 3'd2, ticket);
        wait_handed(first + 1);
        fab_reset_at(queue_handed[(first + 1) % AHB_QUEUE] + k, offsets[2 * o + (k % 2)],
                     1 + draw_below(fab_random, 4), draw_offset());
        judge_cut(first, WRITES + 1, "back-to-back layer writes");
        foreach (layer_registers[i]) begin
          read_back(layer_registers[i], "back-to-back layer writes");
        end
      end
    end

    // One layer read waiting for the core, the fall at every point of its wait
    idle_select = SELECT_RANDOM;
    reg_write(waited_register, 32'h0000A5C3);
    shadow[waited_register] = 32'h0000A5C3;
    okay_reads = 0;
    error_reads = 0;
    for (int k = 0; k < 16; k++) begin
      for (int o = 0; o < 3; o++) begin
        ahb_post(1'b0, waited_register, '0, 3'd2, first);
        wait_handed(first);
        fab_reset_at(queue_handed[first % AHB_QUEUE] + k, offsets[o + 1] - 0.03, 1 + draw_below(fab_random, 3),
                     draw_offset());
        judge_cut(first, 1, "layer read waiting for the core");
        if (queue_status[first % AHB_QUEUE] == OKAY) okay_reads++;
        else error_reads++;
      end
    end
    $display("layer read cut at every point of its wait: %0d ERROR, %0d OKAY", error_reads, okay_reads);
    if (error_reads == 0 || okay_reads == 0) begin
      fail("the falls missed the layer read's wait");
    end

    // Two slaves: the fitter's accesses wait behind a second slave access
    // and are handed when it ends, during the fitter's reset or as it ends
    idle_select = SELECT_LOW;
    fab_cycles(3);
    for (int pass = 0; pass < 2; pass++) begin
      for (int m = 0; m < 14; m++) begin
        start_edge = fab_edge;
        first = ahb_posted;
        fork
          fab_reset_at(start_edge + 1, draw_offset(), 4 + draw_below(fab_random, 4), draw_offset());
          begin
            while (fab_edge < start_edge + 2 + m) begin
              @(posedge fab_clk);
              #0.01;
            end
            #0.5;
            post_second(12'h040, ticket);
            ahb_post(1'b1, shared_register, fresh_value(shared_register), 3'd2, ticket);
            ahb_post(1'b0, shared_register, '0, 3'd2, ticket);
            post_second(12'h044, ticket);
            ahb_post(1'b0, TILES, '0, 3'd2, ticket);
          end
        join
        judge_cut(first, 5, "accesses behind the second slave");
        read_back(shared_register, "accesses behind the second slave");
      end
    end

    // One TILES read presented at each edge after the release, with and
    // without a cut layer read owed its ERROR
    idle_select = SELECT_HELD;
    for (int owed = 0; owed < 2; owed++) begin
      for (int m = 0; m < 9; m++) begin
        first = ahb_posted;
        start_edge = fab_edge;
        if (owed) begin
          ahb_post(1'b0, waited_register, '0, 3'd2, ticket);
          wait_handed(first);
          start_edge = queue_handed[first % AHB_QUEUE];
        end
        fork
          fab_reset_at(start_edge + 1, draw_offset(), 3, draw_offset());
          begin
            while (fab_edge < start_edge + 4 + m) begin
              @(posedge fab_clk);
              #0.01;
            end
            #0.5;
            ahb_post(1'b0, TILES, '0, 3'd2, ticket);
          end
        join
        judge_cut(first, owed + 1, "TILES read around the end of the reset");
      end
    end

    // every class of access met
    for (int kind = 0; kind < CLASSES; kind++) begin
      $display("%0d register accesses %s", class_count[kind], class_name(kind));
      if (class_count[kind] == 0) begin
        fail($sformatf("no register access %s", class_name(kind)));
      end
    end
    $display("%0d register accesses presented at the edge where hreadyout rose", presented_at_rise);
    if (presented_at_rise == 0) begin
      fail("no register access presented at the edge where hreadyout rose");
    end
    $display("%0d cut accesses judged by the port monitor", monitor_cut_accesses);

    // Reset edges at the port. hreadyout is high at edge 6 after the
    // release, or at edge 7 after the ERROR response that began at edge 6.
    for (int n = 0; n < 16; n++) begin
      if (low_after_fall[n] > 0) begin
        $display("hreadyout first low at edge %0d after the fall in %0d resets", n, low_after_fall[n]);
        if (n != 2) begin
          fail($sformatf("hreadyout first low at edge %0d after the fall, not 2", n));
        end
      end
    end
    for (int owed = 0; owed < 2; owed++) begin
      for (int n = 0; n < 16; n++) begin
        if (high_after_release[owed][n] > 0) begin
          $display("hreadyout first high at edge %0d after the release in %0d resets, %s", n,
                   high_after_release[owed][n], owed ? "after an owed ERROR" : "no ERROR owed");
          if (n != 6 + owed) begin
            fail($sformatf("hreadyout first high at edge %0d after the release, not %0d", n, 6 + owed));
          end
        end
      end
    end
    if (low_after_fall[2] == 0 || high_after_release[0][6] == 0 || high_after_release[1][7] == 0) begin
      fail("the resets did not show both ends of the register bus reset");
    end

    // configuration of set 0 and run
    foreach (layer_registers[i]) begin
      reg_write(layer_registers[i], configured_value(0, layer_registers[i]));
    end
    reg_write(waited_register, configured_value(0, waited_register));
    reg_write(shared_register, configured_value(0, shared_register));
    idle_select = SELECT_RANDOM;
    ahb_gap_largest = 3;
    ready_mode = READY_RANDOM;
    ready_permille = 800;
    release_interval = 50;
    release_jitter = 1'b1;
    start(0);
    init_cpp = configured_value(0, INIT_CPP);
    release_groups(n_groups - 1);
    wait_received(2, 4 * TRACK_CYCLES);

    // reset while a write of CTRL = 1 waits for the core
    ahb_post(1'b1, CTRL, 32'h1, 3'd2, write_in_flight);
    start_wait = cycle;
    while (!(data_busy && data_slot == write_in_flight % AHB_QUEUE && ahb_hreadyout === 1'b0)) begin
      if (ahb_completed > write_in_flight || cycle - start_wait > 200) begin
        fail("no register access waiting for the core to cut");
        break;
      end
      @(posedge fab_clk);
    end
    #0.6;
    fab_rst_n = 1'b0;
    fab_cycles(3);

    // an access held on the bus across the release ends with ERROR and is not done
    ahb_post(1'b1, CTRL, 32'h0, 3'd2, held);
    fab_cycles(8);
    #0.9;
    fab_rst_n = 1'b1;
    ahb_wait(write_in_flight, status, rdata);
    check_status("write waiting for the core at the register bus reset", status, ERROR);
    ahb_wait(held, status, rdata);
    check_status("access held on the bus across the register bus reset", status, ERROR);
    reg_expect(STATUS, 32'h2, 32'h2);
    reg_expect(INIT_CPP, init_cpp);
    reg_expect(LAYER_BASE + 12'h004, configured_value(0, LAYER_BASE + 12'h004));

    // a second reset with the bus idle, and an access in the first cycle after it
    wait_received(6, 8 * TRACK_CYCLES);
    fab_mid_cycle();
    fab_rst_n = 1'b0;
    fab_cycles(6);
    #0.9;
    fab_rst_n = 1'b1;

    // the reset ends where the slave raises hreadyout
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fab_clk);
    end
    ahb_post(1'b0, INIT_CPP, '0, 3'd2, ticket);
    ahb_wait(ticket, status, rdata);
    check_status("read of INIT_CPP in the first cycle after the register bus reset", status, OKAY);
    if (status == OKAY && rdata !== init_cpp) begin
      fail($sformatf("INIT_CPP reads %08h after the register bus reset, expected %08h", rdata, init_cpp));
    end

    wait_results(n_groups, n_groups * 60 + 3 * TRACK_CYCLES);
    settle(200);
    reg_expect(STATUS, 32'h2);
    check_plain_counters(n_records);
  endtask

  // ---- fab_reset, first phase: register bus reset across ERROR responses ---
  localparam int KIND_UNMAPPED  = 0;
  localparam int KIND_READ_ONLY = 1;
  localparam int KIND_SIZE      = 2;
  localparam int KIND_CORE_HELD = 3;
  localparam int KIND_CORE_WAIT = 4;

  localparam int OUTCOME_BEFORE  = 0;
  localparam int OUTCOME_SECOND  = 1;
  localparam int OUTCOME_CUT     = 2;
  localparam int OUTCOME_AT_FALL = 3;
  localparam int OUTCOME_WAITING = 4;
  localparam int OUTCOMES        = 5;

  localparam int VARIANTS   = 8;
  localparam int FALL_STEPS = 8;
  localparam int NO_FALL    = -100;

  int          variant_kind [VARIANTS]  = '{KIND_UNMAPPED, KIND_UNMAPPED, KIND_READ_ONLY, KIND_SIZE,
                                            KIND_SIZE, KIND_CORE_HELD, KIND_CORE_HELD, KIND_CORE_WAIT};
  bit          variant_write [VARIANTS] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
  int          outcome_count [VARIANTS][OUTCOMES];
  int          followers_at_second [VARIANTS];
  int          reads_at_rise [VARIANTS];
  int          falls = 0;
  logic [31:0] known_cpp = '0;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_UNMAPPED:  return "unmapped address";
      KIND_READ_ONLY: return "read-only register";
      KIND_SIZE:      return "size other than a word";
      KIND_CORE_HELD: return "core held in reset";
      default:        return "read waiting as the core resets";
    endcase
  endfunction

  function automatic string operation_name(input bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  function automatic string variant_name(input int variant);
    return {kind_name(variant_kind[variant]), ", ", operation_name(variant_write[variant])};
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_BEFORE:  return "ended by edge 1";
      OUTCOME_SECOND:  return "first cycle at edge 1, ended at edge 2";
      OUTCOME_CUT:     return "cut in its data phase";
      OUTCOME_AT_FALL: return "taken at edge 1";
      default:         return "on the bus as hreadyout rose";
    endcase
  endfunction

  function automatic access_t error_access(input int variant, input int index);
    access_t chosen;
    int kind;
    kind = variant_kind[variant];
    chosen.write = variant_write[variant];
    chosen.size = 3'd2;
    chosen.data = draw(fab_random) | 32'h1;
    chosen.expected = ERROR;
    case (kind)
      KIND_UNMAPPED: begin
        case (index % 4)
          0:       chosen.address = 12'h028;
          1:       chosen.address = 12'h0FC;
          2:       chosen.address = 12'h240;
          default: chosen.address = 12'h3FC;
        endcase
      end
      KIND_READ_ONLY: begin
        case (index % 4)
          0:       chosen.address = STATUS;
          1:       chosen.address = TILES;
          2:       chosen.address = CNT_TRACKS;
          default: chosen.address = CNT_REFUSED;
        endcase
      end
      KIND_SIZE: begin
        case (index % 4)
          0:       begin chosen.address = LAYER_BASE + 12'h080; chosen.size = 3'd1; end
          1:       begin chosen.address = INIT_CPP;             chosen.size = 3'd0; end
          2:       begin chosen.address = LAYER_BASE + 12'h024; chosen.size = 3'd3; end
          default: begin chosen.address = CTRL;                 chosen.size = 3'd1; end
        endcase
      end
      KIND_CORE_HELD: begin
        chosen.address = (index % 2 == 0) ? INIT_CPP : LAYER_BASE + 12'h080;
      end
      default: begin
        chosen.address = INIT_CPP;
      end
    endcase
    if (chosen.address == INIT_CPP) begin
      chosen.data = known_cpp ^ ((chosen.data & 32'h3FFFF) | 32'h1);
    end
    return chosen;
  endfunction

  task automatic wait_fab_edge(input int number);
    while (fab_edge < number) begin
      @(posedge fab_clk);
      #0.01;
    end
  endtask

  // One ERROR access, optionally with an INIT_CPP read right behind it, and
  // fab_rst_n falling fall_offset after master edge fall_cycle of its address
  // phase. An INIT_CPP read follows in the first cycle after the reset ends.
  // Without a fall it returns the edges from address phase to completion.
  task automatic error_cut(input int variant, input int index, input bit followed, input int fall_cycle,
                           input real fall_offset, output int duration);
    access_t chosen;
    int kind;
    int first;
    int ticket;
    int count;
    int start_edge;
    int predicted;
    int slot;
    int kind_of_access;
    int after;
    int expected;
    int outcome;
    bit owed;
    bit owed_seen;
    string what;
    string role;

    kind = variant_kind[variant];
    chosen = error_access(variant, index);
    what = $sformatf("%s %s of %03h (size %0d)", kind_name(kind), operation_name(chosen.write),
                     chosen.address, chosen.size);
    if (fall_cycle != NO_FALL) begin
      what = {what, $sformatf(", fall %.2f ns after edge %0d counted from the one that put it on the bus",
                              fall_offset + 0.01, fall_cycle)};
    end

    // core reset ahead of the address phase
    if (kind == KIND_CORE_HELD) begin
      fab_mid_cycle();
      core_rst_n = 1'b0;
      run_clear_known = 1'b1;
      run_clear_since = cycle;
      known_cpp = '0;
      fab_cycles(4);
    end

    @(posedge fab_clk);
    #0.01;
    start_edge = fab_edge + 2;
    first = ahb_posted;
    count = followed ? 2 : 1;
    fork
      begin
        wait_fab_edge(start_edge - 1);
        ahb_post(chosen.write, chosen.address, chosen.data, chosen.size, ticket);
        if (followed) begin
          ahb_post(1'b0, INIT_CPP, '0, 3'd2, ticket);
        end

        // The core reset reaches the core before the request does, so the
        // read waits for an acknowledge that never comes.
        if (kind == KIND_CORE_WAIT) begin
          wait_fab_edge(start_edge + 1);
          #0.9;
          core_rst_n = 1'b0;
          run_clear_known = 1'b1;
          run_clear_since = cycle;
          known_cpp = '0;
          #4.0;
          core_rst_n = 1'b1;
        end
      end
      if (fall_cycle != NO_FALL) begin
        fab_reset_at(start_edge + fall_cycle, fall_offset, 1 + draw_below(fab_random, 3), draw_offset());
      end
      // Release at the fall, so that the read after the reset finds the
      // core ready. The slave cannot launch on the first edge after the fall.
      if (kind == KIND_CORE_HELD) begin
        if (fall_cycle != NO_FALL) begin
          @(negedge fab_rst_n);
        end
        else begin
          wait (ahb_completed >= first + count);
        end
        #0.3;
        core_rst_n = 1'b1;
      end
    join

    // The read after the reset is put on the bus at the edge where
    // hreadyout rises: edge 6 after the release, or 7 if a cut access is
    // still owed its ERROR.
    if (fall_cycle != NO_FALL) begin
      @(posedge fab_clk);
      #0.01;
      owed = data_busy;
      predicted = release_edge + 4 + int'(owed);
      wait_fab_edge(predicted - 1);
    end
    else begin
      wait (ahb_completed >= first + count);
      fab_cycles(6);
    end
    ahb_post(1'b0, INIT_CPP, '0, 3'd2, ticket);
    count++;
    wait (ahb_completed >= first + count);
    while (fab_reset_open) begin
      @(posedge fab_clk);
    end
    duration = queue_completed[first % AHB_QUEUE] - queue_presented[first % AHB_QUEUE];

    // without a reset
    if (fall_cycle == NO_FALL) begin
      check_status(what, queue_status[first % AHB_QUEUE], ERROR);
      slot = ticket % AHB_QUEUE;
      check_status({what, ", read of INIT_CPP after it"}, queue_status[slot], OKAY);
      if (queue_status[slot] == OKAY && queue_rdata[slot] !== known_cpp) begin
        fail($sformatf("%s, INIT_CPP reads %08h, expected %08h", what, queue_rdata[slot], known_cpp));
      end
      return;
    end

    // every access against the reset
    falls++;
    owed_seen = 1'b0;
    outcome = OUTCOME_BEFORE;
    for (int i = 0; i < count; i++) begin
      slot = (first + i) % AHB_QUEUE;
      kind_of_access = access_class(slot);
      expected = (i == 0) ? ERROR : OKAY;
      role = ", read of INIT_CPP behind it";
      if (i == 0) begin
        role = "";
      end
      else if (i == count - 1) begin
        role = ", first read of INIT_CPP after the reset";
      end

      case (kind_of_access)
        CLASS_IN_PROGRESS, CLASS_AT_FALL, CLASS_IN_RESET, CLASS_RELEASED: begin
          check_status({what, role, " ", class_name(kind_of_access)}, queue_status[slot], ERROR);
          if (kind_of_access == CLASS_IN_PROGRESS && queue_completed[slot] == fall_edge + 1) begin
            outcome = OUTCOME_SECOND;
          end
          else begin
            owed_seen = 1'b1;
            after = queue_completed[slot] - release_edge + 1;
            if (after != 7) begin
              fail($sformatf("%s%s %s ended at edge %0d after the release, not 7", what, role,
                             class_name(kind_of_access), after));
            end
            outcome = (kind_of_access == CLASS_IN_PROGRESS) ? OUTCOME_CUT : OUTCOME_AT_FALL;
            if (i > 0 && queue_handed[slot] == fall_edge + 1) begin
              followers_at_second[variant]++;
            end
          end
        end
        CLASS_WAITING: begin
          check_status({what, role, " ", class_name(kind_of_access)}, queue_status[slot], ERROR);
          if (queue_handed[slot] != rise_edge + 1 || queue_completed[slot] != queue_handed[slot] + 2) begin
            fail($sformatf("%s%s %s was taken %0d edges after the rise and ended %0d edges later",
                           what, role, class_name(kind_of_access), queue_handed[slot] - rise_edge,
                           queue_completed[slot] - queue_handed[slot]));
          end
          outcome = OUTCOME_WAITING;
        end
        default: begin
          check_status({what, role, " ", class_name(kind_of_access)}, queue_status[slot], expected);
          if (!queue_write[slot] && queue_status[slot] == OKAY && queue_rdata[slot] !== known_cpp) begin
            fail($sformatf("%s%s gave %08h, expected %08h", what, role, queue_rdata[slot], known_cpp));
          end
          outcome = OUTCOME_BEFORE;
        end
      endcase

      if (i == count - 1) begin
        if (kind_of_access != CLASS_AFTER) begin
          fail({what, role, " was ", class_name(kind_of_access)});
        end
        else if (queue_presented[slot] == rise_edge) begin
          reads_at_rise[variant]++;
        end
      end
      else if (i == 0) begin
        outcome_count[variant][outcome]++;
      end
    end

    after = rise_edge - release_edge + 2;
    if (after != 6 + int'(owed_seen)) begin
      fail($sformatf("%s: hreadyout first high at edge %0d after the release, not %0d", what, after,
                     6 + int'(owed_seen)));
    end
    if (owed && !owed_seen) begin
      fail({what, ": the ERROR owed at the release did not come at edges 6 and 7"});
    end
    if (!owed && owed_seen) begin
      fail({what, ": an ERROR came at edges 6 and 7 with none owed at the release"});
    end
  endtask

  task automatic error_reset_sweep();
    int duration;
    int unused;
    int index;

    idle_select = SELECT_HELD;
    ahb_gap_largest = 0;
    configure(0);
    known_cpp = configured_value(0, INIT_CPP);

    // Each variant is swept twice, alone and with a read behind it. The fall
    // moves in steps of 250 ps from the cycle before the access is put on the
    // bus to the third cycle after its response ends without a reset.
    index = 0;
    for (int variant = 0; variant < VARIANTS; variant++) begin
      error_cut(variant, index, 1'b0, NO_FALL, 0.0, duration);
      $display("%s: %0d edges from address phase to response without a reset", variant_name(variant),
               duration);
      for (int followed = 0; followed < 2; followed++) begin
        for (int fall_cycle = -1; fall_cycle <= duration + 2; fall_cycle++) begin
          for (int step = 0; step < FALL_STEPS; step++) begin
            index++;
            error_cut(variant, index, followed == 1, fall_cycle, 0.13 + 0.25 * step, unused);
          end
        end
      end

      // refused writes changed nothing
      if (variant_kind[variant] == KIND_SIZE && variant_write[variant]) begin
        reg_expect(LAYER_BASE + 12'h080, configured_value(0, LAYER_BASE + 12'h080));
        reg_expect(LAYER_BASE + 12'h024, configured_value(0, LAYER_BASE + 12'h024));
        reg_expect(CTRL, 32'h0);
      end
    end

    // every outcome met in every variant
    $display("%0d fab resets across ERROR responses", falls);
    for (int variant = 0; variant < VARIANTS; variant++) begin
      $display("%s:", variant_name(variant));
      for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
        $display("  %4d %s", outcome_count[variant][outcome], outcome_name(outcome));
      end
      $display("  %4d reads behind it taken at edge 2", followers_at_second[variant]);
      $display("  %4d reads put on the bus at the edge where hreadyout rose", reads_at_rise[variant]);
      for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
        if (outcome_count[variant][outcome] == 0) begin
          fail($sformatf("%s: no access %s", variant_name(variant), outcome_name(outcome)));
        end
      end
      if (followers_at_second[variant] == 0) begin
        fail($sformatf("%s: no read behind it taken at edge 2", variant_name(variant)));
      end
      if (reads_at_rise[variant] == 0) begin
        fail($sformatf("%s: no read put on the bus at the edge where hreadyout rose", variant_name(variant)));
      end
    end
    $display("%0d cut accesses judged by the port monitor", monitor_cut_accesses);
  endtask

  // The run sweeps fab resets across ERROR responses first. A core reset
  // then returns every register to its reset value, and the run goes on with
  // the fab resets across OKAY accesses and its tracks.
  task automatic test_fab_reset_runs();
    error_reset_sweep();
    assert_core_reset();
    release_core_reset(120);
    check_reset_values();
    test_fab_reset();
  endtask

  // ---- config: refused writes, drain and rewrite, core reset after run ------
  task automatic test_config();
    logic [31:0] rdata;
    logic [31:0] init_cpp;
    int first_end;
    int second_end;
    first_end = phase_end(0);
    second_end = phase_end(1);

    ready_mode = READY_RANDOM;
    ready_permille = 800;

    // responses of the map while idle
    reg_expect(TILES, N_TILES);
    reg_read(12'h028, rdata, ERROR);
    reg_read(12'h0FC, rdata, ERROR);
    reg_read(12'h240, rdata, ERROR);
    reg_write(STATUS, 32'h0, ERROR);
    reg_write(TILES, 32'h5, ERROR);
    reg_write(CNT_TRACKS, 32'h0, ERROR);
    access(1'b0, CTRL, '0, 3'd0, ERROR, rdata);
    access(1'b1, INIT_CPP, 32'h1234, 3'd1, ERROR, rdata);
    access(1'b0, 12'h102, '0, 3'd2, ERROR, rdata);
    reg_expect(TILES, N_TILES);
    reg_expect(INIT_CPP, 32'h0);

    // other sizes and misaligned addresses end with ERROR and change nothing
    access(1'b1, CTRL, 32'h1, 3'd0, ERROR, rdata);
    access(1'b1, CTRL, 32'h1, 3'd1, ERROR, rdata);
    access(1'b1, CTRL, 32'h1, 3'd3, ERROR, rdata);
    access(1'b1, CTRL + 12'h1, 32'h1, 3'd2, ERROR, rdata);
    access(1'b1, INIT_CPP + 12'h2, 32'h1234, 3'd1, ERROR, rdata);
    access(1'b1, INIT_CPP + 12'h3, 32'h12345, 3'd2, ERROR, rdata);
    access(1'b1, LAYER_BASE + 12'h001, 32'h7, 3'd0, ERROR, rdata);
    access(1'b1, LAYER_BASE + 12'h024, 32'h55AA, 3'd1, ERROR, rdata);
    access(1'b1, LAYER_BASE + 12'h12E, 32'hFFFF, 3'd2, ERROR, rdata);
    access(1'b1, LAYER_BASE + 12'h13C, 32'h4321, 3'd4, ERROR, rdata);
    access(1'b0, STATUS, '0, 3'd1, ERROR, rdata);
    access(1'b0, CNT_TRACKS + 12'h1, '0, 3'd2, ERROR, rdata);
    access(1'b0, LAYER_BASE + 12'h004, '0, 3'd0, ERROR, rdata);
    reg_expect(CTRL, 32'h0);
    reg_expect(STATUS, 32'h1);
    reg_expect(INIT_CPP, 32'h0);
    reg_expect(LAYER_BASE, 32'h0);
    reg_expect(LAYER_BASE + 12'h024, 32'h0);
    reg_expect(LAYER_BASE + 12'h12C, 32'h0);
    reg_expect(LAYER_BASE + 12'h13C, 32'h0);
    expect_counter("CNT_REFUSED", CNT_REFUSED, 0);

    // Address phases right behind an ERROR wait on the bus through both of
    // its cycles and are taken in the second, so each must be carried out.
    ahb_gap_largest = 0;
    back_to_back('{
      '{1'b0, 12'h028,                 32'h0,     3'd2, ERROR},
      '{1'b1, INIT_CPP,                32'h2A5A5, 3'd2, OKAY},
      '{1'b1, TILES,                   32'h3,     3'd2, ERROR},
      '{1'b0, INIT_CPP,                32'h2A5A5, 3'd2, OKAY},
      '{1'b0, 12'h102,                 32'h0,     3'd2, ERROR},
      '{1'b0, TILES,                   N_TILES,   3'd2, OKAY},
      '{1'b1, CTRL,                    32'h1,     3'd1, ERROR},
      '{1'b1, LAYER_BASE + 12'h0E4,    32'h1357,  3'd2, OKAY},
      '{1'b1, CNT_STALL,               32'h0,     3'd2, ERROR},
      '{1'b0, 12'h3FC,                 32'h0,     3'd2, ERROR},
      '{1'b0, LAYER_BASE + 12'h0E4,    32'h1357,  3'd2, OKAY},
      '{1'b1, INIT_CPP,                32'h0,     3'd2, OKAY}
    });
    ahb_gap_largest = 3;
    reg_expect(CTRL, 32'h0);
    reg_expect(INIT_CPP, 32'h0);

    // unused bits are written as noise and read as zero
    configure(0);
    check_configuration(0, 5);
    reg_write(CTRL, 32'h1);
    release_interval = 0;
    release_groups(first_end - 1);
    cycles(150);

    // configuration writes while running are refused and counted
    init_cpp = configured_value(0, INIT_CPP);
    reg_write(INIT_CPP, init_cpp ^ 32'h155, ERROR);
    reg_write(LAYER_BASE + 12'h060, 32'h1, ERROR);
    reg_write(TILES, 32'h3, ERROR);
    reg_expect(INIT_CPP, init_cpp);
    reg_expect(LAYER_BASE + 12'h060, configured_value(0, LAYER_BASE + 12'h060));
    expect_counter("CNT_REFUSED", CNT_REFUSED, 2);

    // Clear run while some tracks run and others wait, drain, rewrite, and
    // run again. The waiting tracks then start with the new configuration.
    reg_write(CTRL, 32'h0);
    wait_idle(3 * TRACK_CYCLES);
    reg_expect(STATUS, 32'h1);
    configure(1);
    check_configuration(1, 3);
    reg_write(CTRL, 32'h1);
    release_groups(second_end - 1);
    wait_results(second_end, second_end * 60 + 3 * TRACK_CYCLES);
    settle(100);
    expect_counter("CNT_REFUSED", CNT_REFUSED, 2);
    $display("%0d tracks of the first phase ran with the first configuration, %0d with the second",
             first_end - alternatives_used, alternatives_used);
    if (alternatives_used == 0 || alternatives_used == first_end) begin
      fail("run was not cleared between the starts of the first phase");
    end

    // An odd number of accesses, the last setting run, then a core reset:
    // the write must not be replayed, so run reads 0 and no track starts.
    if (okay_accesses % 2 == 1) begin
      reg_expect(TILES, N_TILES);
    end
    if (accesses % 2 == 1) begin
      reg_read(12'h028, rdata, ERROR);
    end
    reg_write(CTRL, 32'h1);
    $display("core reset after %0d accesses, %0d of them OKAY", accesses, okay_accesses);
    release_target = second_end - 1;
    release_interval = 0;
    assert_core_reset();
    release_core_reset(40);
    results_forbidden = 1'b1;
    release_groups(n_groups - 1);
    check_reset_values();
    configure(2);
    check_configuration(2, 11);
    results_forbidden = 1'b0;
    reg_write(CTRL, 32'h1);
    wait_results(n_groups, (n_groups - second_end) * 60 + 3 * TRACK_CYCLES);
    settle(200);
    expect_counter("CNT_TRACKS", CNT_TRACKS, records_below(n_groups) - records_below(second_end));
  endtask

  // ---- numeric and saturation: directed cases, one configuration a phase ----
  task automatic test_phases();
    int phases;
    ready_mode = READY_RANDOM;
    ready_permille = 850;
    phases = int'(info[9]);
    for (int phase = 0; phase < phases; phase++) begin
      configure(phase);
      check_configuration(phase, 13);
      reg_write(CTRL, 32'h1);
      release_groups(phase_end(phase) - 1);
      wait_results(phase_end(phase), 40 * 60 + 3 * TRACK_CYCLES);
      reg_write(CTRL, 32'h0);
      wait_idle(3 * TRACK_CYCLES);
    end
    settle(100);
    check_plain_counters(n_records);
  endtask

  // ---- arrival: one track every 11 frames --------------------------------
  task automatic test_arrival();
    longint latency;
    longint shortest;
    longint longest;
    longint offered;
    longint delivered;
    real mtracks;
    int last;
    ready_mode = READY_ALWAYS;
    check_spacing = 1'b1;
    seed_gap_largest = 0;
    packet_gap_largest = 0;
    beat_gap_largest = 0;
    start(0);
    release_interval = ARRIVAL_INTERVAL;
    release_jitter = 1'b0;
    release_groups(n_groups - 1);
    wait_results(n_groups, n_groups * 66 + 3 * TRACK_CYCLES);
    settle(100);

    // The queue stays bounded: a track waits at most 28 frames for its start,
    // so latencies spread by no more than that and the rates agree.
    shortest = 1 << 30;
    longest = 0;
    for (int r = 0; r < n_records; r++) begin
      latency = result_cycle[r] - arrival_cycle(record_group(r));
      if (latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
    end
    last = n_records - 1;
    offered = arrival_cycle(record_group(last)) - arrival_cycle(record_group(0));
    delivered = result_cycle[last] - result_cycle[0];
    mtracks = real'(last) / (result_time[last] - result_time[0]) * 1000.0;
    $display("FIGURE arrival_mtracks_per_s %.4f", mtracks);
    $display("FIGURE offered_mtracks_per_s %.4f", 1000.0 / (real'(ARRIVAL_INTERVAL) * period_ns));
    $display("latency %0d to %0d cycles, %0d tracks offered over %0d cycles and delivered over %0d",
             shortest, longest, n_records, offered, delivered);
    if (longest - shortest > LONGEST_WAIT + 6) begin
      fail($sformatf("latency spread of %0d cycles: tracks queue up", longest - shortest));
    end
    if (delivered - offered > LONGEST_WAIT + 6 || offered - delivered > LONGEST_WAIT + 6) begin
      fail("result rate differs from the arrival rate");
    end
    check_plain_counters(n_records);
  endtask

  // ---- packets: malformed hit packets and unequal tags ----------------------
  task automatic test_packets();
    ready_mode = READY_RANDOM;
    ready_permille = 800;
    start(0);
    release_groups(n_groups - 1);
    wait_results(n_groups, n_groups * 60 + 3 * TRACK_CYCLES);
    settle(TRACK_CYCLES);
    check_plain_counters(n_records);
  endtask

  // ---- rings: hit ring and seed ring filled to their 256 slots --------------
  task automatic test_rings();
    longint start_wait;
    int ring_beats;

    ready_mode = READY_RANDOM;
    ready_permille = 900;
    seed_gap_largest = 0;
    packet_gap_largest = 0;
    beat_gap_largest = 0;

    // Hit packets alone, so no track can start. The ring takes 256 packets
    // and holds tready low with the next packet's first beat offered. The
    // beats before that one include a dropped packet, which arrives when one
    // slot is left and is the only drop of the run.
    ring_beats = 0;
    for (int i = 0; i < n_beats; i++) begin
      if (beat_group(i) < phase_end(0)) begin
        ring_beats++;
      end
    end
    seeds_ahead = -n_groups;
    start(0);
    release_groups(phase_end(1) - 1);
    start_wait = cycle;
    while (hit_index < ring_beats && cycle - start_wait < 8 * RING_SLOTS) begin
      cycles(8);
    end
    cycles(300);
    $display("hit ring took %0d beats", hit_index);
    if (hit_index != ring_beats) begin
      fail($sformatf("hit ring took %0d beats with no track running, expected %0d", hit_index, ring_beats));
    end
    if (s_hit_tvalid !== 1'b1 || s_hit_tready !== 1'b0) begin
      fail("hit ring full, but no beat waits or tready is high");
    end
    expect_counter("CNT_HIT_DROP", CNT_HIT_DROP, info[6]);

    // Seeds for every group: the tracks of the full hit ring run, and the
    // seeds of groups without hits fill the seed ring behind them.
    seeds_ahead = n_groups - phase_end(1);
    wait_results(phase_end(1), phase_end(1) * 60 + 3 * TRACK_CYCLES);
    cycles(300);
    $display("seed ring took %0d seeds after the tracks", seed_index - phase_end(1));
    if (seed_index != phase_end(1) + RING_SLOTS) begin
      fail($sformatf("seed ring took %0d seeds with no track to start, expected %0d",
                     seed_index - phase_end(1), RING_SLOTS));
    end
    if (s_seed_tvalid !== 1'b1 || s_seed_tready !== 1'b0) begin
      fail("seed ring full, but no seed waits or tready is high");
    end
    expect_counter("CNT_UNPAIRED", CNT_UNPAIRED, 0);

    // the remaining hit packets pair with the newest seeds and discard the rest
    seeds_ahead = 0;
    release_groups(n_groups - 1);
    wait_results(n_groups, 40 * 60 + 3 * TRACK_CYCLES);
    settle(200);
    check_plain_counters(n_records);
  endtask

  // ==========================================================================
  // Main ticket
  // ==========================================================================
  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", run_seed));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      period_ns = 0.709;
    end
    seed_random = 32'h9E3779B9 ^ (run_seed * 32'h01000193) | 1;
    hit_random = 32'h85EBCA6B ^ (run_seed * 32'h01000193) | 1;
    ready_random = 32'hC2B2AE35 ^ (run_seed * 32'h01000193) | 1;
    ahb_random = 32'h27D4EB2F ^ (run_seed * 32'h01000193) | 1;
    pace_random = 32'h165667B1 ^ (run_seed * 32'h01000193) | 1;
    second_random = 32'hD6E8FEB8 ^ (run_seed * 32'h01000193) | 1;
    fab_random = 32'h9FB21C65 ^ (run_seed * 32'h01000193) | 1;
    load_cases();

    if (test == "smoke") max_cycles = 6000;
    else if (test == "workload") max_cycles = 8000;
    else if (test == "stalls") max_cycles = 60000;
    else if (test == "backpressure") max_cycles = 14000;
    else if (test == "core_reset") max_cycles = 20000;
    else if (test == "fab_reset") max_cycles = 240000;
    else if (test == "config") max_cycles = 14000;
    else if (test == "numeric") max_cycles = 20000;
    else if (test == "saturation") max_cycles = 20000;
    else if (test == "arrival") max_cycles = 9000;
    else if (test == "packets") max_cycles = 6000;
    else if (test == "rings") max_cycles = 30000;

    $display("test=%s period_ns=%.4f seed=%0d: %0d tracks, %0d expected results",
             test, period_ns, run_seed, n_groups, n_records);
    start_clocks();
    power_up();

    if (test == "smoke") test_smoke();
    else if (test == "workload") test_workload();
    else if (test == "stalls") test_stalls();
    else if (test == "backpressure") test_backpressure();
    else if (test == "core_reset") test_core_reset();
    else if (test == "fab_reset") test_fab_reset_runs();
    else if (test == "config") test_config();
    else if (test == "numeric" || test == "saturation") test_phases();
    else if (test == "arrival") test_arrival();
    else if (test == "packets") test_packets();
    else if (test == "rings") test_rings();
    else fail({"unknown test ", test});

    $display("%0d results checked, %0d lost to resets", results_received,
             n_records - results_received - pending_below(n_groups));
    finish_run();
  end

endmodule
