// Tracker entry as the tracker reads it

module npe_entry_reads
  import npe_pkg::*;
#(
  parameter bit RETURN_RULE = 1'b1,
  parameter bit SCAN_RULE = 1'b1
)
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  // request from the frontier
  input  logic                 req_valid,
  input  logic [WALK_W-1:0]    req_walk,
  input  logic [PLACE_W-1:0]   req_place,
  input  logic [DEPTH_W-1:0]   req_depth,
  input  logic [NODE_W-1:0]    req_addr,
  input  logic                 req_next,
  input  logic                 free,
  input  logic                 allocate,
  input  logic                 accept,
  output logic                 match,

  // return beats and copies
  input  logic                 return_select,
  input  logic                 beat0_take,
  input  logic                 beat0_error,
  input  logic [41:0]          return_header,
  input  logic                 copy_select,
  input  logic                 beat1_take,
  input  logic                 beat1_error,
  input  logic                 copy_owner,
  input  logic                 copy_waiter,
  input  logic                 owner_write,
  input  logic                 fab_lost,
  output logic                 header_wanted,
  output logic                 closing_free,

  // decode order
  input  logic                 advance,
  input  logic [WALK_W-1:0]    advance_walk,
  input  logic [PLACE_W-1:0]   advance_place,
  input  logic                 decode_owner,
  input  logic                 decode_waiter,
  output logic                 owner_ready,
  output logic                 waiter_ready,

  // retirement of lost copies
  input  logic                 retire_owner,
  input  logic                 retire_waiter,
  output logic                 owner_retiring,
  output logic                 waiter_retiring,

  // state and fields
  output logic                 valid,
  output logic                 available,
  output logic                 waiter_valid,
  output logic                 error,
  output logic [WALK_W-1:0]    owner_walk,
  output logic [PLACE_W-1:0]   owner_place,
  output logic [DEPTH_W-1:0]   owner_depth,
  output logic [WALK_W-1:0]    waiter_walk,
  output logic [PLACE_W-1:0]   waiter_place,
  output logic [DEPTH_W-1:0]   waiter_depth,
  output logic [NODE_W-1:0]    read_base,
  output logic [7:0]           read_mask
);

  logic [NODE_W-1:0] base;
  logic [7:0]        mask;
  logic              header_read;

  npe_dedup_entry u_entry (.*);

  // Scan enable (test_enable) is low in functional operation, and opens every gate in scan shift.
  if (SCAN_RULE) begin : g_scan_rule
    always_comb begin
      assume (!test_enable);
    end
  end

  // The tracker takes no return beat while fab_lost is high, because ret_ready is low then.
  if (RETURN_RULE) begin : g_return_rule
    always_comb begin
      if (beat0_take) begin
        assume (!fab_lost);
      end
    end
  end

  // The decode tree passes on the header of a ready entry only, and the
  // decoder gives no children for a header that carries an error.
  assign header_read = (owner_ready || waiter_ready) && !error;
  assign read_base = header_read ? base : '0;
  assign read_mask = header_read ? mask : '0;

endmodule
