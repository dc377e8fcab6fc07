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

  logic         ready;
  logic         beat;
  logic         first;
  logic         last;
  logic [127:0] data;
  logic         busy;
  logic         open;
  logic         skip;
  logic [9:0]   count;
  logic [9:0]   count_next;
  logic         final_beat;
  logic         complete_pending;
  logic         data_beat;

  // ready is the port's register: low from the first edge in reset to the first edge after the
  // synchronized reset is released, and changed only at clk edges
  assign gs_ready = ready;

  // port register; the framing below works on the registered beat, so a port signal
  // reaches no logic but this register and the ready flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= gs_valid && gs_ready;
    end
  end

  always_ff @(posedge clk) begin
    first <= gs_first;
    last <= gs_last;
    data <= gs_data;
  end

  // ready drops for one cycle after every accepted last beat, and stays low while a
  // complete grid waits in staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !(gs_valid && gs_ready && gs_last) && !(busy && !staging_free)
               && !(data_beat && last && final_beat);
    end
  end

  assign data_beat = beat && !first && open;

  // framing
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
      if (beat && first) begin
        stream_error <= open || last;
        open <= !last;
        skip <= 1'b0;
        count <= '0;
        count_next <= 10'd1;
        final_beat <= 1'b0;
      end else if (data_beat) begin
        if (last && final_beat) begin
          open <= 1'b0;
          busy <= 1'b1;
          complete_pending <= 1'b1;
        end else if (last || final_beat) begin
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
    if (beat && first) begin
      grid_pipe <= data[1:0];
      grid_frame <= data[15:8];
      grid_motion_x <= data[47:32];
      grid_motion_y <= data[63:48];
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
    staging_write_data <= data;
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
