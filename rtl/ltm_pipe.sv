module ltm_pipe
  import ltm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        pix_in_valid,
  input  logic                        pix_in_sof,
  input  logic                        pix_in_eol,
  input  logic                        pix_in_eof,
  input  logic [3*PIXEL_IN_BITS-1:0]  pix_in_rgb,

  output logic                        pix_out_valid,
  output logic                        pix_out_sof,
  output logic                        pix_out_eol,
  output logic                        pix_out_eof,
  output logic [3*PIXEL_OUT_BITS-1:0] pix_out_rgb,

  input  logic                        grid_wr_valid,
  input  logic [GRID_ADDR_BITS-1:0]   grid_wr_addr,
  input  logic [GRID_DATA_BITS-1:0]   grid_wr_data,
  input  logic                        grid_rd_valid,
  input  logic [GRID_ADDR_BITS-1:0]   grid_rd_addr,
  output logic [GRID_DATA_BITS-1:0]   grid_rd_data,
  output logic                        grid_rd_data_valid,
  input  logic                        grid_commit,
  output logic                        grid_live_bank,
  output logic                        grid_valid,

  input  logic                        cfg_enable,
  input  logic [15:0]                 cfg_step_x,
  input  logic [15:0]                 cfg_step_y,
  input  logic [11:0]                 cfg_lum_offset,
  input  logic [7:0]                  cfg_lum_scale,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PIPE_SCAN_CHAINS-1:0] scan_in,
  output logic [PIPE_SCAN_CHAINS-1:0] scan_out
);

  // stage numbers count registers from the input port, the output register is stage 19
  localparam int WINDOW_STAGE = 7;
  localparam int LAST_STAGE = PIXEL_LATENCY - 1;

  logic                       rst_n;

  logic                       input_valid;
  logic [2:0]                 input_flags;
  logic                       input_use;
  logic [3:0]                 input_column;
  logic [LAST_STAGE:2]        stage_valid;
  logic [2:0]                 stage_flags [2:LAST_STAGE];
  logic [WINDOW_STAGE:2]      stage_use;
  logic [3:0]                 stage_column [2:WINDOW_STAGE];

  logic [3*PIXEL_IN_BITS-1:0] rgb;
  logic [7:0]                 fx;
  logic [7:0]                 fy;
  logic [11:0]                lum_offset;
  logic [7:0]                 lum_scale;
  logic                       in_frame;
  logic [3:0]                 next_row;

  logic [3:0]                 bin;
  logic [7:0]                 fb;
  logic [7:0]                 fb_corner;
  logic [15:0]                fxy_corner;
  logic                       line_end;
  logic                       window_write;
  logic [1:0]                 window_slot;
  logic [1:0]                 window_quad;
  logic [8*GAIN_BITS-1:0]     window_data;
  logic [8*GAIN_BITS-1:0]     corners;
  logic signed [GAIN_BITS-1:0] gain;
  logic [15:0]                mantissa;
  logic [4:0]                 shift;

  ltm_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // stage 1: input register, grid position, frame state
  ltm_pix_in u_pix_in (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pix_in_valid   (pix_in_valid),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_in_eof     (pix_in_eof),
    .pix_in_rgb     (pix_in_rgb),
    .cfg_step_x     (cfg_step_x),
    .cfg_step_y     (cfg_step_y),
    .cfg_lum_offset (cfg_lum_offset),
    .cfg_lum_scale  (cfg_lum_scale),
    .grid_valid     (grid_valid),
    .valid          (input_valid),
    .sof            (input_flags[0]),
    .eol            (input_flags[1]),
    .eof            (input_flags[2]),
    .rgb            (rgb),
    .column         (input_column),
    .fx             (fx),
    .fy             (fy),
    .use_grid       (input_use),
    .lum_offset     (lum_offset),
    .lum_scale      (lum_scale),
    .in_frame       (in_frame),
    .next_row       (next_row)
  );

  // valid, flags, grid use and column along the path
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:2], input_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_flags[2] <= input_flags;
    stage_use[2] <= input_use;
    stage_column[2] <= input_column;
    for (int k = 3; k <= LAST_STAGE; k++) begin
      stage_flags[k] <= stage_flags[k-1];
    end
    for (int k = 3; k <= WINDOW_STAGE; k++) begin
      stage_use[k] <= stage_use[k-1];
      stage_column[k] <= stage_column[k-1];
    end
  end

  // stages 2 to 7: luminance, log2, bin
  ltm_log_lum u_log_lum (
    .clk        (core_clk),
    .rgb        (rgb),
    .lum_offset (lum_offset),
    .lum_scale  (lum_scale),
    .bin        (bin),
    .fb         (fb)
  );

  // window fetches and grid port
  assign line_end = stage_valid[2] && stage_use[2] && (stage_flags[2][1] || stage_flags[2][2]);

  ltm_bank_ctrl u_bank_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .grid_wr_valid      (grid_wr_valid),
    .grid_wr_addr       (grid_wr_addr),
    .grid_wr_data       (grid_wr_data),
    .grid_rd_valid      (grid_rd_valid),
    .grid_rd_addr       (grid_rd_addr),
    .grid_rd_data       (grid_rd_data),
    .grid_rd_data_valid (grid_rd_data_valid),
    .grid_commit        (grid_commit),
    .cfg_enable         (cfg_enable),
    .grid_live_bank     (grid_live_bank),
    .grid_valid         (grid_valid),
    .frame_start        (input_valid && input_flags[0]),
    .in_frame           (in_frame),
    .pipe_busy          (input_valid || stage_valid[WINDOW_STAGE:2] != '0),
    .line_end           (line_end),
    .next_row           (next_row),
    .column_valid       (stage_valid[WINDOW_STAGE] && stage_use[WINDOW_STAGE]),
    .column             (stage_column[WINDOW_STAGE]),
    .window_write       (window_write),
    .window_slot        (window_slot),
    .window_quad        (window_quad),
    .window_data        (window_data)
  );

  // stage 8: corner selection
  ltm_window u_window (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .write_valid (window_write),
    .write_slot  (window_slot),
    .write_quad  (window_quad),
    .write_data  (window_data),
    .live_bank   (grid_live_bank),
    .use_grid    (stage_use[WINDOW_STAGE]),
    .column      (stage_column[WINDOW_STAGE]),
    .bin         (bin),
    .corners     (corners)
  );

  ltm_delay #(.WIDTH(8), .DEPTH(1)) u_fb_delay (
    .clk (core_clk),
    .d   (fb),
    .q   (fb_corner)
  );

  ltm_delay #(.WIDTH(16), .DEPTH(WINDOW_STAGE)) u_fxy_delay (
    .clk (core_clk),
    .d   ({fy, fx}),
    .q   (fxy_corner)
  );

  // stages 9 to 14: trilinear interpolation
  ltm_interp u_interp (
    .clk     (core_clk),
    .corners (corners),
    .fb      (fb_corner),
    .fy      (fxy_corner[15:8]),
    .fx      (fxy_corner[7:0]),
    .gain    (gain)
  );

  // stages 15 and 16: exponent
  ltm_exp u_exp (
    .clk      (core_clk),
    .gain     (gain),
    .mantissa (mantissa),
    .shift    (shift)
  );

  // stages 17 to 19: multiply, round, clamp, output register
  ltm_color u_color (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rgb           (rgb),
    .mantissa      (mantissa),
    .shift         (shift),
    .valid         (stage_valid[LAST_STAGE]),
    .sof           (stage_flags[LAST_STAGE][0]),
    .eol           (stage_flags[LAST_STAGE][1]),
    .eof           (stage_flags[LAST_STAGE][2]),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eof   (pix_out_eof),
    .pix_out_rgb   (pix_out_rgb)
  );

endmodule
