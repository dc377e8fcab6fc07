package ltm_tb_pkg;

  localparam int GRID_ENTRIES = 3072;

  typedef logic [31:0] entry_t;

  typedef struct packed {
    logic [15:0] step_x;
    logic [15:0] step_y;
    logic [11:0] lum_offset;
    logic [7:0]  lum_scale;
  } pipe_cfg_t;

  // round(log2(1 + i/32) x 4096), half up
  localparam int LOG_TABLE [0:32] = '{
    0, 182, 358, 530, 696, 858, 1016, 1169, 1319, 1465, 1607, 1746, 1882, 2015, 2145, 2272,
    2396, 2518, 2637, 2754, 2869, 2982, 3092, 3200, 3307, 3412, 3514, 3615, 3715, 3812, 3908, 4003,
    4096
  };

  // round(2^(i/16) x 32768), half up
  localparam int EXP_TABLE [0:16] = '{
    32768, 34219, 35734, 37316, 38968, 40693, 42495, 44376, 46341, 48393, 50535, 52773, 55109, 57549, 60097, 62757,
    65536
  };

  // pixel path

  function automatic int log_luminance(int unsigned y);
    int e;
    int fr;
    int s;
    int t;
    int m;
    if (y == 0) begin
      return 0;
    end
    e = 0;
    for (int b = 19; b >= 0; b--) begin
      if (y[b]) begin
        e = b;
        break;
      end
    end
    fr = int'((y << (19 - e)) & 32'h7ffff);
    s = fr >> 14;
    t = (fr >> 6) & 255;
    m = LOG_TABLE[s] + (((LOG_TABLE[s + 1] - LOG_TABLE[s]) * t) >>> 8);
    return e * 128 + ((m + 16) >>> 5);
  endfunction

  function automatic int lerp(int a, int b, int f);
    return a + (((b - a) * f + 128) >>> 8);
  endfunction

  function automatic int entry_gain(entry_t value);
    return int'($signed(value[31:20]));
  endfunction

  function automatic int entry_mean(entry_t value);
    return int'(value[19:8]);
  endfunction

  function automatic int entry_confidence(entry_t value);
    return int'(value[7:0]);
  endfunction

  function automatic int entry_index(int row, int column, int bin);
    return (row * 16 + column) * 16 + bin;
  endfunction

  // position of pixel x of line y, with the frame's steps
  function automatic void grid_position(int x, int y, pipe_cfg_t cfg, output int row, output int column,
                                        output int fy, output int fx);
    longint gx;
    longint gy;
    gx = longint'(x) * longint'(cfg.step_x);
    gy = longint'(y) * longint'(cfg.step_y);
    if (gx > 20'hfffff) gx = 20'hfffff;
    if (gy > 20'hfffff) gy = 20'hfffff;
    if (gx >= 15 * 65536) begin
      column = 14;
      fx = 255;
    end else begin
      column = int'(gx >> 16);
      fx = int'((gx >> 8) & 255);
    end
    if (gy >= 11 * 65536) begin
      row = 10;
      fy = 255;
    end else begin
      row = int'(gy >> 16);
      fy = int'((gy >> 8) & 255);
    end
  endfunction

  function automatic void luminance_bin(logic [59:0] rgb, pipe_cfg_t cfg, output int bin, output int fb);
    int y;
    int l;
    int u;
    y = (int'(rgb[59:40]) + 2 * int'(rgb[39:20]) + int'(rgb[19:0])) >> 2;
    l = log_luminance(y);
    u = ((l - int'(cfg.lum_offset)) * int'(cfg.lum_scale)) >>> 3;
    if (u < 0) u = 0;
    if (u > 3839) u = 3839;
    bin = u >> 8;
    fb = u & 255;
  endfunction

  function automatic int channel_out(int unsigned x, int gain);
    int k;
    int f;
    int s;
    int t;
    longint m;
    int h;
    longint product;
    k = gain >>> 8;
    f = gain & 255;
    s = f >> 4;
    t = f & 15;
    m = EXP_TABLE[s] + (((EXP_TABLE[s + 1] - EXP_TABLE[s]) * t) >>> 4);
    h = 23 - k;
    product = (longint'(x) * m + (longint'(1) << (h - 1))) >>> h;
    if (product > 4095) product = 4095;
    return int'(product);
  endfunction

  function automatic logic [35:0] apply_gain(logic [59:0] rgb, int gain);
    logic [35:0] result;
    result[35:24] = 12'(channel_out(rgb[59:40], gain));
    result[23:12] = 12'(channel_out(rgb[39:20], gain));
    result[11:0] = 12'(channel_out(rgb[19:0], gain));
    return result;
  endfunction

  // weights
  function automatic int curve(int knots [0:16], int x);
    int s;
    int t;
    s = x >> 8;
    t = x & 255;
    return knots[s] + (((knots[s + 1] - knots[s]) * t) >>> 8);
  endfunction

  function automatic int motion_input(logic [15:0] mx, logic [15:0] my);
    int ax;
    int ay;
    ax = int'($signed(mx));
    ay = int'($signed(my));
    if (ax < 0) ax = -ax;
    if (ay < 0) ay = -ay;
    return (ax + ay > 4095) ? 4095 : ax + ay;
  endfunction

  function automatic int blend_weight(int motion_value, int luma_value);
    int w;
    w = (motion_value * luma_value + 128) >>> 8;
    return (w > 256) ? 256 : w;
  endfunction

  function automatic int blend_field(int previous, int next, int w);
    int d;
    int magnitude;
    int step;
    d = next - previous;
    if (w == 0 || d == 0) begin
      return previous;
    end
    magnitude = (d < 0) ? -d : d;
    step = (magnitude * w + 128) >>> 8;
    if (step == 0) step = 1;
    return (d < 0) ? previous - step : previous + step;
  endfunction

  function automatic entry_t blend_entry(entry_t previous, entry_t next, int motion_value, int luma_knots [0:16]);
    int luma_input;
    int w;
    entry_t result;
    luma_input = entry_mean(next) - entry_mean(previous);
    if (luma_input < 0) luma_input = -luma_input;
    w = blend_weight(motion_value, curve(luma_knots, luma_input));
    result[31:20] = 12'(blend_field(entry_gain(previous), entry_gain(next), w));
    result[19:8] = 12'(blend_field(entry_mean(previous), entry_mean(next), w));
    result[7:0] = 8'(blend_field(entry_confidence(previous), entry_confidence(next), w));
    return result;
  endfunction

endpackage
