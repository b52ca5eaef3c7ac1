// Child generation as the frontier reads it

module npe_children_reads
  import npe_pkg::*;
#(
  // 0: the header as given, 1: another base and mask where dec_error is high, 2: always another
  parameter int OTHER_HEADER = 0
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic [COUNT_W-1:0]            block_nodes_count,

  // headers from dedup
  input  logic                          dec_valid,
  output logic                          dec_ready,
  input  logic [WALK_W-1:0]             dec_walk,
  input  logic [DEPTH_W-1:0]            dec_depth,
  input  logic [NODE_W-1:0]             dec_base,
  input  logic [7:0]                    dec_mask,
  input  logic                          dec_error,
  input  logic [NODE_W-1:0]             other_base,
  input  logic [7:0]                    other_mask,

  // walk table
  input  logic [WALKS-1:0][NODE_W-1:0]  walk_root,
  input  logic [WALKS-1:0][DEPTH_W-1:0] walk_limit,
  input  logic [WALKS-1:0][COUNT_W-1:0] walk_pushed,
  output logic                          header_valid,
  output logic [WALKS-1:0]              header_walk,
  output logic [COUNT_W-1:0]            header_pushed,
  output logic                          header_read_error,
  output logic                          header_range_error,

  // frontier
  input  logic                          root_push,
  input  logic [3:0]                    buffer_room,
  input  logic                          priority_ready,
  output logic                          push_valid,
  output logic [7:0]                    push_candidates,
  output logic [7:0]                    push_mask,
  output logic [7:0][2:0]               push_prefix,
  output logic [3:0]                    push_count,
  output logic [WALK_W-1:0]             push_walk,
  output logic [DEPTH_W-1:0]            push_depth,
  output logic [7:0][OFFSET_W-1:0]      read_offset,
  output logic [NODE_W-1:0]             read_base,
  output logic                          push_base_first,
  output logic                          push_priority
);

  logic                     swap;
  logic [NODE_W-1:0]        seen_base;
  logic [7:0]               seen_mask;
  logic [7:0][OFFSET_W-1:0] push_offset;
  logic [NODE_W-1:0]        push_base;

  assign swap = (OTHER_HEADER == 2) || ((OTHER_HEADER == 1) && dec_error);
  assign seen_base = swap ? other_base : dec_base;
  assign seen_mask = swap ? other_mask : dec_mask;

  npe_decoder_children u_children (
    .dec_base (seen_base),
    .dec_mask (seen_mask),
    .*
  );

  // The frontier reads the base only for a push of children, and an offset
  // only for a candidate or a pushed child.
  assign read_base = (push_count != 4'd0) ? push_base : '0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_offset[i] = (push_candidates[i] || push_mask[i]) ? push_offset[i] : '0;
    end
  end

endmodule
