module ltm_color
  import ltm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [3*PIXEL_IN_BITS-1:0]  rgb,
  input  logic [15:0]                 mantissa,
  input  logic [4:0]                  shift,

  input  logic                        valid,
  input  logic                        sof,
  input  logic                        eol,
  input  logic                        eof,

  output logic                        pix_out_valid,
  output logic                        pix_out_sof,
  output logic                        pix_out_eol,
  output logic                        pix_out_eof,
  output logic [3*PIXEL_OUT_BITS-1:0] pix_out_rgb
);

  // rgb of stage 1 delayed to the multiplier input
  localparam int RGB_DELAY = 15;
  localparam int PARTIAL_BITS = PIXEL_IN_BITS + 4;
  localparam int PRODUCT_BITS = PIXEL_IN_BITS + 16;
  localparam int SCALED_BITS = PRODUCT_BITS - 15;

  logic [3*PIXEL_IN_BITS-1:0] rgb_late;
  logic [PARTIAL_BITS-1:0]    partial [3][4];
  logic [3:0]                 partial_shift;
  logic [PRODUCT_BITS-1:0]    product [3];
  logic [3:0]                 product_shift;
  logic [SCALED_BITS-1:0]     scaled [3];
  logic [PIXEL_OUT_BITS-1:0]  channel [3];

  ltm_delay #(.WIDTH(3*PIXEL_IN_BITS), .DEPTH(RGB_DELAY)) u_rgb_delay (
    .clk (clk),
    .d   (rgb),
    .q   (rgb_late)
  );

  // partial products of the mantissa nibbles
  always_ff @(posedge clk) begin
    for (int x = 0; x < 3; x++) begin
      for (int n = 0; n < 4; n++) begin
        partial[x][n] <= rgb_late[PIXEL_IN_BITS*x +: PIXEL_IN_BITS] * mantissa[4*n +: 4];
      end
    end
    partial_shift <= shift[3:0];
  end

  // full product, h is 16 to 31 so only its low bits are kept
  always_ff @(posedge clk) begin
    for (int x = 0; x < 3; x++) begin
      product[x] <= PRODUCT_BITS'(partial[x][0]) + (PRODUCT_BITS'(partial[x][1]) << 4)
                    + (PRODUCT_BITS'(partial[x][2]) << 8) + (PRODUCT_BITS'(partial[x][3]) << 12);
    end
    product_shift <= partial_shift;
  end

  // (p + 2^(h-1)) >> h computed as ((p >> (h - 1)) + 1) >> 1, then clamp
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      scaled[x] = product[x][PRODUCT_BITS-1:15] >> product_shift;
      if (scaled[x][SCALED_BITS-1:13] != '0 || scaled[x][12:0] == '1) begin
        channel[x] = '1;
      end else begin
        channel[x] = scaled[x][12:1] + PIXEL_OUT_BITS'(scaled[x][0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !valid) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_eof <= 1'b0;
      pix_out_rgb <= '0;
    end else begin
      pix_out_valid <= 1'b1;
      pix_out_sof <= sof;
      pix_out_eol <= eol;
      pix_out_eof <= eof;
      pix_out_rgb <= {channel[2], channel[1], channel[0]};
    end
  end

endmodule
