module ltm_blend_lane (
  input  logic         clk,
  input  logic [31:0]  new_entry,
  input  logic [31:0]  previous_entry,
  input  logic [8:0]   motion_value,
  input  logic [152:0] luma_knots,
  output logic [31:0]  result
);

  localparam int FIELDS = 3;
  localparam int CURVE_LATENCY = 3;

  // field positions within an entry
  function automatic int field_lsb(int field);
    case (field)
      0: return 20;
      1: return 8;
      default: return 0;
    endcase
  endfunction

  function automatic int field_bits(int field);
    case (field)
      0: return ltm_pkg::GAIN_BITS;
      1: return ltm_pkg::MEAN_BITS;
      default: return ltm_pkg::CONFIDENCE_BITS;
    endcase
  endfunction

  logic [11:0] new_field [FIELDS];
  logic [11:0] previous_field [FIELDS];

  logic [11:0] luma_change_a;
  logic [11:0] magnitude_a [FIELDS];
  logic        negative_a [FIELDS];
  logic [11:0] previous_a [FIELDS];

  logic [11:0] magnitude_d [CURVE_LATENCY] [FIELDS];
  logic        negative_d [CURVE_LATENCY] [FIELDS];
  logic [11:0] previous_d [CURVE_LATENCY] [FIELDS];

  logic [8:0]  luma_value;

  logic [13:0] weight_high_e;
  logic [12:0] weight_low_e;
  logic [11:0] magnitude_e [FIELDS];
  logic        negative_e [FIELDS];
  logic [11:0] previous_e [FIELDS];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] weight_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  weight_f;
  logic [11:0] magnitude_f [FIELDS];
  logic        negative_f [FIELDS];
  logic [11:0] previous_f [FIELDS];

  logic [16:0] step_high_g [FIELDS];
  logic [15:0] step_low_g [FIELDS];
  logic        hold_g [FIELDS];
  logic        negative_g [FIELDS];
  logic [11:0] previous_g [FIELDS];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] step_sum [FIELDS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] step_h [FIELDS];
  logic        negative_h [FIELDS];
  logic [11:0] previous_h [FIELDS];

  // field unpack, the gain is sign-extended and compared as signed
  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      new_field[f] = '0;
      previous_field[f] = '0;
      for (int b = 0; b < 12; b++) begin
        if (b < field_bits(f)) begin
          new_field[f][b] = new_entry[field_lsb(f) + b];
          previous_field[f][b] = previous_entry[field_lsb(f) + b];
        end
      end
    end
  end

  // stage a: differences as sign and magnitude
  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      logic [12:0] new_extended;
      logic [12:0] previous_extended;
      logic        new_below;
      if (f == 0) begin
        new_extended = {new_field[f][11], new_field[f]};
        previous_extended = {previous_field[f][11], previous_field[f]};
        new_below = $signed(new_extended) < $signed(previous_extended);
      end else begin
        new_extended = {1'b0, new_field[f]};
        previous_extended = {1'b0, previous_field[f]};
        new_below = new_extended < previous_extended;
      end
      negative_a[f] <= new_below;
      if (new_below) begin
        magnitude_a[f] <= 12'(previous_extended - new_extended);
      end else begin
        magnitude_a[f] <= 12'(new_extended - previous_extended);
      end
      previous_a[f] <= previous_field[f];
    end
  end

  always_ff @(posedge clk) begin
    if (new_field[1] < previous_field[1]) begin
      luma_change_a <= previous_field[1] - new_field[1];
    end else begin
      luma_change_a <= new_field[1] - previous_field[1];
    end
  end

  // stages b to d: luminance curve
  ltm_curve u_luma_curve (
    .clk   (clk),
    .knots (luma_knots),
    .x     (luma_change_a),
    .y     (luma_value)
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < CURVE_LATENCY; s++) begin
      for (int f = 0; f < FIELDS; f++) begin
        if (s == 0) begin
          magnitude_d[s][f] <= magnitude_a[f];
          negative_d[s][f] <= negative_a[f];
          previous_d[s][f] <= previous_a[f];
        end else begin
          magnitude_d[s][f] <= magnitude_d[s-1][f];
          negative_d[s][f] <= negative_d[s-1][f];
          previous_d[s][f] <= previous_d[s-1][f];
        end
      end
    end
  end

  // stage e: weight partial products
  always_ff @(posedge clk) begin
    weight_high_e <= motion_value * luma_value[8:4];
    weight_low_e <= motion_value * luma_value[3:0];
    for (int f = 0; f < FIELDS; f++) begin
      magnitude_e[f] <= magnitude_d[CURVE_LATENCY-1][f];
      negative_e[f] <= negative_d[CURVE_LATENCY-1][f];
      previous_e[f] <= previous_d[CURVE_LATENCY-1][f];
    end
  end

  // stage f: rounded weight, at most 256
  assign weight_sum = {1'b0, weight_high_e, 4'h0} + {6'h00, weight_low_e} + 19'd128;

  always_ff @(posedge clk) begin
    if (weight_sum[18:8] > 11'd256) begin
      weight_f <= 9'd256;
    end else begin
      weight_f <= weight_sum[16:8];
    end
    for (int f = 0; f < FIELDS; f++) begin
      magnitude_f[f] <= magnitude_e[f];
      negative_f[f] <= negative_e[f];
      previous_f[f] <= previous_e[f];
    end
  end

  // stage g: step partial products
  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      step_high_g[f] <= magnitude_f[f] * weight_f[8:4];
      step_low_g[f] <= magnitude_f[f] * weight_f[3:0];
      hold_g[f] <= (weight_f == 9'd0) || (magnitude_f[f] == 12'd0);
      negative_g[f] <= negative_f[f];
      previous_g[f] <= previous_f[f];
    end
  end

  // stage h: rounded step, at least one LSB unless the field holds
  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      step_sum[f] = {1'b0, step_high_g[f], 4'h0} + {6'h00, step_low_g[f]} + 22'd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      if (hold_g[f]) begin
        step_h[f] <= 12'd0;
      end else if (step_sum[f][21:8] == 14'd0) begin
        step_h[f] <= 12'd1;
      end else begin
        step_h[f] <= step_sum[f][19:8];
      end
      negative_h[f] <= negative_g[f];
      previous_h[f] <= previous_g[f];
    end
  end

  // stage i: previous value moved by the step
  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      logic [11:0] moved;
      if (negative_h[f]) begin
        moved = previous_h[f] - step_h[f];
      end else begin
        moved = previous_h[f] + step_h[f];
      end
      for (int b = 0; b < 12; b++) begin
        if (b < field_bits(f)) begin
          result[field_lsb(f) + b] <= moved[b];
        end
      end
    end
  end

endmodule
