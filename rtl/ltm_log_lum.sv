module ltm_log_lum
  import ltm_pkg::*;
(
  input  logic                       clk,
  input  logic [3*PIXEL_IN_BITS-1:0] rgb,
  input  logic [11:0]                lum_offset,
  input  logic [7:0]                 lum_scale,
  output logic [3:0]                 bin,
  output logic [7:0]                 fb
);

  localparam int BIN_MAX = 3839;

  // log2(1 + s/32) x 4096 plus the rounding term 16, and the slope to the next segment
  function automatic logic [12:0] log_base(input logic [4:0] s);
    case (s)
      5'd0:    log_base = 13'd16;
      5'd1:    log_base = 13'd198;
      5'd2:    log_base = 13'd374;
      5'd3:    log_base = 13'd546;
      5'd4:    log_base = 13'd712;
      5'd5:    log_base = 13'd874;
      5'd6:    log_base = 13'd1032;
      5'd7:    log_base = 13'd1185;
      5'd8:    log_base = 13'd1335;
      5'd9:    log_base = 13'd1481;
      5'd10:   log_base = 13'd1623;
      5'd11:   log_base = 13'd1762;
      5'd12:   log_base = 13'd1898;
      5'd13:   log_base = 13'd2031;
      5'd14:   log_base = 13'd2161;
      5'd15:   log_base = 13'd2288;
      5'd16:   log_base = 13'd2412;
      5'd17:   log_base = 13'd2534;
      5'd18:   log_base = 13'd2653;
      5'd19:   log_base = 13'd2770;
      5'd20:   log_base = 13'd2885;
      5'd21:   log_base = 13'd2998;
      5'd22:   log_base = 13'd3108;
      5'd23:   log_base = 13'd3216;
      5'd24:   log_base = 13'd3323;
      5'd25:   log_base = 13'd3428;
      5'd26:   log_base = 13'd3530;
      5'd27:   log_base = 13'd3631;
      5'd28:   log_base = 13'd3731;
      5'd29:   log_base = 13'd3828;
      5'd30:   log_base = 13'd3924;
      default: log_base = 13'd4019;
    endcase
  endfunction

  function automatic logic [7:0] log_slope(input logic [4:0] s);
    case (s)
      5'd0:    log_slope = 8'd182;
      5'd1:    log_slope = 8'd176;
      5'd2:    log_slope = 8'd172;
      5'd3:    log_slope = 8'd166;
      5'd4:    log_slope = 8'd162;
      5'd5:    log_slope = 8'd158;
      5'd6:    log_slope = 8'd153;
      5'd7:    log_slope = 8'd150;
      5'd8:    log_slope = 8'd146;
      5'd9:    log_slope = 8'd142;
      5'd10:   log_slope = 8'd139;
      5'd11:   log_slope = 8'd136;
      5'd12:   log_slope = 8'd133;
      5'd13:   log_slope = 8'd130;
      5'd14:   log_slope = 8'd127;
      5'd15:   log_slope = 8'd124;
      5'd16:   log_slope = 8'd122;
      5'd17:   log_slope = 8'd119;
      5'd18:   log_slope = 8'd117;
      5'd19:   log_slope = 8'd115;
      5'd20:   log_slope = 8'd113;
      5'd21:   log_slope = 8'd110;
      5'd22:   log_slope = 8'd108;
      5'd23:   log_slope = 8'd107;
      5'd24:   log_slope = 8'd105;
      5'd25:   log_slope = 8'd102;
      5'd26:   log_slope = 8'd101;
      5'd27:   log_slope = 8'd100;
      5'd28:   log_slope = 8'd97;
      5'd29:   log_slope = 8'd96;
      5'd30:   log_slope = 8'd95;
      default: log_slope = 8'd93;
    endcase
  endfunction

  logic [PIXEL_IN_BITS-1:0] red;
  logic [PIXEL_IN_BITS-1:0] green;
  logic [PIXEL_IN_BITS-1:0] blue;
  logic [PIXEL_IN_BITS+1:0] luma_sum;
  logic [PIXEL_IN_BITS-1:0] luma;

  logic [19:0] shift16;
  logic [19:0] shift8;
  logic [1:0]  coarse_shift;
  logic [19:0] coarse;
  logic        coarse_zero;
  logic [19:0] shift4;
  logic [19:0] shift2;
  logic [19:0] shift1;
  logic [4:0]  norm_shift;

  logic [12:0] table_base;
  logic [7:0]  table_slope;
  logic [7:0]  table_t;
  logic [4:0]  table_exponent;

  logic [25:0] segment;
  logic signed [12:0] offset_luma;

  logic signed [16:0] scaled_high;
  logic signed [16:0] scaled_low;
  logic signed [21:0] scaled;
  logic signed [18:0] bin_position;

  // luminance
  assign red = rgb[3*PIXEL_IN_BITS-1:2*PIXEL_IN_BITS];
  assign green = rgb[2*PIXEL_IN_BITS-1:PIXEL_IN_BITS];
  assign blue = rgb[PIXEL_IN_BITS-1:0];
  assign luma_sum = {2'b0, red} + {1'b0, green, 1'b0} + {2'b0, blue};

  always_ff @(posedge clk) begin
    luma <= luma_sum[PIXEL_IN_BITS+1:2];
  end

  // normalize so that the leading one is at bit 19, coarse steps first
  always_comb begin
    norm_shift[4] = luma[19:4] == '0;
    shift16 = norm_shift[4] ? {luma[3:0], 16'b0} : luma;
    norm_shift[3] = shift16[19:12] == '0;
    shift8 = norm_shift[3] ? {shift16[11:0], 8'b0} : shift16;
  end

  always_ff @(posedge clk) begin
    coarse <= shift8;
    coarse_shift <= norm_shift[4:3];
    coarse_zero <= luma == '0;
  end

  always_comb begin
    norm_shift[2] = coarse[19:16] == '0;
    shift4 = norm_shift[2] ? {coarse[15:0], 4'b0} : coarse;
    norm_shift[1] = shift4[19:18] == '0;
    shift2 = norm_shift[1] ? {shift4[17:0], 2'b0} : shift4;
    norm_shift[0] = !shift2[19];
    shift1 = norm_shift[0] ? {shift2[18:0], 1'b0} : shift2;
  end

  // segment table; Y = 0 takes exponent 0 and segment 0, which gives L = 0
  always_ff @(posedge clk) begin
    table_base <= log_base(shift1[18:14]);
    table_slope <= log_slope(shift1[18:14]);
    table_t <= shift1[13:6];
    table_exponent <= coarse_zero ? '0 : 5'd19 - {coarse_shift, norm_shift[2:0]};
  end

  // L - offset in one sum, L = (e x 2^20 + (LOG[s] + 16) x 2^8 + slope x t) >> 13
  assign segment = {1'b0, table_exponent, 20'b0} + {5'b0, table_base, 8'b0} + 26'(table_slope * table_t)
                   - {1'b0, lum_offset, 13'b0};

  always_ff @(posedge clk) begin
    offset_luma <= segment[25:13];
  end

  // scale by nibbles, then sum, shift and clamp to the bin range
  always_ff @(posedge clk) begin
    scaled_high <= offset_luma * $signed({1'b0, lum_scale[7:4]});
    scaled_low <= offset_luma * $signed({1'b0, lum_scale[3:0]});
  end

  assign scaled = (22'(scaled_high) <<< 4) + 22'(scaled_low);
  assign bin_position = 19'(scaled >>> 3);

  always_ff @(posedge clk) begin
    if (bin_position < 0) begin
      bin <= '0;
      fb <= '0;
    end else if (bin_position > 19'(BIN_MAX)) begin
      bin <= 4'(BIN_MAX >> 8);
      fb <= 8'(BIN_MAX);
    end else begin
      bin <= bin_position[11:8];
      fb <= bin_position[7:0];
    end
  end

endmodule
