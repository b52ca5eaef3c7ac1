// Node prefetch engine package

package npe_pkg;

  // not every unit uses every size
  /* verilator lint_off UNUSEDPARAM */

  // sizing
  localparam int TRACKER_DEPTH = 24;
  localparam int TRACKER_ENGINE_ENTRIES = 16;
  localparam int TRACKER_ENTRIES = TRACKER_DEPTH + TRACKER_ENGINE_ENTRIES;
  localparam int WALKS = 16;
  localparam int FRONTIER_ENTRIES = 512;
  localparam int STAGING_SLOTS = 512;
  localparam int MAX_BLOCKS = 64;
  localparam int SMEM_CREDITS = 8;
  localparam int ATTACH_ENTRIES = 16;
  localparam int PIN_MAX = 63;

  // widths
  localparam int NODE_W = 34;
  localparam int TAG_W = 16;
  localparam int DEPTH_W = 3;
  localparam int WALK_W = 4;
  localparam int PLACE_W = 6;
  localparam int COUNT_W = 7;
  localparam int BLOCK_W = 6;
  localparam int ID_W = 6;
  localparam int OFFSET_W = 27;
  localparam int SET_W = 8;
  localparam int WAY_W = 2;
  localparam int STATUS_W = 3;

  // packet types, dsc_data[127:124]
  localparam logic [3:0] PKT_DESCRIPTOR = 4'h1;
  localparam logic [3:0] PKT_CONFIG = 4'h2;

  // completion status, cpl_data[31:29]
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_READ_ERROR = 3'd1;
  localparam logic [2:0] STATUS_RANGE_ERROR = 3'd2;
  localparam logic [2:0] STATUS_MALFORMED = 3'd3;
  localparam logic [2:0] STATUS_CONFIG = 3'd4;
  localparam logic [2:0] STATUS_DISABLED = 3'd5;

  // block size codes
  localparam logic [1:0] BLOCK_16 = 2'd0;
  localparam logic [1:0] BLOCK_32 = 2'd1;
  localparam logic [1:0] BLOCK_64 = 2'd2;

  // AXI read attributes
  localparam logic [7:0] AXI_LEN = 8'd1;
  localparam logic [2:0] AXI_SIZE = 3'd5;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;

  // configuration registers
  typedef struct packed {
    logic [8:0] window_base;
    logic [5:0] window_blocks_m1;
    logic [1:0] block_size;
    logic [2:0] depth_limit;
    logic enable;
    logic reuse_enable;
    logic [3:0] arcache;
    logic [2:0] arprot;
  } config_t;

  // descriptor queue word, 56 bits
  typedef struct packed {
    logic [2:0] spare;
    logic [DEPTH_W-1:0] depth;
    logic [TAG_W-1:0] tag;
    logic [NODE_W-1:0] root;
  } descriptor_t;

  // frontier entry, 34 bits
  typedef struct packed {
    logic [WALK_W-1:0] walk;
    logic [DEPTH_W-1:0] depth;
    logic [OFFSET_W-1:0] offset;
  } frontier_t;

  // residency way, 64 bits
  typedef struct packed {
    logic [20:0] spare;
    logic [COUNT_W-1:0] count;
    logic [BLOCK_W-1:0] block;
    logic [25:0] root_high;
    logic [DEPTH_W-1:0] depth;
    logic resident;
  } residency_t;

  // completion word, 32 bits
  typedef struct packed {
    logic [STATUS_W-1:0] status;
    logic [COUNT_W-1:0] count;
    logic [BLOCK_W-1:0] block;
    logic [TAG_W-1:0] tag;
  } completion_t;

  // nodes in a block for a block size code
  function automatic logic [COUNT_W-1:0] block_nodes(input logic [1:0] code);
    case (code)
      BLOCK_16: block_nodes = 7'd16;
      BLOCK_32: block_nodes = 7'd32;
      default: block_nodes = 7'd64;
    endcase
  endfunction

  // residency set of a treelet key
  // Every root bit and the depth take part, so the keys of one root and roots 2^16 nodes apart
  // spread over the sets. The stored tag (root bits 33:8 and the depth) still names the key.
  function automatic logic [SET_W-1:0] residency_set(input logic [NODE_W-1:0] root, input logic [DEPTH_W-1:0] depth);
    residency_set = root[7:0] ^ root[15:8] ^ root[23:16] ^ root[31:24] ^ {root[33:32], 3'd0, depth};
  endfunction

endpackage
