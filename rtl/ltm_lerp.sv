module ltm_lerp
  import ltm_pkg::*;
(
  input  logic                        clk,
  input  logic signed [GAIN_BITS-1:0] a,
  input  logic signed [GAIN_BITS-1:0] b,
  input  logic [7:0]                  f,
  output logic signed [GAIN_BITS-1:0] y
);

  localparam int SUM_BITS = GAIN_BITS + 8;

  logic signed [SUM_BITS-1:0] a_product;
  logic signed [SUM_BITS-1:0] b_product;
  logic signed [GAIN_BITS-1:0] a_q;
  logic [SUM_BITS-1:0]        sum;

  // a x f and b x f, so that no subtraction comes before the multipliers
  always_ff @(posedge clk) begin
    a_product <= a * $signed({1'b0, f});
    b_product <= b * $signed({1'b0, f});
    a_q <= a;
  end

  // a + (((b - a) x f + 128) >> 8) as one sum, modulo 2^20 because the result lies between a and b
  assign sum = (SUM_BITS'(a_q) << 8) + b_product - a_product + SUM_BITS'(128);

  always_ff @(posedge clk) begin
    y <= sum[SUM_BITS-1:8];
  end

endmodule
