module ltm_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_enable,
  input  logic [9:0]   write_index,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [9:0]   read_index,
  output logic         read_valid,
  output logic [127:0] read_data
);

  logic [2:0]   memory_ce;
  logic [7:0]   memory_address;
  logic [127:0] memory_rdata [3];
  logic         read_pending;
  logic [1:0]   read_memory;

  // writes and reads never overlap, because the engine reads only a complete grid
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      if (write_enable) begin
        memory_ce[m] = write_index[9:8] == 2'(m);
      end else begin
        memory_ce[m] = read_enable && (read_index[9:8] == 2'(m));
      end
    end
  end

  assign memory_address = write_enable ? write_index[7:0] : read_index[7:0];

  ltm_sram_256x128 u_staging_ram0 (
    .clk   (clk),
    .ce    (memory_ce[0]),
    .we    (write_enable),
    .addr  (memory_address),
    .wdata (write_data),
    .rdata (memory_rdata[0])
  );

  ltm_sram_256x128 u_staging_ram1 (
    .clk   (clk),
    .ce    (memory_ce[1]),
    .we    (write_enable),
    .addr  (memory_address),
    .wdata (write_data),
    .rdata (memory_rdata[1])
  );

  ltm_sram_256x128 u_staging_ram2 (
    .clk   (clk),
    .ce    (memory_ce[2]),
    .we    (write_enable),
    .addr  (memory_address),
    .wdata (write_data),
    .rdata (memory_rdata[2])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_enable && !write_enable;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_memory <= read_index[9:8];
  end

  // memory output registered before the engine
  always_ff @(posedge clk) begin
    if (read_pending) begin
      case (read_memory)
        2'd0: read_data <= memory_rdata[0];
        2'd1: read_data <= memory_rdata[1];
        default: read_data <= memory_rdata[2];
      endcase
    end
  end

endmodule
