// ============================================================================
// gsf_fitter.sv : Gaussian-sum-filter track fitter, top level
// ============================================================================

// A derivative selects its tile count, stall copies and egress reset copy by
// defines, because sign-off lets no bench or instance override a parameter.
`ifndef GSF_N_TILES
`define GSF_N_TILES 6
`endif

`ifndef GSF_STALL_COPIES
`define GSF_STALL_COPIES 1
`endif

`ifndef GSF_EGRESS_RESET_COPY
`define GSF_EGRESS_RESET_COPY 0
`endif

module gsf_fitter #(
  parameter int N_TILES = `GSF_N_TILES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         s_seed_tvalid,
  output logic         s_seed_tready,
  input  logic [63:0]  s_seed_tdata,

  input  logic         s_hit_tvalid,
  output logic         s_hit_tready,
  input  logic [127:0] s_hit_tdata,
  input  logic         s_hit_tlast,

  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic [127:0] m_res_tdata,
  output logic         m_res_tlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int CHILD_BITS   = 106;
  localparam int GATHER_BITS  = N_TILES * CHILD_BITS;
  localparam int COLUMN_TILES = N_TILES / 2;
  localparam int STALL_COPIES = `GSF_STALL_COPIES;
  localparam int COPY_TILES   = N_TILES / STALL_COPIES;

  // resets
  logic                    core_reset;
  logic                    core_port_reset;
  logic                    core_egress_reset;
  logic                    fab_reset;

  // configuration and status
  logic                    run;
  logic [17:0]             init_cpp;
  logic [1279:0]           layer_table;
  logic                    positions_busy;
  logic                    result_busy;
  logic [1:0]              ev_unpaired;
  logic                    ev_hit_drop;
  logic                    ev_track;

  // stall
  logic                    stall_q;
  logic [STALL_COPIES-1:0] stall_copy_q;
  logic                    hold;

  // rings
  logic [8:0]              seed_write_pointer;
  logic [8:0]              seed_head_pointer;
  logic                    seed_read_soon;
  logic                    seed_read_enable;
  logic [7:0]              seed_read_address;
  logic [63:0]             seed_read_data;
  logic [8:0]              hit_write_pointer;
  logic [8:0]              hit_tail_pointer;
  logic                    hit_read_soon;
  logic [9:0]              hit_read_enable;
  logic [7:0]              hit_head_read_address;
  logic [7:0]              hit_layer_read_address;
  logic [319:0]            hit_read_data;

  // frame, re-broadcast and gather
  logic                    frame_start;
  logic [63:0]             frame_data;
  logic                    bcast_valid;
  logic                    bcast_last;
  logic [3:0]              bcast_position;
  logic [19:0]             bcast_rank;
  logic [423:0]            bcast_child;
  logic [N_TILES-1:0]      tile_gather_valid;
  logic [N_TILES-1:0]      tile_gather_merged;
  logic [N_TILES-1:0]      tile_gather_last;
  logic [3:0]              tile_gather_position [N_TILES];
  logic [GATHER_BITS-1:0]  gather_data;
  logic                    gather_q_valid;
  logic                    gather_q_merged;
  logic [3:0]              gather_q_position;
  logic [GATHER_BITS-1:0]  gather_q_data;
  logic                    underflow_event;
  logic [3:0]              underflow_position;

  // results
  logic                    result_valid;
  logic [3:0]              result_position;
  logic [3:0]              result_dominant;
  logic [17:0]             result_mean_k;
  logic [17:0]             result_mean_phi;
  logic [17:0]             result_cov_kk;
  logic [17:0]             result_cov_kp;
  logic [17:0]             result_cov_pp;
  logic [105:0]            result_component;
  logic                    result_calc_busy;
  logic [7:0]              result_tag;
  logic                    result_underflow;
  logic [6:0]              buffer_used;
  logic                    result_write_busy;

  // scan
  logic [3:0]              tile_scan_in [N_TILES];
  logic [3:0]              tile_scan_out [N_TILES];

  // ==========================================================================
  // Resets
  // ==========================================================================

  gsf_reset_sync #(
    .EGRESS_COPY (1'(`GSF_EGRESS_RESET_COPY))
  ) u_core_reset_sync (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .egress_port_reset (core_egress_reset)
  );

  // The fab domain is the AHB slave alone, so the port gate, which rises on
  // the first edge after the pin falls, resets the whole slave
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
  // Register bus
  // ==========================================================================

  gsf_register_bus u_register_bus (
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
    .n_tiles        (4'(N_TILES)),
    .ev_track       (ev_track),
    .ev_stall       (stall_q),
    .ev_hit_drop    (ev_hit_drop),
    .ev_unpaired    (ev_unpaired),
    .ev_underflow   (underflow_event & ~hold)
  );

  // ==========================================================================
  // Stream ingress
  // ==========================================================================

  gsf_seed_in u_seed_in (
    .core_clk      (core_clk),
    .reset         (core_reset),
    .port_reset    (core_port_reset),
    .run           (run),
    .s_seed_tvalid (s_seed_tvalid),
    .s_seed_tready (s_seed_tready),
    .s_seed_tdata  (s_seed_tdata),
    .head_pointer  (seed_head_pointer),
    .write_pointer (seed_write_pointer),
    .read_soon     (seed_read_soon),
    .read_enable   (seed_read_enable),
    .read_address  (seed_read_address),
    .read_data     (seed_read_data)
  );

  gsf_hit_in u_hit_in (
    .core_clk           (core_clk),
    .reset              (core_reset),
    .port_reset         (core_port_reset),
    .run                (run),
    .s_hit_tvalid       (s_hit_tvalid),
    .s_hit_tready       (s_hit_tready),
    .s_hit_tdata        (s_hit_tdata),
    .s_hit_tlast        (s_hit_tlast),
    .tail_pointer       (hit_tail_pointer),
    .write_pointer      (hit_write_pointer),
    .read_soon          (hit_read_soon),
    .read_enable        (hit_read_enable),
    .head_read_address  (hit_head_read_address),
    .layer_read_address (hit_layer_read_address),
    .read_data          (hit_read_data),
    .ev_hit_drop        (ev_hit_drop)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  gsf_scheduler u_scheduler (
    .core_clk               (core_clk),
    .reset                  (core_reset),
    .hold                   (hold),
    .run                    (run),
    .layer_table            (layer_table),
    .init_cpp               (init_cpp),
    .seed_write_pointer     (seed_write_pointer),
    .seed_head_pointer      (seed_head_pointer),
    .seed_read_soon         (seed_read_soon),
    .seed_read_enable       (seed_read_enable),
    .seed_read_address      (seed_read_address),
    .seed_read_data         (seed_read_data),
    .hit_write_pointer      (hit_write_pointer),
    .hit_tail_pointer       (hit_tail_pointer),
    .hit_read_soon          (hit_read_soon),
    .hit_read_enable        (hit_read_enable),
    .hit_head_read_address  (hit_head_read_address),
    .hit_layer_read_address (hit_layer_read_address),
    .hit_read_data          (hit_read_data),
    .frame_start            (frame_start),
    .frame_data             (frame_data),
    .underflow_event        (underflow_event),
    .underflow_position     (underflow_position),
    .result_valid           (result_valid),
    .result_position        (result_position),
    .result_tag             (result_tag),
    .result_underflow       (result_underflow),
    .positions_busy         (positions_busy),
    .ev_unpaired            (ev_unpaired)
  );

  // ==========================================================================
  // Stall
  // ==========================================================================

  // The top's hold follows stall_q. Tile j takes copy j / COPY_TILES, so
  // that each copy serves a group of neighbouring tiles in one column.
  if (STALL_COPIES > 1 && (N_TILES % STALL_COPIES != 0 || STALL_COPIES % 2 != 0)) begin : g_copy_groups
    $error("GSF_STALL_COPIES must be 1 or split each column of tiles into equal groups");
  end

  gsf_stall #(
    .COPIES (STALL_COPIES)
  ) u_stall (
    .core_clk         (core_clk),
    .reset            (core_reset),
    .buffer_used      (buffer_used),
    .result_computing (result_calc_busy | result_valid),
    .stall_q          (stall_q),
    .stall_copy_q     (stall_copy_q),
    .hold             (hold)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Chain t runs through chain t mod 4 of the tiles of one column, tiles 0 to
  // N/2 - 1 for t < 4 and the others for t >= 4. The tiles of the west column
  // take broadcast lanes 0 and 1, those of the east column lanes 2 and 3.
  for (genvar j = 0; j < N_TILES; j++) begin : g_tile
    for (genvar c = 0; c < 4; c++) begin : g_chain
      if (j % COLUMN_TILES == 0) begin : g_first
        assign tile_scan_in[j][c] = scan_in[(j / COLUMN_TILES) * 4 + c];
      end
      else begin : g_next
        assign tile_scan_in[j][c] = tile_scan_out[j - 1][c];
      end
    end

    gsf_tile u_tile (
      .core_clk        (core_clk),
      .core_rst_n      (~core_reset),
      .tile_index      (4'(j)),
      .stall_in        (stall_copy_q[j / COPY_TILES]),
      .frame_start     (frame_start),
      .frame_data      (frame_data),
      .bcast_valid     (bcast_valid),
      .bcast_last      (bcast_last),
      .bcast_position  (bcast_position),
      .bcast_rank      (bcast_rank[10 * (j / COLUMN_TILES) +: 10]),
      .bcast_child     (bcast_child[212 * (j / COLUMN_TILES) +: 212]),
      .gather_valid    (tile_gather_valid[j]),
      .gather_merged   (tile_gather_merged[j]),
      .gather_data     (gather_data[j * CHILD_BITS +: CHILD_BITS]),
      .gather_position (tile_gather_position[j]),
      .gather_last     (tile_gather_last[j]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (tile_scan_in[j]),
      .scan_out        (tile_scan_out[j])
    );
  end

  assign scan_out[3:0] = tile_scan_out[COLUMN_TILES - 1];
  assign scan_out[7:4] = tile_scan_out[N_TILES - 1];

  // The fab domain's chain is made entirely by scan insertion.
  assign scan_out[8] = 1'b0;

  // ==========================================================================
  // Collapse
  // ==========================================================================

  gsf_collapse #(
    .N_TILES (N_TILES)
  ) u_collapse (
    .core_clk           (core_clk),
    .reset              (core_reset),
    .hold               (hold),
    .gather_valid       (tile_gather_valid[0]),
    .gather_merged      (tile_gather_merged[0]),
    .gather_last        (tile_gather_last[0]),
    .gather_position    (tile_gather_position[0]),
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

  // ==========================================================================
  // Results
  // ==========================================================================

  gsf_result_calc #(
    .N_TILES (N_TILES)
  ) u_result_calc (
    .core_clk          (core_clk),
    .reset             (core_reset),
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
    .busy              (result_calc_busy)
  );

  gsf_result u_result (
    .core_clk         (core_clk),
    .reset            (core_reset),
    .port_reset       (core_egress_reset),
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
    .write_busy       (result_write_busy),
    .ev_track         (ev_track)
  );

  assign result_busy = result_calc_busy | result_valid | result_write_busy;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start once the reset has been held for four cycles. Before that
  // the registers hold their random power-up values, and so do the plain
  // registers that carry the reset, for up to three cycles.
  logic       checks_armed = 1'b0;
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (core_reset && reset_cycles == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  // Every check judges the cycle after its start, so that none judges the
  // random power-up state in the first cycle, before the reset has arrived.
  for (genvar j = 1; j < N_TILES; j++) begin : g_gather_check
    gather_valid_agree : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      1'b1 |=> (tile_gather_valid[j] == tile_gather_valid[0]));

    gather_control_agree : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      1'b1 |=> (tile_gather_valid[0] |-> (tile_gather_merged[j] == tile_gather_merged[0])
                            && (tile_gather_last[j] == tile_gather_last[0])
                            && (tile_gather_position[j] == tile_gather_position[0])));
  end

  // A merged component follows only the merge of a tenth layer.
  for (genvar j = 0; j < N_TILES; j++) begin : g_gather_form
    merged_is_last : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      1'b1 |=> ((tile_gather_valid[j] && tile_gather_merged[j]) |-> tile_gather_last[j]));

    position_in_range : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      1'b1 |=> (tile_gather_valid[j] |-> (tile_gather_position[j] < 4'd12)));
  end

  hold_follows_stall : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
    1'b1 |=> (hold == $past(stall_q)));

  // Every tile copy of the stall equals the top's, so all tiles hold in the
  // cycle that the top holds.
  for (genvar g = 0; g < STALL_COPIES; g++) begin : g_stall_check
    stall_copy_agree : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      1'b1 |=> (stall_copy_q[g] == stall_q));
  end

endmodule
