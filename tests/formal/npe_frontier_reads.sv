// Frontier with its unread push fields replaced

module npe_frontier_reads
  import npe_pkg::*;
#(
  // 0: the push as given, 1: other values in the fields that must not be read, 2: always other values
  parameter int OTHER_PUSH = 0
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // child pushes
  input  logic                          push_valid,
  input  logic [7:0]                    push_candidates,
  input  logic [7:0]                    push_mask,
  input  logic [7:0][2:0]               push_prefix,
  input  logic [3:0]                    push_count,
  input  logic [WALK_W-1:0]             push_walk,
  input  logic [DEPTH_W-1:0]            push_depth,
  input  logic [7:0][OFFSET_W-1:0]      push_offset,
  input  logic [NODE_W-1:0]             push_base,
  input  logic [7:0][OFFSET_W-1:0]      other_offset,
  input  logic [NODE_W-1:0]             other_base,
  input  logic                          push_base_first,
  input  logic                          push_priority,

  // root pushes from walk start
  input  logic                          root_push,
  input  logic [WALK_W-1:0]             root_walk,
  output logic                          root_ready,
  output logic [3:0]                    buffer_room,
  output logic                          priority_ready,

  // walk table
  input  logic [WALKS-1:0][NODE_W-1:0]  walk_root,
  input  logic [WALKS-1:0][COUNT_W-1:0] walk_popped,
  output logic                          pop_valid,
  output logic [WALK_W-1:0]             pop_walk,

  // requests to dedup
  output logic                          req_valid,
  input  logic                          req_ready,
  output logic [WALK_W-1:0]             req_walk,
  output logic [PLACE_W-1:0]            req_place,
  output logic [DEPTH_W-1:0]            req_depth,
  output logic [NODE_W-1:0]             req_addr
);

  logic [7:0][OFFSET_W-1:0] seen_offset;
  logic [NODE_W-1:0]        seen_base;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if ((OTHER_PUSH == 2) || ((OTHER_PUSH == 1) && !push_candidates[i] && !push_mask[i])) begin
        seen_offset[i] = other_offset[i];
      end
      else begin
        seen_offset[i] = push_offset[i];
      end
    end
  end

  assign seen_base = ((OTHER_PUSH == 2) || ((OTHER_PUSH == 1) && (push_count == 4'd0))) ? other_base : push_base;

  npe_decoder_frontier u_frontier (
    .push_offset (seen_offset),
    .push_base   (seen_base),
    .*
  );

endmodule
