`timescale 1ns/1ps

module ltm_top_tb;

  import ltm_tb_pkg::*;

  localparam int PIPES = 4;
  localparam int LANES = ltm_pkg::BLEND_LANES;
  localparam int BLEND_CYCLES = 768 * 4 / LANES;
  localparam int LATENCY = 19;

  // core cycles of one grid through the stream and the engine, with room for the blend pipeline fill
  localparam int GRID_CYCLES = 769 + BLEND_CYCLES + 100;

  // the commit is taken to reach the partition at most this many cycles after gs_ready returns
  localparam int COMMIT_SLACK = 16;

  // core cycles from the end of a register write until its effect is certain at the partitions
  localparam int WRITE_MARGIN = 10;

  // fabric cycles an irq change may take through the synchronizer
  localparam int IRQ_SETTLE = 8;

  localparam int GMAX = 200;
  localparam int CMAX = 48;
  localparam int EMAX = 64;
  localparam int CAND = 8;
  localparam int FRAME_MAX = 8192;

  // ports
  logic           core_clk;
  logic           core_rst_n;
  logic           fabric_clk;
  logic           fabric_rst_n;
  logic [3:0]     pix_in_valid;
  logic [3:0]     pix_in_sof;
  logic [3:0]     pix_in_eol;
  logic [3:0]     pix_in_eof;
  logic [239:0]   pix_in_rgb;
  logic [3:0]     pix_out_valid;
  logic [3:0]     pix_out_sof;
  logic [3:0]     pix_out_eol;
  logic [3:0]     pix_out_eof;
  logic [143:0]   pix_out_rgb;
  logic           gs_valid;
  logic           gs_first;
  logic           gs_last;
  logic [127:0]   gs_data;
  logic           gs_ready;
  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic [2:0]     ahb_hsize;
  logic           ahb_hwrite;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;
  logic           irq;
  logic           xb_in_valid;
  logic [511:0]   xb_in_data;
  logic [31:0]    xb_in_side;
  logic           xb_credit_out;
  logic           xb_out_valid;
  logic [511:0]   xb_out_data;
  logic [31:0]    xb_out_side;
  logic           xb_credit_in;
  logic           scan_en;
  logic           test_mode;
  logic [21:0]    scan_in;
  logic [21:0]    scan_out;

  ltm_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eof    (pix_in_eof),
    .pix_in_rgb    (pix_in_rgb),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eof   (pix_out_eof),
    .pix_out_rgb   (pix_out_rgb),
    .gs_valid      (gs_valid),
    .gs_first      (gs_first),
    .gs_last       (gs_last),
    .gs_data       (gs_data),
    .gs_ready      (gs_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .xb_in_valid   (xb_in_valid),
    .xb_in_data    (xb_in_data),
    .xb_in_side    (xb_in_side),
    .xb_credit_out (xb_credit_out),
    .xb_out_valid  (xb_out_valid),
    .xb_out_data   (xb_out_data),
    .xb_out_side   (xb_out_side),
    .xb_credit_in  (xb_credit_in),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control

  longint core_cycle;
  longint fabric_cycle;
  string  test_name;
  int     error_count;
  int     seed;
  real    core_period_ns;
  real    fabric_period_ns;
  event   core_tick;
  event   fabric_tick;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("CHECK FAILED (core cycle %0d): %s", core_cycle, message);
    end
    if (error_count == 200) begin
      $display("%0d checks failed, run stopped", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[core %0d] %s", core_cycle, message);
  endfunction

  // clocks

  initial begin
    int half_ps;
    core_period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns <= 0.0) core_period_ns = 0.943;
    end
    half_ps = int'(core_period_ns * 1000.0) / 2;
    core_clk = 1'b0;
    forever begin
      #((core_period_ns * 1000.0 - real'(half_ps)) / 1000.0);
      core_clk = 1'b1;
      #(real'(half_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_period_ns = 2.0;
    fabric_clk = 1'b0;
    forever begin
      #(fabric_period_ns / 2.0);
      fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0);
      fabric_clk = 1'b0;
    end
  end

  // grid store

  entry_t gmem [GMAX * GRID_ENTRIES];
  int     gcount;

  function automatic int grid_alloc();
    if (gcount >= GMAX) begin
      fail("testbench grid store is full");
      return 0;
    end
    gcount++;
    return (gcount - 1) * GRID_ENTRIES;
  endfunction

  function automatic logic [127:0] beat_data(int gid, int k);
    logic [127:0] data;
    for (int j = 0; j < 4; j++) begin
      data[32 * j +: 32] = gmem[gid + (k - 1) * 4 + j];
    end
    return data;
  endfunction

  function automatic int random_gain(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic int grid_random(int gain_low, int gain_high);
    int gid;
    gid = grid_alloc();
    for (int i = 0; i < GRID_ENTRIES; i++) begin
      gmem[gid + i] = {12'(random_gain(gain_low, gain_high)), 12'($urandom), 8'($urandom)};
    end
    return gid;
  endfunction

  function automatic int grid_constant(entry_t value);
    int gid;
    gid = grid_alloc();
    for (int i = 0; i < GRID_ENTRIES; i++) begin
      gmem[gid + i] = value;
    end
    return gid;
  endfunction

  function automatic int grid_complement(int source);
    int gid;
    gid = grid_alloc();
    for (int i = 0; i < GRID_ENTRIES; i++) begin
      gmem[gid + i] = ~gmem[source + i];
    end
    return gid;
  endfunction

  function automatic bit grid_equal(int a, int b);
    for (int i = 0; i < GRID_ENTRIES; i++) begin
      if (gmem[a + i] != gmem[b + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // curve store; id 0 is the reset curve

  int curve_motion [CMAX][17];
  int curve_luma [CMAX][17];
  int ccount;

  function automatic int curve_add(int motion [17], int luma [17]);
    if (ccount >= CMAX) begin
      fail("testbench curve store is full");
      return 0;
    end
    for (int k = 0; k < 17; k++) begin
      curve_motion[ccount][k] = motion[k];
      curve_luma[ccount][k] = luma[k];
    end
    ccount++;
    return ccount - 1;
  endfunction

  function automatic int blend_grid(int previous, int received, int curve_id, logic [15:0] mx, logic [15:0] my);
    int gid;
    int motion [0:16];
    int luma [0:16];
    int motion_value;
    gid = grid_alloc();
    for (int k = 0; k < 17; k++) begin
      motion[k] = curve_motion[curve_id][k];
      luma[k] = curve_luma[curve_id][k];
    end
    motion_value = curve(motion, motion_input(mx, my));
    for (int i = 0; i < GRID_ENTRIES; i++) begin
      gmem[gid + i] = blend_entry(gmem[previous + i], gmem[received + i], motion_value, luma);
    end
    return gid;
  endfunction

  // reset synchronizer models

  bit     core_sync1;
  bit     core_sync2;
  bit     core_in_reset;
  bit     core_reset_prev;
  bit     core_judge;
  bit     fabric_sync1;
  bit     fabric_sync2;
  bit     fabric_in_reset;
  bit     fabric_reset_prev;
  // the AHB-Lite master and interconnect, reset by fabric_rst_n itself (HRESETn): asserted at once, and
  // released at the first rising edge that samples fabric_rst_n high (AMBA 3 AHB-Lite, Reset)
  bit     fabric_rst_n_seen;
  bit     fabric_master_reset;
  bit     fabric_master_reset_prev;
  bit     fabric_judge;
  int     core_reset_request;
  int     fabric_reset_request;
  longint core_release_cycle;
  realtime core_reset_assert_time;
  realtime core_reset_release_time;
  realtime fabric_reset_release_time;
  bit     core_reset_ever;

  // register and engine model

  logic [3:0]  reg_ctrl;
  logic [5:0]  reg_irq_enable;
  logic [15:0] reg_step_x [PIPES];
  logic [15:0] reg_step_y [PIPES];
  logic [11:0] reg_lum_offset [PIPES];
  logic [7:0]  reg_lum_scale [PIPES];
  int          reg_motion_knot [17];
  int          reg_luma_knot [17];

  // pipe configuration at the partition
  pipe_cfg_t   cfg_current [PIPES];
  pipe_cfg_t   cfg_next [PIPES];
  bit          cfg_pending [PIPES];
  longint      cfg_window_start [PIPES];
  longint      cfg_window_end [PIPES];
  longint      apply_write_end;

  // pipe enable at the partition: 0 off, 1 on, 2 changing
  int          enable_state [PIPES];
  bit          enable_target [PIPES];
  longint      enable_window_start [PIPES];
  longint      enable_window_end [PIPES];

  // engine curves
  int          engine_curve;
  bit          curve_apply_set;
  bit          curve_apply_maybe;
  longint      curve_apply_start;
  longint      curve_apply_end;
  int          curve_apply_snapshot;

  // interrupt status: 0 clear, 1 set, 2 unknown
  int          irq_model [6];
  bit          irq_enable_busy;
  bit          irq_status_busy;
  int          irq_expected_prev;
  realtime     irq_change_time;

  // frame numbers of the last committed grid
  logic [7:0]  frame_reg [PIPES];
  bit          frame_known [PIPES];
  realtime     frame_change_time [PIPES];

  // grid epochs: what each partition can have live, in order

  int     ep_count [PIPES];
  int     ep_kind [PIPES][EMAX];
  int     ep_raw [PIPES][EMAX];
  logic [15:0] ep_mx [PIPES][EMAX];
  logic [15:0] ep_my [PIPES][EMAX];
  logic [7:0]  ep_frame [PIPES][EMAX];
  int     ep_prev [PIPES][EMAX];
  int     ep_nalt [PIPES][EMAX];
  int     ep_curve [PIPES][EMAX][2];
  int     ep_content [PIPES][EMAX][2];
  int     ep_resolved [PIPES][EMAX];
  longint ep_last_beat [PIPES][EMAX];
  longint ep_avail [PIPES][EMAX];
  longint ep_commit [PIPES][EMAX];
  longint ep_force [PIPES][EMAX];
  bit     ep_maybe [PIPES][EMAX];
  int     ep_fate [PIPES][EMAX];
  int     ep_lo [PIPES];
  longint last_eof [PIPES];
  bit     in_frame [PIPES];
  int     swaps_seen [PIPES];
  bit     swaps_known [PIPES];
  realtime swap_clear_time [PIPES];

  localparam int EP_INVALID = 0;
  localparam int EP_GRID = 1;
  localparam int FATE_OPEN = 0;
  localparam int FATE_LIVE = 1;
  localparam int FATE_DROPPED = 2;

  function automatic int epoch_new(int p, int kind, longint avail);
    int e;
    e = ep_count[p];
    if (e >= EMAX) begin
      fail("testbench epoch table is full");
      return EMAX - 1;
    end
    ep_count[p]++;
    ep_kind[p][e] = kind;
    ep_raw[p][e] = -1;
    ep_mx[p][e] = '0;
    ep_my[p][e] = '0;
    ep_frame[p][e] = '0;
    ep_prev[p][e] = e - 1;
    ep_nalt[p][e] = 0;
    ep_curve[p][e][0] = 0;
    ep_curve[p][e][1] = 0;
    ep_content[p][e][0] = -1;
    ep_content[p][e][1] = -1;
    ep_resolved[p][e] = -1;
    ep_last_beat[p][e] = avail;
    ep_avail[p][e] = avail;
    ep_commit[p][e] = -1;
    ep_force[p][e] = -1;
    ep_maybe[p][e] = 1'b0;
    ep_fate[p][e] = FATE_OPEN;
    return e;
  endfunction

  // invalid epoch, certain for frames that start from cycle forced_from
  function automatic void epoch_invalidate(int p, longint avail, longint forced_from);
    int e;
    e = epoch_new(p, EP_INVALID, avail);
    ep_force[p][e] = forced_from;
    ep_nalt[p][e] = 1;
  endfunction

  // live grid that the engine reads as previous for epoch e
  function automatic int epoch_previous(int p, int e);
    int q;
    q = ep_prev[p][e];
    while (q >= 0 && ep_kind[p][q] == EP_GRID && ep_fate[p][q] == FATE_DROPPED) begin
      q = ep_prev[p][q];
    end
    if (q >= 0 && ep_kind[p][q] == EP_GRID && ep_maybe[p][q] && ep_fate[p][q] == FATE_OPEN) begin
      fail($sformatf("pipe %0d: testbench cannot tell whether grid epoch %0d went live", p, q));
    end
    return q;
  endfunction

  // alternative of epoch e for candidate a; a blend with one curve set keeps the alternatives
  // of the previous grid it read, which no frame may have shown before the next grid went live
  function automatic int epoch_alt(int p, int e, int a);
    int at;
    at = e;
    while (at >= 0 && ep_kind[p][at] == EP_GRID) begin
      if (ep_resolved[p][at] >= 0) return ep_resolved[p][at];
      if (ep_nalt[p][at] > 1) return a;
      at = epoch_previous(p, at);
    end
    return 0;
  endfunction

  function automatic int previous_alt(int p, int q, int e, int alt);
    if (ep_resolved[p][q] >= 0) return ep_resolved[p][q];
    if (ep_nalt[p][e] <= 1) return alt;
    if (epoch_alt(p, q, 0) != epoch_alt(p, q, 1)) begin
      fail($sformatf("pipe %0d: previous grid of epoch %0d has unresolved curves", p, e));
    end
    return epoch_alt(p, q, 0);
  endfunction

  // walk back to a known grid, then blend forward
  function automatic int epoch_content(int p, int e, int alt);
    int chain_epoch [EMAX];
    int chain_alt [EMAX];
    int n;
    int q;
    int at;
    int at_alt;
    if (ep_kind[p][e] != EP_GRID) return -1;
    n = 0;
    at = e;
    at_alt = alt;
    while (ep_content[p][at][at_alt] < 0 && n < EMAX) begin
      chain_epoch[n] = at;
      chain_alt[n] = at_alt;
      n++;
      q = epoch_previous(p, at);
      if (q < 0 || ep_kind[p][q] != EP_GRID) break;
      at_alt = previous_alt(p, q, at, at_alt);
      at = q;
    end
    for (int i = n - 1; i >= 0; i--) begin
      at = chain_epoch[i];
      at_alt = chain_alt[i];
      q = epoch_previous(p, at);
      if (q < 0 || ep_kind[p][q] != EP_GRID) begin
        ep_content[p][at][at_alt] = ep_raw[p][at];
      end else begin
        ep_content[p][at][at_alt] = blend_grid(ep_content[p][q][previous_alt(p, q, at, at_alt)], ep_raw[p][at],
                                               ep_curve[p][at][at_alt], ep_mx[p][at], ep_my[p][at]);
      end
    end
    return ep_content[p][e][alt];
  endfunction

  // curves a blend can use if it starts between first and last
  function automatic void curve_choice(longint first, longint last, bit commit_state,
                                       output int count, output int choice0, output int choice1);
    count = 1;
    choice0 = engine_curve;
    choice1 = engine_curve;
    if (curve_apply_set) begin
      if (curve_apply_end + WRITE_MARGIN < first) begin
        choice0 = curve_apply_snapshot;
        choice1 = curve_apply_snapshot;
        if (commit_state) begin
          engine_curve = curve_apply_snapshot;
          curve_apply_set = 1'b0;
        end
      end else if (curve_apply_start <= last) begin
        count = 2;
        choice1 = curve_apply_snapshot;
        if (commit_state) begin
          engine_curve = curve_apply_snapshot;
          curve_apply_set = 1'b0;
          curve_apply_maybe = 1'b1;
        end
      end
    end else if (commit_state) begin
      curve_apply_maybe = 1'b0;
    end
  endfunction

  function automatic void epoch_set_curves(int p, int e, longint last, bit commit_state);
    int count;
    int choice0;
    int choice1;
    curve_choice(ep_last_beat[p][e], last, commit_state, count, choice0, choice1);
    if (ep_nalt[p][e] != count || ep_curve[p][e][0] != choice0 || ep_curve[p][e][1] != choice1) begin
      ep_content[p][e][0] = -1;
      ep_content[p][e][1] = -1;
    end
    ep_nalt[p][e] = count;
    ep_curve[p][e][0] = choice0;
    ep_curve[p][e][1] = choice1;
  endfunction

  function automatic bit epoch_forced(int p, int e, longint cycle);
    longint base;
    if (ep_kind[p][e] == EP_INVALID) begin
      return ep_force[p][e] >= 0 && ep_force[p][e] <= cycle;
    end
    if (ep_maybe[p][e] && ep_fate[p][e] != FATE_LIVE) return 1'b0;
    if (ep_fate[p][e] == FATE_DROPPED) return 1'b0;
    if (ep_commit[p][e] < 0) return 1'b0;
    base = (ep_commit[p][e] > last_eof[p]) ? ep_commit[p][e] : last_eof[p];
    return base + 24 <= cycle;
  endfunction

  // a newer epoch of pipe p can still go live
  function automatic bit swap_possible(int p);
    for (int e = ep_count[p] - 1; e > ep_lo[p]; e--) begin
      if (ep_kind[p][e] == EP_INVALID && ep_force[p][e] >= 0 && ep_force[p][e] <= core_cycle) return 1'b0;
      if (ep_kind[p][e] == EP_GRID && ep_fate[p][e] != FATE_DROPPED) return 1'b1;
    end
    return 1'b0;
  endfunction

  // interrupt model

  function automatic int irq_expected();
    bit unknown;
    unknown = irq_enable_busy;
    for (int b = 0; b < 6; b++) begin
      if (reg_irq_enable[b] || irq_enable_busy) begin
        if (irq_model[b] == 1 && reg_irq_enable[b] && !irq_status_busy) return 1;
        if (irq_model[b] == 2 || irq_status_busy) unknown = 1'b1;
      end
    end
    return unknown ? 2 : 0;
  endfunction

  function automatic void irq_update();
    int value;
    value = irq_expected();
    if (value != irq_expected_prev) begin
      irq_expected_prev = value;
      irq_change_time = $realtime;
    end
  endfunction

  function automatic void irq_event(int b, int state);
    irq_model[b] = state;
    irq_update();
  endfunction

  // frame contexts and pixel history

  int        ctx_serial [PIPES];
  int        ctx_count [PIPES][8];
  int        ctx_epoch [PIPES][8][CAND];
  int        ctx_alt [PIPES][8][CAND];
  int        ctx_gid [PIPES][8][CAND];
  pipe_cfg_t ctx_cfg [PIPES][8][CAND];
  bit        ctx_alive [PIPES][8][CAND];
  bit        ctx_failed [PIPES][8];
  bit        ctx_open [PIPES][8];
  longint    ctx_sof [PIPES][8];
  int        ctx_current [PIPES];

  bit          hist_valid [PIPES][32];
  bit          hist_sof [PIPES][32];
  bit          hist_eol [PIPES][32];
  bit          hist_eof [PIPES][32];
  logic [59:0] hist_rgb [PIPES][32];
  int          hist_ctx [PIPES][32];
  longint      hist_cycle [PIPES][32];
  int          hist_x [PIPES][32];
  int          hist_y [PIPES][32];
  logic [35:0] hist_expect [PIPES][32][CAND];
  bit          hist_golden_valid [PIPES][32];
  logic [35:0] hist_golden [PIPES][32];

  bit     verbose;
  int     frame_log [PIPES][$];
  int     frame_alt_log [PIPES][$];
  int     ambiguous_frames;
  bit     check_top_bits;
  longint latency_fifo [PIPES][$];
  int     latency_max;
  longint pixels_checked;
  int     frames_checked [PIPES];

  // x, y of the next pixel as the partition counts them
  int     pos_x [PIPES];
  int     pos_y [PIPES];

  function automatic logic [35:0] expect_pixel(int gid, pipe_cfg_t cfg, int x, int y, logic [59:0] rgb);
    int row;
    int column;
    int fy;
    int fx;
    int bin;
    int fb;
    int a00;
    int a01;
    int a10;
    int a11;
    int b0;
    int b1;
    int g;
    if (gid < 0) return apply_gain(rgb, 0);
    grid_position(x, y, cfg, row, column, fy, fx);
    luminance_bin(rgb, cfg, bin, fb);
    a00 = lerp(entry_gain(gmem[gid + entry_index(row, column, bin)]),
               entry_gain(gmem[gid + entry_index(row, column, bin + 1)]), fb);
    a01 = lerp(entry_gain(gmem[gid + entry_index(row, column + 1, bin)]),
               entry_gain(gmem[gid + entry_index(row, column + 1, bin + 1)]), fb);
    a10 = lerp(entry_gain(gmem[gid + entry_index(row + 1, column, bin)]),
               entry_gain(gmem[gid + entry_index(row + 1, column, bin + 1)]), fb);
    a11 = lerp(entry_gain(gmem[gid + entry_index(row + 1, column + 1, bin)]),
               entry_gain(gmem[gid + entry_index(row + 1, column + 1, bin + 1)]), fb);
    b0 = lerp(a00, a10, fy);
    b1 = lerp(a01, a11, fy);
    g = lerp(b0, b1, fx);
    return apply_gain(rgb, g);
  endfunction

  // epoch e of pipe p is known to be live
  function automatic void advance_live(int p, int e);
    int count;
    bit exact;
    if (e < ep_lo[p]) return;
    if (e == ep_lo[p] && (ep_kind[p][e] != EP_GRID || ep_fate[p][e] == FATE_LIVE)) return;
    count = 0;
    exact = swaps_known[p];
    for (int q = ep_lo[p] + 1; q < e; q++) begin
      if (ep_kind[p][q] == EP_GRID && ep_fate[p][q] != FATE_DROPPED) begin
        // whether a grid swapped in before a disable is not known
        if (ep_maybe[p][q] || ep_kind[p][e] == EP_INVALID) exact = 1'b0;
        else count++;
      end
    end
    if (ep_kind[p][e] == EP_GRID) begin
      // a grid that commits before an invalid epoch may or may not have swapped in
      for (int q = ep_lo[p] + 1; q < e; q++) begin
        if (ep_kind[p][q] == EP_INVALID) begin
          for (int r = q + 1; r < e; r++) begin
            if (ep_kind[p][r] == EP_GRID) exact = 1'b0;
          end
        end
      end
      if (ep_fate[p][e] != FATE_LIVE) begin
        count++;
        if (ep_last_beat[p][e] * core_period_ns > swap_clear_time[p]) irq_event(p, 1);
      end
      ep_fate[p][e] = FATE_LIVE;
    end else begin
      for (int q = ep_lo[p] + 1; q < e; q++) begin
        if (ep_kind[p][q] == EP_GRID && ep_maybe[p][q] && ep_fate[p][q] == FATE_OPEN) begin
          ep_fate[p][q] = FATE_DROPPED;
        end
      end
    end
    swaps_seen[p] += count;
    swaps_known[p] = exact;
    ep_lo[p] = e;
  endfunction

  // context for pixels outside any frame after a core reset: gain 0
  function automatic int ctx_reset(int p);
    int slot;
    ctx_serial[p]++;
    slot = ctx_serial[p] % 8;
    ctx_count[p][slot] = 1;
    ctx_epoch[p][slot][0] = -1;
    ctx_alt[p][slot][0] = 0;
    ctx_gid[p][slot][0] = -1;
    ctx_cfg[p][slot][0] = '0;
    ctx_alive[p][slot][0] = 1'b1;
    ctx_failed[p][slot] = 1'b0;
    ctx_open[p][slot] = 1'b0;
    ctx_sof[p][slot] = core_cycle;
    return slot;
  endfunction

  function automatic void cfg_candidates(int p, longint cycle, output int count, output pipe_cfg_t c0,
                                         output pipe_cfg_t c1);
    if (cfg_pending[p] && cycle > cfg_window_end[p]) begin
      cfg_current[p] = cfg_next[p];
      cfg_pending[p] = 1'b0;
    end
    c0 = cfg_current[p];
    c1 = cfg_current[p];
    count = 1;
    if (cfg_pending[p] && cycle >= cfg_window_start[p] && cfg_next[p] != cfg_current[p]) begin
      count = 2;
      c1 = cfg_next[p];
    end
  endfunction

  function automatic int ctx_frame(int p, longint cycle);
    int slot;
    int n;
    int cfg_count;
    pipe_cfg_t c0;
    pipe_cfg_t c1;
    pipe_cfg_t cfgs [2];
    int alts;

    // newest epoch that must be live by now
    for (int e = ep_count[p] - 1; e > ep_lo[p]; e--) begin
      if (epoch_forced(p, e, cycle)) begin
        advance_live(p, e);
        break;
      end
    end

    ctx_serial[p]++;
    slot = ctx_serial[p] % 8;
    cfg_candidates(p, cycle, cfg_count, c0, c1);
    cfgs[0] = c0;
    cfgs[1] = c1;
    n = 0;
    for (int e = ep_lo[p]; e < ep_count[p]; e++) begin
      if (ep_avail[p][e] > cycle) continue;
      if (ep_kind[p][e] == EP_GRID && ep_fate[p][e] == FATE_DROPPED) continue;
      if (ep_kind[p][e] == EP_GRID && ep_nalt[p][e] == 0) begin
        epoch_set_curves(p, e, cycle - BLEND_CYCLES, 1'b0);
      end
      alts = (epoch_alt(p, e, 0) != epoch_alt(p, e, 1)) ? 2 : 1;
      for (int a = 0; a < alts; a++) begin
        for (int k = 0; k < cfg_count; k++) begin
          if (n < CAND) begin
            ctx_epoch[p][slot][n] = e;
            ctx_alt[p][slot][n] = epoch_alt(p, e, a);
            ctx_gid[p][slot][n] = epoch_content(p, e, ctx_alt[p][slot][n]);
            ctx_cfg[p][slot][n] = cfgs[k];
            ctx_alive[p][slot][n] = 1'b1;
            n++;
          end else begin
            fail($sformatf("pipe %0d: more than %0d candidates for one frame", p, CAND));
          end
        end
      end
    end
    if (n == 0) begin
      fail($sformatf("pipe %0d: no candidate grid for the frame at cycle %0d", p, cycle));
      ctx_epoch[p][slot][0] = -1;
      ctx_gid[p][slot][0] = -1;
      ctx_alt[p][slot][0] = 0;
      ctx_cfg[p][slot][0] = cfgs[0];
      ctx_alive[p][slot][0] = 1'b1;
      n = 1;
    end
    ctx_count[p][slot] = n;
    ctx_failed[p][slot] = 1'b0;
    ctx_open[p][slot] = 1'b1;
    ctx_sof[p][slot] = cycle;
    return slot;
  endfunction

  // a frame has been seen whole: record which grid it used
  function automatic void ctx_resolve(int p, int slot);
    int low;
    int first;
    bit single;
    if (!ctx_open[p][slot]) return;
    ctx_open[p][slot] = 1'b0;
    if (ctx_failed[p][slot]) return;
    first = -1;
    single = 1'b1;
    low = EMAX;
    for (int i = 0; i < ctx_count[p][slot]; i++) begin
      if (ctx_alive[p][slot][i]) begin
        if (first < 0) begin
          first = i;
        end else if (ctx_epoch[p][slot][i] != ctx_epoch[p][slot][first] ||
                     ctx_alt[p][slot][i] != ctx_alt[p][slot][first]) begin
          single = 1'b0;
        end
        if (ctx_epoch[p][slot][i] < low) low = ctx_epoch[p][slot][i];
      end
    end
    if (first < 0 || low < 0) return;
    frames_checked[p]++;
    frame_log[p].push_back(single ? ctx_epoch[p][slot][first] : -2);
    frame_alt_log[p].push_back(ctx_alt[p][slot][first]);
    if (!single) ambiguous_frames++;
    if (verbose) begin
      note($sformatf("pipe %0d frame from cycle %0d used epoch %0d alt %0d of %0d candidates, told apart %0d", p,
                     ctx_sof[p][slot], ctx_epoch[p][slot][first], ctx_alt[p][slot][first], ctx_count[p][slot], single));
    end
    if (single) begin
      int e;
      e = ctx_epoch[p][slot][first];
      ep_resolved[p][e] = ctx_alt[p][slot][first];
      advance_live(p, e);
    end else if (low > ep_lo[p]) begin
      ep_lo[p] = low;
      swaps_known[p] = 1'b0;
    end
  endfunction

  // pixel generators

  int          gen_width [PIPES];
  int          gen_height [PIPES];
  int          gen_hblank [PIPES];
  int          gen_vblank [PIPES];
  int          gen_frames [PIPES];
  int          gen_mode [PIPES];
  int          gen_gap [PIPES];
  bit          gen_active [PIPES];
  bit          gen_pause [PIPES];
  int          gen_x [PIPES];
  int          gen_y [PIPES];
  int          gen_wait [PIPES];
  longint      gen_sof_at [PIPES];
  int          gen_stop_after [PIPES];
  int          gen_index [PIPES];
  longint      gen_sof_cycle [PIPES];
  longint      gen_eof_cycle [PIPES];
  int          gen_frame_count [PIPES];
  logic [95:0] golden_a [FRAME_MAX];
  logic [95:0] golden_b [FRAME_MAX];
  int          golden_select [PIPES];
  bit          first_after_reset [PIPES];

  localparam int MODE_RANDOM = 0;
  localparam int MODE_GOLDEN = 1;

  function automatic logic [19:0] scaled(int unsigned base, int percent);
    longint value;
    value = (longint'(base) * percent) / 100;
    if (value > 20'hfffff) value = 20'hfffff;
    return 20'(value);
  endfunction

  function automatic logic [59:0] random_pixel();
    int choice;
    int e;
    int unsigned base;
    choice = int'($urandom_range(0, 99));
    if (choice < 2) return '0;
    if (choice < 4) return {3{20'hfffff}};
    if (choice < 8) return {20'($urandom_range(0, 63)), 20'($urandom_range(0, 63)), 20'($urandom_range(0, 63))};
    e = int'($urandom_range(5, 19));
    base = (32'd1 << e) | ($urandom & ((32'd1 << e) - 1));
    return {scaled(base, int'($urandom_range(60, 140))), scaled(base, int'($urandom_range(70, 130))),
            scaled(base, int'($urandom_range(60, 140)))};
  endfunction

  function automatic logic [95:0] golden_word(int p);
    if (gen_index[p] >= FRAME_MAX) return '0;
    return golden_select[p] ? golden_b[gen_index[p]] : golden_a[gen_index[p]];
  endfunction

  function automatic logic [59:0] next_pixel(int p);
    logic [59:0] rgb;
    case (gen_mode[p])
      MODE_GOLDEN: rgb = golden_word(p)[95:36];
      default: rgb = random_pixel();
    endcase
    return rgb;
  endfunction

  // grid stream driver and receiver model

  typedef struct {
    bit          idle;
    bit          first;
    bit          last;
    logic [127:0] header;
    int          gid;
    int          k;
  } beat_t;

  beat_t  beat_queue [$];
  longint beat_start_at;
  longint beat_accept_cycle;
  bit     beat_busy;
  beat_t  beat_current;
  longint beats_accepted;

  int     rx_state;
  int     rx_count;
  logic [127:0] rx_header;
  int     rx_gid;
  bit     rx_direct;
  int     rx_buffer;
  longint rx_last_complete;
  realtime last_complete_time;

  // staging model: 0 empty, 1 full, 2 grid of a disabled pipe discarded
  int     st_state;
  longint st_since;
  int     st_pipe;
  int     st_epoch;
  bit     st_either;
  longint st_rise_cycle;
  longint last_rise_cycle;
  longint st_rise_count;
  int     st_timeout;

  localparam int RX_IDLE = 0;
  localparam int RX_OPEN = 1;
  localparam int RX_DROP = 2;

  function automatic void stream_error();
    irq_event(4, 1);
  endfunction

  function automatic int pipe_enabled(int p, longint cycle);
    if (enable_state[p] == 2 && cycle > enable_window_end[p]) begin
      enable_state[p] = enable_target[p] ? 1 : 0;
    end
    return enable_state[p];
  endfunction

  function automatic void grid_complete(longint cycle);
    int p;
    int en;
    int gid;
    int e;
    p = int'(rx_header[1:0]);
    if (rx_direct) begin
      gid = rx_gid;
    end else begin
      gid = grid_alloc();
      for (int i = 0; i < GRID_ENTRIES; i++) begin
        gmem[gid + i] = gmem[rx_buffer + i];
      end
    end
    rx_last_complete = cycle;
    last_complete_time = $realtime;
    en = pipe_enabled(p, cycle);
    if (en == 0) begin
      st_state = 2;
      st_since = cycle;
      irq_event(5, 1);
      return;
    end
    e = epoch_new(p, EP_GRID, cycle + BLEND_CYCLES);
    ep_last_beat[p][e] = cycle;
    ep_raw[p][e] = gid;
    ep_mx[p][e] = rx_header[47:32];
    ep_my[p][e] = rx_header[63:48];
    ep_frame[p][e] = rx_header[15:8];
    ep_maybe[p][e] = (en == 2);
    if (en == 2) irq_event(5, 2);
    st_state = 1;
    st_since = cycle;
    st_pipe = p;
    st_epoch = e;
    st_either = (en == 2);
    if (irq_model[p] == 0) irq_event(p, 2);
  endfunction

  function automatic void grid_receive(beat_t beat, logic [127:0] data, longint cycle);
    if (beat.first) begin
      if (rx_state == RX_OPEN) stream_error();
      if (beat.last) begin
        stream_error();
        rx_state = RX_IDLE;
        return;
      end
      rx_state = RX_OPEN;
      rx_count = 0;
      rx_header = data;
      rx_direct = 1'b1;
      rx_gid = -1;
      return;
    end
    if (rx_state == RX_IDLE) begin
      stream_error();
      return;
    end
    if (rx_state == RX_DROP) begin
      irq_event(4, (irq_model[4] == 1) ? 1 : 2);
      return;
    end
    rx_count++;
    if (rx_count == 1) rx_gid = beat.gid;
    if (beat.idle || beat.gid != rx_gid || beat.k != rx_count) rx_direct = 1'b0;
    for (int j = 0; j < 4; j++) begin
      gmem[rx_buffer + (rx_count - 1) * 4 + j] = data[32 * j +: 32];
    end
    if (beat.last && rx_count < 768) begin
      stream_error();
      rx_state = RX_IDLE;
    end else if (rx_count == 768) begin
      if (beat.last) begin
        rx_state = RX_IDLE;
        grid_complete(cycle);
      end else begin
        stream_error();
        rx_state = RX_DROP;
      end
    end
  endfunction

  // staging freed: the blend of the staged grid has ended
  function automatic void staging_freed(longint cycle);
    int p;
    int e;
    p = st_pipe;
    e = st_epoch;
    st_rise_cycle = cycle;
    last_rise_cycle = cycle;
    st_rise_count++;
    if (st_state == 1 && e >= 0) begin
      // the blend started at least BLEND_CYCLES before it ended
      epoch_set_curves(p, e, cycle - BLEND_CYCLES, 1'b1);
      ep_commit[p][e] = cycle + COMMIT_SLACK;
      if (pipe_enabled(p, cycle) == 1 && !ep_maybe[p][e]) begin
        frame_reg[p] = ep_frame[p][e];
        frame_known[p] = 1'b1;
      end else if (!(pipe_enabled(p, cycle) == 0 && enable_window_end[p] + COMMIT_SLACK + 8 < cycle)) begin
        frame_known[p] = 1'b0;
      end
      frame_change_time[p] = $realtime + COMMIT_SLACK * core_period_ns;
    end
    st_state = 0;
    st_epoch = -1;
  endfunction

  // core domain: drive, check, record

  function automatic void check_pixel_outputs();
    for (int p = 0; p < PIPES; p++) begin
      int slot;
      bit expect_valid;
      logic out_valid;
      logic out_sof;
      logic out_eol;
      logic out_eof;
      logic [35:0] out_rgb;
      slot = int'((core_cycle - LATENCY) % 32);
      expect_valid = hist_valid[p][slot] && hist_cycle[p][slot] == core_cycle - LATENCY;
      out_valid = pix_out_valid[p];
      out_sof = pix_out_sof[p];
      out_eol = pix_out_eol[p];
      out_eof = pix_out_eof[p];
      out_rgb = pix_out_rgb[36 * p +: 36];
      if (out_valid === 1'b1) begin
        if (latency_fifo[p].size() == 0) begin
          fail($sformatf("pipe %0d: output pixel without an input pixel", p));
        end else begin
          longint latency;
          latency = core_cycle - latency_fifo[p].pop_front();
          if (latency > latency_max) latency_max = int'(latency);
        end
      end
      if (!expect_valid) begin
        if (out_valid !== 1'b0 || out_sof !== 1'b0 || out_eol !== 1'b0 || out_eof !== 1'b0 || out_rgb !== '0) begin
          fail($sformatf("pipe %0d: expected no output pixel, seen valid %b sof %b eol %b eof %b rgb %h",
                         p, out_valid, out_sof, out_eol, out_eof, out_rgb));
        end
        continue;
      end
      hist_valid[p][slot] = 1'b0;
      pixels_checked++;
      if (out_valid !== 1'b1 || out_sof !== hist_sof[p][slot] || out_eol !== hist_eol[p][slot] ||
          out_eof !== hist_eof[p][slot]) begin
        fail($sformatf("pipe %0d: pixel (%0d, %0d) from cycle %0d: expected valid 1 sof %b eol %b eof %b, seen valid %b sof %b eol %b eof %b",
                       p, hist_x[p][slot], hist_y[p][slot], hist_cycle[p][slot], hist_sof[p][slot],
                       hist_eol[p][slot], hist_eof[p][slot], out_valid, out_sof, out_eol, out_eof));
      end
      if (check_top_bits) begin
        logic [35:0] top;
        for (int ch = 0; ch < 3; ch++) begin
          int unsigned x;
          x = (int'(hist_rgb[p][slot][20 * ch +: 20]) + 128) >> 8;
          top[12 * ch +: 12] = (x > 4095) ? 12'd4095 : 12'(x);
        end
        if (out_rgb !== top) begin
          fail($sformatf("pipe %0d: pixel (%0d, %0d) rgb %h before any grid: expected the top 12 bits rounded %h, seen %h",
                         p, hist_x[p][slot], hist_y[p][slot], hist_rgb[p][slot], top, out_rgb));
        end
      end
      if (hist_golden_valid[p][slot]) begin
        if (out_rgb !== hist_golden[p][slot]) begin
          fail($sformatf("pipe %0d: golden pixel (%0d, %0d): reference model %h, seen %h",
                         p, hist_x[p][slot], hist_y[p][slot], hist_golden[p][slot], out_rgb));
        end
        if (hist_expect[p][slot][0] !== hist_golden[p][slot]) begin
          fail($sformatf("pipe %0d: golden pixel (%0d, %0d): reference model %h, testbench model %h",
                         p, hist_x[p][slot], hist_y[p][slot], hist_golden[p][slot], hist_expect[p][slot][0]));
        end
      end
      begin
        int c;
        bit any;
        c = hist_ctx[p][slot];
        if (!ctx_failed[p][c]) begin
          any = 1'b0;
          for (int i = 0; i < ctx_count[p][c]; i++) begin
            if (ctx_alive[p][c][i]) begin
              if (hist_expect[p][slot][i] !== out_rgb) begin
                ctx_alive[p][c][i] = 1'b0;
              end else begin
                any = 1'b1;
              end
            end
          end
          if (!any) begin
            string text;
            text = $sformatf("pipe %0d: pixel (%0d, %0d) input cycle %0d rgb %h: seen %h, no candidate grid matches the frame so far;",
                             p, hist_x[p][slot], hist_y[p][slot], hist_cycle[p][slot], hist_rgb[p][slot], out_rgb);
            for (int i = 0; i < ctx_count[p][c]; i++) begin
              text = {text, $sformatf(" epoch %0d/%0d expects %h", ctx_epoch[p][c][i], ctx_alt[p][c][i],
                                      hist_expect[p][slot][i])};
            end
            fail(text);
            ctx_failed[p][c] = 1'b1;
          end
        end
        if (hist_eof[p][slot]) ctx_resolve(p, c);
      end
    end
  endfunction

  function automatic void record_pixel(int p, bit sof, bit eol, bit eof, logic [59:0] rgb, bit golden,
                                       logic [35:0] golden_out);
    int slot;
    int c;
    slot = int'(core_cycle % 32);
    if (sof) begin
      ctx_current[p] = ctx_frame(p, core_cycle);
      pos_x[p] = 0;
      pos_y[p] = 0;
      in_frame[p] = 1'b1;
    end
    c = ctx_current[p];
    hist_valid[p][slot] = 1'b1;
    hist_sof[p][slot] = sof;
    hist_eol[p][slot] = eol;
    hist_eof[p][slot] = eof;
    hist_rgb[p][slot] = rgb;
    hist_ctx[p][slot] = c;
    hist_cycle[p][slot] = core_cycle;
    hist_x[p][slot] = pos_x[p];
    hist_y[p][slot] = pos_y[p];
    hist_golden_valid[p][slot] = golden;
    hist_golden[p][slot] = golden_out;
    for (int i = 0; i < ctx_count[p][c]; i++) begin
      hist_expect[p][slot][i] = expect_pixel(ctx_gid[p][c][i], ctx_cfg[p][c][i], pos_x[p], pos_y[p], rgb);
    end
    latency_fifo[p].push_back(core_cycle);
    if (eol) begin
      pos_x[p] = 0;
      pos_y[p]++;
    end else begin
      pos_x[p]++;
    end
    if (eof && in_frame[p]) begin
      last_eof[p] = core_cycle;
      in_frame[p] = 1'b0;
    end
  endfunction

  function automatic void drive_pixels();
    pix_in_valid = '0;
    pix_in_sof = '0;
    pix_in_eol = '0;
    pix_in_eof = '0;
    for (int p = 0; p < PIPES; p++) begin
      bit emit;
      bit sof;
      bit eol;
      bit eof;
      logic [59:0] rgb;
      logic [35:0] golden_out;
      emit = 1'b0;
      if (!gen_active[p]) begin
        if (gen_wait[p] > 0) begin
          gen_wait[p]--;
        end else if (gen_frames[p] > 0 && core_cycle >= gen_sof_at[p]) begin
          gen_active[p] = 1'b1;
          gen_x[p] = 0;
          gen_y[p] = 0;
          gen_index[p] = 0;
        end
      end
      if (gen_active[p] && !gen_pause[p]) begin
        if (gen_wait[p] > 0) begin
          gen_wait[p]--;
        end else if (gen_gap[p] == 0 || int'($urandom_range(0, 99)) >= gen_gap[p] || first_after_reset[p]) begin
          emit = 1'b1;
        end
      end
      if (first_after_reset[p] && !emit && !core_in_reset) begin
        // a pixel in the first ordinary cycle after a reset, outside any frame
        rgb = random_pixel();
        pix_in_valid[p] = 1'b1;
        pix_in_rgb[60 * p +: 60] = rgb;
        record_pixel(p, 1'b0, 1'b0, 1'b0, rgb, 1'b0, '0);
        first_after_reset[p] = 1'b0;
        continue;
      end
      if (!emit) begin
        pix_in_rgb[60 * p +: 60] = 60'($urandom) ^ {$urandom, 28'($urandom)};
        continue;
      end
      first_after_reset[p] = 1'b0;
      sof = gen_x[p] == 0 && gen_y[p] == 0;
      eol = gen_x[p] == gen_width[p] - 1;
      eof = eol && gen_y[p] == gen_height[p] - 1;
      rgb = next_pixel(p);
      golden_out = golden_word(p)[35:0];
      pix_in_valid[p] = 1'b1;
      pix_in_sof[p] = sof;
      pix_in_eol[p] = eol;
      pix_in_eof[p] = eof;
      pix_in_rgb[60 * p +: 60] = rgb;
      if (sof) gen_sof_cycle[p] = core_cycle;
      if (!core_in_reset) begin
        record_pixel(p, sof, eol, eof, rgb, gen_mode[p] == MODE_GOLDEN, golden_out);
      end
      gen_index[p]++;
      if (eol) begin
        gen_x[p] = 0;
        gen_y[p]++;
        gen_wait[p] = gen_hblank[p];
      end else begin
        gen_x[p]++;
      end
      if (gen_stop_after[p] > 0 && gen_index[p] == gen_stop_after[p]) begin
        gen_pause[p] = 1'b1;
      end
      if (eof) begin
        gen_eof_cycle[p] = core_cycle;
        gen_frame_count[p]++;
        gen_active[p] = 1'b0;
        gen_frames[p]--;
        gen_wait[p] = gen_vblank[p];
      end
    end
  endfunction

  function automatic void drive_grid_stream();
    bit accepted;
    if (!beat_busy && beat_queue.size() > 0 && core_cycle >= beat_start_at) begin
      beat_current = beat_queue.pop_front();
      beat_busy = 1'b1;
    end
    gs_valid = 1'b0;
    gs_first = 1'b0;
    gs_last = 1'b0;
    gs_data = {$urandom, $urandom, $urandom, $urandom};
    if (!beat_busy) return;
    if (beat_current.idle) begin
      beat_busy = 1'b0;
      return;
    end
    gs_valid = 1'b1;
    gs_first = beat_current.first;
    gs_last = beat_current.last;
    gs_data = beat_current.first ? beat_current.header : beat_data(beat_current.gid, beat_current.k);
    // the source takes gs_ready as it stands at the rising edge; a beat taken at the edge that first
    // samples a core reset is dropped with the open grid
    accepted = gs_ready === 1'b1;
    if (accepted) begin
      beats_accepted++;
      beat_accept_cycle = core_cycle;
      if (beat_current.last) last_beat_cycle = core_cycle;
      if (!core_in_reset) grid_receive(beat_current, gs_data, core_cycle);
      beat_busy = 1'b0;
    end
  endfunction

  longint last_beat_cycle = -10;

  function automatic void check_grid_ready();
    if (core_reset_prev && core_in_reset) begin
      if (gs_ready !== 1'b0) fail($sformatf("gs_ready is %b while the core domain is in reset", gs_ready));
      return;
    end
    if (core_in_reset) return;
    case (st_state)
      1: begin
        if (core_cycle == st_since + 1) begin
          if (gs_ready !== 1'b0 && !st_either) fail("gs_ready high in the cycle after the last beat of a complete grid");
          if (gs_ready === 1'b1 && st_either) begin
            // the pipe was still disabled: the grid was discarded
            ep_fate[st_pipe][st_epoch] = FATE_DROPPED;
            st_state = 0;
          end
        end else if (gs_ready === 1'b1) begin
          if (core_cycle - st_since < BLEND_CYCLES) begin
            if (st_either) begin
              ep_fate[st_pipe][st_epoch] = FATE_DROPPED;
              st_state = 0;
            end else if (pipe_enabled(st_pipe, core_cycle) == 1) begin
              fail($sformatf("gs_ready returned %0d cycles after a grid of enabled pipe %0d, a blend takes %0d",
                             core_cycle - st_since, st_pipe, BLEND_CYCLES));
            end
          end else if (st_either) begin
            ep_maybe[st_pipe][st_epoch] = 1'b0;
          end
          staging_freed(core_cycle);
        end else if (gs_ready !== 1'b0) begin
          fail($sformatf("gs_ready is %b", gs_ready));
        end else if (core_cycle - st_since > st_timeout) begin
          fail($sformatf("gs_ready has not returned %0d cycles after the grid of pipe %0d", st_timeout, st_pipe));
          st_state = 0;
        end
      end
      2: begin
        if (core_cycle > st_since + 6) begin
          st_state = 0;
        end
      end
      default: ;
    endcase
    // ready may also drop for the one cycle after any accepted last beat, and is still low in the first
    // cycle after the reset synchronizer releases, since the ready register leaves reset at the next edge
    if (st_state == 0 && gs_ready !== 1'b1 && !(gs_ready === 1'b0 && core_cycle == last_beat_cycle + 1)
        && !(gs_ready === 1'b0 && core_cycle == core_release_cycle)) begin
      fail($sformatf("gs_ready is %b while staging is empty", gs_ready));
    end
  endfunction

  // everything in flight is lost at a reset edge
  function automatic void core_flush();
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < 32; s++) begin
        hist_valid[p][s] = 1'b0;
      end
      latency_fifo[p].delete();
      for (int s = 0; s < 8; s++) begin
        ctx_open[p][s] = 1'b0;
      end
      ctx_current[p] = ctx_reset(p);
      in_frame[p] = 1'b0;
    end
  endfunction

  // model state after a core reset
  function automatic void core_model_reset();
    reg_ctrl = '0;
    reg_irq_enable = '0;
    for (int p = 0; p < PIPES; p++) begin
      reg_step_x[p] = '0;
      reg_step_y[p] = '0;
      reg_lum_offset[p] = '0;
      reg_lum_scale[p] = '0;
      cfg_current[p] = '0;
      cfg_next[p] = '0;
      cfg_pending[p] = 1'b0;
      enable_state[p] = 0;
      enable_target[p] = 1'b0;
      epoch_invalidate(p, core_cycle, core_cycle);
      ep_lo[p] = ep_count[p] - 1;
      swaps_seen[p] = 0;
      swaps_known[p] = 1'b1;
      frame_reg[p] = '0;
      frame_known[p] = 1'b1;
      frame_change_time[p] = $realtime;
      swap_clear_time[p] = $realtime;
    end
    for (int k = 0; k < 17; k++) begin
      reg_motion_knot[k] = 256;
      reg_luma_knot[k] = 256;
    end
    engine_curve = 0;
    curve_apply_set = 1'b0;
    curve_apply_maybe = 1'b0;
    for (int b = 0; b < 6; b++) begin
      irq_model[b] = 0;
    end
    irq_update();
    rx_state = RX_IDLE;
    st_state = 0;
    st_epoch = -1;
  endfunction

  always @(negedge core_clk) begin
    // a clock that starts at 1 in a random start falls at time 0, which is not a cycle
    if ($realtime > 0) begin
      core_cycle++;

      // reset synchronizer as of the last rising edge
      if (!core_rst_n) begin
        core_sync1 = 1'b0;
        core_sync2 = 1'b0;
      end else begin
        core_sync2 = core_sync1;
        core_sync1 = 1'b1;
        if (core_sync2 && core_in_reset) core_release_cycle = core_cycle;
      end

      if (core_reset_request == 1 && core_rst_n) begin
        core_rst_n = 1'b0;
        core_sync1 = 1'b0;
        core_sync2 = 1'b0;
        core_reset_assert_time = $realtime;
        core_reset_ever = 1'b1;
        note("core reset asserted");
      end else if (core_reset_request == 0 && !core_rst_n) begin
        core_rst_n = 1'b1;
        core_reset_release_time = $realtime;
        note("core reset released");
      end
      core_in_reset = !core_rst_n || !core_sync2;

      if (core_reset_prev && !core_judge) core_judge = 1'b1;
      if (core_judge) begin
        check_pixel_outputs();
        check_grid_ready();
      end

      if (core_in_reset && !core_reset_prev) begin
        core_model_reset();
      end
      drive_pixels();
      drive_grid_stream();
      if (core_in_reset) core_flush();
      core_reset_prev = core_in_reset;
      -> core_tick;
    end
  end

  // crossing bus

  logic         xb_hist_valid [4];
  logic [511:0] xb_hist_data [4];
  logic [31:0]  xb_hist_side [4];
  logic         xb_hist_credit [4];
  longint       xb_flits_in;
  longint       xb_flits_out;
  longint       xb_credits_in;
  longint       xb_credits_out;
  int           xb_load;

  function automatic void crossing_bus_step();
    int now;
    int old;
    now = int'(fabric_cycle % 4);
    old = int'((fabric_cycle + 2) % 4);
    if (fabric_cycle >= 2) begin
      if (xb_out_valid !== xb_hist_valid[old] || xb_credit_out !== xb_hist_credit[old] ||
          xb_out_data !== xb_hist_data[old] || xb_out_side !== xb_hist_side[old]) begin
        fail($sformatf("crossing bus at fabric cycle %0d: expected valid %b credit %b side %h, seen valid %b credit %b side %h%s",
                       fabric_cycle, xb_hist_valid[old], xb_hist_credit[old], xb_hist_side[old], xb_out_valid,
                       xb_credit_out, xb_out_side, (xb_out_data !== xb_hist_data[old]) ? ", data differs" : ""));
      end
      if (xb_out_valid === 1'b1) xb_flits_out++;
      if (xb_credit_out === 1'b1) xb_credits_out++;
    end
    if (fabric_cycle < 2) begin
      xb_in_valid = 1'b0;
      xb_credit_in = 1'b0;
    end else begin
      xb_in_valid = int'($urandom_range(0, 99)) < xb_load;
      xb_credit_in = int'($urandom_range(0, 99)) < xb_load;
    end
    for (int w = 0; w < 16; w++) begin
      xb_in_data[32 * w +: 32] = $urandom;
    end
    xb_in_side = $urandom;
    xb_hist_valid[now] = xb_in_valid;
    xb_hist_data[now] = xb_in_data;
    xb_hist_side[now] = xb_in_side;
    xb_hist_credit[now] = xb_credit_in;
    if (xb_in_valid) xb_flits_in++;
    if (xb_credit_in) xb_credits_in++;
  endfunction

  // flits and credits on the wire at the end must be exactly the last two cycles' worth
  function automatic void crossing_bus_count();
    longint pending_flits;
    longint pending_credits;
    pending_flits = 0;
    pending_credits = 0;
    for (int d = 0; d < 2; d++) begin
      int slot;
      slot = int'((fabric_cycle - d) % 4);
      if (xb_hist_valid[slot]) pending_flits++;
      if (xb_hist_credit[slot]) pending_credits++;
    end
    if (xb_flits_in != xb_flits_out + pending_flits || xb_credits_in != xb_credits_out + pending_credits) begin
      fail($sformatf("crossing bus counts: flits in %0d out %0d, credits in %0d out %0d, %0d and %0d on the wire",
                     xb_flits_in, xb_flits_out, xb_credits_in, xb_credits_out, pending_flits, pending_credits));
    end else begin
      note($sformatf("crossing bus counts: %0d flits and %0d credits passed", xb_flits_out, xb_credits_out));
    end
  endfunction

  // AHB-Lite master, register model checks

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
    logic [31:0] wdata;
    int          id;
    int          phantom_waits;
    bit          check;
  } ahb_req_t;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  ahb_req_t ahb_queue [$];
  ahb_req_t a_req;
  bit       a_valid;
  ahb_req_t d_req;
  int       d_kind;
  realtime  d_addr_time;
  longint   d_addr_core;
  int       d_waits;
  bit       d_error_first;
  int       ahb_next_id;
  bit       res_done [1024];
  int       res_resp [1024];
  logic [31:0] res_data [1024];
  int       ahb_transfers;
  int       ahb_errors_seen;

  // maybe-written register after a fabric reset during a write
  bit          maybe_valid;
  logic [11:0] maybe_addr;
  logic [31:0] maybe_value;

  localparam int D_NONE = 0;
  localparam int D_DUT = 1;
  localparam int D_PHANTOM = 2;

  function automatic bit addr_mapped(logic [11:0] addr);
    if (addr <= 12'h018) return 1'b1;
    if (addr >= 12'h040 && addr <= 12'h07c) return 1'b1;
    if (addr >= 12'h100 && addr <= 12'h140) return 1'b1;
    if (addr >= 12'h180 && addr <= 12'h1c0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] width_mask(logic [11:0] addr);
    if (addr >= 12'h040 && addr <= 12'h07c) begin
      case (addr[3:2])
        2'd0: return 32'h0000_ffff;
        2'd1: return 32'h0000_ffff;
        2'd2: return 32'h0000_0fff;
        default: return 32'h0000_00ff;
      endcase
    end
    if (addr >= 12'h100 && addr <= 12'h1c0) return 32'h0000_01ff;
    if (addr == 12'h004) return 32'h0000_000f;
    if (addr == 12'h014) return 32'h0000_003f;
    return 32'h0;
  endfunction

  // expected read value and which bits are certain
  function automatic void reg_expect(logic [11:0] addr, realtime t_start, output logic [31:0] value,
                                     output logic [31:0] known);
    int p;
    value = '0;
    known = '1;
    if (!addr_mapped(addr)) return;
    if (addr >= 12'h040 && addr <= 12'h07c) begin
      p = int'((addr - 12'h040) >> 4);
      case (addr[3:2])
        2'd0: value = {16'd0, reg_step_x[p]};
        2'd1: value = {16'd0, reg_step_y[p]};
        2'd2: value = {20'd0, reg_lum_offset[p]};
        default: value = {24'd0, reg_lum_scale[p]};
      endcase
      return;
    end
    if (addr >= 12'h100 && addr <= 12'h140) begin
      value = 32'(reg_motion_knot[(addr - 12'h100) >> 2]);
      return;
    end
    if (addr >= 12'h180 && addr <= 12'h1c0) begin
      value = 32'(reg_luma_knot[(addr - 12'h180) >> 2]);
      return;
    end
    case (addr)
      12'h000: value = 32'h4c544d31;
      12'h004: value = {28'd0, reg_ctrl};
      12'h008: begin
        if (apply_write_end + 8 > core_cycle - 8) known[3:0] = '0;
        value[4] = curve_apply_set;
        if (curve_apply_maybe || (curve_apply_set && (st_state == 1 || curve_apply_end + 8 > core_cycle - 8))) begin
          known[4] = 1'b0;
        end
      end
      12'h00c: begin
        // staging full and blend busy follow the staging model; the rest only when settled
        value[12] = (st_state == 1);
        if (st_state == 1 && st_since + 4 > core_cycle - 40) known[12] = 1'b0;
        if (st_state == 0 && (last_rise_cycle + 8 > core_cycle - 40 || rx_last_complete + 8 > core_cycle - 40)) known[12] = 1'b0;
        if (st_state == 2) known[12] = 1'b0;
        value[13] = 1'b0;
        if (st_state != 0 || last_rise_cycle + 8 > core_cycle - 40) known[13] = 1'b0;
        for (int q = 0; q < PIPES; q++) begin
          int last;
          bit settled;
          bit open_grid;
          last = ep_count[q] - 1;
          settled = (st_state != 1 || st_pipe != q) && pipe_enabled(q, core_cycle) != 2 &&
                    (last_rise_cycle + 64 < core_cycle - 40 || st_rise_count == 0);
          open_grid = 1'b0;
          for (int e = ep_lo[q] + 1; e <= last; e++) begin
            if (ep_kind[q][e] == EP_GRID && ep_fate[q][e] == FATE_OPEN) open_grid = 1'b1;
          end
          if (ep_kind[q][last] == EP_INVALID) begin
            // disabled or reset: grid_valid and committed are clear
            value[q] = 1'b0;
            if (!(ep_force[q][last] >= 0 && ep_force[q][last] + 8 < core_cycle)) settled = 1'b0;
          end else begin
            value[q] = 1'b1;
            if (ep_lo[q] != last || ep_fate[q][last] != FATE_LIVE) settled = 1'b0;
          end
          value[4 + q] = swaps_seen[q][0];
          value[8 + q] = 1'b0;
          if (!settled) begin
            known[q] = 1'b0;
            known[8 + q] = 1'b0;
          end
          if (!settled || !swaps_known[q] || open_grid) known[4 + q] = 1'b0;
        end
      end
      12'h010: begin
        for (int b = 0; b < 6; b++) begin
          value[b] = irq_model[b] == 1;
          if (irq_model[b] == 2 || irq_status_busy) known[b] = 1'b0;
        end
        // a change shortly before the read may not have reached the register yet
        if ($realtime - irq_change_time < 4 * fabric_period_ns) known[5:0] = '0;
      end
      12'h014: value = {26'd0, reg_irq_enable};
      12'h018: begin
        for (int q = 0; q < PIPES; q++) begin
          value[8 * q +: 8] = frame_reg[q];
          if (!frame_known[q] || frame_change_time[q] > t_start - 4 * fabric_period_ns || swap_possible(q) ||
              (st_state == 1 && st_pipe == q)) begin
            known[8 * q +: 8] = '0;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // expected response: 0 okay, 1 error, 2 either; perform tells whether a write may take effect
  function automatic int expect_response(ahb_req_t req, realtime t_addr, realtime t_end, output bit certain);
    certain = 1'b1;
    if (req.size != 3'd2 || req.addr[1:0] != 2'b00) return RESP_ERROR;
    if (core_reset_ever) begin
      if (!core_rst_n) begin
        if (core_reset_assert_time <= t_addr - 6 * fabric_period_ns) return RESP_ERROR;
        certain = 1'b0;
        return 2;
      end
      if (core_reset_assert_time >= t_addr - 6 * fabric_period_ns) begin
        certain = 1'b0;
        return 2;
      end
      if (core_reset_release_time > t_addr - 12 * fabric_period_ns) begin
        certain = 1'b0;
        return (core_reset_release_time > t_end) ? RESP_ERROR : 2;
      end
    end
    return RESP_OKAY;
  endfunction

  function automatic pipe_cfg_t staging_set(int p);
    pipe_cfg_t cfg;
    cfg.step_x = reg_step_x[p];
    cfg.step_y = reg_step_y[p];
    cfg.lum_offset = reg_lum_offset[p];
    cfg.lum_scale = reg_lum_scale[p];
    return cfg;
  endfunction

  // CTRL and APPLY act in the core domain at some point of the transfer: open their windows when the
  // address phase is taken and close them when the transfer ends
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  bit          ann_valid;
  logic [11:0] ann_addr;
  logic [31:0] ann_data;
  int          ann_epoch [PIPES];
  int          ann_state [PIPES];
  bit          ann_curve_was_set;

  function automatic void announce_write(ahb_req_t req, longint start_core);
    ann_valid = 1'b0;
    if (req.size != 3'd2 || req.addr[1:0] != 2'b00) return;
    if (req.addr != 12'h004 && req.addr != 12'h008) return;
    ann_valid = 1'b1;
    ann_addr = req.addr;
    ann_data = req.wdata;
    if (req.addr == 12'h004) begin
      for (int p = 0; p < PIPES; p++) begin
        ann_epoch[p] = -1;
        ann_state[p] = pipe_enabled(p, start_core);
        if (req.wdata[p] != reg_ctrl[p]) begin
          enable_state[p] = 2;
          enable_target[p] = req.wdata[p];
          enable_window_start[p] = start_core;
          enable_window_end[p] = NEVER;
          if (!req.wdata[p]) begin
            // grid_valid clears at once; a commit still pending for this frame and a blend are dropped
            if (in_frame[p]) begin
              for (int e = ep_lo[p] + 1; e < ep_count[p]; e++) begin
                if (ep_kind[p][e] == EP_GRID && ep_fate[p][e] == FATE_OPEN &&
                    ep_last_beat[p][e] > ctx_sof[p][ctx_current[p]]) begin
                  ep_fate[p][e] = FATE_DROPPED;
                end
              end
            end
            epoch_invalidate(p, start_core, NEVER);
            ann_epoch[p] = ep_count[p] - 1;
            if (st_state == 1 && st_pipe == p) irq_event(5, 2);
          end
        end
      end
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (req.wdata[p]) begin
          if (cfg_pending[p]) begin
            if (start_core > cfg_window_end[p]) begin
              cfg_current[p] = cfg_next[p];
            end else begin
              fail("testbench applied a pipe set while the last apply was still uncertain");
            end
          end
          cfg_next[p] = staging_set(p);
          cfg_pending[p] = 1'b1;
          cfg_window_start[p] = start_core;
          cfg_window_end[p] = NEVER;
        end
      end
      ann_curve_was_set = curve_apply_set;
      if (req.wdata[4]) begin
        int motion [17];
        int luma [17];
        for (int k = 0; k < 17; k++) begin
          motion[k] = reg_motion_knot[k];
          luma[k] = reg_luma_knot[k];
        end
        curve_apply_snapshot = curve_add(motion, luma);
        curve_apply_set = 1'b1;
        curve_apply_start = start_core;
        curve_apply_end = NEVER;
      end
    end
  endfunction

  function automatic void finish_announced(bit performed);
    longint end_core;
    if (!ann_valid) return;
    ann_valid = 1'b0;
    end_core = core_cycle + WRITE_MARGIN;
    if (ann_addr == 12'h004) begin
      for (int p = 0; p < PIPES; p++) begin
        if (ann_data[p] != reg_ctrl[p]) begin
          if (performed) begin
            enable_window_end[p] = end_core;
            if (ann_epoch[p] >= 0) begin
              ep_force[p][ann_epoch[p]] = end_core;
              if (irq_model[p] == 2 && !swap_possible(p)) irq_event(p, 2);
            end
          end else begin
            enable_state[p] = ann_state[p];
            if (ann_epoch[p] >= 0) begin
              ep_force[p][ann_epoch[p]] = -1;
              ep_avail[p][ann_epoch[p]] = NEVER;
            end
          end
        end
      end
    end else begin
      if (performed) apply_write_end = core_cycle;
      for (int p = 0; p < PIPES; p++) begin
        if (ann_data[p]) begin
          if (performed) begin
            cfg_window_end[p] = end_core;
          end else begin
            cfg_pending[p] = 1'b0;
          end
        end
      end
      if (ann_data[4]) begin
        if (performed) begin
          curve_apply_end = core_cycle;
        end else begin
          curve_apply_set = ann_curve_was_set;
        end
      end
    end
  endfunction

  // model of a write that the register file performed
  function automatic void perform_write(logic [11:0] addr, logic [31:0] data, longint start_core);
    longint end_core;
    end_core = core_cycle + WRITE_MARGIN;
    if (addr >= 12'h040 && addr <= 12'h07c) begin
      int p;
      p = int'((addr - 12'h040) >> 4);
      case (addr[3:2])
        2'd0: reg_step_x[p] = data[15:0];
        2'd1: reg_step_y[p] = data[15:0];
        2'd2: reg_lum_offset[p] = data[11:0];
        default: reg_lum_scale[p] = data[7:0];
      endcase
      return;
    end
    if (addr >= 12'h100 && addr <= 12'h140) begin
      if (curve_apply_set) fail("testbench wrote a knot while the curve apply bit was set");
      reg_motion_knot[(addr - 12'h100) >> 2] = int'(data[8:0]);
      return;
    end
    if (addr >= 12'h180 && addr <= 12'h1c0) begin
      if (curve_apply_set) fail("testbench wrote a knot while the curve apply bit was set");
      reg_luma_knot[(addr - 12'h180) >> 2] = int'(data[8:0]);
      return;
    end
    case (addr)
      12'h004: begin
        finish_announced(1'b1);
        reg_ctrl = data[3:0];
      end
      12'h008: begin
        finish_announced(1'b1);
      end
      12'h010: begin
        for (int b = 0; b < 6; b++) begin
          if (data[b]) begin
            if (b < 4) begin
              swap_clear_time[b] = $realtime;
              irq_model[b] = swap_possible(b) ? 2 : 0;
            end else if (b == 4) begin
              irq_model[b] = (rx_state == RX_DROP) ? 2 : 0;
            end else begin
              irq_model[b] = 0;
            end
          end
        end
      end
      12'h014: reg_irq_enable = data[5:0];
      default: ;
    endcase
  endfunction

  function automatic void ahb_complete(ahb_req_t req, int resp, logic [31:0] rdata, realtime t_addr,
                                       longint start_core);
    int expected;
    bit certain;
    logic [31:0] value;
    logic [31:0] known;
    ahb_transfers++;
    if (resp == RESP_ERROR) ahb_errors_seen++;
    expected = expect_response(req, t_addr, $realtime, certain);
    if (req.check && expected != 2 && resp != expected) begin
      fail($sformatf("AHB %s 0x%03h size %0d: expected %s, seen %s", req.write ? "write" : "read", req.addr,
                     req.size, expected == RESP_OKAY ? "OKAY" : "ERROR", resp == RESP_OKAY ? "OKAY" : "ERROR"));
    end
    if (req.write && (req.addr == 12'h010)) irq_status_busy = 1'b0;
    if (req.write && (req.addr == 12'h014)) irq_enable_busy = 1'b0;
    if (resp == RESP_OKAY && req.write && certain) begin
      perform_write(req.addr, req.wdata, start_core);
    end else if (req.write) begin
      finish_announced(1'b0);
    end
    if (resp == RESP_OKAY && !req.write && certain && req.check) begin
      reg_expect(req.addr, t_addr, value, known);
      if (maybe_valid && req.addr == maybe_addr) begin
        if ((rdata & known) == (maybe_value & width_mask(req.addr) & known) && (rdata & known) != (value & known)) begin
          note($sformatf("register 0x%03h holds the write that was in flight at the fabric reset", req.addr));
          perform_write(req.addr, maybe_value, start_core);
          reg_expect(req.addr, t_addr, value, known);
        end
        maybe_valid = 1'b0;
      end
      read_bits_checked += $countones(known);
      if ((rdata & known) !== (value & known)) begin
        fail($sformatf("AHB read 0x%03h: expected %h (mask %h), seen %h", req.addr, value, known, rdata));
      end
    end
    irq_update();
    res_resp[req.id % 1024] = resp;
    res_data[req.id % 1024] = rdata;
    res_done[req.id % 1024] = 1'b1;
  endfunction

  function automatic void ahb_abort_all();
    if (d_kind == D_DUT && ann_valid) begin
      fail("testbench: fabric reset during a CTRL or APPLY write");
      finish_announced(1'b0);
    end
    if (d_kind == D_DUT) begin
      if (d_req.write && (d_req.addr == 12'h010)) irq_status_busy = 1'b0;
      if (d_req.write && (d_req.addr == 12'h014)) irq_enable_busy = 1'b0;
      if (d_req.write && d_req.size == 3'd2 && d_req.addr[1:0] == 2'b00) begin
        if (maybe_valid) fail("testbench: two writes in flight at fabric resets");
        maybe_valid = 1'b1;
        maybe_addr = d_req.addr;
        maybe_value = d_req.wdata;
      end
      res_resp[d_req.id % 1024] = RESP_ABORT;
      res_done[d_req.id % 1024] = 1'b1;
    end
    if (a_valid) begin
      res_resp[a_req.id % 1024] = RESP_ABORT;
      res_done[a_req.id % 1024] = 1'b1;
    end
    d_kind = D_NONE;
    a_valid = 1'b0;
    irq_update();
  endfunction

  function automatic void ahb_step();
    bit hready;
    int resp;

    // outputs of this cycle; during reset all slaves keep HREADYOUT high (AMBA 3 AHB-Lite, Reset)
    if (fabric_master_reset_prev) begin
      if (fabric_judge && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("during fabric reset: hreadyout %b hresp %b, expected high and OKAY", ahb_hreadyout,
                       ahb_hresp));
      end
    end
    if (fabric_reset_prev) begin
      if (fabric_judge && irq !== 1'b0) fail("irq is high during fabric reset");
    end

    // the master and the interconnect are reset with the slave and abandon a transfer in flight
    if (fabric_master_reset) begin
      ahb_abort_all();
    end

    if (d_kind == D_PHANTOM) begin
      hready = d_waits == 0;
      if (!fabric_master_reset_prev && fabric_judge && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("slave is not idle OKAY while another slave owns the data phase");
      end
    end else begin
      hready = ahb_hreadyout === 1'b1;
    end

    if (!fabric_master_reset_prev && fabric_judge && !fabric_master_reset) begin
      if (d_kind == D_DUT) begin
        d_waits++;
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
          if (d_error_first) fail("ERROR response longer than two cycles");
          d_error_first = 1'b1;
        end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          if (!d_error_first) fail("one-cycle ERROR response");
        end else if (ahb_hresp !== 1'b0) begin
          fail($sformatf("ahb_hresp is %b", ahb_hresp));
        end else if (d_error_first) begin
          fail("ERROR response without its second cycle");
          d_error_first = 1'b0;
        end
        if (d_waits > 200) begin
          fail($sformatf("AHB transfer to 0x%03h has waited 200 fabric cycles", d_req.addr));
          d_waits = 0;
        end
      end else if (d_kind == D_NONE) begin
        // also in the first cycles after a fabric reset: the slave has no data phase that waits
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("idle data phase: expected zero-wait OKAY, seen hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end
      end
    end

    // this cycle's bus
    if (!a_valid && !fabric_master_reset && ahb_queue.size() > 0) begin
      a_req = ahb_queue.pop_front();
      a_valid = 1'b1;
    end
    ahb_hready = hready;
    if (a_valid) begin
      ahb_hsel = a_req.sel;
      ahb_haddr = a_req.addr;
      ahb_htrans = a_req.trans;
      ahb_hsize = a_req.size;
      ahb_hwrite = a_req.write;
    end else begin
      ahb_hsel = 1'b0;
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'b00;
      ahb_hsize = 3'd2;
      ahb_hwrite = 1'($urandom);
    end
    ahb_hwdata = (d_kind == D_DUT && d_req.write) ? d_req.wdata : $urandom;

    if (fabric_master_reset) return;

    if (hready) begin
      if (d_kind == D_DUT) begin
        if (fabric_judge) begin
          resp = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
          ahb_complete(d_req, resp, ahb_hrdata, d_addr_time, d_addr_core);
        end
      end
      d_kind = D_NONE;
      d_error_first = 1'b0;
      if (a_valid && a_req.trans[1]) begin
        d_req = a_req;
        d_waits = 0;
        d_addr_time = $realtime;
        d_addr_core = core_cycle;
        if (!a_req.sel) begin
          d_kind = D_PHANTOM;
          d_waits = a_req.phantom_waits;
        end else begin
          d_kind = D_DUT;
          if (a_req.write) begin
            bit certain;
            if (expect_response(a_req, $realtime, $realtime, certain) == RESP_OKAY && certain) begin
              announce_write(a_req, core_cycle);
            end else begin
              ann_valid = 1'b0;
            end
          end
          if (a_req.write && a_req.addr == 12'h010) irq_status_busy = 1'b1;
          if (a_req.write && a_req.addr == 12'h014) irq_enable_busy = 1'b1;
          irq_update();
        end
      end else if (a_valid) begin
        res_resp[a_req.id % 1024] = RESP_OKAY;
        res_done[a_req.id % 1024] = 1'b1;
      end
      a_valid = 1'b0;
    end else if (d_kind == D_PHANTOM) begin
      d_waits--;
    end
  endfunction

  // interrupt output

  function automatic void check_irq();
    int value;
    if (!fabric_judge || fabric_reset_prev || fabric_in_reset) return;
    value = irq_expected();
    if (value != irq_expected_prev) begin
      irq_expected_prev = value;
      irq_change_time = $realtime;
    end
    if (value == 2) return;
    if ($realtime - irq_change_time < IRQ_SETTLE * fabric_period_ns) return;
    if ($realtime - fabric_reset_release_time < IRQ_SETTLE * fabric_period_ns) return;
    irq_checks++;
    if (irq !== value[0]) begin
      fail($sformatf("irq is %b, expected %0d (status %0d%0d%0d%0d%0d%0d, enable %b)", irq, value, irq_model[5],
                     irq_model[4], irq_model[3], irq_model[2], irq_model[1], irq_model[0], reg_irq_enable));
      irq_change_time = $realtime;
    end
  endfunction

  realtime irq_rise_time;
  bit      irq_prev;
  longint  irq_checks;
  longint  read_bits_checked;

  always @(negedge fabric_clk) begin
    // both domains draw from one random stream; on a shared falling edge the core side goes first
    #0;
    // a clock that starts at 1 in a random start falls at time 0, which is not a cycle
    if ($realtime > 0) begin
      fabric_cycle++;
      fabric_rst_n_seen = fabric_rst_n;
      if (!fabric_rst_n) begin
        fabric_sync1 = 1'b0;
        fabric_sync2 = 1'b0;
      end else begin
        fabric_sync2 = fabric_sync1;
        fabric_sync1 = 1'b1;
      end
      if (fabric_reset_request == 1 && fabric_rst_n) begin
        fabric_rst_n = 1'b0;
        fabric_sync1 = 1'b0;
        fabric_sync2 = 1'b0;
        note("fabric reset asserted");
      end else if (fabric_reset_request == 0 && !fabric_rst_n) begin
        fabric_rst_n = 1'b1;
        fabric_reset_release_time = $realtime;
        note("fabric reset released");
      end
      if (fabric_reset_prev && !fabric_judge) fabric_judge = 1'b1;
      fabric_in_reset = !fabric_rst_n || !fabric_sync2;
      fabric_master_reset = !fabric_rst_n || !fabric_rst_n_seen;
      crossing_bus_step();
      ahb_step();
      check_irq();
      if (irq === 1'b1 && !irq_prev) irq_rise_time = $realtime;
      irq_prev = irq === 1'b1;
      fabric_reset_prev = fabric_in_reset;
      fabric_master_reset_prev = fabric_master_reset;
      -> fabric_tick;
    end
  end

  // gs_ready, ahb_hreadyout and ahb_hresp change only at a rising edge of their own clock: the source
  // and the AHB-Lite master sample them there, and a change between edges could leave a sampling flop
  // metastable
  realtime core_rise_time;
  realtime fabric_rise_time;

  always @(posedge core_clk) core_rise_time = $realtime;
  always @(posedge fabric_clk) fabric_rise_time = $realtime;

  always @(gs_ready) begin
    if (core_judge && $realtime != core_rise_time) begin
      fail($sformatf("gs_ready changed to %b between core_clk edges", gs_ready));
    end
  end

  always @(ahb_hreadyout or ahb_hresp) begin
    if (fabric_judge && $realtime != fabric_rise_time) begin
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b changed between fabric_clk edges", ahb_hreadyout, ahb_hresp));
    end
  end

  // stimulus and waits

  task automatic core_wait(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic fabric_wait(int cycles);
    repeat (cycles) @(fabric_tick);
  endtask

  task automatic ahb_post(bit write, logic [11:0] addr, logic [31:0] wdata, output int id,
                          input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10, input bit sel = 1'b1,
                          input int phantom_waits = 0, input bit check = 1'b1);
    ahb_req_t req;
    req.write = write;
    req.addr = addr;
    req.wdata = wdata;
    req.size = size;
    req.trans = trans;
    req.sel = sel;
    req.phantom_waits = phantom_waits;
    req.check = check;
    req.id = ahb_next_id;
    ahb_next_id++;
    res_done[req.id % 1024] = 1'b0;
    ahb_queue.push_back(req);
    id = req.id;
  endtask

  task automatic ahb_result(int id, output int resp, output logic [31:0] rdata);
    while (!res_done[id % 1024]) @(fabric_tick);
    resp = res_resp[id % 1024];
    rdata = res_data[id % 1024];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int id;
    int resp;
    logic [31:0] rdata;
    ahb_post(1'b1, addr, data, id);
    ahb_result(id, resp, rdata);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    int resp;
    ahb_post(1'b0, addr, '0, id);
    ahb_result(id, resp, data);
  endtask

  task automatic ahb_drain();
    while (ahb_queue.size() > 0 || a_valid || d_kind != D_NONE) @(fabric_tick);
  endtask

  function automatic int step_for(int pixels, int cells);
    return (cells * 65536 + (pixels - 1) / 2) / (pixels - 1);
  endfunction

  task automatic pipe_setup(int p, int width, int height, int offset, int scale);
    reg_write(12'h040 + 12'(16 * p), 32'(step_for(width, 15)));
    reg_write(12'h044 + 12'(16 * p), 32'(step_for(height, 11)));
    reg_write(12'h048 + 12'(16 * p), 32'(offset));
    reg_write(12'h04c + 12'(16 * p), 32'(scale));
  endtask

  task automatic pipes_apply(logic [3:0] mask);
    reg_write(12'h008, {28'd0, mask});
  endtask

  task automatic set_curves(int motion [17], int luma [17], bit apply);
    for (int k = 0; k < 17; k++) begin
      reg_write(12'h100 + 12'(4 * k), 32'(motion[k]));
      reg_write(12'h180 + 12'(4 * k), 32'(luma[k]));
    end
    if (apply) reg_write(12'h008, 32'h10);
  endtask

  task automatic set_enable(logic [3:0] mask);
    reg_write(12'h004, {28'd0, mask});
  endtask

  function automatic logic [127:0] grid_header(int p, logic [7:0] frame_no, logic [15:0] mx, logic [15:0] my);
    logic [127:0] header;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[1:0] = 2'(p);
    header[15:8] = frame_no;
    header[47:32] = mx;
    header[63:48] = my;
    return header;
  endfunction

  task automatic push_idle(int cycles);
    beat_t beat;
    beat.idle = 1'b1;
    beat.first = 1'b0;
    beat.last = 1'b0;
    beat.header = '0;
    beat.gid = -1;
    beat.k = 0;
    repeat (cycles) beat_queue.push_back(beat);
  endtask

  task automatic push_header(logic [127:0] header, bit last = 1'b0);
    beat_t beat;
    beat.idle = 1'b0;
    beat.first = 1'b1;
    beat.last = last;
    beat.header = header;
    beat.gid = -1;
    beat.k = 0;
    beat_queue.push_back(beat);
  endtask

  task automatic push_data(int gid, int first_k, int last_k, bit last_flag_on_final, int gap_percent = 0);
    beat_t beat;
    beat.idle = 1'b0;
    beat.first = 1'b0;
    beat.header = '0;
    beat.gid = gid;
    for (int k = first_k; k <= last_k; k++) begin
      if (gap_percent > 0 && int'($urandom_range(0, 99)) < gap_percent) push_idle(int'($urandom_range(1, 3)));
      beat.k = k;
      beat.last = last_flag_on_final && k == last_k;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic grid_send(int p, int gid, logic [7:0] frame_no, logic [15:0] mx, logic [15:0] my,
                           int gap_percent = 0);
    push_header(grid_header(p, frame_no, mx, my));
    push_data(gid, 1, 768, 1'b1, gap_percent);
  endtask

  // all queued beats taken and staging free again
  task automatic grid_wait_idle();
    while (beat_queue.size() > 0 || beat_busy || st_state != 0) @(core_tick);
  endtask

  task automatic grid_wait_sent();
    while (beat_queue.size() > 0 || beat_busy) @(core_tick);
  endtask

  task automatic video_start(int p, int width, int height, int hblank, int vblank, int frames,
                             int mode = MODE_RANDOM, int gap = 0);
    gen_width[p] = width;
    gen_height[p] = height;
    gen_hblank[p] = hblank;
    gen_vblank[p] = vblank;
    gen_mode[p] = mode;
    gen_gap[p] = gap;
    gen_frames[p] = frames;
    gen_pause[p] = 1'b0;
    gen_stop_after[p] = 0;
  endtask

  task automatic video_wait(logic [3:0] mask);
    bit busy;
    do begin
      @(core_tick);
      busy = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        if (mask[p] && (gen_frames[p] > 0 || gen_active[p])) busy = 1'b1;
      end
    end while (busy);
    core_wait(LATENCY + 2);
  endtask

  // wait until the frame in flight on pipe p has been fully checked
  task automatic video_settle();
    core_wait(LATENCY + 4);
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_request = 1;
    core_wait(cycles);
    core_reset_request = 0;
    core_wait(1);
  endtask

  task automatic reset_all();
    core_reset_request = 1;
    fabric_reset_request = 1;
    core_wait(12);
    core_reset_request = 0;
    fabric_reset_request = 0;
    core_wait(8);
    fabric_wait(16);
  endtask

  int knots_flat [17];
  int knots_motion_default [17];
  int knots_luma_default [17];

  task automatic init_knots();
    for (int k = 0; k < 17; k++) begin
      knots_flat[k] = 256;
      knots_motion_default[k] = 64 + 27 * k;
      knots_luma_default[k] = (k < 8) ? 40 + 60 * k : 511;
    end
  endtask

  // tests

  bit      background_stop;

  // register traffic next to the video: reads of live status and rewrites of unchanged sets
  task automatic background_registers();
    logic [31:0] data;
    int p;
    while (!background_stop) begin
      reg_read(12'h00c, data);
      reg_read(12'h018, data);
      reg_read(12'h010, data);
      p = int'($urandom_range(0, 3));
      reg_write(12'h040 + 12'(16 * p), {16'd0, reg_step_x[p]});
      reg_read(12'h000, data);
      reg_read(12'h100 + 12'(4 * $urandom_range(0, 16)), data);
      fabric_wait(int'($urandom_range(20, 200)));
    end
  endtask

  function automatic logic [15:0] random_motion();
    return 16'($signed(int'($urandom_range(0, 2000)) - 1000));
  endfunction

  task automatic test_workload();
    int frames;
    int grid_update;
    int ready_return;
    int lines;
    longint start_cycle;
    realtime t_last;
    int gid;

    // a frame of 272-cycle lines lasts as long as four grids take through the stream and the engine
    lines = (4 * GRID_CYCLES + 271) / 272;
    reset_all();
    set_curves(knots_motion_default, knots_luma_default, 1'b1);
    for (int p = 0; p < PIPES; p++) begin
      pipe_setup(p, 256, lines, 768, 17);
    end
    pipes_apply(4'hf);
    set_enable(4'hf);

    // first grid of each pipe, written as received
    for (int p = 0; p < PIPES; p++) begin
      grid_send(p, grid_random(-640, 639), 8'(p), random_motion(), random_motion());
    end
    grid_wait_idle();
    core_wait(64);

    // four pipes at one pixel per cycle, a quarter frame apart, one grid per pipe per frame
    frames = 3;
    start_cycle = core_cycle;
    for (int p = 0; p < PIPES; p++) begin
      gen_sof_at[p] = start_cycle + (272 * lines + 64) / 4 * p;
      video_start(p, 256, lines, 16, 64, frames);
    end
    background_stop = 1'b0;
    fork
      background_registers();
    join_none
    for (int round = 0; round < frames; round++) begin
      for (int p = 0; p < PIPES; p++) begin
        grid_send(p, grid_random(-640, 639), 8'(16 * (round + 1) + p), random_motion(), random_motion());
      end
    end
    video_wait(4'hf);
    grid_wait_idle();
    background_stop = 1'b1;
    ahb_drain();
    fabric_wait(300);
    ahb_drain();

    // one grid blended in vertical blanking
    reg_write(12'h010, 32'h3f);
    reg_write(12'h014, 32'h01);
    gid = grid_random(-640, 639);
    grid_send(0, gid, 8'hf0, random_motion(), random_motion());
    grid_wait_sent();
    t_last = last_complete_time;
    while (irq_rise_time <= t_last) @(fabric_tick);
    // from the rising edge that takes the last beat of the grid to the fabric edge that shows the swap
    // interrupt: blend, commit, line-0 preload, swap and the interrupt synchronizer
    grid_update = int'($ceil((irq_rise_time - (t_last + core_period_ns / 2.0)) / core_period_ns));
    ready_return = int'(st_rise_cycle - rx_last_complete);
    note($sformatf("gs_ready returned %0d core cycles after the last beat", ready_return));
    // specification, Blend engine: BLEND_CYCLES of blending and a pipeline fill of at most 64 cycles, in
    // vertical blanking; the last beat's port register, the end-of-grid flag and the staging-full flag
    // come before the blend starts, and the ready register after it frees staging
    if (ready_return > BLEND_CYCLES + 64 + 4) begin
      fail($sformatf("gs_ready returned %0d cycles after the last beat of a grid blended in vertical blanking, at most %0d",
                     ready_return, BLEND_CYCLES + 64 + 4));
    end
    reg_write(12'h010, 32'h01);
    reg_write(12'h014, 32'h00);
    core_wait(64);
    for (int p = 0; p < PIPES; p++) begin
      gen_sof_at[p] = core_cycle + 3 * p;
      video_start(p, 256, 12, 16, 64, 1);
    end
    video_wait(4'hf);
    for (int p = 0; p < PIPES; p++) begin
      if (ep_lo[p] != ep_count[p] - 1) fail($sformatf("pipe %0d did not end on its last grid", p));
    end
    crossing_bus_count();
    $display("FIGURE pixel_latency_cycles %0d", latency_max);
    $display("FIGURE grid_update_cycles %0d", grid_update);
    $display("FIGURE blend_lanes %0d", LANES);
  endtask

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic test_golden();
    logic [31:0] params [0:63];
    logic [127:0] beats [0:767];
    int width;
    int height;
    int gid_a;
    int gid_b;
    int motion [17];
    int luma [17];
    string dir;
    string names [5];
    dir = "tests/cases/golden/";
    names = '{"params.hex", "grid_a.hex", "grid_b.hex", "frame_a.hex", "frame_b.hex"};
    foreach (names[i]) begin
      if (!file_exists({dir, names[i]})) begin
        fail($sformatf("golden case file %s%s is missing", dir, names[i]));
        return;
      end
    end
    for (int i = 0; i < 64; i++) begin
      params[i] = 'x;
    end
    $readmemh({dir, "params.hex"}, params);
    width = int'(params[0]);
    height = int'(params[1]);
    if (width * height > FRAME_MAX || width < 17 || height < 2 || $isunknown(params[41])) begin
      fail($sformatf("golden case parameters unusable: %0d x %0d", width, height));
      return;
    end
    if (params[2] != 32'(step_for(width, 15)) || params[3] != 32'(step_for(height, 11))) begin
      fail($sformatf("golden case steps %0d %0d differ from round(15 x 2^16 / (W - 1)) and round(11 x 2^16 / (H - 1))",
                     params[2], params[3]));
    end
    for (int i = 0; i < FRAME_MAX; i++) begin
      golden_a[i] = 'x;
      golden_b[i] = 'x;
    end
    $readmemh({dir, "frame_a.hex"}, golden_a);
    $readmemh({dir, "frame_b.hex"}, golden_b);
    if ($isunknown(golden_a[width * height - 1]) || $isunknown(golden_b[width * height - 1])) begin
      fail("golden frame files are shorter than width x height");
      return;
    end
    for (int i = 0; i < 768; i++) begin
      beats[i] = 'x;
    end
    $readmemh({dir, "grid_a.hex"}, beats);
    if ($isunknown(beats[767])) fail("grid_a.hex holds fewer than 768 beats");
    gid_a = grid_alloc();
    for (int k = 0; k < 768; k++) begin
      for (int j = 0; j < 4; j++) begin
        gmem[gid_a + 4 * k + j] = beats[k][32 * j +: 32];
      end
    end
    for (int i = 0; i < 768; i++) begin
      beats[i] = 'x;
    end
    $readmemh({dir, "grid_b.hex"}, beats);
    if ($isunknown(beats[767])) fail("grid_b.hex holds fewer than 768 beats");
    gid_b = grid_alloc();
    for (int k = 0; k < 768; k++) begin
      for (int j = 0; j < 4; j++) begin
        gmem[gid_b + 4 * k + j] = beats[k][32 * j +: 32];
      end
    end

    reset_all();
    for (int k = 0; k < 17; k++) begin
      motion[k] = int'(params[8 + k]);
      luma[k] = int'(params[25 + k]);
    end
    set_curves(motion, luma, 1'b1);
    for (int p = 0; p < PIPES; p++) begin
      reg_write(12'h040 + 12'(16 * p), params[2]);
      reg_write(12'h044 + 12'(16 * p), params[3]);
      reg_write(12'h048 + 12'(16 * p), params[4]);
      reg_write(12'h04c + 12'(16 * p), params[5]);
    end
    pipes_apply(4'hf);
    set_enable(4'hf);

    // every pipe maps the case: grid_a as first grid, then the blend with grid_b
    for (int p = 0; p < PIPES; p++) begin
      grid_send(p, gid_a, 8'h01, 16'h0000, 16'h0000, 5);
    end
    grid_wait_idle();
    core_wait(64);
    for (int p = 0; p < PIPES; p++) begin
      golden_select[p] = 0;
      gen_sof_at[p] = core_cycle + 7 * p;
      video_start(p, width, height, 16, 64, 1, MODE_GOLDEN);
    end
    video_wait(4'hf);
    for (int p = 0; p < PIPES; p++) begin
      grid_send(p, gid_b, 8'h02, params[6][15:0], params[7][15:0]);
    end
    grid_wait_idle();
    core_wait(64);
    for (int p = 0; p < PIPES; p++) begin
      golden_select[p] = 1;
      gen_sof_at[p] = core_cycle + 5 * p;
      video_start(p, width, height, 16, 64, 1, MODE_GOLDEN);
    end
    video_wait(4'hf);
    for (int p = 0; p < PIPES; p++) begin
      if (frames_checked[p] != 2) fail($sformatf("pipe %0d: %0d golden frames checked", p, frames_checked[p]));
    end
  endtask

  // common test steps

  task automatic status_expect(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(12'h00c, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, data, value, mask));
    end
  endtask

  task automatic read_all_registers();
    logic [31:0] data;
    for (int a = 0; a <= 'h018; a += 4) begin
      reg_read(12'(a), data);
    end
    for (int a = 'h040; a <= 'h07c; a += 4) begin
      reg_read(12'(a), data);
    end
    for (int a = 'h100; a <= 'h140; a += 4) begin
      reg_read(12'(a), data);
    end
    for (int a = 'h180; a <= 'h1c0; a += 4) begin
      reg_read(12'(a), data);
    end
  endtask

  task automatic frames(logic [3:0] mask, int width, int height, int count = 1, int vblank = 64);
    for (int p = 0; p < PIPES; p++) begin
      if (mask[p]) begin
        gen_sof_at[p] = core_cycle + 2 * p;
        video_start(p, width, height, 16, vblank, count);
      end
    end
    video_wait(mask);
  endtask

  task automatic standard_setup(int width, int height);
    reset_all();
    set_curves(knots_motion_default, knots_luma_default, 1'b1);
    for (int p = 0; p < PIPES; p++) begin
      pipe_setup(p, width, height, 768, 17);
    end
    pipes_apply(4'hf);
    set_enable(4'hf);
  endtask

  task automatic first_grids(logic [3:0] mask);
    for (int p = 0; p < PIPES; p++) begin
      if (mask[p]) grid_send(p, grid_random(-640, 639), 8'(p), random_motion(), random_motion());
    end
    grid_wait_idle();
    core_wait(64);
  endtask

  function automatic int last_epoch(int p);
    return ep_count[p] - 1;
  endfunction

  // the frame before the last n frames of pipe p used epoch e
  function automatic void expect_frame_epoch(int p, int back, int e, string what);
    int n;
    n = frame_log[p].size();
    if (n < back) begin
      fail($sformatf("%s: pipe %0d has only %0d frames", what, p, n));
    end else if (frame_log[p][n - back] != e) begin
      fail($sformatf("%s: pipe %0d frame used epoch %0d, expected %0d", what, p, frame_log[p][n - back], e));
    end
  endfunction

  task automatic wait_cycle(longint cycle);
    while (core_cycle < cycle) @(core_tick);
  endtask

  // core reset in the middle of traffic

  task automatic test_reset_core();
    int id;
    int ids [3];
    int resp;
    logic [31:0] data;
    longint assert_cycle;
    longint header_cycle;
    int header_count;

    standard_setup(241, 16);
    first_grids(4'hf);

    // pixels on every pipe, two grids streaming, register traffic
    for (int p = 0; p < PIPES; p++) begin
      gen_sof_at[p] = core_cycle + 300 * p;
      video_start(p, 241, 16, 16, 64, 3);
    end
    grid_send(0, grid_random(-640, 639), 8'h20, random_motion(), random_motion());
    grid_send(1, grid_random(-640, 639), 8'h21, random_motion(), random_motion());
    background_stop = 1'b0;
    fork
      background_registers();
    join_none
    while (!(rx_state == RX_OPEN && rx_header[1:0] == 2'd1 && rx_count >= 300)) @(core_tick);
    background_stop = 1'b1;

    // a write in flight when the reset comes must not appear after it
    ahb_post(1'b1, 12'h044, 32'h0000_5a5a, id);
    fabric_wait(2);
    assert_cycle = core_cycle;
    core_reset_request = 1;
    beat_queue.delete();
    beat_busy = 1'b0;
    ahb_result(id, resp, data);

    // transfers while the core domain is in reset
    fabric_wait(8);
    ahb_drain();
    fabric_wait(4);
    ahb_post(1'b1, 12'h004, 32'h0000_000f, ids[0]);
    ahb_post(1'b1, 12'h040, 32'h0000_1234, ids[1]);
    ahb_post(1'b0, 12'h000, 32'h0, ids[2]);
    foreach (ids[i]) begin
      ahb_result(ids[i], resp, data);
      if (resp != RESP_ERROR) fail($sformatf("AHB transfer %0d during core reset: response %0d, expected ERROR", i, resp));
    end

    // a header, a pixel per pipe and a register read are waiting when the reset ends
    push_header(grid_header(2, 8'h40, 16'h0, 16'h0));
    push_data(grid_random(-640, 639), 1, 768, 1'b1);
    for (int p = 0; p < PIPES; p++) begin
      first_after_reset[p] = 1'b1;
    end
    core_wait(20);
    header_count = int'(beats_accepted);
    core_reset_request = 0;
    while (core_release_cycle <= assert_cycle) @(core_tick);
    ahb_post(1'b0, 12'h000, 32'h0, id, 3'd2, 2'b10, 1'b1, 0, 1'b0);
    // gs_ready is the port's register, which leaves reset at the first edge after the synchronizer's
    // release: the header presented in the first cycle waits that one cycle and is taken in the next
    @(core_tick);
    if (beats_accepted != header_count + 1 || beat_accept_cycle != core_release_cycle + 1) begin
      fail($sformatf("header beat presented in the first cycle after core reset (cycle %0d) was taken in cycle %0d, expected %0d",
                     core_release_cycle, beat_accept_cycle, core_release_cycle + 1));
    end
    ahb_result(id, resp, data);
    if (resp == RESP_OKAY && data != 32'h4c544d31) fail($sformatf("ID read just after core reset returned %h", data));
    grid_wait_idle();
    video_wait(4'hf);
    fabric_wait(20);

    // registers are back at reset values, nothing of the rejected writes remains
    read_all_registers();

    // gain 0 before any grid, with reset and with live configuration
    check_top_bits = 1'b1;
    frames(4'hf, 241, 6);
    set_curves(knots_motion_default, knots_luma_default, 1'b1);
    for (int p = 0; p < PIPES; p++) begin
      pipe_setup(p, 241, 16, 768, 17);
    end
    pipes_apply(4'hf);
    set_enable(4'hf);
    frames(4'hf, 241, 6);
    check_top_bits = 1'b0;

    // back to work
    first_grids(4'hf);
    frames(4'hf, 241, 16);
    for (int p = 0; p < PIPES; p++) begin
      expect_frame_epoch(p, 1, last_epoch(p), "first grid after core reset");
    end

    // core reset during a blend, then the pipe must start again from gain 0
    grid_send(3, grid_random(-640, 639), 8'h33, random_motion(), random_motion());
    while (st_state != 1) @(core_tick);
    core_wait(400);
    core_reset_pulse(30);
    core_wait(8);
    fabric_wait(20);
    read_all_registers();
    check_top_bits = 1'b1;
    frames(4'hf, 241, 4);
    check_top_bits = 1'b0;
  endtask

  // fabric reset in the middle of traffic

  task automatic test_reset_fabric();
    int id;
    int resp;
    logic [31:0] data;
    logic [11:0] targets [8];

    standard_setup(241, 16);
    first_grids(4'hf);
    xb_load = 85;

    // a stream error keeps irq high through the fabric resets
    reg_write(12'h014, 32'h10);
    push_data(grid_random(-640, 639), 1, 3, 1'b0);
    grid_wait_idle();
    fabric_wait(20);

    for (int p = 0; p < PIPES; p++) begin
      gen_sof_at[p] = core_cycle + 200 * p;
      video_start(p, 241, 16, 16, 64, 4);
    end
    for (int p = 0; p < PIPES; p++) begin
      grid_send(p, grid_random(-640, 639), 8'(8'h50 + p), random_motion(), random_motion(), 10);
    end

    targets = '{12'h054, 12'h068, 12'h070, 12'h114, 12'h188, 12'h044, 12'h05c, 12'h1c0};
    for (int i = 0; i < 8; i++) begin
      // a write in flight, hit at a different point of its handshake each time
      ahb_post(1'b1, targets[i], (targets[i] >= 12'h100) ? 32'($urandom_range(0, 511)) : $urandom, id);
      while (!(d_kind == D_DUT && d_req.id == id) && !res_done[id % 1024]) @(fabric_tick);
      fabric_wait(i);
      fabric_reset_request = 1;
      fabric_wait(3 + i);
      // a read waits for the first cycle after the reset
      ahb_post(1'b0, 12'h000, 32'h0, id);
      fabric_reset_request = 0;
      ahb_result(id, resp, data);
      if (resp != RESP_OKAY || data != 32'h4c544d31) begin
        fail($sformatf("read presented at the end of fabric reset: response %0d data %h", resp, data));
      end
      read_all_registers();
      if (maybe_valid) fail("testbench: write in flight was not resolved");
      maybe_valid = 1'b0;
      fabric_wait(int'($urandom_range(10, 60)));
    end

    // fabric reset with the bus idle and during a read
    fabric_reset_request = 1;
    fabric_wait(5);
    fabric_reset_request = 0;
    fabric_wait(2);
    ahb_post(1'b0, 12'h00c, 32'h0, id);
    fabric_wait(2);
    fabric_reset_request = 1;
    fabric_wait(4);
    fabric_reset_request = 0;
    ahb_result(id, resp, data);
    read_all_registers();

    // The master's first transfer out of a fabric reset of 1 to 4 cycles, with a write, a read or nothing
    // in flight before it; the read data register holds another register's value. The address phase comes
    // at the edge that releases the slave's reset synchronizer. An OKAY read must return ID, and an OKAY
    // write must be performed.
    for (int cycles = 1; cycles <= 4; cycles++) begin
      for (int earlier = 0; earlier < 3; earlier++) begin
        for (int is_write = 0; is_write < 2; is_write++) begin
          logic [31:0] value;
          reg_write(12'h054, 32'h1234);
          reg_read(12'h054, data);
          if (earlier < 2) begin
            ahb_post(earlier == 0, (earlier == 0) ? 12'h058 : 12'h054, 32'($urandom_range(0, 4095)), id);
            while (!(d_kind == D_DUT && d_req.id == id) && !res_done[id % 1024]) @(fabric_tick);
          end
          fabric_reset_request = 1;
          fabric_wait(cycles);
          value = 32'($urandom_range(0, 65535));
          ahb_post(is_write == 1, (is_write == 1) ? 12'h054 : 12'h000, value, id);
          fabric_reset_request = 0;
          ahb_result(id, resp, data);
          if (is_write == 1) begin
            reg_read(12'h054, data);
            if (resp == RESP_OKAY && data != value) begin
              fail($sformatf("write at the end of a %0d-cycle fabric reset answered OKAY, STEP_Y(1) holds %h", cycles,
                             data));
            end
          end else if (resp == RESP_OKAY && data != 32'h4c544d31) begin
            fail($sformatf("read at the end of a %0d-cycle fabric reset answered OKAY with %h", cycles, data));
          end
          if (maybe_valid) reg_read(maybe_addr, data);
          maybe_valid = 1'b0;
        end
      end
    end

    video_wait(4'hf);
    grid_wait_idle();
    core_wait(64);
    frames(4'hf, 241, 8);
    for (int p = 0; p < PIPES; p++) begin
      expect_frame_epoch(p, 1, last_epoch(p), "grid streamed through fabric resets");
    end
    crossing_bus_count();
  endtask

  // blends during active video at the smallest cell width

  task automatic test_blend_in_video();
    standard_setup(241, 24);
    first_grids(4'hf);
    for (int p = 0; p < PIPES; p++) begin
      gen_sof_at[p] = core_cycle + 613 * p;
      video_start(p, 241, 24, 16, 64, 5);
    end
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PIPES; p++) begin
        grid_send(p, grid_random(-900, 899), 8'(8'h10 * round + p), random_motion(), random_motion(), 3);
      end
    end
    video_wait(4'hf);
    grid_wait_idle();
    core_wait(64);
    frames(4'hf, 241, 24);
    for (int p = 0; p < PIPES; p++) begin
      expect_frame_epoch(p, 1, last_epoch(p), "second blend during video");
    end
    if (ambiguous_frames != 0) fail("some frames could not be told apart");
  endtask

  // two grids in one frame, commit at end of frame, commit in blanking

  task automatic test_commit_timing();
    int e_first;
    int calibration;
    int lines;
    longint start;
    longint eof_cycle;
    longint header_at;
    int offsets [8];

    standard_setup(241, 30);
    first_grids(4'hf);

    // two grids for pipe 0 within one frame, a grid of pipe 1 behind them
    gen_sof_at[0] = core_cycle + 10;
    video_start(0, 241, 30, 16, 64, 3);
    while (!gen_active[0]) @(core_tick);
    e_first = ep_count[0];
    grid_send(0, grid_random(-640, 639), 8'h61, random_motion(), random_motion());
    grid_send(0, grid_random(-640, 639), 8'h62, random_motion(), random_motion());
    grid_send(1, grid_random(-640, 639), 8'h63, random_motion(), random_motion());
    while (!(st_rise_count > 0 && st_state == 1 && st_pipe == 0 && st_epoch == e_first + 1)) @(core_tick);
    core_wait(100);
    if (gen_frame_count[0] == 0 && gen_active[0]) begin
      status_expect(32'h0000_1101, 32'h0000_1101, "second grid waits while the first is committed");
    end else begin
      fail("frame ended before the waiting grid could be observed");
    end
    video_wait(4'h1);
    grid_wait_idle();
    expect_frame_epoch(0, 2, e_first, "first of two grids");
    expect_frame_epoch(0, 1, e_first + 1, "second of two grids");

    // commits around the end of frame: calibrate the blend time under the same video, then sweep;
    // the frame holds a grid sent 300 cycles after its start and its blend
    lines = (300 + GRID_CYCLES) / 257 + 2;
    calibration = 0;
    for (int pass = -1; pass <= 5; pass++) begin
      start = core_cycle + 100;
      gen_sof_at[0] = start;
      video_start(0, 241, lines, 16, 64, 1);
      eof_cycle = start + (lines - 1) * 257 + 240;
      if (pass < 0) begin
        header_at = start + 300;
      end else begin
        header_at = eof_cycle + (pass - 2) - 768 - calibration;
      end
      beat_start_at = header_at;
      grid_send(0, grid_random(-640, 639), 8'(8'h70 + pass), random_motion(), random_motion());
      grid_wait_sent();
      video_wait(4'h1);
      grid_wait_idle();
      if (pass < 0) begin
        calibration = int'(st_rise_cycle - rx_last_complete);
      end else if (verbose) begin
        note($sformatf("gs_ready returned %0d cycles from end of frame", st_rise_cycle - eof_cycle));
      end
      if (pass >= 0) begin
        // the next frame starts 64 cycles after eof and must use the grid
        gen_sof_at[0] = eof_cycle + 65;
        video_start(0, 241, 4, 16, 64, 1);
        video_wait(4'h1);
        expect_frame_epoch(0, 1, last_epoch(0), "grid committed at end of frame");
      end
    end
    beat_start_at = 0;

    // commits in vertical blanking: from 40 cycles before start of frame the grid is used, closer it is order free
    offsets = '{60, COMMIT_SLACK + 24, 30, 20, 12, 4, 0, -8};
    foreach (offsets[i]) begin
      grid_send(0, grid_random(-640, 639), 8'(8'h80 + i), random_motion(), random_motion());
      grid_wait_sent();
      gen_sof_at[0] = rx_last_complete + calibration + offsets[i];
      video_start(0, 241, 4, 16, 64, 1);
      video_wait(4'h1);
      grid_wait_idle();
      if (offsets[i] >= COMMIT_SLACK + 24) begin
        expect_frame_epoch(0, 1, last_epoch(0), "grid committed in blanking");
      end else if (verbose) begin
        note($sformatf("start of frame %0d cycles after the blend: used epoch %0d of %0d", offsets[i],
                       frame_log[0][frame_log[0].size() - 1], last_epoch(0)));
      end
      core_wait(80);
    end
    if (ambiguous_frames != 0) fail("some frames could not be told apart");
  endtask

  // gain 0 before any grid, grids written over grids

  task automatic test_grid_overwrite();
    int chain [4][4];
    reset_all();
    check_top_bits = 1'b1;
    frames(4'hf, 241, 6);
    set_curves(knots_flat, knots_flat, 1'b1);
    for (int p = 0; p < PIPES; p++) begin
      pipe_setup(p, 241, 8, 768, 17);
    end
    pipes_apply(4'hf);
    set_enable(4'hf);
    frames(4'hf, 241, 6);
    check_top_bits = 1'b0;

    // with weight 1.0 each grid must replace the last exactly; complements expose writes that OR
    for (int p = 0; p < PIPES; p++) begin
      chain[p][0] = grid_random(-2048, 2047);
      chain[p][1] = grid_random(-2048, 2047);
      chain[p][2] = grid_complement(chain[p][0]);
      chain[p][3] = grid_complement(chain[p][1]);
    end
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PIPES; p++) begin
        grid_send(p, chain[p][round], 8'(round), random_motion(), random_motion());
      end
      grid_wait_idle();
      core_wait(64);
      frames(4'hf, 241, 8);
      for (int p = 0; p < PIPES; p++) begin
        int e;
        e = last_epoch(p);
        expect_frame_epoch(p, 1, e, "grid with weight 1.0");
        if (!grid_equal(epoch_content(p, e, 0), chain[p][round])) fail("testbench: weight 1.0 did not give the new grid");
      end
      begin
        logic [31:0] data;
        fabric_wait(10);
        status_expect(32'h0000_3fff, (round % 2 == 0) ? 32'h0000_00ff : 32'h0000_000f, "after each pipe swapped");
        reg_read(12'h018, data);
        if (data !== {4{8'(round)}}) fail($sformatf("FRAME is %h after round %0d", data, round));
        reg_read(12'h010, data);
        if (data[3:0] !== 4'hf) fail($sformatf("IRQ_STATUS %h: swap bits not all set", data));
        reg_write(12'h010, 32'h0f);
        reg_read(12'h010, data);
        if (data[3:0] !== 4'h0) fail($sformatf("IRQ_STATUS %h: swap bits not cleared", data));
        reg_write(12'h014, (round % 2 == 0) ? 32'h0f : 32'h00);
      end
    end
    if (ambiguous_frames != 0) fail("some frames could not be told apart");
  endtask

  // register writes against start of frame and blend start

  int knots_small [17];
  int knots_mid [17];

  task automatic test_register_order();
    int write_time;
    longint t0;
    longint next_sof;
    longint last_at;
    int e;

    standard_setup(241, 4);
    first_grids(4'h3);

    // pipe sets applied around start of frame: old or new set, never a mix
    gen_sof_at[0] = core_cycle;
    video_start(0, 241, 4, 16, 64, 16);
    t0 = core_cycle;
    reg_write(12'h044, {16'd0, reg_step_y[0]});
    write_time = int'(core_cycle - t0);
    for (int i = 0; i < 12; i++) begin
      while (!gen_active[0]) @(core_tick);
      // staging writes without apply cross the start of frame
      reg_write(12'h040, 32'($urandom_range(2048, 4096)));
      reg_write(12'h044, 32'($urandom_range(8192, 40000)));
      reg_write(12'h048, 32'($urandom_range(0, 1200)));
      reg_write(12'h04c, 32'($urandom_range(8, 40)));
      while (gen_active[0]) @(core_tick);
      next_sof = gen_eof_cycle[0] + 65;
      wait_cycle(next_sof - write_time + 6 * (i - 4));
      reg_write(12'h008, 32'h01);
    end
    video_wait(4'h1);

    // curve knots written without apply around a blend start: the blend keeps the old curves
    for (int k = 0; k < 17; k++) begin
      knots_small[k] = 64;
      knots_mid[k] = 128;
    end
    grid_send(1, grid_random(-640, 639), 8'h91, random_motion(), random_motion());
    while (!(rx_state == RX_OPEN && rx_count >= 650)) @(core_tick);
    set_curves(knots_small, knots_mid, 1'b0);
    grid_wait_idle();
    core_wait(64);
    frames(4'h2, 241, 8);
    expect_frame_epoch(1, 1, last_epoch(1), "blend with knots written but not applied");
    if (ep_curve[1][last_epoch(1)][0] != engine_curve || ep_nalt[1][last_epoch(1)] != 1) fail("testbench: curve model");

    // with the apply bit the next blend takes the new curves
    reg_write(12'h008, 32'h10);
    begin
      logic [31:0] data;
      fabric_wait(10);
      reg_read(12'h008, data);
      if (data[4] !== 1'b1) fail("curve apply bit does not read 1 before the blend");
    end
    grid_send(1, grid_random(-640, 639), 8'h92, random_motion(), random_motion());
    grid_wait_idle();
    core_wait(64);
    frames(4'h2, 241, 8);
    expect_frame_epoch(1, 1, last_epoch(1), "blend with applied curves");
    begin
      logic [31:0] data;
      reg_read(12'h008, data);
      if (data[4] !== 1'b0) fail("curve apply bit still reads 1 after the blend start");
    end

    // apply bit set while a blend runs: that blend keeps its copy, the next one takes the new curves
    set_curves(knots_motion_default, knots_luma_default, 1'b0);
    grid_send(1, grid_random(-640, 639), 8'h93, random_motion(), random_motion());
    grid_wait_sent();
    e = last_epoch(1);
    wait_cycle(rx_last_complete + 500);
    reg_write(12'h008, 32'h10);
    grid_wait_idle();
    grid_send(1, grid_random(-640, 639), 8'h94, random_motion(), random_motion());
    grid_wait_idle();
    core_wait(64);
    frames(4'h2, 241, 8);
    if (ep_nalt[1][e] != 1) fail("testbench: blend in progress should have one curve choice");
    expect_frame_epoch(1, 1, last_epoch(1), "blend after an apply during the previous blend");

    // apply bit against the blend start: old or new curves, never a mix
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0) begin
        set_curves(knots_small, knots_mid, 1'b0);
      end else begin
        set_curves(knots_motion_default, knots_luma_default, 1'b0);
      end
      beat_start_at = core_cycle + 2 * write_time + 100;
      last_at = beat_start_at + 768;
      grid_send(1, grid_random(-640, 639), 8'(8'ha0 + i), random_motion(), random_motion());
      wait_cycle(last_at - write_time + 8 * i - 12);
      reg_write(12'h008, 32'h10);
      grid_wait_idle();
      beat_start_at = 0;
      core_wait(64);
      frames(4'h2, 241, 8);
      if (verbose) note($sformatf("apply against blend start: %0d curve choices, used alternative %0d",
                                  ep_nalt[1][last_epoch(1)], frame_alt_log[1][frame_alt_log[1].size() - 1]));
      expect_frame_epoch(1, 1, last_epoch(1), "blend with apply near its start");
    end
    if (ambiguous_frames != 0) fail("some frames could not be told apart");
  endtask

  // enable, disable, late grids

  task automatic test_enable();
    int e_live;
    int lines;
    int period;
    longint late_last;
    longint start0;
    int id;

    standard_setup(241, 12);
    first_grids(4'hf);

    // commit pending with video stopped inside a frame, then disable
    e_live = last_epoch(0);
    gen_sof_at[0] = core_cycle;
    video_start(0, 241, 12, 16, 64, 1);
    gen_stop_after[0] = 241 * 9 + 17;
    while (!gen_pause[0]) @(core_tick);
    grid_send(0, grid_random(-640, 639), 8'hb1, random_motion(), random_motion());
    grid_wait_idle();
    core_wait(60);
    status_expect(32'h0000_0101, 32'h0000_0101, "commit pending while the frame is open");
    set_enable(4'he);
    status_expect(32'h0000_0101, 32'h0000_0000, "after disable");
    set_enable(4'hf);

    // a new first grid, with the stopped frame resuming halfway through it
    grid_send(0, grid_random(-640, 639), 8'hb2, random_motion(), random_motion(), 40);
    while (!(rx_state == RX_OPEN && rx_count >= 384)) @(core_tick);
    gen_pause[0] = 1'b0;
    gen_stop_after[0] = 0;
    video_wait(4'h1);
    expect_frame_epoch(0, 1, e_live, "frame that started before the disable");
    video_start(0, 241, 12, 16, 64, 4);
    video_wait(4'h1);
    grid_wait_idle();
    core_wait(64);
    frames(4'h1, 241, 6);
    expect_frame_epoch(0, 1, last_epoch(0), "first grid after re-enable");

    // disable during a blend, with window fetches holding back its reads: abandoned without commit,
    // staging freed, no grid dropped, and the pipe falls back to gain 0
    reg_write(12'h010, 32'h20);
    gen_sof_at[2] = core_cycle;
    video_start(2, 241, 12, 16, 64, 1);
    grid_send(2, grid_random(-640, 639), 8'hb3, random_motion(), random_motion());
    grid_wait_sent();
    wait_cycle(rx_last_complete + 600);
    set_enable(4'hb);
    grid_wait_idle();
    video_wait(4'h4);
    fabric_wait(20);
    status_expect(32'h0000_3404, 32'h0000_0000, "after a blend was abandoned");
    begin
      logic [31:0] data;
      reg_read(12'h018, data);
      if (data[23:16] !== 8'd2) fail($sformatf("FRAME of pipe 2 is %h after an abandoned blend, expected 02", data[23:16]));
      reg_read(12'h010, data);
      if (data[5] !== 1'b0) fail("grid-dropped interrupt set by an abandoned blend");
      irq_event(5, 0);
    end
    set_enable(4'hf);
    frames(4'h4, 241, 4);
    expect_frame_epoch(2, 1, last_epoch(2), "pipe re-enabled after an abandoned blend");
    grid_send(2, grid_random(-640, 639), 8'hb4, random_motion(), random_motion());
    grid_wait_idle();
    core_wait(64);
    frames(4'h4, 241, 4);
    expect_frame_epoch(2, 1, last_epoch(2), "first grid after an abandoned blend");
    grid_send(2, grid_random(-640, 639), 8'hb5, random_motion(), random_motion());
    grid_wait_idle();
    core_wait(64);
    frames(4'h4, 241, 4);
    expect_frame_epoch(2, 1, last_epoch(2), "blend after an abandoned blend");

    // a grid completing just as its pipe is enabled for the first time is used or dropped, never stuck
    set_enable(4'h7);
    for (int i = 0; i < 6; i++) begin
      push_header(grid_header(3, 8'(8'hc0 + i), random_motion(), random_motion()));
      push_data(grid_random(-640, 639), 1, 767, 1'b0);
      grid_wait_sent();
      ahb_post(1'b1, 12'h004, 32'h0000_000f, id);
      while (!(d_kind == D_DUT && d_req.id == id) && !res_done[id % 1024]) @(fabric_tick);
      fabric_wait(2 * i);
      push_data(rx_gid, 768, 768, 1'b1);
      ahb_result(id, id, id);
      grid_wait_idle();
      core_wait(64);
      frames(4'h8, 241, 4);
      grid_send(3, grid_random(-640, 639), 8'(8'hd0 + i), random_motion(), random_motion());
      grid_wait_idle();
      core_wait(64);
      frames(4'h8, 241, 4);
      expect_frame_epoch(3, 1, last_epoch(3), "grid after a first enable");
      set_enable(4'h7);
    end
    set_enable(4'hf);

    // a late grid on pipe 0 and an on-time grid after it; pipe 1's grid queued behind the late one;
    // a frame holds pipe 1's grid and the on-time grid
    lines = (GRID_CYCLES + 600) / 257 + 1;
    period = 257 * lines + 48;
    for (int p = 0; p < 2; p++) begin
      gen_sof_at[p] = core_cycle + 100 + 1500 * p;
      video_start(p, 241, lines, 16, 64, 6);
    end
    start0 = core_cycle + 100;
    // the late grid commits early in the second frame
    beat_start_at = start0 + period + 200 - 769 - BLEND_CYCLES;
    grid_send(0, grid_random(-640, 639), 8'he1, random_motion(), random_motion());
    grid_send(1, grid_random(-640, 639), 8'he2, random_motion(), random_motion());
    grid_wait_sent();
    late_last = ep_last_beat[0][last_epoch(0)];
    beat_start_at = start0 + 2 * period + 100;
    grid_send(0, grid_random(-640, 639), 8'he3, random_motion(), random_motion());
    while (!(st_rise_count > 0 && ep_commit[1][last_epoch(1)] >= 0)) @(core_tick);
    if (ep_commit[1][last_epoch(1)] - COMMIT_SLACK - late_last > 2 * (BLEND_CYCLES + 100) + 769 + 64) begin
      fail($sformatf("grid of pipe 1 behind a late grid ended %0d cycles after it", ep_commit[1][last_epoch(1)] - late_last));
    end
    video_wait(4'h3);
    beat_start_at = 0;
    grid_wait_idle();
    if (frame_log[0].size() < 6) begin
      fail("pipe 0 frames missing");
    end else begin
      int n;
      n = frame_log[0].size();
      if (frame_log[0][n - 4] != last_epoch(0) - 1) fail($sformatf("late grid: frame 3 used epoch %0d", frame_log[0][n - 4]));
      if (frame_log[0][n - 3] != last_epoch(0)) fail($sformatf("on-time grid: frame 4 used epoch %0d, expected %0d",
                                                              frame_log[0][n - 3], last_epoch(0)));
    end
  endtask

  // every field moves by at least one LSB; with a weight of 8 + |mean change|, the large gain steps of
  // two cell columns in four show the mean of every entry through the weight of the next blend

  task automatic test_blend_step();
    int motion [17];
    int luma [17];
    int zero;
    int target;
    int reached;
    int gain;
    for (int k = 0; k < 17; k++) begin
      motion[k] = 256;
      luma[k] = (k == 0) ? 8 : 264;
    end
    reset_all();
    set_curves(motion, luma, 1'b1);
    pipe_setup(0, 241, 4, 768, 17);
    pipes_apply(4'h1);
    set_enable(4'h1);
    zero = grid_constant(32'h0);
    target = grid_alloc();
    for (int i = 0; i < GRID_ENTRIES; i++) begin
      gain = ((i / 16) % 4 < 2) ? 15 : 1500;
      if ((i / 16) % 2 == 1) gain = -gain;
      gmem[target + i] = {12'(gain), 12'd15, 8'd15};
    end
    grid_send(0, zero, 8'h00, 16'h0, 16'h0);
    grid_wait_idle();
    for (int n = 1; n <= 16; n++) begin
      grid_send(0, target, 8'(n), 16'h0, 16'h0);
      grid_wait_idle();
      core_wait(64);
      frames(4'h1, 241, 2);
      expect_frame_epoch(0, 1, last_epoch(0), "small step");
    end
    reached = epoch_content(0, last_epoch(0), 0);
    for (int i = 0; i < GRID_ENTRIES; i++) begin
      if (gmem[reached + i][19:0] != gmem[target + i][19:0] ||
          ((i / 16) % 4 < 2 && gmem[reached + i] != gmem[target + i])) begin
        fail("testbench: small steps did not reach the new grid");
        break;
      end
    end
  endtask

  // grid stream framing errors, disabled pipe, register map and bus protocol

  task automatic clear_stream_error();
    logic [31:0] data;
    grid_wait_idle();
    fabric_wait(10);
    reg_read(12'h010, data);
    if (data[4] !== 1'b1) fail("stream error not flagged");
    reg_write(12'h010, 32'h30);
    reg_read(12'h010, data);
  endtask

  task automatic test_framing();
    int gid;
    int id;
    int resp;
    logic [31:0] data;
    logic [11:0] holes [10];
    int counts [2];

    reset_all();

    // registers at reset, written with all ones, and the holes in the map
    read_all_registers();
    for (int a = 'h040; a <= 'h07c; a += 4) begin
      reg_write(12'(a), 32'hffff_ffff);
    end
    for (int a = 'h100; a <= 'h140; a += 4) begin
      reg_write(12'(a), 32'hffff_ffff);
    end
    for (int a = 'h180; a <= 'h1c0; a += 4) begin
      reg_write(12'(a), 32'hffff_ffff);
    end
    reg_write(12'h014, 32'hffff_ffff);
    reg_write(12'h000, 32'hffff_ffff);
    reg_write(12'h00c, 32'hffff_ffff);
    reg_write(12'h018, 32'hffff_ffff);
    read_all_registers();
    holes = '{12'h01c, 12'h020, 12'h03c, 12'h080, 12'h0fc, 12'h144, 12'h17c, 12'h1c4, 12'h200, 12'hffc};
    foreach (holes[i]) begin
      reg_write(holes[i], $urandom);
      reg_read(holes[i], data);
    end

    // sizes and alignments other than a word get ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_post(1'b1, 12'h040, $urandom, id, 3'(size));
      ahb_post(1'b0, 12'h000, 32'h0, id, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_post(1'b1, 12'h044 + 12'(offset), $urandom, id);
      ahb_post(1'b0, 12'h000 + 12'(offset), 32'h0, id);
    end

    // IDLE and BUSY with the slave selected, and another slave's transfers with wait states
    ahb_post(1'b1, 12'h048, 32'h0, id, 3'd2, 2'b00);
    ahb_post(1'b1, 12'h048, 32'h0, id, 3'd2, 2'b01);
    ahb_post(1'b0, 12'h000, 32'h0, id);
    ahb_post(1'b1, 12'h048, 32'h5, id, 3'd2, 2'b10, 1'b0, 3);
    ahb_post(1'b0, 12'h048, 32'h0, id);
    ahb_post(1'b0, 12'h04c, 32'h0, id, 3'd2, 2'b10, 1'b0, 0);
    ahb_post(1'b1, 12'h04c, 32'h0000_0011, id);
    ahb_post(1'b0, 12'h04c, 32'h0, id);
    ahb_post(1'b1, 12'h050, 32'h0, id, 3'd2, 2'b10, 1'b0, 5);
    ahb_post(1'b0, 12'h014, 32'h0, id);
    ahb_drain();
    read_all_registers();

    // normal set-up
    set_curves(knots_motion_default, knots_luma_default, 1'b1);
    for (int p = 0; p < PIPES; p++) begin
      pipe_setup(p, 241, 8, 768, 17);
    end
    pipes_apply(4'hf);
    reg_read(12'h008, data);
    set_enable(4'hb);
    reg_write(12'h014, 32'h30);
    first_grids(4'h3);

    counts[0] = ep_count[0];
    counts[1] = ep_count[1];

    // data beats with no grid open
    push_data(grid_random(-640, 639), 1, 5, 1'b0);
    push_data(grid_random(-640, 639), 6, 6, 1'b1);
    clear_stream_error();

    // gs_first while a grid is open: the open grid is dropped, the new one counts
    push_header(grid_header(0, 8'h11, random_motion(), random_motion()));
    push_data(grid_random(-640, 639), 1, 300, 1'b0);
    grid_send(0, grid_random(-640, 639), 8'h12, random_motion(), random_motion());
    clear_stream_error();
    frames(4'h1, 241, 8);
    expect_frame_epoch(0, 1, last_epoch(0), "grid that followed an unfinished one");

    // gs_last too early, and on the header
    push_header(grid_header(1, 8'h13, random_motion(), random_motion()));
    push_data(grid_random(-640, 639), 1, 500, 1'b1);
    clear_stream_error();
    push_header(grid_header(1, 8'h14, random_motion(), random_motion()), 1'b1);
    clear_stream_error();
    push_data(grid_random(-640, 639), 1, 768, 1'b1);
    clear_stream_error();

    // 768th beat without gs_last: the rest up to the next header is dropped
    push_header(grid_header(1, 8'h15, random_motion(), random_motion()));
    gid = grid_random(-640, 639);
    push_data(gid, 1, 768, 1'b0);
    push_data(gid, 1, 40, 1'b1);
    push_data(gid, 41, 60, 1'b0);
    clear_stream_error();
    grid_send(1, grid_random(-640, 639), 8'h16, random_motion(), random_motion());
    grid_wait_idle();
    core_wait(64);
    frames(4'h3, 241, 8);
    expect_frame_epoch(0, 1, last_epoch(0), "pipe 0 after framing errors");
    expect_frame_epoch(1, 1, last_epoch(1), "pipe 1 after framing errors");
    if (ep_count[0] != counts[0] + 1 || ep_count[1] != counts[1] + 1) fail("testbench: framing errors created grids");

    // a complete grid for a disabled pipe is dropped at once
    grid_send(2, grid_random(-640, 639), 8'h17, random_motion(), random_motion());
    grid_wait_idle();
    fabric_wait(20);
    reg_read(12'h010, data);
    if (data[5] !== 1'b1) fail("grid-dropped interrupt not set");
    reg_write(12'h010, 32'h20);
    set_enable(4'hf);
    grid_send(2, grid_random(-640, 639), 8'h18, random_motion(), random_motion());
    grid_wait_idle();
    core_wait(64);
    frames(4'h4, 241, 8);
    expect_frame_epoch(2, 1, last_epoch(2), "first grid after the dropped one");
    fabric_wait(20);
    read_all_registers();
    if (ambiguous_frames != 0) fail("some frames could not be told apart");
  endtask


  // mixed traffic: four geometries, pixel gaps, grids in random order, curve and set changes

  task automatic background_mixed();
    logic [31:0] data;
    int id;
    int choice;
    while (!background_stop) begin
      choice = int'($urandom_range(0, 5));
      case (choice)
        0: begin
          ahb_post(1'b0, 12'h00c, 32'h0, id);
          ahb_post(1'b0, 12'h018, 32'h0, id);
          ahb_post(1'b0, 12'h010, 32'h0, id);
          ahb_drain();
        end
        1: begin
          ahb_post(1'b1, 12'h060, 32'h0, id, 3'd2, 2'b10, 1'b0, int'($urandom_range(0, 6)));
          ahb_post(1'b0, 12'h000, 32'h0, id);
          ahb_post(1'b0, 12'h100, 32'h0, id, 3'd2, 2'b01);
          ahb_post(1'b0, 12'h104, 32'h0, id, 3'd2, 2'b00);
          ahb_drain();
        end
        2: reg_read(12'h200 + 12'(4 * $urandom_range(0, 255)), data);
        3: reg_read(12'h100 + 12'(4 * $urandom_range(0, 16)), data);
        4: reg_read(12'h040 + 12'(4 * $urandom_range(0, 15)), data);
        default: reg_read(12'h014, data);
      endcase
      fabric_wait(int'($urandom_range(5, 120)));
    end
  endtask

  task automatic test_stress();
    int widths [4];
    int heights [4];
    int gaps [4];
    int order [4];
    int motion [17];
    int luma [17];
    int p;
    logic [15:0] mx;
    logic [15:0] my;
    widths = '{256, 241, 300, 241};
    heights = '{20, 16, 12, 30};
    gaps = '{0, 20, 0, 10};
    order = '{0, 1, 2, 3};
    reset_all();
    set_curves(knots_motion_default, knots_luma_default, 1'b1);
    for (int q = 0; q < PIPES; q++) begin
      pipe_setup(q, widths[q], heights[q], 300 + 200 * q, 12 + 4 * q);
    end
    pipes_apply(4'hf);
    set_enable(4'hf);
    reg_write(12'h014, 32'h30);
    first_grids(4'hf);

    for (int q = 0; q < PIPES; q++) begin
      gen_sof_at[q] = core_cycle + 500 * q;
      video_start(q, widths[q], heights[q], 16 + 8 * q, 64 + 40 * q, 5, MODE_RANDOM, gaps[q]);
    end
    background_stop = 1'b0;
    fork
      background_mixed();
    join_none
    for (int i = 0; i < 16; i++) begin
      if (i % 4 == 0) order.shuffle();
      p = order[i % 4];
      mx = random_motion();
      my = random_motion();
      if (i % 5 == 2) begin
        mx = 16'h8000;
        my = 16'h7fff;
      end
      grid_send(p, grid_random(-2048, 2047), 8'(8'h30 + i), mx, my, int'($urandom_range(0, 20)));
      if (i % 4 == 1 && !curve_apply_set) begin
        for (int k = 0; k < 17; k++) begin
          motion[k] = int'($urandom_range(0, 511));
          luma[k] = int'($urandom_range(0, 511));
        end
        set_curves(motion, luma, 1'b1);
      end
      if (i % 3 == 0) begin
        p = int'($urandom_range(0, 3));
        while (cfg_pending[p] && core_cycle <= cfg_window_end[p]) @(core_tick);
        reg_write(12'h040 + 12'(16 * p), 32'($urandom_range(step_for(widths[p], 15) - 400, step_for(widths[p], 15))));
        reg_write(12'h048 + 12'(16 * p), 32'($urandom_range(0, 900)));
        reg_write(12'h04c + 12'(16 * p), 32'($urandom_range(8, 40)));
        reg_write(12'h008, 32'(1 << p));
      end
      while (beat_queue.size() > 800) @(core_tick);
    end
    video_wait(4'hf);
    grid_wait_idle();
    background_stop = 1'b1;
    ahb_drain();
    core_wait(64);
    frames(4'hf, 241, 8);
    for (int q = 0; q < PIPES; q++) begin
      expect_frame_epoch(q, 1, last_epoch(q), "last grid after mixed traffic");
    end
    crossing_bus_count();
  endtask

  // main

  initial begin
    error_count = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    gcount = 0;
    ccount = 1;
    for (int k = 0; k < 17; k++) begin
      curve_motion[0][k] = 256;
      curve_luma[0][k] = 256;
    end
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    core_in_reset = 1'b1;
    core_reset_prev = 1'b0;
    core_judge = 1'b0;
    fabric_sync1 = 1'b0;
    fabric_sync2 = 1'b0;
    fabric_in_reset = 1'b1;
    fabric_reset_prev = 1'b0;
    fabric_rst_n_seen = 1'b0;
    fabric_master_reset = 1'b1;
    fabric_master_reset_prev = 1'b0;
    fabric_judge = 1'b0;
    core_reset_request = 1;
    fabric_reset_request = 1;
    core_reset_ever = 1'b0;
    core_release_cycle = 0;
    core_reset_assert_time = 0;
    core_reset_release_time = 0;
    fabric_reset_release_time = 0;
    apply_write_end = 0;
    irq_enable_busy = 1'b0;
    irq_status_busy = 1'b0;
    irq_expected_prev = 0;
    irq_change_time = 0;
    irq_rise_time = 0;
    irq_prev = 1'b0;
    irq_checks = 0;
    read_bits_checked = 0;
    beat_busy = 1'b0;
    beats_accepted = 0;
    beat_start_at = 0;
    beat_accept_cycle = 0;
    verbose = $test$plusargs("verbose");
    ambiguous_frames = 0;
    check_top_bits = 1'b0;
    rx_state = RX_IDLE;
    rx_count = 0;
    rx_last_complete = 0;
    st_state = 0;
    st_since = 0;
    st_pipe = 0;
    st_epoch = -1;
    st_either = 1'b0;
    st_rise_cycle = 0;
    last_rise_cycle = 0;
    st_rise_count = 0;
    st_timeout = 20000;
    latency_max = 0;
    pixels_checked = 0;
    a_valid = 1'b0;
    d_kind = D_NONE;
    d_waits = 0;
    d_error_first = 1'b0;
    ahb_next_id = 0;
    ahb_transfers = 0;
    ahb_errors_seen = 0;
    maybe_valid = 1'b0;
    ann_valid = 1'b0;
    xb_flits_in = 0;
    xb_flits_out = 0;
    xb_credits_in = 0;
    xb_credits_out = 0;
    xb_load = 60;
    for (int i = 0; i < 1024; i++) begin
      res_done[i] = 1'b0;
      res_resp[i] = 0;
      res_data[i] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      xb_hist_valid[i] = 1'b0;
      xb_hist_credit[i] = 1'b0;
      xb_hist_data[i] = '0;
      xb_hist_side[i] = '0;
    end
    for (int p = 0; p < PIPES; p++) begin
      ep_count[p] = 0;
      epoch_invalidate(p, 0, 0);
      ep_lo[p] = 0;
      last_eof[p] = 0;
      in_frame[p] = 1'b0;
      swaps_seen[p] = 0;
      swaps_known[p] = 1'b1;
      swap_clear_time[p] = 0;
      ctx_serial[p] = 0;
      frames_checked[p] = 0;
      pos_x[p] = 0;
      pos_y[p] = 0;
      gen_active[p] = 1'b0;
      gen_pause[p] = 1'b0;
      gen_frames[p] = 0;
      gen_wait[p] = 0;
      gen_sof_at[p] = 0;
      gen_stop_after[p] = 0;
      gen_gap[p] = 0;
      gen_mode[p] = MODE_RANDOM;
      gen_width[p] = 256;
      gen_height[p] = 24;
      gen_hblank[p] = 16;
      gen_vblank[p] = 64;
      gen_index[p] = 0;
      gen_sof_cycle[p] = 0;
      gen_eof_cycle[p] = 0;
      gen_frame_count[p] = 0;
      golden_select[p] = 0;
      first_after_reset[p] = 1'b0;
      enable_state[p] = 0;
      enable_target[p] = 1'b0;
      cfg_current[p] = '0;
      cfg_pending[p] = 1'b0;
      frame_reg[p] = '0;
      frame_known[p] = 1'b1;
      frame_change_time[p] = 0;
      for (int s = 0; s < 32; s++) begin
        hist_valid[p][s] = 1'b0;
      end
      for (int s = 0; s < 8; s++) begin
        ctx_open[p][s] = 1'b0;
        ctx_failed[p][s] = 1'b0;
        ctx_count[p][s] = 0;
      end
      ctx_current[p] = ctx_reset(p);
    end
    for (int b = 0; b < 6; b++) begin
      irq_model[b] = 0;
    end
    reg_ctrl = '0;
    reg_irq_enable = '0;
    engine_curve = 0;
    curve_apply_set = 1'b0;
    curve_apply_maybe = 1'b0;
    for (int k = 0; k < 17; k++) begin
      reg_motion_knot[k] = 256;
      reg_luma_knot[k] = 256;
    end
    init_knots();

    // ports
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    pix_in_valid = '0;
    pix_in_sof = '0;
    pix_in_eol = '0;
    pix_in_eof = '0;
    pix_in_rgb = '0;
    gs_valid = 1'b0;
    gs_first = 1'b0;
    gs_last = 1'b0;
    gs_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    xb_in_valid = 1'b0;
    xb_credit_in = 1'b0;
    xb_in_data = '0;
    xb_in_side = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rx_buffer = grid_alloc();

    #(0.1);
    $display("test %s, core period %0.3f ns, fabric period %0.3f ns, %0d blend lanes", test_name, core_period_ns,
             fabric_period_ns, LANES);
    run_test();
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "golden": test_golden();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "blend_in_video": test_blend_in_video();
      "commit_timing": test_commit_timing();
      "grid_overwrite": test_grid_overwrite();
      "register_order": test_register_order();
      "enable": test_enable();
      "blend_step": test_blend_step();
      "framing": test_framing();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask


  task automatic finish_run();
    core_wait(40);
    $display("pixels checked %0d, frames checked %0d %0d %0d %0d (%0d not told apart), AHB transfers %0d (%0d ERROR)",
             pixels_checked, frames_checked[0], frames_checked[1], frames_checked[2], frames_checked[3],
             ambiguous_frames, ahb_transfers, ahb_errors_seen);
    $display("irq compared in %0d fabric cycles, %0d register bits compared, %0d flits crossed", irq_checks,
             read_bits_checked, xb_flits_out);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    realtime limit;
    limit = 200000.0;
    #(limit);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
