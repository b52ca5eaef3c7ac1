// Decoder block pins and residency pointers

module npe_decoder_blocks
  import npe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_enable,

  // pin count changes
  input  logic                               release_valid,
  input  logic [BLOCK_W-1:0]                 release_block,
  input  logic                               pin_valid,
  input  logic [BLOCK_W-1:0]                 pin_block,

  // reverse pointer changes
  input  logic                               pointer_clear_all,
  input  logic                               pointer_set_valid,
  input  logic [BLOCK_W-1:0]                 pointer_set_block,
  input  logic [SET_W-1:0]                   pointer_set_set,
  input  logic [WAY_W-1:0]                   pointer_set_way,
  input  logic                               pointer_drop_valid,
  input  logic [BLOCK_W-1:0]                 pointer_drop_block,

  output logic [MAX_BLOCKS-1:0]              pin_zero,
  output logic [MAX_BLOCKS-1:0]              pin_full,
  output logic [MAX_BLOCKS-1:0]              pointer_valid,
  output logic [MAX_BLOCKS-1:0][SET_W-1:0]   pointer_set,
  output logic [MAX_BLOCKS-1:0][WAY_W-1:0]   pointer_way
);

  localparam int GROUP = 8;
  localparam int GROUPS = MAX_BLOCKS / GROUP;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic pin_load;
    logic pin_clk;

    // open a group's gate only for its own blocks
    assign pin_load = rst
                   || (pin_valid && (pin_block[5:3] == 3'(g)))
                   || (release_valid && (release_block[5:3] == 3'(g)));

    npe_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (pin_load),
      .test_enable (test_enable),
      .gclk        (pin_clk)
    );

    // open the group's pointer gate for a pointer change in any of its blocks
    logic group_pointer_load;
    logic group_pointer_clk;

    assign group_pointer_load = rst
                             || pointer_clear_all
                             || (pointer_set_valid && (pointer_set_block[5:3] == 3'(g)))
                             || (pointer_drop_valid && (pointer_drop_block[5:3] == 3'(g)));

    npe_clock_gate u_group_pointer_gate (
      .clk         (clk),
      .enable      (group_pointer_load),
      .test_enable (test_enable),
      .gclk        (group_pointer_clk)
    );

    for (genvar b = g * GROUP; b < (g + 1) * GROUP; b++) begin : g_block
      logic             add;
      logic             release_here;
      logic             subtract;
      logic [5:0]       count_q;
      logic             set_here;
      logic             drop_here;
      logic             pointer_load;
      logic             pointer_clk;
      logic             valid_q;
      logic [SET_W-1:0] set_q;
      logic [WAY_W-1:0] way_q;

      // A release in the cycle of a pin counts even from zero, because both
      // belong to the same completion.
      assign add = pin_valid && (pin_block == BLOCK_W'(b));
      assign release_here = release_valid && (release_block == BLOCK_W'(b));
      assign subtract = release_here && ((count_q != 6'd0) || add);

      always_ff @(posedge pin_clk) begin
        if (rst) begin
          count_q <= '0;
        end
        else begin
          count_q <= count_q + 6'(add) - 6'(subtract);
        end
      end

      // reverse pointer to the residency entry that names this block
      // Set and way load whenever the gate opens; they matter only while valid.
      assign set_here = pointer_set_valid && (pointer_set_block == BLOCK_W'(b));
      assign drop_here = pointer_drop_valid && (pointer_drop_block == BLOCK_W'(b));
      assign pointer_load = rst || pointer_clear_all || set_here || drop_here;

      npe_clock_gate u_pointer_gate (
        .clk         (group_pointer_clk),
        .enable      (pointer_load),
        .test_enable (test_enable),
        .gclk        (pointer_clk)
      );

      always_ff @(posedge pointer_clk) begin
        if (rst || pointer_clear_all) begin
          valid_q <= 1'b0;
        end
        else begin
          valid_q <= set_here;
        end
      end

      always_ff @(posedge pointer_clk) begin
        set_q <= pointer_set_set;
        way_q <= pointer_set_way;
      end

      assign pin_zero[b] = (count_q == 6'd0);
      assign pin_full[b] = (count_q == 6'd63);
      assign pointer_valid[b] = valid_q;
      assign pointer_set[b] = set_q;
      assign pointer_way[b] = way_q;

      // pins stay within 0 to 63
      // Checks wait for a known reset, because registers hold no known value before the first synchronized reset.
      assert property (@(posedge clk) disable iff (rst !== 1'b0) (add && !subtract) |-> (count_q != 6'd63));
      assert property (@(posedge clk) disable iff (rst !== 1'b0) !(set_here && drop_here));
    end
  end

endmodule
