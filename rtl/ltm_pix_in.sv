module ltm_pix_in
  import ltm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       pix_in_valid,
  input  logic                       pix_in_sof,
  input  logic                       pix_in_eol,
  input  logic                       pix_in_eof,
  input  logic [3*PIXEL_IN_BITS-1:0] pix_in_rgb,

  input  logic [15:0]                cfg_step_x,
  input  logic [15:0]                cfg_step_y,
  input  logic [11:0]                cfg_lum_offset,
  input  logic [7:0]                 cfg_lum_scale,
  input  logic                       grid_valid,

  output logic                       valid,
  output logic                       sof,
  output logic                       eol,
  output logic                       eof,
  output logic [3*PIXEL_IN_BITS-1:0] rgb,
  output logic [3:0]                 column,
  output logic [7:0]                 fx,
  output logic [7:0]                 fy,
  output logic                       use_grid,

  output logic [11:0]                lum_offset,
  output logic [7:0]                 lum_scale,
  output logic                       in_frame,
  output logic [3:0]                 next_row
);

  localparam logic [3:0] LAST_COLUMN = 4'(GRID_COLUMNS - 2);
  localparam logic [3:0] LAST_ROW = 4'(GRID_ROWS - 2);

  logic        start;
  logic [15:0] step_x;
  logic [15:0] step_y;
  logic        frame_use;
  logic        use_now;
  logic [19:0] gx_last;
  logic [19:0] gy_last;
  logic        eol_last;
  logic [20:0] gx_sum;
  logic [20:0] gy_sum;
  logic [19:0] gx_step;
  logic [19:0] gy_step;
  logic [19:0] gx;
  logic [19:0] gy;
  logic        config_clk;

  assign start = pix_in_valid && pix_in_sof;

  // frame configuration, sampled with the first pixel
  ltm_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      step_x <= '0;
      step_y <= '0;
      lum_offset <= '0;
      lum_scale <= '0;
    end else begin
      step_x <= cfg_step_x;
      step_y <= cfg_step_y;
      lum_offset <= cfg_lum_offset;
      lum_scale <= cfg_lum_scale;
    end
  end

  assign use_now = start ? grid_valid : frame_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_use <= 1'b0;
    end else if (start) begin
      frame_use <= grid_valid;
    end
  end

  // grid position by digital differential analysis
  assign gx_sum = {1'b0, gx_last} + {5'b0, step_x};
  assign gy_sum = {1'b0, gy_last} + {5'b0, step_y};
  assign gx_step = gx_sum[20] ? '1 : gx_sum[19:0];
  assign gy_step = gy_sum[20] ? '1 : gy_sum[19:0];

  always_comb begin
    if (pix_in_sof) begin
      gx = '0;
      gy = '0;
    end else if (eol_last) begin
      gx = '0;
      gy = gy_step;
    end else begin
      gx = gx_step;
      gy = gy_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gx_last <= '0;
      gy_last <= '0;
      eol_last <= 1'b0;
    end else if (pix_in_valid) begin
      gx_last <= gx;
      gy_last <= gy;
      eol_last <= pix_in_eol;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= pix_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sof <= pix_in_sof;
    eol <= pix_in_eol;
    eof <= pix_in_eof;
    rgb <= pix_in_rgb;
    use_grid <= use_now;
    if (gx[19:16] >= 4'(GRID_COLUMNS - 1)) begin
      column <= LAST_COLUMN;
      fx <= 8'hff;
    end else begin
      column <= gx[19:16];
      fx <= gx[15:8];
    end
    if (gy[19:16] >= 4'(GRID_ROWS - 1)) begin
      fy <= 8'hff;
    end else begin
      fy <= gy[15:8];
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (pix_in_valid) begin
      if (pix_in_eof) begin
        in_frame <= 1'b0;
      end else if (pix_in_sof) begin
        in_frame <= 1'b1;
      end
    end
  end

  // window rows of the line after an eol, taken while the eol pixel is in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= '0;
    end else if (valid && (eol || eof)) begin
      if (eof) begin
        next_row <= '0;
      end else if (gy_step[19:16] >= 4'(GRID_ROWS - 1)) begin
        next_row <= LAST_ROW;
      end else begin
        next_row <= gy_step[19:16];
      end
    end
  end

endmodule
