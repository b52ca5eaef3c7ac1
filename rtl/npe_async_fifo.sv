// Asynchronous FIFO

// The parent must reset both sides together. Each reset must start while the
// other side is held from transfers, and the two resets must overlap, because a
// reset of one side alone would leave the pointers apart. Until the other side's
// reset has started, w_ready and r_valid of the side that left reset are stale.
module npe_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input logic test_enable,

  input logic wclk,
  input logic wrst,
  input logic w_valid,
  output logic w_ready,
  input logic [WIDTH-1:0] w_data,

  input logic rclk,
  input logic rrst,
  output logic r_valid,
  input logic r_ready,
  output logic [WIDTH-1:0] r_data
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int POINTER_W = ADDR_W + 1;
  localparam logic [POINTER_W-1:0] FULL_MASK = {2'b11, {(POINTER_W - 2){1'b0}}};

  logic [POINTER_W-1:0] write_binary;
  logic [POINTER_W-1:0] write_binary_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] write_gray_next;
  logic [POINTER_W-1:0] write_gray_synced;
  logic write_full;
  logic write_accept;

  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_binary_next;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_next;
  logic [POINTER_W-1:0] read_gray_synced;
  logic read_empty;
  logic read_accept;

  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] storage [DEPTH];

  // Write pointer, closed while in reset
  assign w_ready = !write_full && !wrst;
  assign write_accept = w_valid && w_ready;
  assign write_binary_next = write_binary + POINTER_W'(write_accept);
  assign write_gray_next = (write_binary_next >> 1) ^ write_binary_next;

  always_ff @(posedge wclk) begin
    if (wrst) begin
      write_binary <= '0;
      write_gray <= '0;
      write_full <= 1'b0;
    end
    else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_full <= (write_gray_next == (read_gray_synced ^ FULL_MASK));
    end
  end

  // Storage, one clock gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] word;

    assign entry_write[entry] = write_accept && (write_binary[ADDR_W-1:0] == ADDR_W'(entry));

    npe_clock_gate u_clock_gate (
      .clk(wclk),
      .enable(entry_write[entry]),
      .test_enable(test_enable),
      .gclk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= w_data;
    end

    assign storage[entry] = word;
  end

  // Read pointer, closed while in reset
  assign r_valid = !read_empty && !rrst;
  assign read_accept = r_valid && r_ready;
  assign read_binary_next = read_binary + POINTER_W'(read_accept);
  assign read_gray_next = (read_binary_next >> 1) ^ read_binary_next;

  always_ff @(posedge rclk) begin
    if (rrst) begin
      read_binary <= '0;
      read_gray <= '0;
      read_empty <= 1'b1;
    end
    else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_empty <= (read_gray_next == write_gray_synced);
    end
  end

  assign r_data = storage[read_binary[ADDR_W-1:0]];

  // Pointer crossings
  npe_sync #(
    .WIDTH(POINTER_W),
    .STAGES(2)
  ) u_write_gray_sync (
    .clk(rclk),
    .rst(rrst),
    .d(write_gray),
    .q(write_gray_synced)
  );

  npe_sync #(
    .WIDTH(POINTER_W),
    .STAGES(2)
  ) u_read_gray_sync (
    .clk(wclk),
    .rst(wrst),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // Check parameters
  initial begin
    assert ((DEPTH >= 2) && ((DEPTH & (DEPTH - 1)) == 0));
  end

endmodule
