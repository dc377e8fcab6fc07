module ltm_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // htrans[0] and hwdata[31:16] are not needed, no writable register bit lies above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // crossing to the core domain
  output logic        access_request,
  output logic [9:0]  access_address,
  output logic [15:0] access_write_data,
  output logic        access_write,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        core_alive
);

  localparam int CLEAR_CYCLES = 6;

  typedef enum logic [2:0] {
    READY,
    PENDING,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        alive_sync;
  logic [2:0]  clear_count;
  logic        clear_done;
  logic        take;
  logic        data_phase_end;
  logic [9:0]  pending_address;
  logic        pending_write;
  logic        pending_bad;

  ltm_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk),
    .d   ({access_acknowledge, core_alive}),
    .q   ({acknowledge_sync, alive_sync})
  );

  // after a reset, wait until the acknowledge of an earlier transfer has been low for CLEAR_CYCLES, so that
  // the request dropped by the reset has reached the core domain and any access it started has finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      if (acknowledge_sync) begin
        clear_count <= '0;
      end else begin
        clear_count <= clear_count + 1'b1;
      end
      clear_done <= !acknowledge_sync && (clear_count == 3'(CLEAR_CYCLES - 1));
    end
  end

  assign data_phase_end = (state == READY) || (state == DONE) || (state == ERROR_SECOND);
  assign take = data_phase_end && ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (take) begin
      pending_address <= ahb_haddr[11:2];
      pending_write <= ahb_hwrite;
      pending_bad <= (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
    end
  end

  // HRESETn is released after a rising edge of HCLK, so the master's first address phase can come at the
  // edge that releases this reset synchronizer: it is kept, and waits in its data phase until the earlier
  // handshake has cleared. Other address phases in reset do not occur, since the master is reset too and
  // drives IDLE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= state_t'(take ? PENDING : READY);
      access_request <= 1'b0;
    end else begin
      case (state)
        PENDING: begin
          if (clear_done) begin
            if (pending_bad || !alive_sync) begin
              state <= ERROR_FIRST;
            end else if (!acknowledge_sync) begin
              state <= WAIT;
              access_request <= 1'b1;
            end
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state <= DONE;
            access_request <= 1'b0;
          end else if (!alive_sync) begin
            state <= ERROR_FIRST;
            access_request <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (take) begin
            state <= PENDING;
          end else begin
            state <= READY;
          end
        end
      endcase
    end
  end

  // bundle, no reset, so that a fabric reset never changes it under a core access
  always_ff @(posedge clk) begin
    if ((state == PENDING) && clear_done && !pending_bad && alive_sync && !acknowledge_sync) begin
      access_address <= pending_address;
      access_write_data <= ahb_hwdata[15:0];
      access_write <= pending_write;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) && acknowledge_sync) begin
      ahb_hrdata <= access_read_data;
    end
  end

  // decoded from the state register alone, so they change only at fabric_clk edges; reset leaves READY, in
  // which HREADYOUT is high and an IDLE transfer gets a zero-wait OKAY
  assign ahb_hreadyout = data_phase_end;
  assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND);

endmodule
