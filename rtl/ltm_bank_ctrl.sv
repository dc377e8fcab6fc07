module ltm_bank_ctrl
  import ltm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      grid_wr_valid,
  input  logic [GRID_ADDR_BITS-1:0] grid_wr_addr,
  input  logic [GRID_DATA_BITS-1:0] grid_wr_data,
  input  logic                      grid_rd_valid,
  input  logic [GRID_ADDR_BITS-1:0] grid_rd_addr,
  output logic [GRID_DATA_BITS-1:0] grid_rd_data,
  output logic                      grid_rd_data_valid,
  input  logic                      grid_commit,
  input  logic                      cfg_enable,
  output logic                      grid_live_bank,
  output logic                      grid_valid,

  input  logic                      frame_start,
  input  logic                      in_frame,
  input  logic                      pipe_busy,
  input  logic                      line_end,
  input  logic [3:0]                next_row,
  input  logic                      column_valid,
  input  logic [3:0]                column,

  output logic                      window_write,
  output logic [1:0]                window_slot,
  output logic [1:0]                window_quad,
  output logic [8*GAIN_BITS-1:0]    window_data
);

  localparam int MEMORIES = 3;
  localparam int RAMS = 2 * MEMORIES;
  localparam logic [3:0] LAST_COLUMN = 4'(GRID_COLUMNS - 1);

  // memory and word base of grid row r, for a row of a window fetch
  function automatic logic [1:0] memory_of(input logic [3:0] r);
    memory_of = 2'(r % 3);
  endfunction

  function automatic logic [1:0] base_of(input logic [3:0] r);
    base_of = 2'(r / 3);
  endfunction

  function automatic logic [4*GAIN_BITS-1:0] gains_of(input logic [GRID_DATA_BITS-1:0] word);
    for (int j = 0; j < 4; j++) begin
      gains_of[GAIN_BITS*j +: GAIN_BITS] = word[32*j+20 +: GAIN_BITS];
    end
  endfunction

  logic                      live;
  logic                      commit_pending;
  logic                      preload_active;
  logic                      abandon;
  logic                      swap;

  logic                      reload_pending;
  logic                      ahead_pending;
  logic [3:0]                ahead_column;
  logic [3:0]                ahead_last;
  logic                      ahead_trigger;
  logic                      line_open;
  logic [3:0]                window_row;
  logic                      preload_request;

  logic                      seq_busy;
  logic                      seq_reload;
  logic                      seq_preload;
  logic                      seq_bank;
  logic [3:0]                seq_row;
  logic [3:0]                seq_column;
  logic [1:0]                seq_quad;
  logic                      seq_more;
  logic                      seq_issue;
  logic                      seq_done;
  logic                      seq_free;
  logic [1:0]                seq_memory [2];
  logic [7:0]                seq_address [2];
  logic [1:0]                seq_slot;
  logic [1:0]                seq_j;

  logic                      fetch_valid [1:3];
  logic                      fetch_preload [1:3];
  logic                      fetch_last [1:3];
  logic [1:0]                fetch_slot [1:3];
  logic [1:0]                fetch_quad [1:3];
  logic                      fetch_bank [1:2];
  logic [3:0]                fetch_memory [1:2];

  logic                      queue_valid;
  logic                      queue_bank;
  logic [GRID_ADDR_BITS-1:0] queue_address;
  logic                      read_issue;
  logic                      read_valid [1:2];
  logic                      read_bank [1:2];
  logic [1:0]                read_memory [1:2];

  logic                      ram_ce [RAMS];
  logic                      ram_we [RAMS];
  logic [7:0]                ram_address [RAMS];
  logic [GRID_DATA_BITS-1:0] ram_rdata [RAMS];
  logic [GRID_DATA_BITS-1:0] write_data;
  logic                      write_clk;
  logic [GRID_DATA_BITS-1:0] fetch_word [2];
  logic [GRID_DATA_BITS-1:0] read_word;

  assign grid_live_bank = live;

  // commit, preload and swap
  assign abandon = frame_start || !cfg_enable;
  assign swap = fetch_valid[3] && fetch_preload[3] && fetch_last[3] && !abandon;

  // the preload waits for the line reload and for the last pixels to pass the window
  assign preload_request = commit_pending && cfg_enable && !preload_active && !in_frame && !frame_start
                           && !pipe_busy && !reload_pending && !ahead_pending && seq_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      grid_valid <= 1'b0;
      commit_pending <= 1'b0;
      preload_active <= 1'b0;
    end else begin
      if (swap) begin
        live <= !live;
      end
      if (!cfg_enable) begin
        grid_valid <= 1'b0;
      end else if (swap) begin
        grid_valid <= 1'b1;
      end
      if (!cfg_enable) begin
        commit_pending <= 1'b0;
      end else if (grid_commit) begin
        commit_pending <= 1'b1;
      end else if (swap) begin
        commit_pending <= 1'b0;
      end
      if (abandon || swap) begin
        preload_active <= 1'b0;
      end else if (preload_request) begin
        preload_active <= 1'b1;
      end
    end
  end

  // window fetch requests
  assign ahead_trigger = column_valid && line_open && !line_end
                         && column + 1'b1 == ahead_last && ahead_last != LAST_COLUMN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_pending <= 1'b0;
      ahead_pending <= 1'b0;
      ahead_column <= '0;
      ahead_last <= 4'd1;
      line_open <= 1'b0;
      window_row <= '0;
    end else begin
      if (line_end) begin
        reload_pending <= 1'b1;
      end else if (seq_free) begin
        reload_pending <= 1'b0;
      end

      if (line_end) begin
        ahead_pending <= 1'b0;
      end else if (ahead_trigger) begin
        ahead_pending <= 1'b1;
        ahead_column <= ahead_last + 1'b1;
      end else if (seq_free && !reload_pending) begin
        ahead_pending <= 1'b0;
      end

      if (line_end) begin
        line_open <= 1'b0;
      end else if (swap || (seq_done && seq_reload)) begin
        line_open <= 1'b1;
      end

      if (swap || (seq_done && seq_reload)) begin
        ahead_last <= 4'd1;
      end else if (ahead_trigger) begin
        ahead_last <= ahead_last + 1'b1;
      end

      if (line_end) begin
        window_row <= next_row;
      end else if (swap) begin
        window_row <= '0;
      end
    end
  end

  // fetch sequencer, two words per cycle from rows r and r + 1
  assign seq_issue = seq_busy && !(seq_preload && (grid_wr_valid || abandon));
  assign seq_done = seq_issue && seq_quad == 2'd3 && !seq_more;
  assign seq_free = !seq_busy || seq_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_busy <= 1'b0;
    end else if (seq_free) begin
      seq_busy <= reload_pending || ahead_pending || preload_request;
    end else if (seq_preload && abandon) begin
      seq_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_free) begin
      seq_quad <= '0;
      if (reload_pending) begin
        seq_reload <= 1'b1;
        seq_preload <= 1'b0;
        seq_bank <= live;
        seq_row <= window_row;
        seq_column <= '0;
        seq_more <= 1'b1;
      end else if (ahead_pending) begin
        seq_reload <= 1'b0;
        seq_preload <= 1'b0;
        seq_bank <= live;
        seq_row <= window_row;
        seq_column <= ahead_column;
        seq_more <= 1'b0;
      end else begin
        seq_reload <= 1'b0;
        seq_preload <= 1'b1;
        seq_bank <= !live;
        seq_row <= '0;
        seq_column <= '0;
        seq_more <= 1'b1;
      end
    end else if (seq_issue) begin
      seq_quad <= seq_quad + 1'b1;
      if (seq_quad == 2'd3) begin
        seq_column <= seq_column + 1'b1;
        seq_more <= 1'b0;
      end
    end
  end

  assign seq_memory[0] = memory_of(seq_row);
  assign seq_memory[1] = memory_of(seq_row + 1'b1);
  assign seq_address[0] = {base_of(seq_row), seq_column, seq_quad};
  assign seq_address[1] = {base_of(seq_row + 1'b1), seq_column, seq_quad};

  // same slot rule as the corner selection
  assign seq_j = 2'(seq_column % 3);
  assign seq_slot = {seq_j[1] ^ seq_bank, seq_j[0]};

  // fetch tags: memory read, read data, window write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid[1] <= 1'b0;
      fetch_valid[2] <= 1'b0;
      fetch_valid[3] <= 1'b0;
    end else begin
      fetch_valid[1] <= seq_issue;
      fetch_valid[2] <= fetch_valid[1] && !(abandon && fetch_preload[1]);
      fetch_valid[3] <= fetch_valid[2] && !(abandon && fetch_preload[2]);
    end
  end

  always_ff @(posedge clk) begin
    fetch_preload[1] <= seq_preload;
    fetch_last[1] <= seq_quad == 2'd3 && !seq_more;
    fetch_slot[1] <= seq_slot;
    fetch_quad[1] <= seq_quad;
    fetch_bank[1] <= seq_bank;
    fetch_memory[1] <= {seq_memory[1], seq_memory[0]};
    fetch_preload[2] <= fetch_preload[1];
    fetch_last[2] <= fetch_last[1];
    fetch_slot[2] <= fetch_slot[1];
    fetch_quad[2] <= fetch_quad[1];
    fetch_bank[2] <= fetch_bank[1];
    fetch_memory[2] <= fetch_memory[1];
    fetch_preload[3] <= fetch_preload[2];
    fetch_last[3] <= fetch_last[2];
    fetch_slot[3] <= fetch_slot[2];
    fetch_quad[3] <= fetch_quad[2];
  end

  for (genvar r = 0; r < 2; r++) begin : g_fetch_word
    assign fetch_word[r] = ram_rdata[3*fetch_bank[2] + fetch_memory[2][2*r +: 2]];
  end

  always_ff @(posedge clk) begin
    window_data <= {gains_of(fetch_word[1]), gains_of(fetch_word[0])};
  end

  assign window_write = fetch_valid[3];
  assign window_slot = fetch_slot[3];
  assign window_quad = fetch_quad[3];

  // grid reads keep the live bank of the cycle that accepts them, and wait while a window
  // fetch or a grid write uses their memory
  ltm_read_queue #(.WIDTH(GRID_ADDR_BITS+1), .DEPTH(READ_QUEUE_DEPTH)) u_read_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (grid_rd_valid),
    .push_data  ({live, grid_rd_addr}),
    .pop        (read_issue),
    .head_valid (queue_valid),
    .head_data  ({queue_bank, queue_address})
  );

  assign read_issue = queue_valid
                      && !(seq_issue && seq_bank == queue_bank
                           && (seq_memory[0] == queue_address[9:8] || seq_memory[1] == queue_address[9:8]))
                      && !(grid_wr_valid && live != queue_bank && grid_wr_addr[9:8] == queue_address[9:8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[1] <= read_issue;
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_bank[1] <= queue_bank;
    read_memory[1] <= queue_address[9:8];
    read_bank[2] <= read_bank[1];
    read_memory[2] <= read_memory[1];
  end

  // an address with memory 3 returns 0
  assign read_word = read_memory[2] == 2'd3 ? '0 : ram_rdata[3*read_bank[2] + read_memory[2]];

  always_ff @(posedge clk) begin
    if (!rst_n || !read_valid[2]) begin
      grid_rd_data_valid <= 1'b0;
      grid_rd_data <= '0;
    end else begin
      grid_rd_data_valid <= 1'b1;
      grid_rd_data <= read_word;
    end
  end

  // memory inputs, registered; writes go to the idle bank, reads to the live bank
  ltm_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (grid_wr_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= grid_wr_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
      logic fetch_claim;
      logic write_claim;
      logic read_claim;

      assign fetch_claim = seq_issue && seq_bank == 1'(b)
                           && (seq_memory[0] == 2'(m) || seq_memory[1] == 2'(m));
      assign write_claim = grid_wr_valid && live != 1'(b) && grid_wr_addr[9:8] == 2'(m);
      assign read_claim = read_issue && queue_bank == 1'(b) && queue_address[9:8] == 2'(m);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ram_ce[3*b+m] <= 1'b0;
          ram_we[3*b+m] <= 1'b0;
        end else begin
          ram_ce[3*b+m] <= fetch_claim || write_claim || read_claim;
          ram_we[3*b+m] <= write_claim;
        end
      end

      always_ff @(posedge clk) begin
        if (fetch_claim) begin
          ram_address[3*b+m] <= seq_memory[0] == 2'(m) ? seq_address[0] : seq_address[1];
        end else if (write_claim) begin
          ram_address[3*b+m] <= grid_wr_addr[7:0];
        end else begin
          ram_address[3*b+m] <= queue_address[7:0];
        end
      end
    end
  end

  ltm_sram_256x128 u_bank0_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_address[0]),
    .wdata (write_data),
    .rdata (ram_rdata[0])
  );

  ltm_sram_256x128 u_bank0_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_address[1]),
    .wdata (write_data),
    .rdata (ram_rdata[1])
  );

  ltm_sram_256x128 u_bank0_ram2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_address[2]),
    .wdata (write_data),
    .rdata (ram_rdata[2])
  );

  ltm_sram_256x128 u_bank1_ram0 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_address[3]),
    .wdata (write_data),
    .rdata (ram_rdata[3])
  );

  ltm_sram_256x128 u_bank1_ram1 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_address[4]),
    .wdata (write_data),
    .rdata (ram_rdata[4])
  );

  ltm_sram_256x128 u_bank1_ram2 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_address[5]),
    .wdata (write_data),
    .rdata (ram_rdata[5])
  );

endmodule
