module ltm_read_queue #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic                    write;
  logic                    read;

  // a push into a full queue is dropped, which the read credit of the engine rules out
  assign read = pop && head_valid;
  assign write = push && (count != (POINTER_BITS + 1)'(DEPTH) || read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (read) begin
        head <= head + 1'b1;
      end
      if (write) begin
        tail <= tail + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry[tail] <= push_data;
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[head];

endmodule
