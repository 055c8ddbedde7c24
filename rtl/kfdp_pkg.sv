package kfdp_pkg;

  // sizing
  localparam int POOL_SIZE = 8;
  localparam int STEP_INTERIOR = (16 + POOL_SIZE - 1) / POOL_SIZE;
  localparam int STEP_SHELL = (32 + POOL_SIZE - 1) / POOL_SIZE;
  localparam int LANES = 4;
  localparam int TILES = 8;

  // tile interface
  localparam int PKT_W = 480;
  localparam int RES_W = 144;
  localparam int BC_ADDR_W = 5;
  localparam int BC_DATA_W = 64;
  localparam int TILE_CHAINS = 8;
  localparam int TILE_LATENCY = 21;
  localparam int FRONT_LATENCY = 2;

  // strip limits
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_GROUPS = MAX_WIDTH / LANES;
  localparam int MAX_ROWS = 4095;
  localparam int MAX_SHELL = 32;
  localparam int ROW_MIN = 64;

  // top interface
  localparam int SI_W = 544;
  localparam int SO_W = 512;
  localparam int TOP_CHAINS = 16;

endpackage
