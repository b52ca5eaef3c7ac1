// SRAM wrapper checker

`timescale 1ns/1ps

module npe_sram_check #(
  parameter int ADDR_W = 8,
  parameter int WIDTH = 64,
  parameter int CYCLES = 4000
) (
  input logic clk,
  input int seed,
  output int passed,
  output int failed,
  output logic done
);

  localparam int DEPTH = 1 << ADDR_W;

  logic ce = 1'b0;
  logic we = 1'b0;
  logic [ADDR_W-1:0] addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] rdata;

  logic [WIDTH-1:0] reference [DEPTH];
  bit known [DEPTH];
  string access = "idle";
  bit expected_known = 1'b0;
  logic [WIDTH-1:0] expected;
  int cycle = 0;
  logic [31:0] random_state;

  // Wrapper for this size
  if ((ADDR_W == 6) && (WIDTH == 28)) begin : g_64x28
    npe_sram_64x28 dut (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  end
  else if ((ADDR_W == 8) && (WIDTH == 34)) begin : g_256x34
    npe_sram_256x34 dut (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  end
  else if ((ADDR_W == 8) && (WIDTH == 64)) begin : g_256x64
    npe_sram_256x64 dut (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  end
  else begin : g_256x128
    npe_sram_256x128 dut (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  end

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [WIDTH-1:0] draw_word();
    logic [127:0] word;
    word = {draw(), draw(), draw(), draw()};
    return word[WIDTH-1:0];
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %0dx%0d at cycle %0d: %s", DEPTH, WIDTH, cycle, message);
      end
    end
  endfunction

  initial begin
    passed = 0;
    failed = 0;
    done = 1'b0;
  end

  always @(posedge clk) begin
    // Check the output of the previous edge's access
    if (expected_known) begin
      check(rdata === expected, $sformatf("%s gave %h, expected %h", access, rdata, expected));
    end

    // Work out the output of this edge's access
    if (ce) begin
      access = we ? "write" : "read";
      expected_known = known[addr];
      expected = reference[addr];
      if (we) begin
        reference[addr] = wdata;
        known[addr] = 1'b1;
      end
    end
    else begin
      access = "idle cycle";
      expected_known = 1'b1;
      expected = rdata;
    end

    // Drive the next access
    if (cycle == 0) begin
      random_state = 32'h2545_f491 ^ seed ^ WIDTH;
    end
    cycle++;
    if (cycle < 8) begin
      ce <= 1'b1;
      we <= (cycle < 6);
      addr <= ADDR_W'(3);
      wdata <= (cycle[0]) ? WIDTH'(cycle) : '1;
    end
    else if (cycle < CYCLES) begin
      ce <= (draw() % 4) != 0;
      we <= draw() % 2;
      addr <= (draw() % 2) ? ADDR_W'(draw() % 4) : ADDR_W'(draw());
      wdata <= draw_word();
    end
    else begin
      ce <= 1'b0;
      we <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
