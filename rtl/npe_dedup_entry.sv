// Node tracker entry

module npe_dedup_entry
  import npe_pkg::*;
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
  output logic [NODE_W-1:0]    base,
  output logic [7:0]           mask
);

  logic [NODE_W-1:0] address;
  logic closed;
  logic header_valid;
  logic read_done;
  logic owner_decoded;
  logic waiter_decoded;
  logic owner_next;
  logic waiter_next;
  logic owner_retire;
  logic waiter_retire;

  logic open_entry;
  logic attach;
  logic header_take;
  logic close;
  logic lost;
  logic copy_pending;
  logic done;
  logic owner_advance;
  logic waiter_advance;

  logic allocate_enable;
  logic flag_enable;
  logic waiter_enable;
  logic header_enable;
  logic allocate_clk;
  logic flag_clk;
  logic waiter_clk;
  logic header_clk;

  // Compare with the request
  assign open_entry = valid && !closed;
  assign match = req_valid && open_entry && (address == req_addr);
  assign attach = accept && match;

  // Events from the return path
  assign header_wanted = open_entry && !header_valid;
  assign header_take = beat0_take && return_select && header_wanted;
  assign close = owner_write && copy_select;

  // A fabric reset spares only the entry whose beat 1 has been taken
  assign lost = fab_lost && open_entry && !(copy_owner && copy_select);

  // Free once decoded and every copy written or retired
  assign copy_pending = owner_retire || waiter_retire || (copy_waiter && copy_select && waiter_valid);
  assign done = valid && closed && owner_decoded && (waiter_decoded || !waiter_valid) && !copy_pending;
  assign available = !valid || done;

  // The owner copy is the last use if the header is decoded and no waiter can attach
  assign closing_free = copy_select && header_valid && owner_decoded && !waiter_valid;

  // Decode candidates
  assign owner_advance = advance && (owner_walk == advance_walk) && (owner_place == advance_place);
  assign waiter_advance = advance && (waiter_walk == advance_walk) && (waiter_place == advance_place);
  // A header is handed over only once the read has ended, so that an error on beat 1 leaves no children
  assign owner_ready = valid && header_valid && read_done && owner_next && !owner_decoded;
  assign waiter_ready = valid && header_valid && read_done && waiter_valid && waiter_next && !waiter_decoded;

  assign owner_retiring = valid && owner_retire;
  assign waiter_retiring = valid && waiter_retire;

  // Gate the address and owner fields on the free candidate
  assign allocate_enable = free && req_valid;

  npe_clock_gate u_allocate_gate (
    .clk         (clk),
    .enable      (allocate_enable),
    .test_enable (test_enable),
    .gclk        (allocate_clk)
  );

  always_ff @(posedge allocate_clk) begin
    address <= req_addr;
    owner_walk <= req_walk;
    owner_place <= req_place;
    owner_depth <= req_depth;
  end

  // Gate the waiter fields on a match without a waiter
  assign waiter_enable = match && !waiter_valid;

  npe_clock_gate u_waiter_gate (
    .clk         (clk),
    .enable      (waiter_enable),
    .test_enable (test_enable),
    .gclk        (waiter_clk)
  );

  always_ff @(posedge waiter_clk) begin
    waiter_walk <= req_walk;
    waiter_place <= req_place;
    waiter_depth <= req_depth;
  end

  // Gate the header on beat 0 or a loss
  assign header_enable = header_take || (lost && !header_valid);

  npe_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_enable),
    .test_enable (test_enable),
    .gclk        (header_clk)
  );

  // A lost read leaves no children
  always_ff @(posedge header_clk) begin
    base <= return_header[NODE_W-1:0];
    mask <= fab_lost ? 8'd0 : return_header[41:34];
  end

  // Gate the flags on a live entry or the free candidate
  assign flag_enable = rst || valid || allocate_enable;

  npe_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (test_enable),
    .gclk        (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      valid <= 1'b0;
      closed <= 1'b0;
      waiter_valid <= 1'b0;
      header_valid <= 1'b0;
      read_done <= 1'b0;
      error <= 1'b0;
      owner_decoded <= 1'b0;
      waiter_decoded <= 1'b0;
      owner_next <= 1'b0;
      waiter_next <= 1'b0;
      owner_retire <= 1'b0;
      waiter_retire <= 1'b0;
    end
    else if (free) begin
      valid <= allocate;
      closed <= 1'b0;
      waiter_valid <= 1'b0;
      header_valid <= 1'b0;
      read_done <= 1'b0;
      error <= 1'b0;
      owner_decoded <= 1'b0;
      waiter_decoded <= 1'b0;
      owner_next <= req_next;
      waiter_next <= 1'b0;
      owner_retire <= 1'b0;
      waiter_retire <= 1'b0;
    end
    else begin
      valid <= valid && !done;
      closed <= closed || close || lost;
      waiter_valid <= waiter_valid || attach;
      header_valid <= header_valid || header_take || lost;
      read_done <= read_done || (beat1_take && copy_select) || close || lost;
      error <= error || (header_take && beat0_error) || (beat1_take && copy_select && beat1_error) || lost;
      owner_decoded <= owner_decoded || decode_owner;
      waiter_decoded <= waiter_decoded || decode_waiter;
      owner_next <= owner_next || owner_advance;
      waiter_next <= attach ? req_next : (waiter_next || waiter_advance);
      owner_retire <= lost || (owner_retire && !retire_owner);
      waiter_retire <= (lost && waiter_valid) || (waiter_retire && !retire_waiter);
    end
  end

endmodule
