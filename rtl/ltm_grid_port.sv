module ltm_grid_port (
  input  logic         clk,
  input  logic         rst_n,

  // engine and register file side
  input  logic         engine_wr_valid,
  input  logic [9:0]   engine_wr_addr,
  input  logic [127:0] engine_wr_data,
  input  logic         engine_rd_valid,
  input  logic [9:0]   engine_rd_addr,
  output logic [127:0] engine_rd_data,
  output logic         engine_rd_data_valid,
  input  logic         engine_commit,
  input  logic         pipe_enable,
  input  logic [15:0]  pipe_step_x,
  input  logic [15:0]  pipe_step_y,
  input  logic [11:0]  pipe_lum_offset,
  input  logic [7:0]   pipe_lum_scale,
  output logic         status_live_bank,
  output logic         status_grid_valid,

  // partition side
  output logic         grid_wr_valid,
  output logic [9:0]   grid_wr_addr,
  output logic [127:0] grid_wr_data,
  output logic         grid_rd_valid,
  output logic [9:0]   grid_rd_addr,
  input  logic [127:0] grid_rd_data,
  input  logic         grid_rd_data_valid,
  output logic         grid_commit,
  input  logic         grid_live_bank,
  input  logic         grid_valid,
  output logic         cfg_enable,
  output logic [15:0]  cfg_step_x,
  output logic [15:0]  cfg_step_y,
  output logic [11:0]  cfg_lum_offset,
  output logic [7:0]   cfg_lum_scale
);

  // toward the partition, enable in the same stage as the writes and the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_wr_valid <= 1'b0;
      grid_rd_valid <= 1'b0;
      grid_commit <= 1'b0;
      cfg_enable <= 1'b0;
    end else begin
      grid_wr_valid <= engine_wr_valid;
      grid_rd_valid <= engine_rd_valid;
      grid_commit <= engine_commit;
      cfg_enable <= pipe_enable;
    end
  end

  always_ff @(posedge clk) begin
    grid_wr_addr <= engine_wr_addr;
    grid_wr_data <= engine_wr_data;
    grid_rd_addr <= engine_rd_addr;
    cfg_step_x <= pipe_step_x;
    cfg_step_y <= pipe_step_y;
    cfg_lum_offset <= pipe_lum_offset;
    cfg_lum_scale <= pipe_lum_scale;
  end

  // toward the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_rd_data_valid <= 1'b0;
      status_live_bank <= 1'b0;
      status_grid_valid <= 1'b0;
    end else begin
      engine_rd_data_valid <= grid_rd_data_valid;
      status_live_bank <= grid_live_bank;
      status_grid_valid <= grid_valid;
    end
  end

  always_ff @(posedge clk) begin
    engine_rd_data <= grid_rd_data;
  end

endmodule
