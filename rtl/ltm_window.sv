module ltm_window
  import ltm_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic                    write_valid,
  input  logic [1:0]              write_slot,
  input  logic [1:0]              write_quad,
  input  logic [8*GAIN_BITS-1:0]  write_data,

  input  logic                    live_bank,
  input  logic                    use_grid,
  input  logic [3:0]              column,
  input  logic [3:0]              bin,
  output logic [8*GAIN_BITS-1:0]  corners
);

  localparam int SLOTS = 4;
  localparam int QUADS = GRID_BINS / 4;

  // column c of the live bank is in slot {(c mod 3)[1] ^ live, (c mod 3)[0]}
  function automatic logic [1:0] slot_of(input logic [3:0] c, input logic bank);
    logic [1:0] j;
    j = 2'(c % 3);
    slot_of = {j[1] ^ bank, j[0]};
  endfunction

  logic [GAIN_BITS-1:0] gain [SLOTS][2][GRID_BINS];
  logic [GAIN_BITS-1:0] next_gain [SLOTS][2][GRID_BINS];
  logic [GAIN_BITS-1:0] near_gain [SLOTS][2];
  logic [GAIN_BITS-1:0] far_gain [SLOTS][2];
  logic [1:0]           slot_a;
  logic [1:0]           slot_b;
  logic [3:0]           column_b;

  // slot storage, one clock gate per slot and bin quad
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      logic                  quad_clk;
      logic [8*GAIN_BITS-1:0] stored;

      ltm_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_valid && write_slot == 2'(s) && write_quad == 2'(q)),
        .scan_en   (scan_en),
        .gated_clk (quad_clk)
      );

      always_ff @(posedge quad_clk) begin
        stored <= write_data;
      end

      for (genvar j = 0; j < 4; j++) begin : g_bin
        assign gain[s][0][4*q+j] = stored[GAIN_BITS*j +: GAIN_BITS];
        assign gain[s][1][4*q+j] = stored[GAIN_BITS*(4+j) +: GAIN_BITS];
      end
    end
  end

  // bins i and i + 1 of every slot and row
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < GRID_BINS - 1; k++) begin
          next_gain[s][r][k] = gain[s][r][k+1];
        end
        next_gain[s][r][GRID_BINS-1] = '0;
        near_gain[s][r] = gain[s][r][bin];
        far_gain[s][r] = next_gain[s][r][bin];
      end
    end
  end

  // eight corners, index {dr, dc, db}
  assign column_b = column + 1'b1;
  assign slot_a = slot_of(column, live_bank);
  assign slot_b = slot_of(column_b, live_bank);

  always_ff @(posedge clk) begin
    if (!use_grid) begin
      corners <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        corners[GAIN_BITS*(4*r+0) +: GAIN_BITS] <= near_gain[slot_a][r];
        corners[GAIN_BITS*(4*r+1) +: GAIN_BITS] <= far_gain[slot_a][r];
        corners[GAIN_BITS*(4*r+2) +: GAIN_BITS] <= near_gain[slot_b][r];
        corners[GAIN_BITS*(4*r+3) +: GAIN_BITS] <= far_gain[slot_b][r];
      end
    end
  end

endmodule
