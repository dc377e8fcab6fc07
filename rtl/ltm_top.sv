module ltm_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // pixels
  input  logic [3:0]   pix_in_valid,
  input  logic [3:0]   pix_in_sof,
  input  logic [3:0]   pix_in_eol,
  input  logic [3:0]   pix_in_eof,
  input  logic [239:0] pix_in_rgb,
  output logic [3:0]   pix_out_valid,
  output logic [3:0]   pix_out_sof,
  output logic [3:0]   pix_out_eol,
  output logic [3:0]   pix_out_eof,
  output logic [143:0] pix_out_rgb,

  // grid stream
  input  logic         gs_valid,
  input  logic         gs_first,
  input  logic         gs_last,
  input  logic [127:0] gs_data,
  output logic         gs_ready,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // crossing bus
  input  logic         xb_in_valid,
  input  logic [511:0] xb_in_data,
  input  logic [31:0]  xb_in_side,
  output logic         xb_credit_out,
  output logic         xb_out_valid,
  output logic [511:0] xb_out_data,
  output logic [31:0]  xb_out_side,
  input  logic         xb_credit_in,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0]  scan_out
);

  // resets
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;

  ltm_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  ltm_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (fabric_rst_n_sync)
  );

  // grid stream and staging
  logic         staging_write_enable;
  logic [9:0]   staging_write_index;
  logic [127:0] staging_write_data;
  logic         staging_full;
  logic         staging_free;
  logic         staging_read_enable;
  logic [9:0]   staging_read_index;
  logic         staging_read_valid;
  logic [127:0] staging_read_data;
  logic [1:0]   grid_pipe;
  logic [7:0]   grid_frame;
  logic [15:0]  grid_motion_x;
  logic [15:0]  grid_motion_y;
  logic         stream_error;

  ltm_gs_rx u_gs_rx (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .gs_valid             (gs_valid),
    .gs_first             (gs_first),
    .gs_last              (gs_last),
    .gs_data              (gs_data),
    .gs_ready             (gs_ready),
    .staging_write_enable (staging_write_enable),
    .staging_write_index  (staging_write_index),
    .staging_write_data   (staging_write_data),
    .staging_full         (staging_full),
    .staging_free         (staging_free),
    .grid_pipe            (grid_pipe),
    .grid_frame           (grid_frame),
    .grid_motion_x        (grid_motion_x),
    .grid_motion_y        (grid_motion_y),
    .stream_error         (stream_error)
  );

  ltm_staging u_staging (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .write_enable (staging_write_enable),
    .write_index  (staging_write_index),
    .write_data   (staging_write_data),
    .read_enable  (staging_read_enable),
    .read_index   (staging_read_index),
    .read_valid   (staging_read_valid),
    .read_data    (staging_read_data)
  );

  // blend engine
  logic [3:0]   pipe_enable;
  logic [152:0] motion_knots;
  logic [152:0] luma_knots;
  logic         curve_apply;
  logic         curve_apply_clear;
  logic [3:0]   committed;
  logic         blend_busy;
  logic [3:0]   swap;
  logic         grid_dropped;
  logic         commit_valid;
  logic [1:0]   commit_pipe;
  logic [7:0]   commit_frame;
  logic [3:0]   engine_wr_valid;
  logic [9:0]   engine_wr_addr;
  logic [127:0] engine_wr_data;
  logic [3:0]   engine_rd_valid;
  logic [9:0]   engine_rd_addr;
  logic [511:0] engine_rd_data;
  logic [3:0]   engine_rd_data_valid;
  logic [3:0]   engine_commit;
  logic [3:0]   status_grid_valid;
  logic [3:0]   status_live_bank;

  ltm_blend u_blend (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .staging_full        (staging_full),
    .grid_pipe           (grid_pipe),
    .grid_frame          (grid_frame),
    .grid_motion_x       (grid_motion_x),
    .grid_motion_y       (grid_motion_y),
    .staging_free        (staging_free),
    .staging_read_enable (staging_read_enable),
    .staging_read_index  (staging_read_index),
    .staging_read_valid  (staging_read_valid),
    .staging_read_data   (staging_read_data),
    .pipe_enable         (pipe_enable),
    .motion_knots        (motion_knots),
    .luma_knots          (luma_knots),
    .curve_apply         (curve_apply),
    .curve_apply_clear   (curve_apply_clear),
    .committed           (committed),
    .blend_busy          (blend_busy),
    .swap                (swap),
    .grid_dropped        (grid_dropped),
    .commit_valid        (commit_valid),
    .commit_pipe         (commit_pipe),
    .commit_frame        (commit_frame),
    .grid_wr_valid       (engine_wr_valid),
    .grid_wr_addr        (engine_wr_addr),
    .grid_wr_data        (engine_wr_data),
    .grid_rd_valid       (engine_rd_valid),
    .grid_rd_addr        (engine_rd_addr),
    .grid_rd_data        (engine_rd_data),
    .grid_rd_data_valid  (engine_rd_data_valid),
    .grid_commit         (engine_commit),
    .grid_valid          (status_grid_valid),
    .grid_live_bank      (status_live_bank)
  );

  // register file and its AHB-Lite access
  logic         access_request;
  logic [9:0]   access_address;
  logic [15:0]  access_write_data;
  logic         access_write;
  logic         access_acknowledge;
  logic [31:0]  access_read_data;
  logic         core_alive;
  logic [63:0]  cfg_step_x;
  logic [63:0]  cfg_step_y;
  logic [47:0]  cfg_lum_offset;
  logic [31:0]  cfg_lum_scale;
  logic         irq_core;

  ltm_regfile u_regfile (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_write       (access_write),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .core_alive         (core_alive),
    .grid_valid         (status_grid_valid),
    .grid_live_bank     (status_live_bank),
    .committed          (committed),
    .staging_full       (staging_full),
    .blend_busy         (blend_busy),
    .swap               (swap),
    .stream_error       (stream_error),
    .grid_dropped       (grid_dropped),
    .commit_valid       (commit_valid),
    .commit_pipe        (commit_pipe),
    .commit_frame       (commit_frame),
    .pipe_enable        (pipe_enable),
    .cfg_step_x         (cfg_step_x),
    .cfg_step_y         (cfg_step_y),
    .cfg_lum_offset     (cfg_lum_offset),
    .cfg_lum_scale      (cfg_lum_scale),
    .motion_knots       (motion_knots),
    .luma_knots         (luma_knots),
    .curve_apply        (curve_apply),
    .curve_apply_clear  (curve_apply_clear),
    .irq_core           (irq_core)
  );

  ltm_ahb_slave u_ahb_slave (
    .clk                (fabric_clk),
    .rst_n              (fabric_rst_n_sync),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_write       (access_write),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .core_alive         (core_alive)
  );

  ltm_irq u_irq (
    .fabric_clk (fabric_clk),
    .rst_n      (fabric_rst_n_sync),
    .irq_core   (irq_core),
    .irq        (irq)
  );

  // crossing bus of the neighbouring block
  ltm_xbus u_xbus (
    .fabric_clk    (fabric_clk),
    .xb_in_valid   (xb_in_valid),
    .xb_in_data    (xb_in_data),
    .xb_in_side    (xb_in_side),
    .xb_credit_out (xb_credit_out),
    .xb_out_valid  (xb_out_valid),
    .xb_out_data   (xb_out_data),
    .xb_out_side   (xb_out_side),
    .xb_credit_in  (xb_credit_in)
  );

  // pipes
  logic [3:0]   grid_wr_valid;
  logic [9:0]   grid_wr_addr [4];
  logic [127:0] grid_wr_data [4];
  logic [3:0]   grid_rd_valid;
  logic [9:0]   grid_rd_addr [4];
  logic [127:0] grid_rd_data [4];
  logic [3:0]   grid_rd_data_valid;
  logic [3:0]   grid_commit;
  logic [3:0]   grid_live_bank;
  logic [3:0]   grid_valid;
  logic [3:0]   cfg_enable;
  logic [15:0]  cfg_step_x_pipe [4];
  logic [15:0]  cfg_step_y_pipe [4];
  logic [11:0]  cfg_lum_offset_pipe [4];
  logic [7:0]   cfg_lum_scale_pipe [4];

  for (genvar p = 0; p < ltm_pkg::PIPES; p++) begin : g_grid_port
    ltm_grid_port u_grid_port (
      .clk                  (core_clk),
      .rst_n                (core_rst_n_sync),
      .engine_wr_valid      (engine_wr_valid[p]),
      .engine_wr_addr       (engine_wr_addr),
      .engine_wr_data       (engine_wr_data),
      .engine_rd_valid      (engine_rd_valid[p]),
      .engine_rd_addr       (engine_rd_addr),
      .engine_rd_data       (engine_rd_data[128*p +: 128]),
      .engine_rd_data_valid (engine_rd_data_valid[p]),
      .engine_commit        (engine_commit[p]),
      .pipe_enable          (pipe_enable[p]),
      .pipe_step_x          (cfg_step_x[16*p +: 16]),
      .pipe_step_y          (cfg_step_y[16*p +: 16]),
      .pipe_lum_offset      (cfg_lum_offset[12*p +: 12]),
      .pipe_lum_scale       (cfg_lum_scale[8*p +: 8]),
      .status_live_bank     (status_live_bank[p]),
      .status_grid_valid    (status_grid_valid[p]),
      .grid_wr_valid        (grid_wr_valid[p]),
      .grid_wr_addr         (grid_wr_addr[p]),
      .grid_wr_data         (grid_wr_data[p]),
      .grid_rd_valid        (grid_rd_valid[p]),
      .grid_rd_addr         (grid_rd_addr[p]),
      .grid_rd_data         (grid_rd_data[p]),
      .grid_rd_data_valid   (grid_rd_data_valid[p]),
      .grid_commit          (grid_commit[p]),
      .grid_live_bank       (grid_live_bank[p]),
      .grid_valid           (grid_valid[p]),
      .cfg_enable           (cfg_enable[p]),
      .cfg_step_x           (cfg_step_x_pipe[p]),
      .cfg_step_y           (cfg_step_y_pipe[p]),
      .cfg_lum_offset       (cfg_lum_offset_pipe[p]),
      .cfg_lum_scale        (cfg_lum_scale_pipe[p])
    );
  end

  ltm_pipe u_pipe0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .pix_in_valid       (pix_in_valid[0]),
    .pix_in_sof         (pix_in_sof[0]),
    .pix_in_eol         (pix_in_eol[0]),
    .pix_in_eof         (pix_in_eof[0]),
    .pix_in_rgb         (pix_in_rgb[59:0]),
    .pix_out_valid      (pix_out_valid[0]),
    .pix_out_sof        (pix_out_sof[0]),
    .pix_out_eol        (pix_out_eol[0]),
    .pix_out_eof        (pix_out_eof[0]),
    .pix_out_rgb        (pix_out_rgb[35:0]),
    .grid_wr_valid      (grid_wr_valid[0]),
    .grid_wr_addr       (grid_wr_addr[0]),
    .grid_wr_data       (grid_wr_data[0]),
    .grid_rd_valid      (grid_rd_valid[0]),
    .grid_rd_addr       (grid_rd_addr[0]),
    .grid_rd_data       (grid_rd_data[0]),
    .grid_rd_data_valid (grid_rd_data_valid[0]),
    .grid_commit        (grid_commit[0]),
    .grid_live_bank     (grid_live_bank[0]),
    .grid_valid         (grid_valid[0]),
    .cfg_enable         (cfg_enable[0]),
    .cfg_step_x         (cfg_step_x_pipe[0]),
    .cfg_step_y         (cfg_step_y_pipe[0]),
    .cfg_lum_offset     (cfg_lum_offset_pipe[0]),
    .cfg_lum_scale      (cfg_lum_scale_pipe[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  ltm_pipe u_pipe1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .pix_in_valid       (pix_in_valid[1]),
    .pix_in_sof         (pix_in_sof[1]),
    .pix_in_eol         (pix_in_eol[1]),
    .pix_in_eof         (pix_in_eof[1]),
    .pix_in_rgb         (pix_in_rgb[119:60]),
    .pix_out_valid      (pix_out_valid[1]),
    .pix_out_sof        (pix_out_sof[1]),
    .pix_out_eol        (pix_out_eol[1]),
    .pix_out_eof        (pix_out_eof[1]),
    .pix_out_rgb        (pix_out_rgb[71:36]),
    .grid_wr_valid      (grid_wr_valid[1]),
    .grid_wr_addr       (grid_wr_addr[1]),
    .grid_wr_data       (grid_wr_data[1]),
    .grid_rd_valid      (grid_rd_valid[1]),
    .grid_rd_addr       (grid_rd_addr[1]),
    .grid_rd_data       (grid_rd_data[1]),
    .grid_rd_data_valid (grid_rd_data_valid[1]),
    .grid_commit        (grid_commit[1]),
    .grid_live_bank     (grid_live_bank[1]),
    .grid_valid         (grid_valid[1]),
    .cfg_enable         (cfg_enable[1]),
    .cfg_step_x         (cfg_step_x_pipe[1]),
    .cfg_step_y         (cfg_step_y_pipe[1]),
    .cfg_lum_offset     (cfg_lum_offset_pipe[1]),
    .cfg_lum_scale      (cfg_lum_scale_pipe[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  ltm_pipe u_pipe2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .pix_in_valid       (pix_in_valid[2]),
    .pix_in_sof         (pix_in_sof[2]),
    .pix_in_eol         (pix_in_eol[2]),
    .pix_in_eof         (pix_in_eof[2]),
    .pix_in_rgb         (pix_in_rgb[179:120]),
    .pix_out_valid      (pix_out_valid[2]),
    .pix_out_sof        (pix_out_sof[2]),
    .pix_out_eol        (pix_out_eol[2]),
    .pix_out_eof        (pix_out_eof[2]),
    .pix_out_rgb        (pix_out_rgb[107:72]),
    .grid_wr_valid      (grid_wr_valid[2]),
    .grid_wr_addr       (grid_wr_addr[2]),
    .grid_wr_data       (grid_wr_data[2]),
    .grid_rd_valid      (grid_rd_valid[2]),
    .grid_rd_addr       (grid_rd_addr[2]),
    .grid_rd_data       (grid_rd_data[2]),
    .grid_rd_data_valid (grid_rd_data_valid[2]),
    .grid_commit        (grid_commit[2]),
    .grid_live_bank     (grid_live_bank[2]),
    .grid_valid         (grid_valid[2]),
    .cfg_enable         (cfg_enable[2]),
    .cfg_step_x         (cfg_step_x_pipe[2]),
    .cfg_step_y         (cfg_step_y_pipe[2]),
    .cfg_lum_offset     (cfg_lum_offset_pipe[2]),
    .cfg_lum_scale      (cfg_lum_scale_pipe[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  ltm_pipe u_pipe3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .pix_in_valid       (pix_in_valid[3]),
    .pix_in_sof         (pix_in_sof[3]),
    .pix_in_eol         (pix_in_eol[3]),
    .pix_in_eof         (pix_in_eof[3]),
    .pix_in_rgb         (pix_in_rgb[239:180]),
    .pix_out_valid      (pix_out_valid[3]),
    .pix_out_sof        (pix_out_sof[3]),
    .pix_out_eol        (pix_out_eol[3]),
    .pix_out_eof        (pix_out_eof[3]),
    .pix_out_rgb        (pix_out_rgb[143:108]),
    .grid_wr_valid      (grid_wr_valid[3]),
    .grid_wr_addr       (grid_wr_addr[3]),
    .grid_wr_data       (grid_wr_data[3]),
    .grid_rd_valid      (grid_rd_valid[3]),
    .grid_rd_addr       (grid_rd_addr[3]),
    .grid_rd_data       (grid_rd_data[3]),
    .grid_rd_data_valid (grid_rd_data_valid[3]),
    .grid_commit        (grid_commit[3]),
    .grid_live_bank     (grid_live_bank[3]),
    .grid_valid         (grid_valid[3]),
    .cfg_enable         (cfg_enable[3]),
    .cfg_step_x         (cfg_step_x_pipe[3]),
    .cfg_step_y         (cfg_step_y_pipe[3]),
    .cfg_lum_offset     (cfg_lum_offset_pipe[3]),
    .cfg_lum_scale      (cfg_lum_scale_pipe[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // top chains are stitched after synthesis
  assign scan_out[21:16] = '0;

endmodule
