// Decoder walk table

module npe_decoder_walks
  import npe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic [COUNT_W-1:0]            block_nodes_count,

  // slot fill and free
  input  logic                          start_valid,
  input  logic [WALK_W-1:0]             start_walk,
  input  logic [NODE_W-1:0]             start_root,
  input  logic [TAG_W-1:0]              start_tag,
  input  logic [DEPTH_W-1:0]            start_limit,
  input  logic [BLOCK_W-1:0]            start_block,
  input  logic                          end_valid,
  input  logic [WALK_W-1:0]             end_walk,

  // headers leaving child generation
  input  logic                          header_valid,
  input  logic [WALKS-1:0]              header_walk,
  input  logic [COUNT_W-1:0]            header_pushed,
  input  logic                          header_read_error,
  input  logic                          header_range_error,

  // frontier pops
  input  logic                          pop_valid,
  input  logic [WALK_W-1:0]             pop_walk,

  // node copies
  input  logic                          drain_done_valid,
  input  logic [WALK_W-1:0]             drain_done_walk,
  input  logic                          retire_valid,
  input  logic [WALK_W-1:0]             retire_walk,
  input  logic                          err_valid,
  input  logic [WALK_W-1:0]             err_walk,

  output logic [WALKS-1:0]              active,
  output logic [WALKS-1:0]              done,
  output logic [WALKS-1:0][NODE_W-1:0]  root,
  output logic [WALKS-1:0][TAG_W-1:0]   tag,
  output logic [WALKS-1:0][DEPTH_W-1:0] limit,
  output logic [WALKS-1:0][BLOCK_W-1:0] block,
  output logic [WALKS-1:0]              read_error,
  output logic [WALKS-1:0]              range_error,
  output logic [WALKS-1:0][COUNT_W-1:0] pushed,
  output logic [WALKS-1:0][COUNT_W-1:0] popped
);

  for (genvar w = 0; w < WALKS; w++) begin : g_slot
    logic start_here;
    logic end_here;
    logic header_here;
    logic pop_here;
    logic drain_here;
    logic retire_here;
    logic err_here;
    logic fields_clk;

    logic [NODE_W-1:0]  root_q;
    logic [TAG_W-1:0]   tag_q;
    logic [DEPTH_W-1:0] limit_q;
    logic [BLOCK_W-1:0] block_q;

    logic               active_q;
    logic               read_error_q;
    logic               range_error_q;
    logic [COUNT_W-1:0] pushed_q;
    logic [COUNT_W-1:0] popped_q;
    logic [COUNT_W-1:0] decoded_q;
    logic [COUNT_W-1:0] retired_q;
    logic               done_q;

    // decode events for this slot
    assign start_here = start_valid && (start_walk == WALK_W'(w));
    assign end_here = end_valid && (end_walk == WALK_W'(w));
    assign header_here = header_valid && header_walk[w];
    assign pop_here = pop_valid && (pop_walk == WALK_W'(w));
    assign drain_here = drain_done_valid && (drain_done_walk == WALK_W'(w));
    assign retire_here = retire_valid && (retire_walk == WALK_W'(w));
    assign err_here = err_valid && (err_walk == WALK_W'(w));

    // slot gate, open on any event of the slot
    // Its enable is the OR of the enables of the five gates below, so that
    // the branch to them stays still between events and while the slot is free.
    logic slot_clk;
    logic slot_enable;

    assign slot_enable = rst || start_here || header_here || pop_here || drain_here || retire_here || end_here || err_here;

    npe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    // descriptor fields, loaded at walk start
    npe_clock_gate u_fields_gate (
      .clk         (slot_clk),
      .enable      (start_here),
      .test_enable (test_enable),
      .gclk        (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      root_q <= start_root;
      tag_q <= start_tag;
      limit_q <= start_limit;
      block_q <= start_block;
    end

    // state, one gate for each counter
    logic header_clk;
    logic pop_clk;
    logic copy_clk;
    logic state_clk;
    logic state_load;

    npe_clock_gate u_header_gate (
      .clk         (slot_clk),
      .enable      (rst || start_here || header_here),
      .test_enable (test_enable),
      .gclk        (header_clk)
    );

    always_ff @(posedge header_clk) begin
      if (rst || start_here) begin
        pushed_q <= start_here ? COUNT_W'(1) : '0;
        decoded_q <= '0;
        range_error_q <= 1'b0;
      end
      else begin
        pushed_q <= header_pushed;
        decoded_q <= decoded_q + COUNT_W'(1);
        range_error_q <= range_error_q || header_range_error;
      end
    end

    npe_clock_gate u_pop_gate (
      .clk         (slot_clk),
      .enable      (rst || start_here || pop_here),
      .test_enable (test_enable),
      .gclk        (pop_clk)
    );

    always_ff @(posedge pop_clk) begin
      if (rst || start_here) begin
        popped_q <= '0;
      end
      else begin
        popped_q <= popped_q + COUNT_W'(1);
      end
    end

    npe_clock_gate u_copy_gate (
      .clk         (slot_clk),
      .enable      (rst || start_here || drain_here || retire_here),
      .test_enable (test_enable),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (rst || start_here) begin
        retired_q <= '0;
      end
      else begin
        retired_q <= retired_q + COUNT_W'(drain_here) + COUNT_W'(retire_here);
      end
    end

    assign state_load = rst || start_here || end_here || err_here || retire_here || (header_here && header_read_error);

    npe_clock_gate u_state_gate (
      .clk         (slot_clk),
      .enable      (state_load),
      .test_enable (test_enable),
      .gclk        (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst || start_here) begin
        active_q <= start_here;
        read_error_q <= 1'b0;
      end
      else begin
        active_q <= active_q && !end_here;
        read_error_q <= read_error_q || err_here || retire_here || (header_here && header_read_error);
      end
    end

    // Register the end test, and mask it with the live active bit so that a
    // slot freed in the previous cycle is not seen as done again.
    always_ff @(posedge clk) begin
      if (rst) begin
        done_q <= 1'b0;
      end
      else begin
        done_q <= active_q && (decoded_q == pushed_q) && (retired_q == pushed_q);
      end
    end

    assign active[w] = active_q;
    assign done[w] = done_q && active_q;
    assign root[w] = root_q;
    assign tag[w] = tag_q;
    assign limit[w] = limit_q;
    assign block[w] = block_q;
    assign read_error[w] = read_error_q;
    assign range_error[w] = range_error_q;
    assign pushed[w] = pushed_q;
    assign popped[w] = popped_q;

    // counter bounds
    // Checks wait for a known reset, because registers hold no known value before the first synchronized reset.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) active_q |-> (pushed_q <= block_nodes_count));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) active_q |-> (popped_q <= pushed_q));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) active_q |-> (decoded_q <= pushed_q));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) active_q |-> (retired_q <= pushed_q));

    // events only for a live walk
    assert property (@(posedge clk) disable iff (rst !== 1'b0) start_here |-> !active_q);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) end_here |-> (active_q && done_q));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (header_here || pop_here || drain_here || retire_here || err_here) |-> active_q);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (drain_here && retire_here) |-> (retired_q + COUNT_W'(2) <= pushed_q));
  end

endmodule
