// Asynchronous FIFO testbench

`timescale 1ns/1ps

module npe_async_fifo_tb;

  localparam int WIDTH = 16;
  localparam int DEPTH = 8;
  localparam realtime WRITE_PERIOD = 1.176;
  localparam realtime READ_PERIOD = 1.0;
  localparam int STALL_LIMIT = 4000;

  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic wrst = 1'b1;
  logic rrst = 1'b1;
  logic test_enable = 1'b0;
  logic w_valid = 1'b0;
  logic w_ready;
  logic [WIDTH-1:0] w_data = '0;
  logic r_valid;
  logic r_ready = 1'b0;
  logic write_frozen = 1'b0;
  logic read_frozen = 1'b0;
  logic [WIDTH-1:0] r_data;

  npe_async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) dut (
    .test_enable(test_enable),
    .wclk(wclk),
    .wrst(wrst),
    .w_valid(w_valid && !write_frozen),
    .w_ready(w_ready),
    .w_data(w_data),
    .rclk(rclk),
    .rrst(rrst),
    .r_valid(r_valid),
    .r_ready(r_ready && !read_frozen),
    .r_data(r_data)
  );

  int passed = 0;
  int failed = 0;
  int words = 20000;
  int seed = 1;
  int written = 0;
  int read = 0;
  int dropped = 0;
  int full_cycles = 0;
  int empty_cycles = 0;
  int write_percent = 50;
  int read_percent = 50;
  int write_cycle = 0;
  int read_cycle = 0;
  int write_stall = 0;
  int read_stall = 0;
  bit stop_writing = 1'b0;
  bit drain = 1'b0;
  bit write_was_reset = 1'b1;
  bit write_reset_request = 1'b1;
  bit read_reset_request = 1'b1;
  bit write_freeze_request = 1'b0;
  bit read_freeze_request = 1'b0;
  logic [WIDTH-1:0] expected [$];
  logic [31:0] random_state;

  // Draw from a xorshift generator, so that both simulators see one sequence
  function automatic int unsigned draw(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0.3f ns: %s", $realtime, message);
      end
    end
  endfunction

  function automatic int draw_percent();
    int unsigned choice;
    choice = draw(4);
    return (choice == 0) ? 10 : (choice == 1) ? 50 : (choice == 2) ? 90 : 100;
  endfunction

  // Clocks, the read clock at a random phase
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("words=%d", words));
    random_state = 32'h9e37_79b9 ^ seed;
    forever begin
      #(WRITE_PERIOD / 2);
      wclk = ~wclk;
    end
  end

  initial begin
    #(0.013 * (seed % 71));
    forever begin
      #(READ_PERIOD / 2);
      rclk = ~rclk;
    end
  end

  // Drive each reset and freeze from its own clock
  always @(posedge wclk) begin
    wrst <= write_reset_request;
    write_frozen <= write_freeze_request;
  end

  always @(posedge rclk) begin
    rrst <= read_reset_request;
    read_frozen <= read_freeze_request;
  end

  // Writer
  always @(posedge wclk) begin
    if (w_valid && !write_frozen && w_ready) begin
      check(!wrst, "write accepted in reset");
      check(expected.size() < DEPTH, $sformatf("write accepted with %0d words held", expected.size()));
      expected.push_back(w_data);
      written++;
      write_stall = 0;
      if (written % 4000 == 0) begin
        $display("progress: %0d written, %0d read, %0d full cycles, %0d empty cycles", written, read, full_cycles, empty_cycles);
      end
    end
    else if (w_valid) begin
      write_stall++;
    end

    if (wrst) begin
      check(!w_ready, "w_ready high in reset");
    end
    else if (write_was_reset && !write_frozen) begin
      check(w_ready, "w_ready low in the first cycle after reset");
    end
    write_was_reset = wrst;

    if (w_valid && !w_ready && !wrst && !write_frozen) begin
      full_cycles++;
    end

    write_cycle++;
    if (write_cycle % 300 == 0) begin
      write_percent = draw_percent();
    end

    // Hold valid and data until the transfer, and offer a word all through reset
    if (!w_valid || w_ready) begin
      w_valid <= !stop_writing && (wrst || (draw(100) < write_percent));
      w_data <= WIDTH'(draw(1 << WIDTH));
    end
  end

  // Reader
  always @(posedge rclk) begin
    if (r_valid && r_ready && !read_frozen) begin
      check(!rrst, "read accepted in reset");
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("read of %h with nothing written", r_data));
      end
      else begin
        check(r_data === expected[0], $sformatf("read %h, expected %h", r_data, expected[0]));
        void'(expected.pop_front());
      end
      read++;
      read_stall = 0;
    end
    else if (expected.size() != 0) begin
      read_stall++;
    end

    if (rrst) begin
      check(!r_valid, "r_valid high in reset");
    end
    else if (!r_valid && !read_frozen) begin
      empty_cycles++;
    end

    read_cycle++;
    if (read_cycle % 370 == 0) begin
      read_percent = draw_percent();
    end
    r_ready <= drain || (draw(100) < read_percent);
  end

  // Watchdog
  always @(posedge wclk) begin
    if ((write_stall > STALL_LIMIT) || (read_stall > STALL_LIMIT)) begin
      check(1'b0, $sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
      finish();
    end
  end

  task automatic finish();
    $display("%0d written, %0d read, %0d dropped by reset, %0d full cycles, %0d empty cycles", written, read, dropped, full_cycles, empty_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Reset both sides at once
  task automatic reset_together();
    int write_cycles;
    int read_cycles;
    write_reset_request = 1'b1;
    read_reset_request = 1'b1;
    wait (wrst && rrst);
    repeat (2) @(posedge wclk);
    dropped += expected.size();
    expected.delete();
    write_cycles = 2 + draw(5);
    read_cycles = 2 + draw(5);
    fork
      begin
        repeat (write_cycles) @(posedge wclk);
        write_reset_request = 1'b0;
      end
      begin
        repeat (read_cycles) @(posedge rclk);
        read_reset_request = 1'b0;
      end
    join
  endtask

  // Reset one side and then the other while both are held from transfers,
  // and let each side go on as soon as its own reset ends
  task automatic reset_staggered(bit write_first);
    write_freeze_request = 1'b1;
    read_freeze_request = 1'b1;
    wait (write_frozen && read_frozen);
    repeat (2) @(posedge wclk);
    dropped += expected.size();
    expected.delete();
    if (write_first) begin
      write_reset_request = 1'b1;
      wait (wrst);
      repeat (1 + draw(3)) @(posedge rclk);
      read_reset_request = 1'b1;
    end
    else begin
      read_reset_request = 1'b1;
      wait (rrst);
      repeat (1 + draw(3)) @(posedge wclk);
      write_reset_request = 1'b1;
    end
    wait (wrst && rrst);
    fork
      begin
        repeat (2 + draw(5)) @(posedge wclk);
        write_reset_request = 1'b0;
        wait (!wrst);
        write_freeze_request = 1'b0;
      end
      begin
        repeat (2 + draw(5)) @(posedge rclk);
        read_reset_request = 1'b0;
        wait (!rrst);
        read_freeze_request = 1'b0;
      end
    join
  endtask

  // Sequence
  initial begin
    $display("npe_async_fifo: seed %0d, %0d words, depth %0d", seed, words, DEPTH);
    fork
      begin
        repeat (4) @(posedge wclk);
        write_reset_request = 1'b0;
      end
      begin
        repeat (4) @(posedge rclk);
        read_reset_request = 1'b0;
      end
    join

    // Reset in mid-traffic, at once and staggered
    for (int round = 1; round <= 5; round++) begin
      wait (written >= round * words / 6);
      if (round % 2 == 1) begin
        $display("reset both sides at once after %0d words", written);
        reset_together();
      end
      else begin
        $display("reset the %s side first after %0d words", (round == 2) ? "write" : "read", written);
        reset_staggered(round == 2);
      end
    end

    wait (written >= words);
    stop_writing = 1'b1;
    drain = 1'b1;
    $display("draining");
    wait ((expected.size() == 0) && !w_valid);
    repeat (20) @(posedge rclk);
    check(!r_valid, "r_valid high after the last word");
    check(full_cycles > 0, "the FIFO was never full");
    check(empty_cycles > 0, "the FIFO was never empty");
    finish();
  end

  // Overall time limit
  initial begin
    #(100.0 + 20.0 * words);
    check(1'b0, "time limit reached");
    finish();
  end

endmodule
