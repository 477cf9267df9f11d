package mwl_pkg;

  // block sizes
  localparam int NUM_PORTS = 8;
  localparam int NUM_CORES = 16;
  localparam int NUM_SLOTS = 4;
  localparam int NUM_DESC = 64;
  localparam int NUM_VBANKS = 8;
  localparam int NUM_LANES = 4;
  localparam int TASK_DEPTH = 512;
  localparam int VTX_RING = 1024;
  localparam int PRIM_ROWS = 256;

  // write buffer entries per port, 1 to 3 are allowed
  localparam int WBUF_DEPTH = 3;

  localparam logic [31:0] BLOCK_ID = 32'h4D574C01;

  // register word offsets (paddr[11:2])
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_CORE_ENABLE = 10'd2;
  localparam logic [9:0] REG_SLOT_LIMIT = 10'd3;
  localparam logic [9:0] REG_ERROR = 10'd4;
  localparam logic [9:0] REG_ERROR_CLEAR = 10'd5;
  localparam logic [9:0] REG_SNAPSHOT = 10'd6;
  localparam logic [9:0] REG_STATUS = 10'd7;
  localparam logic [9:0] REG_LAUNCH_COUNT = 10'd8;
  localparam logic [9:0] REG_RETIRE_COUNT = 10'd9;
  localparam logic [9:0] REG_WAIT_COUNT = 10'd10;

  // error flag bits
  localparam int ERR_TASK_FIELD = 0;
  localparam int ERR_CPL_DESC = 1;
  localparam int ERR_CPL_COUNT = 2;
  localparam int ERR_WR_ADDR = 3;

  typedef struct packed {
    logic [4:0]  reserved;
    logic [7:0]  max_prims;
    logic [6:0]  max_verts;
    logic [11:0] last_index;
    logic [31:0] arg;
  } task_word_t;

  typedef struct packed {
    logic [4:0]  zero;
    logic [7:0]  max_prims;
    logic [6:0]  max_verts;
    logic [9:0]  prim_base;
    logic [9:0]  vert_base;
    logic [1:0]  slot;
    logic [3:0]  core;
    logic [5:0]  desc;
    logic [11:0] index;
    logic [31:0] arg;
  } launch_word_t;

  // descriptor table word, the part of a descriptor that cannot be rebuilt
  typedef struct packed {
    logic [3:0]  core;
    logic [7:0]  max_prims;
    logic [6:0]  max_verts;
  } desc_word_t;

  // descriptor as retirement sees it, with the bases rebuilt
  typedef struct packed {
    logic [3:0]  core;
    logic [5:0]  prim_rows;
    logic [7:0]  max_prims;
    logic [6:0]  max_verts;
    logic [7:0]  prim_row;
    logic [9:0]  vert_base;
  } desc_entry_t;

  typedef struct packed {
    logic [13:0] attr;
    logic [5:0]  third;
    logic [5:0]  second;
    logic [5:0]  first;
  } prim_entry_t;

  typedef struct packed {
    logic [3:0]  core;
    logic [13:0] attr;
    logic [9:0]  third;
    logic [9:0]  second;
    logic [9:0]  first;
  } raster_prim_t;

  // carried from pclk to clk by each control transfer
  typedef struct packed {
    logic [3:0]  error_clear;
    logic [2:0]  slot_limit;
    logic [15:0] core_enable;
    logic        enable;
  } control_set_t;

  // carried from clk to pclk by each snapshot
  typedef struct packed {
    logic [31:0] wait_count;
    logic [31:0] retire_count;
    logic [31:0] launch_count;
    logic [6:0]  in_flight;
    logic        received;
    logic        idle;
    logic [3:0]  error;
  } snapshot_t;

endpackage
