// ============================================================================
// result_tb.sv : result buffer, skid buffer and stall tests
// ============================================================================

module result_tb;

  logic         clk;
  logic         reset;
  logic         result_valid;
  logic [3:0]   result_dominant;
  logic [17:0]  result_mean_k;
  logic [17:0]  result_mean_phi;
  logic [17:0]  result_cov_kk;
  logic [17:0]  result_cov_kp;
  logic [17:0]  result_cov_pp;
  logic [105:0] result_component;
  logic [7:0]   result_tag;
  logic         result_underflow;
  logic         m_res_tvalid;
  logic         m_res_tready;
  logic [127:0] m_res_tdata;
  logic         m_res_tlast;
  logic [6:0]   buffer_used;
  logic         write_busy;
  logic         ev_track;
  logic         stall_q;
  logic         hold;
  logic         computing;

  gsf_result u_result (
    .core_clk         (clk),
    .reset            (reset),
    .result_valid     (result_valid),
    .result_dominant  (result_dominant),
    .result_mean_k    (result_mean_k),
    .result_mean_phi  (result_mean_phi),
    .result_cov_kk    (result_cov_kk),
    .result_cov_kp    (result_cov_kp),
    .result_cov_pp    (result_cov_pp),
    .result_component (result_component),
    .result_tag       (result_tag),
    .result_underflow (result_underflow),
    .m_res_tvalid     (m_res_tvalid),
    .m_res_tready     (m_res_tready),
    .m_res_tdata      (m_res_tdata),
    .m_res_tlast      (m_res_tlast),
    .buffer_used      (buffer_used),
    .write_busy       (write_busy),
    .ev_track         (ev_track)
  );

  gsf_stall u_stall (
    .core_clk         (clk),
    .reset            (reset),
    .buffer_used      (buffer_used),
    .result_computing (computing | result_valid),
    .stall_q          (stall_q),
    .hold             (hold)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  string test_name;
  int    results;
  int    errors;
  int    produced;
  int    delivered;
  int    tracks_written;
  int    stall_cycles;
  int    cycle;
  int    seed;
  logic  [127:0] expected_beats[$];

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Result source
  // --------------------------------------------------------------------------

  // Merged components reach the result unit at least 48 unheld cycles apart,
  // and each result then takes 5 to 40 free cycles.
  int spacing;
  int compute_left;

  always @(posedge clk) begin
    result_valid <= 1'b0;
    if (reset) begin
      spacing      <= 10;
      compute_left <= 0;
      computing    <= 1'b0;
    end
    else begin
      if (!hold && spacing > 0) begin
        spacing <= spacing - 1;
      end
      if (!hold && spacing == 0 && !computing && produced < results) begin
        computing    <= 1'b1;
        compute_left <= 5 + int'($urandom % 36);
        spacing      <= 48 + int'($urandom % 20);
      end
      if (computing) begin
        if (compute_left > 1) begin
          compute_left <= compute_left - 1;
        end
        else begin
          logic [127:0] beat0;
          logic [127:0] beat1;
          result_valid     <= 1'b1;
          computing        <= 1'b0;
          result_tag       <= 8'($urandom);
          result_dominant  <= 4'($urandom);
          result_underflow <= 1'($urandom);
          result_mean_k    <= 18'($urandom);
          result_mean_phi  <= 18'($urandom);
          result_cov_kk    <= 18'($urandom);
          result_cov_kp    <= 18'($urandom);
          result_cov_pp    <= 18'($urandom);
          result_component <= {42'($urandom), 32'($urandom), 32'($urandom)};
          produced         <= produced + 1;
        end
      end
    end
  end

  // Expected beats are formed from the values the unit sees.
  always @(posedge clk) begin
    if (result_valid && !reset) begin
      logic [127:0] beat0;
      logic [127:0] beat1;
      beat0 = 128'd0;
      beat0[127:120] = result_tag;
      beat0[119:116] = result_dominant;
      beat0[115]     = result_underflow;
      beat0[107:90]  = result_mean_k;
      beat0[89:72]   = result_mean_phi;
      beat0[71:54]   = result_cov_kk;
      beat0[53:36]   = result_cov_kp;
      beat0[35:18]   = result_cov_pp;
      beat1          = {22'd0, result_component};
      expected_beats.push_back(beat0);
      expected_beats.push_back(beat1);
    end
  end

  // --------------------------------------------------------------------------
  // Stream sink
  // --------------------------------------------------------------------------

  int   ready_percent;
  int   blocked;
  logic previous_valid;
  logic previous_taken;
  logic previous_last;
  logic [127:0] previous_data;
  int   beat_in_result;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stall_q) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (ev_track) begin
      tracks_written <= tracks_written + 1;
    end
    if (reset) begin
      if (m_res_tvalid) begin
        fail("tvalid in reset");
      end
    end
    else begin
      if (previous_valid && !previous_taken && (!m_res_tvalid || m_res_tdata !== previous_data)) begin
        fail("tvalid or tdata changed before the transfer");
      end
      if (previous_taken && !previous_last && !m_res_tvalid) begin
        fail("tvalid fell within a result");
      end
      if (m_res_tvalid && m_res_tready) begin
        logic [127:0] expected;
        if (expected_beats.size() == 0) begin
          fail("result beat with none expected");
        end
        else begin
          expected = expected_beats.pop_front();
          if (m_res_tdata !== expected || m_res_tlast !== (beat_in_result == 1)) begin
            fail($sformatf("beat %h last %b, expected %h", m_res_tdata, m_res_tlast, expected));
          end
        end
        beat_in_result = 1 - beat_in_result;
        delivered      = delivered + 1;
      end
    end
    previous_valid = m_res_tvalid;
    previous_taken = m_res_tvalid & m_res_tready;
    previous_last  = m_res_tlast;
    previous_data  = m_res_tdata;

    if (blocked > 0) begin
      blocked      = blocked - 1;
      m_res_tready <= 1'b0;
    end
    else begin
      m_res_tready <= (int'($urandom % 100) < ready_percent);
      if (test_name == "stall" && ($urandom % 3000) == 0) begin
        blocked = 2000 + int'($urandom % 4000);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "skid";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    results        = (test_name == "stall") ? 400 : 200;
    ready_percent  = (test_name == "stall") ? 70 : 40;
    blocked        = (test_name == "stall") ? 4000 : 0;
    errors         = 0;
    produced       = 0;
    delivered      = 0;
    tracks_written = 0;
    stall_cycles   = 0;
    cycle          = 0;
    beat_in_result = 0;
    m_res_tready   = 1'b0;
    reset          = 1'b1;
    repeat (5) @(negedge clk);
    reset = 1'b0;

    fork
      begin
        while (delivered < 2 * results) begin
          @(posedge clk);
        end
      end
      begin
        repeat (200000) @(posedge clk);
        fail("watchdog: results not delivered");
      end
    join_any
    repeat (10) @(posedge clk);

    if (tracks_written != results) begin
      fail($sformatf("%0d results written, %0d produced", tracks_written, results));
    end
    if (test_name == "stall" && stall_cycles == 0) begin
      fail("the buffer never filled far enough to stall");
    end
    $display("results %0d, beats %0d, stall cycles %0d", results, delivered, stall_cycles);
    if (errors == 0) begin
      $display("PASS result %s seed %0d", test_name, seed);
    end
    else begin
      $display("FAIL result %s seed %0d: %0d errors", test_name, seed, errors);
    end
    $finish;
  end

endmodule
