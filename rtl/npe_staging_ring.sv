// Slot ring of one staging group

module npe_staging_ring
  import npe_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // copy written into the write slot
  input  logic               write,
  input  logic [WALK_W-1:0]  write_walk,
  input  logic [PLACE_W-1:0] write_place,

  // drain takes the read slot
  input  logic               read,

  output logic [7:0]         write_slot,
  output logic [7:0]         read_slot,
  output logic               occupied,
  output logic               full,
  output logic [WALK_W-1:0]  head_walk,
  output logic [PLACE_W-1:0] head_place
);

  localparam int SLOTS = 256;
  localparam int INFO_W = WALK_W + PLACE_W;

  // keep walk and place beside each slot
  logic [INFO_W-1:0] slot_info [SLOTS];
  logic              write_clk;

  // Clock the slot gates from a gate of their own that opens only on a write, so that the
  // tree to the 256 slot gates stands still while the ring is idle.
  npe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic              gclk;
    logic [INFO_W-1:0] info;

    npe_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write && (write_slot == 8'(slot))),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      info <= {write_walk, write_place};
    end

    assign slot_info[slot] = info;
  end

  assign {head_walk, head_place} = slot_info[read_slot];

  // advance the pointers and fill flags
  logic [8:0] count;
  logic [8:0] count_next;
  logic       gclk;

  assign count_next = count + 9'(write) - 9'(read);

  npe_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || read || rst),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
      occupied <= 1'b0;
      full <= 1'b0;
    end
    else begin
      if (write) begin
        write_slot <= write_slot + 8'd1;
      end
      if (read) begin
        read_slot <= read_slot + 8'd1;
      end
      count <= count_next;
      occupied <= count_next != 9'd0;
      full <= count_next == 9'(SLOTS);
    end
  end

  // check the ring bounds
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write && full));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read && !occupied));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= 9'(SLOTS));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) occupied == (count != 9'd0));

endmodule
