`timescale 1ns/100fs

module reset_xcheck_tb;

  localparam real CORE_HALF = 0.4715;
  localparam real FABRIC_HALF = 1.0;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  // rising edges before outputs are judged: the two-cycle flush of the crossing bus
  localparam int SETTLE_EDGES = 2;

  localparam int SIGNALS = 12;

  logic           core_clk = 1'b0;
  logic           core_rst_n = 1'b0;
  logic           fabric_clk = 1'b0;
  logic           fabric_rst_n = 1'b0;
  logic [3:0]     pix_in_valid = '0;
  logic [3:0]     pix_in_sof = '0;
  logic [3:0]     pix_in_eol = '0;
  logic [3:0]     pix_in_eof = '0;
  logic [239:0]   pix_in_rgb = '0;
  logic [3:0]     pix_out_valid;
  logic [3:0]     pix_out_sof;
  logic [3:0]     pix_out_eol;
  logic [3:0]     pix_out_eof;
  logic [143:0]   pix_out_rgb;
  logic           gs_valid = 1'b0;
  logic           gs_first = 1'b0;
  logic           gs_last = 1'b0;
  logic [127:0]   gs_data = '0;
  logic           gs_ready;
  logic           ahb_hsel = 1'b0;
  logic [11:0]    ahb_haddr = '0;
  logic [1:0]     ahb_htrans = '0;
  logic [2:0]     ahb_hsize = 3'd2;
  logic           ahb_hwrite = 1'b0;
  logic [31:0]    ahb_hwdata = '0;
  logic           ahb_hready = 1'b1;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;
  logic           irq;
  // held low from power-up, which is the bus owner's flush
  logic           xb_in_valid = 1'b0;
  logic [511:0]   xb_in_data = '0;
  logic [31:0]    xb_in_side = '0;
  logic           xb_credit_out;
  logic           xb_out_valid;
  logic [511:0]   xb_out_data;
  logic [31:0]    xb_out_side;
  logic           xb_credit_in = 1'b0;
  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;
  logic [21:0]    scan_in = '0;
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

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // per signal: samples, unknown in reset, unknown after release, first unknown
  string  names [SIGNALS];
  string  domains [SIGNALS];
  int     samples [SIGNALS];
  int     unknown_in_reset [SIGNALS];
  int     unknown_after [SIGNALS];
  realtime first_time [SIGNALS];
  string  first_value [SIGNALS];
  string  last_value [SIGNALS];
  int     idle_samples;
  int     idle_nonzero;
  realtime idle_first_time;
  int     core_edges;
  int     fabric_edges;

  initial begin
    names = '{"gs_ready", "pix_out_valid", "pix_out_sof", "pix_out_eol", "pix_out_eof", "pix_out_rgb",
              "scan_out", "ahb_hreadyout", "ahb_hresp", "irq", "xb_credit_out", "xb_out_valid"};
    domains = '{"core", "core", "core", "core", "core", "core",
                "core", "fabric", "fabric", "fabric", "fabric", "fabric"};
    for (int i = 0; i < SIGNALS; i++) begin
      samples[i] = 0;
      unknown_in_reset[i] = 0;
      unknown_after[i] = 0;
      first_value[i] = "-";
      last_value[i] = "-";
    end
    idle_samples = 0;
    idle_nonzero = 0;
    core_edges = 0;
    fabric_edges = 0;
  end

  task automatic judge(input int index, input logic [143:0] value, input bit in_reset);
    samples[index]++;
    last_value[index] = $sformatf("%0h", value);
    if ((^value) === 1'bx) begin
      if (in_reset) begin
        unknown_in_reset[index]++;
      end else begin
        unknown_after[index]++;
      end
      if (first_value[index] == "-") begin
        first_time[index] = $realtime;
        first_value[index] = $sformatf("%0h", value);
      end
    end
  endtask

  // sampled at the falling edge, away from every rising edge
  always @(posedge core_clk) core_edges++;
  always @(posedge fabric_clk) fabric_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      judge(0, 144'(gs_ready), !core_rst_n);
      judge(1, 144'(pix_out_valid), !core_rst_n);
      judge(2, 144'(pix_out_sof), !core_rst_n);
      judge(3, 144'(pix_out_eol), !core_rst_n);
      judge(4, 144'(pix_out_eof), !core_rst_n);
      judge(5, pix_out_rgb, !core_rst_n);
      judge(6, 144'(scan_out), !core_rst_n);
      // idle pipes: flags and pixel zero
      for (int p = 0; p < 4; p++) begin
        if (pix_out_valid[p] === 1'b0) begin
          idle_samples++;
          if ({pix_out_sof[p], pix_out_eol[p], pix_out_eof[p], pix_out_rgb[36*p +: 36]} !== '0) begin
            if (idle_nonzero == 0) begin
              idle_first_time = $realtime;
            end
            idle_nonzero++;
          end
        end
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_edges >= SETTLE_EDGES) begin
      judge(7, 144'(ahb_hreadyout), !fabric_rst_n);
      judge(8, 144'(ahb_hresp), !fabric_rst_n);
      judge(9, 144'(irq), !fabric_rst_n);
      judge(10, 144'(xb_credit_out), !fabric_rst_n);
      judge(11, 144'(xb_out_valid), !fabric_rst_n);
    end
  end

  // resets from power-up, released between edges
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_HALF / 2) core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        #(FABRIC_HALF / 2) fabric_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #(CORE_HALF / 2);
    for (int i = 0; i < SIGNALS; i++) begin
      $display("xcheck signal %s %s %0d %0d %0d %s %0.3f %s", names[i], domains[i], samples[i],
               unknown_in_reset[i], unknown_after[i], first_value[i],
               first_value[i] == "-" ? 0.0 : first_time[i], last_value[i]);
    end
    $display("xcheck idle %0d %0d %0.3f", idle_samples, idle_nonzero, idle_nonzero == 0 ? 0.0 : idle_first_time);
    $display("xcheck done %0d %0d", core_edges, fabric_edges);
    $finish;
  end

endmodule
