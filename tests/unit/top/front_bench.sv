// ============================================================================
// front_bench.sv : stimulus and checks for one scheduler harness
// ============================================================================

module front_bench (
  input  logic          clk,
  input  logic          reset,
  input  logic          hold,
  input  logic          hold_next,
  input  logic          run,
  input  logic [1279:0] layer_table,
  input  logic [17:0]   init_cpp
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  string       test_name;
  int unsigned random_state;
  int          packets;
  int          bad_percent;
  int          missing_percent;
  int          gap_percent;
  int          seed_gap_percent;
  int          hit_delay;
  int          seed_delay;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "rules";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state    = seed * 32'h9e3779b9 + 32'h1234567;
    packets         = 200;
    bad_percent     = 0;
    missing_percent = 0;
    gap_percent     = 0;
    hit_delay       = 0;
    seed_delay      = 0;
    case (test_name)
      "rules": begin
        bad_percent     = 35;
        missing_percent = 5;
        gap_percent     = 60;
      end
      "reset": begin
        bad_percent     = 20;
        missing_percent = 3;
        gap_percent     = 50;
        packets         = 300;
      end
      "full": begin
        packets    = 400;
        seed_delay = 3000;
      end
      "seedfull": begin
        packets   = 400;
        hit_delay = 3000;
      end
      "run": begin
        gap_percent = 30;
        packets     = 150;
      end
      default: begin
        packets = 150;
      end
    endcase
    // a seed is one beat and a packet three, so seeds come at a third of the rate
    seed_gap_percent = 100 - (100 - gap_percent) / 3;
    build_stimulus();
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned range);
    return next_random() % range;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    logic         last;
  } hit_beat_t;

  hit_beat_t   hit_beats[$];
  logic [63:0] seeds[$];

  function automatic logic [31:0] hit_word(int layer, logic [7:0] tag, logic [17:0] phi);
    logic [31:0] word;
    word = next_random();
    word[17:0] = phi;
    if (layer == 0) begin
      word[31]    = 1'b1;
      word[30:26] = 5'd0;
      word[25:18] = tag;
    end
    return word;
  endfunction

  function automatic void push_packet_beats(logic [7:0] tag, int count, int last_at, logic first);
    logic [127:0] beat;
    for (int b = 0; b < count; b++) begin
      hit_beat_t entry;
      for (int w = 0; w < 4; w++) begin
        beat[32 * w +: 32] = hit_word(4 * b + w, tag, 18'(next_random()));
      end
      beat[31] = (b == 0) ? first : 1'b0;
      entry.data = beat;
      entry.last = (b == last_at);
      hit_beats.push_back(entry);
    end
  endfunction

  function automatic void build_stimulus();
    for (int i = 0; i < packets; i++) begin
      logic [7:0]  tag;
      logic [63:0] seed;
      tag = 8'(i);
      if (pick(100) < bad_percent) begin
        case (pick(6))
          0: push_packet_beats(tag, 1, 0, 1'b1);
          1: push_packet_beats(tag, 2, 1, 1'b1);
          2: begin
            push_packet_beats(tag, 3, -1, 1'b1);
            push_packet_beats(tag, pick(3), -1, 1'b0);
          end
          3: push_packet_beats(tag, 1 + pick(2), -1, 1'b1);
          4: push_packet_beats(tag, 1, 0, 1'b0);
          default: begin
            push_packet_beats(tag, 1 + pick(2), -1, 1'b1);
            push_packet_beats(tag, 1, 0, 1'b1);
          end
        endcase
        if (pick(2) == 0) begin
          push_packet_beats(tag, 3, 2, 1'b1);
        end
      end
      else if (pick(100) >= missing_percent) begin
        push_packet_beats(tag, 3, 2, 1'b1);
      end
      if (pick(100) >= missing_percent) begin
        seed = {next_random(), next_random()};
        seed[63:56] = tag;
        seeds.push_back(seed);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Harness
  // --------------------------------------------------------------------------

  logic         s_seed_tvalid;
  logic         s_seed_tready;
  logic [63:0]  s_seed_tdata;
  logic         s_hit_tvalid;
  logic         s_hit_tready;
  logic [127:0] s_hit_tdata;
  logic         s_hit_tlast;
  logic         frame_start;
  logic [63:0]  frame_data;
  logic         underflow_event;
  logic [3:0]   underflow_position;
  logic         result_valid;
  logic [3:0]   result_position;
  logic [7:0]   result_tag;
  logic         result_underflow;
  logic         positions_busy;
  logic [1:0]   ev_unpaired;
  logic         ev_hit_drop;

  front_harness u_harness (
    .core_clk           (clk),
    .reset              (reset),
    .hold               (hold),
    .run                (run),
    .layer_table        (layer_table),
    .init_cpp           (init_cpp),
    .s_seed_tvalid      (s_seed_tvalid),
    .s_seed_tready      (s_seed_tready),
    .s_seed_tdata       (s_seed_tdata),
    .s_hit_tvalid       (s_hit_tvalid),
    .s_hit_tready       (s_hit_tready),
    .s_hit_tdata        (s_hit_tdata),
    .s_hit_tlast        (s_hit_tlast),
    .frame_start        (frame_start),
    .frame_data         (frame_data),
    .underflow_event    (underflow_event),
    .underflow_position (underflow_position),
    .result_valid       (result_valid),
    .result_position    (result_position),
    .result_tag         (result_tag),
    .result_underflow   (result_underflow),
    .positions_busy     (positions_busy),
    .ev_unpaired        (ev_unpaired),
    .ev_hit_drop        (ev_hit_drop)
  );

  // --------------------------------------------------------------------------
  // Stream drivers
  // --------------------------------------------------------------------------

  int cycle;
  int seed_sent;
  int hit_sent;

  always @(posedge clk) begin
    cycle <= reset ? 0 : cycle + 1;
  end

  always @(posedge clk) begin
    if (s_seed_tvalid && s_seed_tready) begin
      seed_sent = seed_sent + 1;
    end
    if (seed_sent < seeds.size() && cycle >= seed_delay && pick(100) >= seed_gap_percent) begin
      s_seed_tvalid <= 1'b1;
      s_seed_tdata  <= seeds[seed_sent];
    end
    else if (!(s_seed_tvalid && !s_seed_tready)) begin
      s_seed_tvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (s_hit_tvalid && s_hit_tready) begin
      hit_sent = hit_sent + 1;
    end
    if (hit_sent < hit_beats.size() && cycle >= hit_delay && pick(100) >= gap_percent) begin
      s_hit_tvalid <= 1'b1;
      s_hit_tdata  <= hit_beats[hit_sent].data;
      s_hit_tlast  <= hit_beats[hit_sent].last;
    end
    else if (!(s_hit_tvalid && !s_hit_tready)) begin
      s_hit_tvalid <= 1'b0;
    end
  end

  initial begin
    seed_sent     = 0;
    hit_sent      = 0;
    s_seed_tvalid = 1'b0;
    s_hit_tvalid  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Reference: packet rules and tag pairing
  // --------------------------------------------------------------------------

  typedef struct {
    logic [7:0]  tag;
    logic [17:0] phi [10];
  } packet_t;

  typedef struct {
    logic [63:0] seed;
    packet_t     packet;
  } pair_t;

  logic [63:0] model_seeds[$];
  packet_t     model_packets[$];
  pair_t       model_pairs[$];
  packet_t     assembling;
  int          model_beats_held;
  int          model_drops;
  int          model_seed_discards;
  int          model_hit_discards;
  int          seen_drops;
  int          seen_seed_discards;
  int          seen_hit_discards;
  int          seen_unpaired;
  int          errors;

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR %m cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void model_hit_beat(logic [127:0] data, logic last);
    logic first;
    first = data[31];
    if (first) begin
      model_drops      = model_drops + model_beats_held;
      model_beats_held = 0;
      if (last) begin
        model_drops = model_drops + 1;
        return;
      end
    end
    else if (model_beats_held == 0) begin
      model_drops = model_drops + 1;
      return;
    end
    for (int w = 0; w < 4; w++) begin
      int layer;
      layer = 4 * model_beats_held + w;
      if (layer < 10) begin
        assembling.phi[layer] = data[32 * w +: 18];
      end
    end
    if (model_beats_held == 0) begin
      assembling.tag = data[25:18];
    end
    model_beats_held = model_beats_held + 1;
    if (model_beats_held == 3) begin
      model_beats_held = 0;
      if (last) begin
        model_packets.push_back(assembling);
      end
      else begin
        model_drops = model_drops + 3;
      end
    end
    else if (last) begin
      model_drops      = model_drops + model_beats_held;
      model_beats_held = 0;
    end
  endfunction

  function automatic void model_pairing();
    while (model_seeds.size() > 0 && model_packets.size() > 0) begin
      logic [7:0] seed_tag;
      logic [7:0] hit_tag;
      logic [7:0] distance;
      seed_tag = model_seeds[0][63:56];
      hit_tag  = model_packets[0].tag;
      distance = hit_tag - seed_tag;
      if (distance == 8'd0) begin
        pair_t pair;
        pair.seed   = model_seeds.pop_front();
        pair.packet = model_packets.pop_front();
        model_pairs.push_back(pair);
      end
      else if (distance < 8'd128) begin
        void'(model_seeds.pop_front());
        model_seed_discards = model_seed_discards + 1;
      end
      else begin
        void'(model_packets.pop_front());
        model_hit_discards = model_hit_discards + 1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------

  logic reset_seen;
  int   accepted_seeds;
  int   accepted_hit_beats;

  always @(posedge clk) begin
    reset_seen <= reset;
    if (reset) begin
      if (!reset_seen && (s_seed_tready || s_hit_tready)) begin
        fail("tready high in the first reset cycle");
      end
    end
    else begin
      if (s_seed_tvalid && s_seed_tready) begin
        model_seeds.push_back(s_seed_tdata);
        accepted_seeds = accepted_seeds + 1;
      end
      if (s_hit_tvalid && s_hit_tready) begin
        model_hit_beat(s_hit_tdata, s_hit_tlast);
        accepted_hit_beats = accepted_hit_beats + 1;
      end
      model_pairing();
      if (ev_hit_drop) begin
        seen_drops = seen_drops + 1;
      end
      seen_unpaired = seen_unpaired + int'(ev_unpaired);
      if (u_harness.u_scheduler.u_pairing.discard_seed) begin
        seen_seed_discards = seen_seed_discards + 1;
      end
      if (u_harness.u_scheduler.u_pairing.discard_hit) begin
        seen_hit_discards = seen_hit_discards + 1;
      end
    end
  end

  // A read of an input buffer must find the ingress held off the cycle before.
  logic seed_ready_before;
  logic hit_ready_before;

  always @(posedge clk) begin
    seed_ready_before <= s_seed_tvalid & s_seed_tready;
    hit_ready_before  <= s_hit_tvalid & s_hit_tready;
    if (!reset) begin
      if (u_harness.seed_read_enable && u_harness.u_seed_in.beat_valid_q) begin
        fail("seed read met a seed write");
      end
      if (u_harness.hit_read_enable != 10'd0 && hit_ready_before) begin
        fail("hit read one cycle after an accepted beat");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame checker
  // --------------------------------------------------------------------------

  typedef struct {
    logic [63:0] seed;
    packet_t     packet;
    logic        underflow;
  } track_t;

  track_t         tracks[$];
  int             position_track [12];
  int             position_layer [12];
  logic [64:0]    frame_record[$];
  int             beat_index;
  int             frame_number;
  int             starts;
  int             first_start_frame;
  int             missed_slots;
  logic           frame_active;
  logic           frame_first;
  int             frame_layer;
  int             frame_track;
  logic           plenty;

  function automatic logic [15:0] table_field(int layer, int register);
    return layer_table[(layer * 8 + register) * 16 +: 16];
  endfunction

  function automatic logic is_slot(int frame);
    case (frame % 120)
      0, 8, 16, 25, 33, 41, 50, 58, 66, 75, 83, 91: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // result and underflow emulation
  typedef struct {
    int position;
    int track;
    int frozen;
    int free;
  } pending_t;

  pending_t results_due[$];
  pending_t underflows_due[$];
  int       results_seen;

  function automatic void restart_checker();
    beat_index        = -1;
    frame_number      = -1;
    first_start_frame = -1;
    for (int p = 0; p < 12; p++) begin
      position_track[p] = -1;
    end
    results_due.delete();
    underflows_due.delete();
    model_seeds.delete();
    model_packets.delete();
    model_pairs.delete();
    model_beats_held    = 0;
    model_drops         = 0;
    model_seed_discards = 0;
    model_hit_discards  = 0;
    seen_drops          = 0;
    seen_seed_discards  = 0;
    seen_hit_discards   = 0;
    seen_unpaired       = 0;
    starts              = 0;
    results_seen        = 0;
  endfunction

  function automatic void check_beat(logic start, logic [63:0] data);
    logic [63:0] expected;
    if (start) begin
      if (beat_index != -1 && beat_index != 6) begin
        fail($sformatf("frame of %0d beats", beat_index));
      end
      beat_index   = 0;
      frame_number = frame_number + 1;
    end
    if (beat_index < 0) begin
      return;
    end
    expected = 64'd0;
    case (beat_index)
      0: begin
        int position;
        position     = frame_number % 12;
        frame_active = data[63];
        frame_first  = data[62];
        frame_layer  = int'(data[57:54]);
        if (int'(data[61:58]) != position) begin
          fail($sformatf("frame %0d carries position %0d", frame_number, data[61:58]));
        end
        if (frame_first) begin
          pair_t  pair;
          track_t track;
          if (!is_slot(frame_number)) begin
            fail($sformatf("start in frame %0d, not a start slot", frame_number));
          end
          if (position_track[position] != -1) begin
            fail("start in a busy position");
          end
          if (model_pairs.size() == 0) begin
            fail("start without a paired seed and packet");
            return;
          end
          pair            = model_pairs.pop_front();
          track.seed      = pair.seed;
          track.packet    = pair.packet;
          track.underflow = 1'b0;
          tracks.push_back(track);
          position_track[position] = tracks.size() - 1;
          position_layer[position] = 0;
          starts = starts + 1;
          if (first_start_frame < 0) begin
            first_start_frame = frame_number;
          end
        end
        else if (plenty && first_start_frame >= 0 && is_slot(frame_number) && run && model_pairs.size() >= 2) begin
          missed_slots = missed_slots + 1;
        end
        frame_track = position_track[position];
        if (frame_track >= 0) begin
          int layer;
          layer       = position_layer[position];
          frame_layer = layer;
          expected[63]    = 1'b1;
          expected[62]    = (layer == 0);
          expected[61:58] = 4'(position);
          expected[57:54] = 4'(layer);
          expected[53:36] = tracks[frame_track].packet.phi[layer];
          expected[35:20] = table_field(layer, 1);
          expected[19:4]  = table_field(layer, 0);
          if (pick(100) < 20) begin
            pending_t due;
            due.position = position;
            due.track    = frame_track;
            due.frozen   = 5 + int'(pick(20));
            due.free     = 0;
            underflows_due.push_back(due);
          end
          if (layer == 9) begin
            pending_t due;
            due.position = position;
            due.track    = frame_track;
            due.frozen   = 30 + int'(pick(80));
            due.free     = 5 + int'(pick(36));
            results_due.push_back(due);
            position_track[position] = -1;
          end
          else begin
            position_layer[position] = layer + 1;
          end
        end
        else begin
          expected[61:58] = 4'(position);
        end
      end
      1: begin
        if (frame_active) begin
          expected = {table_field(frame_layer, 2), table_field(frame_layer, 3),
                      table_field(frame_layer, 4), table_field(frame_layer, 5)};
        end
      end
      2: begin
        if (frame_active) begin
          expected[63:32] = {table_field(frame_layer, 6), table_field(frame_layer, 7)};
        end
      end
      3: begin
        if (frame_first) begin
          expected[63:10] = tracks[frame_track].seed[55:2];
        end
      end
      4: begin
        if (frame_first) begin
          expected[45:28] = init_cpp;
        end
      end
      default: begin
        expected = 64'd0;
      end
    endcase
    if (data !== expected) begin
      fail($sformatf("frame %0d beat %0d: %h, expected %h", frame_number, beat_index, data, expected));
    end
    beat_index = beat_index + 1;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      restart_checker();
    end
    else if (!hold) begin
      frame_record.push_back({frame_start, frame_data});
      check_beat(frame_start, frame_data);
    end
  end

  // Results and underflow events are due after a number of unheld cycles,
  // as the loop takes them, and results then after some free cycles.
  logic result_expected_underflow;
  logic [7:0] result_expected_tag;

  always @(posedge clk) begin
    result_valid    <= 1'b0;
    underflow_event <= 1'b0;
    if (result_valid) begin
      if (result_tag !== result_expected_tag || result_underflow !== result_expected_underflow) begin
        fail($sformatf("result lookup %h/%b, expected %h/%b", result_tag, result_underflow,
                       result_expected_tag, result_expected_underflow));
      end
      results_seen = results_seen + 1;
    end
    if (!reset) begin
      for (int i = 0; i < results_due.size(); i++) begin
        if (results_due[i].frozen > 0) begin
          if (!hold) begin
            results_due[i].frozen = results_due[i].frozen - 1;
          end
        end
        else if (results_due[i].free > 0) begin
          results_due[i].free = results_due[i].free - 1;
        end
      end
      if (results_due.size() > 0 && results_due[0].frozen == 0 && results_due[0].free == 0) begin
        pending_t due;
        due = results_due.pop_front();
        result_valid              <= 1'b1;
        result_position           <= 4'(due.position);
        result_expected_tag       = tracks[due.track].seed[63:56];
        result_expected_underflow = tracks[due.track].underflow;
      end
      for (int i = 0; i < underflows_due.size(); i++) begin
        if (!hold && underflows_due[i].frozen > 0) begin
          underflows_due[i].frozen = underflows_due[i].frozen - 1;
        end
      end
      // an event is only seen in a cycle that is not held
      if (!hold_next && underflows_due.size() > 0 && underflows_due[0].frozen == 0) begin
        pending_t due;
        due = underflows_due.pop_front();
        underflow_event    <= 1'b1;
        underflow_position <= 4'(due.position);
        tracks[due.track].underflow = 1'b1;
      end
    end
  end

  initial begin
    errors              = 0;
    missed_slots        = 0;
    accepted_seeds      = 0;
    accepted_hit_beats  = 0;
    plenty              = 1'b0;
    result_valid        = 1'b0;
    result_position     = 4'd0;
    underflow_event     = 1'b0;
    underflow_position  = 4'd0;
    restart_checker();
  end

  function automatic logic drained();
    return (seed_sent >= seeds.size()) && (hit_sent >= hit_beats.size()) && (model_pairs.size() == 0)
           && !positions_busy && (results_due.size() == 0) && (underflows_due.size() == 0);
  endfunction

  function automatic void final_checks();
    if (seen_drops != model_drops) begin
      fail($sformatf("%0d hit beats dropped, expected %0d", seen_drops, model_drops));
    end
    if (seen_seed_discards != model_seed_discards || seen_hit_discards != model_hit_discards) begin
      fail($sformatf("discards %0d seeds and %0d packets, expected %0d and %0d", seen_seed_discards,
                     seen_hit_discards, model_seed_discards, model_hit_discards));
    end
    if (seen_unpaired != model_seed_discards + model_hit_discards) begin
      fail($sformatf("%0d unpaired events, expected %0d", seen_unpaired, model_seed_discards + model_hit_discards));
    end
    if (results_seen != starts) begin
      fail($sformatf("%0d results for %0d starts", results_seen, starts));
    end
  endfunction

endmodule
