module ltm_xbus (
  input  logic         fabric_clk,
  input  logic         xb_in_valid,
  input  logic [511:0] xb_in_data,
  input  logic [31:0]  xb_in_side,
  output logic         xb_credit_out,
  output logic         xb_out_valid,
  output logic [511:0] xb_out_data,
  output logic [31:0]  xb_out_side,
  input  logic         xb_credit_in
);

  logic         valid_stage;
  logic [511:0] data_stage;
  logic [31:0]  side_stage;
  logic         credit_stage;

  // no reset on any stage, so a reset of this block never drops or creates a flit or a credit
  always_ff @(posedge fabric_clk) begin
    valid_stage <= xb_in_valid;
    data_stage <= xb_in_data;
    side_stage <= xb_in_side;
    xb_out_valid <= valid_stage;
    xb_out_data <= data_stage;
    xb_out_side <= side_stage;
  end

  always_ff @(posedge fabric_clk) begin
    credit_stage <= xb_credit_in;
    xb_credit_out <= credit_stage;
  end

endmodule
