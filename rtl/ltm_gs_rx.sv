module ltm_gs_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gs_valid,
  input  logic         gs_first,
  input  logic         gs_last,
  input  logic [127:0] gs_data,
  output logic         gs_ready,
  output logic         staging_write_enable,
  output logic [9:0]   staging_write_index,
  output logic [127:0] staging_write_data,
  output logic         staging_full,
  input  logic         staging_free,
  output logic [1:0]   grid_pipe,
  output logic [7:0]   grid_frame,
  output logic [15:0]  grid_motion_x,
  output logic [15:0]  grid_motion_y,
  output logic         stream_error
);

  localparam logic [9:0] LAST_INDEX = 10'(ltm_pkg::GRID_WORDS - 1);

  logic       busy;
  logic       open;
  logic       skip;
  logic [9:0] count;
  logic [9:0] count_next;
  logic       complete_pending;
  logic       beat;
  logic       data_beat;
  logic       final_beat;

  // ready is registered and also held low by the synchronized reset
  assign gs_ready = !busy && rst_n;
  assign beat = gs_valid && gs_ready;
  assign data_beat = beat && !gs_first && open;

  // framing; the increment and the last-word compare come from registers, so the port
  // signals only select, to fit the 470 ps input budget
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      open <= 1'b0;
      skip <= 1'b0;
      count <= '0;
      count_next <= 10'd1;
      final_beat <= 1'b0;
      complete_pending <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      complete_pending <= 1'b0;
      stream_error <= 1'b0;
      if (staging_free) begin
        busy <= 1'b0;
      end
      if (beat && gs_first) begin
        stream_error <= open || gs_last;
        open <= !gs_last;
        skip <= 1'b0;
        count <= '0;
        count_next <= 10'd1;
        final_beat <= 1'b0;
      end else if (data_beat) begin
        if (gs_last && final_beat) begin
          open <= 1'b0;
          busy <= 1'b1;
          complete_pending <= 1'b1;
        end else if (gs_last || final_beat) begin
          // a short grid, or a long one whose excess beats are dropped up to the next header
          stream_error <= 1'b1;
          open <= 1'b0;
          skip <= final_beat;
        end else begin
          count <= count_next;
          count_next <= count_next + 1'b1;
          final_beat <= count_next == LAST_INDEX;
        end
      end else if (beat && !skip) begin
        stream_error <= 1'b1;
      end
    end
  end

  // header
  always_ff @(posedge clk) begin
    if (beat && gs_first) begin
      grid_pipe <= gs_data[1:0];
      grid_frame <= gs_data[15:8];
      grid_motion_x <= gs_data[47:32];
      grid_motion_y <= gs_data[63:48];
    end
  end

  // staging write, one cycle after the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_write_enable <= 1'b0;
    end else begin
      staging_write_enable <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    staging_write_index <= count;
    staging_write_data <= gs_data;
  end

  // full once the last word is in the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_full <= 1'b0;
    end else if (staging_free) begin
      staging_full <= 1'b0;
    end else if (complete_pending) begin
      staging_full <= 1'b1;
    end
  end

endmodule
