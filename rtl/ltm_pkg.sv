package ltm_pkg;

  // blend engine entries per cycle, accepted range 1 to 4
  localparam int BLEND_LANES = 1;

  // pipes and grid geometry
  localparam int PIPES = 4;
  localparam int GRID_COLUMNS = 16;
  localparam int GRID_ROWS = 12;
  localparam int GRID_BINS = 16;
  localparam int GRID_WORDS = 768;

  // pixel formats
  localparam int PIXEL_IN_BITS = 20;
  localparam int PIXEL_OUT_BITS = 12;

  // grid entry fields
  localparam int GAIN_BITS = 12;
  localparam int MEAN_BITS = 12;
  localparam int CONFIDENCE_BITS = 8;

  // grid port address is {memory[1:0], word[7:0]}
  localparam int GRID_ADDR_BITS = 10;
  localparam int GRID_DATA_BITS = 128;

  // partition read queue depth, also the engine's read credit
  localparam int READ_QUEUE_DEPTH = 8;

  // pixel latency from partition input port to output port
  localparam int PIXEL_LATENCY = 19;

  // scan chains
  localparam int PIPE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_FABRIC_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = PIPES * PIPE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;

endpackage
