module ltm_regfile (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // access from the fabric domain
  input  logic          access_request,
  input  logic [9:0]    access_address,
  input  logic [15:0]   access_write_data,
  input  logic          access_write,
  output logic          access_acknowledge,
  output logic [31:0]   access_read_data,
  output logic          core_alive,

  // status and events
  input  logic [3:0]    grid_valid,
  input  logic [3:0]    grid_live_bank,
  input  logic [3:0]    committed,
  input  logic          staging_full,
  input  logic          blend_busy,
  input  logic [3:0]    swap,
  input  logic          stream_error,
  input  logic          grid_dropped,
  input  logic          commit_valid,
  input  logic [1:0]    commit_pipe,
  input  logic [7:0]    commit_frame,

  // configuration
  output logic [3:0]    pipe_enable,
  output logic [63:0]   cfg_step_x,
  output logic [63:0]   cfg_step_y,
  output logic [47:0]   cfg_lum_offset,
  output logic [31:0]   cfg_lum_scale,
  output logic [152:0]  motion_knots,
  output logic [152:0]  luma_knots,
  output logic          curve_apply,
  input  logic          curve_apply_clear,
  output logic          irq_core
);

  localparam logic [31:0] ID_VALUE = 32'h4C544D31;
  localparam int KNOTS = 17;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_APPLY = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDRESS_FRAME = 10'h006;

  // request handshake
  logic        request_sync;
  logic        armed;
  logic        access_decode;
  logic        access_go;
  logic        access_take;
  logic [9:0]  address;
  logic [15:0] write_data;
  logic        write;
  logic [3:0]  alive_count;

  ltm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_sync)
  );

  // a request is taken only after the request line has been seen low since reset, and only once the
  // alive flag is up, by which time the fabric has seen the reset and withdrawn any request it had raised
  // the address is decoded in the cycle after the take, and the register is read or written in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      access_decode <= 1'b0;
      access_go <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      access_decode <= 1'b0;
      access_go <= access_decode;
      if (access_go) begin
        access_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        access_acknowledge <= 1'b0;
        armed <= 1'b1;
      end else if (access_take) begin
        access_decode <= 1'b1;
        armed <= 1'b0;
      end
    end
  end

  assign access_take = request_sync && armed && core_alive && !access_acknowledge && !access_decode && !access_go;

  always_ff @(posedge clk) begin
    if (access_take) begin
      address <= access_address;
      write_data <= access_write_data;
      write <= access_write;
    end
  end

  // the alive flag rises 16 cycles after reset, so that even the shortest core reset is seen through the
  // fabric synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_count <= '0;
      core_alive <= 1'b0;
    end else begin
      if (alive_count != 4'hF) begin
        alive_count <= alive_count + 1'b1;
      end
      core_alive <= alive_count == 4'hF;
    end
  end

  // decode
  logic       write_go;
  logic       set_hit;
  logic       motion_hit;
  logic       luma_hit;
  logic [4:0] knot_index;

  assign write_go = access_go && write;
  assign set_hit = address[9:4] == 6'h01;
  assign knot_index = address[4:0];
  assign motion_hit = (address[9:5] == 5'h02) && (knot_index < 5'(KNOTS));
  assign luma_hit = (address[9:5] == 5'h03) && (knot_index < 5'(KNOTS));

  // registered selects
  // The register file's flops lie far apart, so a decode and a read in one cycle missed timing by 160 ps on
  // global routes. Reads and writes use these one-hot selects, loaded in the decode cycle.
  localparam int MISC = 7;
  logic [MISC-1:0]  select_misc;
  logic [15:0]      select_set;
  logic [KNOTS-1:0] select_motion;
  logic [KNOTS-1:0] select_luma;
  logic             select_set_any;
  logic             select_knot_any;

  always_ff @(posedge clk) begin
    if (access_decode) begin
      for (int i = 0; i < MISC; i++) begin
        select_misc[i] <= address == 10'(i);
      end
      for (int i = 0; i < 16; i++) begin
        select_set[i] <= set_hit && (address[3:0] == 4'(i));
      end
      for (int k = 0; k < KNOTS; k++) begin
        select_motion[k] <= motion_hit && (knot_index == 5'(k));
        select_luma[k] <= luma_hit && (knot_index == 5'(k));
      end
      select_set_any <= set_hit;
      select_knot_any <= motion_hit || luma_hit;
    end
  end

  // control, apply and interrupts
  logic [3:0]  pipe_apply;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;
  logic [31:0] frame;

  assign irq_set = {grid_dropped, stream_error, swap};
  assign irq_clear = (write_go && select_misc[int'(ADDRESS_IRQ_STATUS)]) ? write_data[5:0] : 6'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_enable <= '0;
      pipe_apply <= '0;
      curve_apply <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      irq_core <= 1'b0;
      frame <= '0;
    end else begin
      pipe_apply <= '0;
      if (write_go && select_misc[int'(ADDRESS_CTRL)]) begin
        pipe_enable <= write_data[3:0];
      end
      if (write_go && select_misc[int'(ADDRESS_APPLY)]) begin
        pipe_apply <= write_data[3:0];
      end
      if (write_go && select_misc[int'(ADDRESS_APPLY)] && write_data[4]) begin
        curve_apply <= 1'b1;
      end else if (curve_apply_clear) begin
        curve_apply <= 1'b0;
      end
      if (write_go && select_misc[int'(ADDRESS_IRQ_ENABLE)]) begin
        irq_enable <= write_data[5:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_core <= |(irq_status & irq_enable);
      for (int p = 0; p < 4; p++) begin
        if (commit_valid && (commit_pipe == 2'(p))) begin
          frame[8*p +: 8] <= commit_frame;
        end
      end
    end
  end

  // staging sets, written rarely, so on a gated clock
  logic        set_clk;
  logic [15:0] step_x [4];
  logic [15:0] step_y [4];
  logic [11:0] lum_offset [4];
  logic [7:0]  lum_scale [4];

  ltm_clock_gate u_set_clock_gate (
    .clk       (clk),
    .enable    ((write_go && select_set_any) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        step_x[p] <= '0;
        step_y[p] <= '0;
        lum_offset[p] <= '0;
        lum_scale[p] <= '0;
      end else if (write_go) begin
        if (select_set[4*p]) begin
          step_x[p] <= write_data[15:0];
        end
        if (select_set[4*p+1]) begin
          step_y[p] <= write_data[15:0];
        end
        if (select_set[4*p+2]) begin
          lum_offset[p] <= write_data[11:0];
        end
        if (select_set[4*p+3]) begin
          lum_scale[p] <= write_data[7:0];
        end
      end
    end
  end

  // pipe configuration, copied from the staging set by an apply bit
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        cfg_step_x[16*p +: 16] <= '0;
        cfg_step_y[16*p +: 16] <= '0;
        cfg_lum_offset[12*p +: 12] <= '0;
        cfg_lum_scale[8*p +: 8] <= '0;
      end else if (pipe_apply[p]) begin
        cfg_step_x[16*p +: 16] <= step_x[p];
        cfg_step_y[16*p +: 16] <= step_y[p];
        cfg_lum_offset[12*p +: 12] <= lum_offset[p];
        cfg_lum_scale[8*p +: 8] <= lum_scale[p];
      end
    end
  end

  // curve knots, also on a gated clock
  logic knot_clk;

  ltm_clock_gate u_knot_clock_gate (
    .clk       (clk),
    .enable    ((write_go && select_knot_any) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (knot_clk)
  );

  always_ff @(posedge knot_clk) begin
    for (int k = 0; k < KNOTS; k++) begin
      if (!rst_n) begin
        motion_knots[9*k +: 9] <= 9'd256;
        luma_knots[9*k +: 9] <= 9'd256;
      end else if (write_go) begin
        if (select_motion[k]) begin
          motion_knots[9*k +: 9] <= write_data[8:0];
        end
        if (select_luma[k]) begin
          luma_knots[9*k +: 9] <= write_data[8:0];
        end
      end
    end
  end

  // read
  logic [31:0] misc_value [MISC];
  logic [31:0] read_value;

  assign misc_value[int'(ADDRESS_ID)] = ID_VALUE;
  assign misc_value[int'(ADDRESS_CTRL)] = {28'h0, pipe_enable};
  assign misc_value[int'(ADDRESS_APPLY)] = {27'h0, curve_apply, 4'h0};
  assign misc_value[int'(ADDRESS_STATUS)] = {18'h0, blend_busy, staging_full, committed, grid_live_bank, grid_valid};
  assign misc_value[int'(ADDRESS_IRQ_STATUS)] = {26'h0, irq_status};
  assign misc_value[int'(ADDRESS_IRQ_ENABLE)] = {26'h0, irq_enable};
  assign misc_value[int'(ADDRESS_FRAME)] = frame;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < MISC; i++) begin
      read_value = read_value | ({32{select_misc[i]}} & misc_value[i]);
    end
    for (int p = 0; p < 4; p++) begin
      read_value = read_value | ({32{select_set[4*p]}} & {16'h0, step_x[p]});
      read_value = read_value | ({32{select_set[4*p+1]}} & {16'h0, step_y[p]});
      read_value = read_value | ({32{select_set[4*p+2]}} & {20'h0, lum_offset[p]});
      read_value = read_value | ({32{select_set[4*p+3]}} & {24'h0, lum_scale[p]});
    end
    for (int k = 0; k < KNOTS; k++) begin
      read_value = read_value | ({32{select_motion[k]}} & {23'h0, motion_knots[9*k +: 9]});
      read_value = read_value | ({32{select_luma[k]}} & {23'h0, luma_knots[9*k +: 9]});
    end
  end

  always_ff @(posedge clk) begin
    if (access_go) begin
      access_read_data <= write ? 32'h0 : read_value;
    end
  end

endmodule
