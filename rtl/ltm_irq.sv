module ltm_irq (
  input  logic fabric_clk,
  input  logic rst_n,
  input  logic irq_core,
  output logic irq
);

  logic irq_sync;
  logic irq_reg;

  ltm_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk (fabric_clk),
    .d   (irq_core),
    .q   (irq_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      irq_reg <= 1'b0;
    end else begin
      irq_reg <= irq_sync;
    end
  end

  // the synchronized reset also forces the output low before the first clock edge of a reset
  assign irq = irq_reg & rst_n;

endmodule
