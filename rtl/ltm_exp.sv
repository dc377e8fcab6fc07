module ltm_exp
  import ltm_pkg::*;
(
  input  logic                        clk,
  input  logic signed [GAIN_BITS-1:0] gain,
  output logic [15:0]                 mantissa,
  output logic [4:0]                  shift
);

  // 2^(s/16) x 32768 and the slope to the next segment
  function automatic logic [15:0] exp_base(input logic [3:0] s);
    case (s)
      4'd0:    exp_base = 16'd32768;
      4'd1:    exp_base = 16'd34219;
      4'd2:    exp_base = 16'd35734;
      4'd3:    exp_base = 16'd37316;
      4'd4:    exp_base = 16'd38968;
      4'd5:    exp_base = 16'd40693;
      4'd6:    exp_base = 16'd42495;
      4'd7:    exp_base = 16'd44376;
      4'd8:    exp_base = 16'd46341;
      4'd9:    exp_base = 16'd48393;
      4'd10:   exp_base = 16'd50535;
      4'd11:   exp_base = 16'd52773;
      4'd12:   exp_base = 16'd55109;
      4'd13:   exp_base = 16'd57549;
      4'd14:   exp_base = 16'd60097;
      default: exp_base = 16'd62757;
    endcase
  endfunction

  function automatic logic [11:0] exp_slope(input logic [3:0] s);
    case (s)
      4'd0:    exp_slope = 12'd1451;
      4'd1:    exp_slope = 12'd1515;
      4'd2:    exp_slope = 12'd1582;
      4'd3:    exp_slope = 12'd1652;
      4'd4:    exp_slope = 12'd1725;
      4'd5:    exp_slope = 12'd1802;
      4'd6:    exp_slope = 12'd1881;
      4'd7:    exp_slope = 12'd1965;
      4'd8:    exp_slope = 12'd2052;
      4'd9:    exp_slope = 12'd2142;
      4'd10:   exp_slope = 12'd2238;
      4'd11:   exp_slope = 12'd2336;
      4'd12:   exp_slope = 12'd2440;
      4'd13:   exp_slope = 12'd2548;
      4'd14:   exp_slope = 12'd2660;
      default: exp_slope = 12'd2779;
    endcase
  endfunction

  logic [15:0]       table_base;
  logic [11:0]       table_slope;
  logic [3:0]        table_t;
  logic signed [3:0] table_k;
  logic [19:0]       segment;

  // range reduction and segment table
  always_ff @(posedge clk) begin
    table_base <= exp_base(gain[7:4]);
    table_slope <= exp_slope(gain[7:4]);
    table_t <= gain[3:0];
    table_k <= gain[11:8];
  end

  // mantissa = EXP[s] + ((slope x t) >> 4), 32768 to 65535, and right shift h = 23 - k, 16 to 31
  assign segment = {table_base, 4'b0} + 20'(table_slope * table_t);

  always_ff @(posedge clk) begin
    mantissa <= segment[19:4];
    shift <= 5'(23 - int'(table_k));
  end

endmodule
