module ltm_blend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // staging
  input  logic         staging_full,
  input  logic [1:0]   grid_pipe,
  input  logic [7:0]   grid_frame,
  input  logic [15:0]  grid_motion_x,
  input  logic [15:0]  grid_motion_y,
  output logic         staging_free,
  output logic         staging_read_enable,
  output logic [9:0]   staging_read_index,
  input  logic         staging_read_valid,
  input  logic [127:0] staging_read_data,

  // register file
  input  logic [3:0]   pipe_enable,
  input  logic [152:0] motion_knots,
  input  logic [152:0] luma_knots,
  input  logic         curve_apply,
  output logic         curve_apply_clear,
  output logic [3:0]   committed,
  output logic         blend_busy,
  output logic [3:0]   swap,
  output logic         grid_dropped,
  output logic         commit_valid,
  output logic [1:0]   commit_pipe,
  output logic [7:0]   commit_frame,

  // grid ports
  output logic [3:0]   grid_wr_valid,
  output logic [9:0]   grid_wr_addr,
  output logic [127:0] grid_wr_data,
  output logic [3:0]   grid_rd_valid,
  output logic [9:0]   grid_rd_addr,
  input  logic [511:0] grid_rd_data,
  input  logic [3:0]   grid_rd_data_valid,
  output logic [3:0]   grid_commit,
  input  logic [3:0]   grid_valid,
  input  logic [3:0]   grid_live_bank
);

  localparam int LANES = ltm_pkg::BLEND_LANES;
  localparam int CREDIT = ltm_pkg::READ_QUEUE_DEPTH;
  // The word queues hold the reads in flight and the words that wait for the window. A word reaches
  // the window about 9 cycles after its read is issued; at four lanes the window takes a word every
  // cycle, more than 8 in 9 cycles, so the queues then have 16 places.
  localparam int QUEUE_DEPTH = (LANES == 4) ? 2 * CREDIT : CREDIT;
  localparam int LANE_LATENCY = 9;
  localparam int SETUP_CYCLES = 5;
  localparam logic [9:0] LAST_INDEX = 10'(ltm_pkg::GRID_WORDS - 1);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    BLEND,
    COMMIT,
    DRAIN,
    FREE
  } state_t;

  state_t      state;
  logic [1:0]  pipe;
  logic        first_grid;
  logic        start;
  logic        discard;
  logic        abandon;
  logic        pipe_enabled;
  logic [3:0]  live_bank_seen;
  logic [2:0]  setup_count;
  logic [$clog2(CREDIT):0] read_outstanding;
  logic        write_complete;
  logic [9:0]  write_index;

  // grid port address of stream word i: row i[9:6] goes to memory row mod 3, word (row div 3) x 64 + i[5:0]
  function automatic logic [9:0] port_address(input logic [9:0] index);
    logic [1:0] memory;
    logic [1:0] row_group;
    case (index[9:6])
      4'd0: {memory, row_group} = {2'd0, 2'd0};
      4'd1: {memory, row_group} = {2'd1, 2'd0};
      4'd2: {memory, row_group} = {2'd2, 2'd0};
      4'd3: {memory, row_group} = {2'd0, 2'd1};
      4'd4: {memory, row_group} = {2'd1, 2'd1};
      4'd5: {memory, row_group} = {2'd2, 2'd1};
      4'd6: {memory, row_group} = {2'd0, 2'd2};
      4'd7: {memory, row_group} = {2'd1, 2'd2};
      4'd8: {memory, row_group} = {2'd2, 2'd2};
      4'd9: {memory, row_group} = {2'd0, 2'd3};
      4'd10: {memory, row_group} = {2'd1, 2'd3};
      default: {memory, row_group} = {2'd2, 2'd3};
    endcase
    return {memory, row_group, index[5:0]};
  endfunction

  assign pipe_enabled = pipe_enable[pipe];
  assign start = (state == IDLE) && staging_full && pipe_enable[grid_pipe] && !committed[grid_pipe];
  assign discard = (state == IDLE) && staging_full && !pipe_enable[grid_pipe];
  assign abandon = !pipe_enabled && ((state == SETUP) || (state == BLEND) || (state == COMMIT));
  assign blend_busy = state != IDLE;
  assign staging_free = state == FREE;
  assign curve_apply_clear = start && curve_apply;

  // engine copy of the curves, loaded only at a blend start
  logic         curve_copy_load;
  logic         curve_clk;
  logic [152:0] motion_copy;
  logic [152:0] luma_copy;

  assign curve_copy_load = curve_apply_clear || !rst_n;

  ltm_clock_gate u_curve_clock_gate (
    .clk       (clk),
    .enable    (curve_copy_load),
    .scan_en   (scan_en),
    .gated_clk (curve_clk)
  );

  always_ff @(posedge curve_clk) begin
    if (!rst_n) begin
      motion_copy <= {17{9'd256}};
      luma_copy <= {17{9'd256}};
    end else begin
      motion_copy <= motion_knots;
      luma_copy <= luma_knots;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pipe <= '0;
      first_grid <= 1'b0;
      setup_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (discard) begin
            state <= FREE;
          end else if (start) begin
            state <= SETUP;
            pipe <= grid_pipe;
            first_grid <= !grid_valid[grid_pipe];
            setup_count <= '0;
          end
        end
        SETUP: begin
          setup_count <= setup_count + 1'b1;
          if (abandon) begin
            state <= FREE;
          end else if (setup_count == 3'(SETUP_CYCLES - 1)) begin
            state <= BLEND;
          end
        end
        BLEND: begin
          if (abandon) begin
            state <= DRAIN;
          end else if (write_complete && (write_index == LAST_INDEX)) begin
            state <= COMMIT;
          end
        end
        COMMIT: begin
          state <= FREE;
        end
        DRAIN: begin
          if (read_outstanding == '0) begin
            state <= FREE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // commit and the flags that follow it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_commit <= '0;
      commit_valid <= 1'b0;
      committed <= '0;
      live_bank_seen <= '0;
      swap <= '0;
      grid_dropped <= 1'b0;
    end else begin
      live_bank_seen <= grid_live_bank;
      swap <= grid_live_bank ^ live_bank_seen;
      grid_dropped <= discard;
      commit_valid <= (state == COMMIT) && !abandon;
      for (int p = 0; p < 4; p++) begin
        grid_commit[p] <= (state == COMMIT) && !abandon && (pipe == 2'(p));
        if ((state == COMMIT) && !abandon && (pipe == 2'(p))) begin
          committed[p] <= 1'b1;
        end else if (!pipe_enable[p] || (grid_live_bank[p] != live_bank_seen[p])) begin
          committed[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMMIT) begin
      commit_pipe <= pipe;
      commit_frame <= grid_frame;
    end
  end

  // motion value, once per grid
  logic [15:0] motion_x_magnitude;
  logic [15:0] motion_y_magnitude;
  logic [16:0] motion_sum;
  logic [11:0] motion_input;
  logic [8:0]  motion_curve;
  logic [8:0]  motion_value;

  always_ff @(posedge clk) begin
    motion_x_magnitude <= grid_motion_x[15] ? 16'(-grid_motion_x) : grid_motion_x;
    motion_y_magnitude <= grid_motion_y[15] ? 16'(-grid_motion_y) : grid_motion_y;
  end

  assign motion_sum = {1'b0, motion_x_magnitude} + {1'b0, motion_y_magnitude};

  always_ff @(posedge clk) begin
    motion_input <= (motion_sum > 17'd4095) ? 12'd4095 : motion_sum[11:0];
  end

  ltm_curve u_motion_curve (
    .clk   (clk),
    .knots (motion_copy),
    .x     (motion_input),
    .y     (motion_curve)
  );

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      motion_value <= motion_curve;
    end
  end

  // read issue, limited by the partition's read queue (at most CREDIT reads without their data_valid
  // pulse) and by the free places in the word queues
  logic [9:0] issue_index;
  logic       issue_done;
  logic       issue;
  logic [$clog2(QUEUE_DEPTH):0] in_flight;
  logic       returned;
  logic       window_fill;

  assign issue = (state == BLEND) && !abandon && !issue_done
                 && (read_outstanding != ($clog2(CREDIT)+1)'(CREDIT))
                 && (in_flight != ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH));
  assign returned = |(grid_rd_data_valid & (4'b0001 << pipe));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_index <= '0;
      issue_done <= 1'b0;
      in_flight <= '0;
      read_outstanding <= '0;
      staging_read_enable <= 1'b0;
      grid_rd_valid <= '0;
    end else begin
      if (state == SETUP) begin
        issue_index <= '0;
        issue_done <= 1'b0;
        in_flight <= '0;
      end else begin
        if (issue) begin
          issue_index <= issue_index + 1'b1;
          issue_done <= issue_index == LAST_INDEX;
        end
        in_flight <= in_flight + ($clog2(QUEUE_DEPTH)+1)'(issue) - ($clog2(QUEUE_DEPTH)+1)'(window_fill);
      end
      // counted from the issue, so that the read that the next cycle's grid_rd_valid carries is in it
      read_outstanding <= read_outstanding + ($clog2(CREDIT)+1)'(issue && !first_grid)
                          - ($clog2(CREDIT)+1)'(returned);
      staging_read_enable <= issue;
      for (int p = 0; p < 4; p++) begin
        grid_rd_valid[p] <= issue && !first_grid && (pipe == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    staging_read_index <= issue_index;
    grid_rd_addr <= port_address(issue_index);
  end

  // word queues, the previous grid from the partition and the new one from staging
  logic         flush;
  logic         new_ready;
  logic         previous_ready;
  logic [127:0] new_head;
  logic [127:0] previous_head;
  logic [127:0] previous_return;

  assign flush = state != BLEND;

  always_comb begin
    previous_return = '0;
    for (int p = 0; p < 4; p++) begin
      if (pipe == 2'(p)) begin
        previous_return = grid_rd_data[128*p +: 128];
      end
    end
  end

  ltm_blend_fifo #(
    .WIDTH (128),
    .DEPTH (QUEUE_DEPTH)
  ) u_new_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .push      (staging_read_valid && !flush),
    .push_data (staging_read_data),
    .pop       (window_fill),
    .not_empty (new_ready),
    .head      (new_head)
  );

  ltm_blend_fifo #(
    .WIDTH (128),
    .DEPTH (QUEUE_DEPTH)
  ) u_previous_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .push      (returned && !flush),
    .push_data (previous_return),
    .pop       (window_fill && !first_grid),
    .not_empty (previous_ready),
    .head      (previous_head)
  );

  // two-word window, LANES entries taken per cycle in stream order
  logic [127:0] new_window [2];
  logic [127:0] previous_window [2];
  logic [1:0]   window_count;
  logic [1:0]   entry_offset;
  logic         emit;
  logic [2:0]   advance;
  logic         word_used;
  logic [1:0]   window_left;

  assign emit = (state == BLEND) && ({window_count, 2'b00} >= (4'(entry_offset) + 4'(LANES)));
  assign advance = 3'(entry_offset) + 3'(LANES);
  assign word_used = emit && advance[2];
  assign window_left = window_count - 2'(word_used);
  assign window_fill = (state == BLEND) && new_ready && (first_grid || previous_ready) && (window_left != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      window_count <= '0;
      entry_offset <= '0;
    end else begin
      window_count <= window_left + 2'(window_fill);
      if (emit) begin
        entry_offset <= advance[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_used) begin
      new_window[0] <= new_window[1];
      previous_window[0] <= previous_window[1];
    end
    if (window_fill) begin
      new_window[window_left[0]] <= new_head;
      previous_window[window_left[0]] <= first_grid ? new_head : previous_head;
    end
  end

  // lanes
  logic [31:0] lane_new [LANES];
  logic [31:0] lane_previous [LANES];
  logic [31:0] lane_result [LANES];
  logic [LANE_LATENCY:0] lane_valid;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] position;
      position = 3'(entry_offset) + 3'(l);
      lane_new[l] <= new_window[position[2]][32*position[1:0] +: 32];
      lane_previous[l] <= previous_window[position[2]][32*position[1:0] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[LANE_LATENCY-1:0], emit};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ltm_blend_lane u_lane (
      .clk            (clk),
      .new_entry      (lane_new[l]),
      .previous_entry (lane_previous[l]),
      .motion_value   (motion_value),
      .luma_knots     (luma_copy),
      .result         (lane_result[l])
    );
  end

  // results packed back into words
  logic [1:0]   pack_offset;
  logic [31:0]  pack_entries [4];
  logic [31:0]  word_entries [4];
  logic [2:0]   pack_advance;
  logic         result_valid;

  assign result_valid = lane_valid[LANE_LATENCY];
  assign pack_advance = 3'(pack_offset) + 3'(LANES);
  assign write_complete = result_valid && pack_advance[2];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_entries[j] = pack_entries[j];
      for (int l = 0; l < LANES; l++) begin
        if (3'(pack_offset) + 3'(l) == 3'(j)) begin
          word_entries[j] = lane_result[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      for (int j = 0; j < 4; j++) begin
        for (int l = 0; l < LANES; l++) begin
          if (3'(pack_offset) + 3'(l) == 3'(j)) begin
            pack_entries[j] <= lane_result[l];
          end
          if (3'(pack_offset) + 3'(l) == 3'(j + 4)) begin
            pack_entries[j] <= lane_result[l];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pack_offset <= '0;
      write_index <= '0;
      grid_wr_valid <= '0;
    end else begin
      if (result_valid) begin
        pack_offset <= pack_advance[1:0];
      end
      if (write_complete) begin
        write_index <= write_index + 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        grid_wr_valid[p] <= write_complete && pipe_enabled && (pipe == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_complete) begin
      grid_wr_addr <= port_address(write_index);
      grid_wr_data <= {word_entries[3], word_entries[2], word_entries[1], word_entries[0]};
    end
  end

endmodule
