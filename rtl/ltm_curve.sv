module ltm_curve (
  input  logic           clk,
  input  logic [152:0]   knots,
  input  logic [11:0]    x,
  output logic [8:0]     y
);

  logic [8:0]        knot [0:16];
  logic [4:0]        segment;
  logic [8:0]        knot_low;
  logic [8:0]        knot_high;

  logic [8:0]        base_s1;
  logic signed [9:0] delta_s1;
  logic [7:0]        fraction_s1;

  logic [8:0]         base_s2;
  logic signed [14:0] product_high_s2;
  logic signed [13:0] product_low_s2;

  logic signed [19:0] base_wide;
  logic signed [19:0] product_high_wide;
  logic signed [19:0] product_low_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int k = 0; k < 17; k++) begin
      knot[k] = knots[9*k +: 9];
    end
  end

  // segment select
  assign segment = {1'b0, x[11:8]};
  assign knot_low = knot[segment];
  assign knot_high = knot[segment + 1'b1];

  always_ff @(posedge clk) begin
    base_s1 <= knot_low;
    delta_s1 <= $signed({1'b0, knot_high}) - $signed({1'b0, knot_low});
    fraction_s1 <= x[7:0];
  end

  // slope times fraction, split in two partial products
  always_ff @(posedge clk) begin
    base_s2 <= base_s1;
    product_high_s2 <= delta_s1 * $signed({1'b0, fraction_s1[7:4]});
    product_low_s2 <= delta_s1 * $signed({1'b0, fraction_s1[3:0]});
  end

  // base plus floor of the product over 256
  assign base_wide = $signed({3'b000, base_s2, 8'h00});
  assign product_high_wide = {{5{product_high_s2[14]}}, product_high_s2} <<< 4;
  assign product_low_wide = {{6{product_low_s2[13]}}, product_low_s2};
  assign sum = base_wide + product_high_wide + product_low_wide;

  always_ff @(posedge clk) begin
    y <= sum[16:8];
  end

endmodule
