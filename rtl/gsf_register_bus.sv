// ============================================================================
// gsf_register_bus.sv : AHB register path across both clocks
// ============================================================================

module gsf_register_bus (
  input  logic          fab_clk,
  input  logic          fab_reset,
  input  logic          core_clk,
  input  logic          core_reset,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  output logic          run,
  output logic [17:0]   init_cpp,
  output logic [1279:0] layer_table,

  input  logic          positions_busy,
  input  logic          result_busy,
  input  logic [3:0]    n_tiles,
  input  logic          ev_track,
  input  logic          ev_stall,
  input  logic          ev_hit_drop,
  input  logic [1:0]    ev_unpaired,
  input  logic          ev_underflow
);

  // Fab to core
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic        request_word;
  logic [17:0] request_data;

  // Core to fab
  logic        acknowledge;
  logic        core_ready;
  logic        response_error;
  logic [31:0] response_data;

  gsf_ahb_slave u_ahb_slave (
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_word    (request_word),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  gsf_csr u_csr (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_word    (request_word),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .response_error  (response_error),
    .response_data   (response_data),
    .positions_busy  (positions_busy),
    .result_busy     (result_busy),
    .n_tiles         (n_tiles),
    .ev_track        (ev_track),
    .ev_stall        (ev_stall),
    .ev_hit_drop     (ev_hit_drop),
    .ev_unpaired     (ev_unpaired),
    .ev_underflow    (ev_underflow),
    .run             (run),
    .init_cpp        (init_cpp),
    .layer_table     (layer_table)
  );

endmodule
