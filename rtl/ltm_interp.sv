module ltm_interp
  import ltm_pkg::*;
(
  input  logic                        clk,
  input  logic [8*GAIN_BITS-1:0]      corners,
  input  logic [7:0]                  fb,
  input  logic [7:0]                  fy,
  input  logic [7:0]                  fx,
  output logic signed [GAIN_BITS-1:0] gain
);

  logic signed [GAIN_BITS-1:0] bin_lerp [2][2];
  logic signed [GAIN_BITS-1:0] row_lerp [2];
  logic [7:0]                  fy_level2;
  logic [7:0]                  fx_level3;

  ltm_delay #(.WIDTH(8), .DEPTH(2)) u_fy_delay (
    .clk (clk),
    .d   (fy),
    .q   (fy_level2)
  );

  ltm_delay #(.WIDTH(8), .DEPTH(4)) u_fx_delay (
    .clk (clk),
    .d   (fx),
    .q   (fx_level3)
  );

  // bin, then row, then column
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 2; c++) begin : g_column
      ltm_lerp u_bin_lerp (
        .clk (clk),
        .a   (corners[GAIN_BITS*(4*r+2*c) +: GAIN_BITS]),
        .b   (corners[GAIN_BITS*(4*r+2*c+1) +: GAIN_BITS]),
        .f   (fb),
        .y   (bin_lerp[r][c])
      );
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_row_lerp
    ltm_lerp u_row_lerp (
      .clk (clk),
      .a   (bin_lerp[0][c]),
      .b   (bin_lerp[1][c]),
      .f   (fy_level2),
      .y   (row_lerp[c])
    );
  end

  ltm_lerp u_column_lerp (
    .clk (clk),
    .a   (row_lerp[0]),
    .b   (row_lerp[1]),
    .f   (fx_level3),
    .y   (gain)
  );

endmodule
