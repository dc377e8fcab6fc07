// Behavioural model of the kit's clock gate cell, for the project's own Verilator runs of the bench
// (make bench-lanes): an enable latch open while CLK is low, its output ANDed with CLK.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
