// ============================================================================
// front_harness.sv : seed and hit ingress with the scheduler
// ============================================================================

module front_harness (
  input  logic          core_clk,
  input  logic          reset,
  input  logic          hold,
  input  logic          run,
  input  logic [1279:0] layer_table,
  input  logic [17:0]   init_cpp,

  input  logic          s_seed_tvalid,
  output logic          s_seed_tready,
  input  logic [63:0]   s_seed_tdata,

  input  logic          s_hit_tvalid,
  output logic          s_hit_tready,
  input  logic [127:0]  s_hit_tdata,
  input  logic          s_hit_tlast,

  output logic          frame_start,
  output logic [63:0]   frame_data,

  input  logic          underflow_event,
  input  logic [3:0]    underflow_position,
  input  logic          result_valid,
  input  logic [3:0]    result_position,
  output logic [7:0]    result_tag,
  output logic          result_underflow,

  output logic          positions_busy,
  output logic [1:0]    ev_unpaired,
  output logic          ev_hit_drop
);

  logic [8:0]   seed_write_pointer;
  logic [8:0]   seed_head_pointer;
  logic         seed_read_soon;
  logic         seed_read_enable;
  logic [7:0]   seed_read_address;
  logic [63:0]  seed_read_data;
  logic [8:0]   hit_write_pointer;
  logic [8:0]   hit_tail_pointer;
  logic         hit_read_soon;
  logic [9:0]   hit_read_enable;
  logic [7:0]   hit_head_read_address;
  logic [7:0]   hit_layer_read_address;
  logic [319:0] hit_read_data;

  gsf_seed_in u_seed_in (
    .core_clk      (core_clk),
    .reset         (reset),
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
    .reset              (reset),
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

  gsf_scheduler u_scheduler (
    .core_clk               (core_clk),
    .reset                  (reset),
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

endmodule
