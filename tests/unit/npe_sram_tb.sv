// SRAM wrapper testbench

`timescale 1ns/1ps

module npe_sram_tb;

  localparam realtime PERIOD = 1.176;

  logic clk = 1'b0;
  int seed = 1;
  int passed [4];
  int failed [4];
  logic [3:0] done;
  int watchdog_failed = 0;

  npe_sram_check #(.ADDR_W(6), .WIDTH(28)) u_check_64x28 (.clk(clk), .seed(seed), .passed(passed[0]), .failed(failed[0]), .done(done[0]));
  npe_sram_check #(.ADDR_W(8), .WIDTH(34)) u_check_256x34 (.clk(clk), .seed(seed), .passed(passed[1]), .failed(failed[1]), .done(done[1]));
  npe_sram_check #(.ADDR_W(8), .WIDTH(64)) u_check_256x64 (.clk(clk), .seed(seed), .passed(passed[2]), .failed(failed[2]), .done(done[2]));
  npe_sram_check #(.ADDR_W(8), .WIDTH(128)) u_check_256x128 (.clk(clk), .seed(seed), .passed(passed[3]), .failed(failed[3]), .done(done[3]));

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("npe_sram: seed %0d", seed);
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  function automatic void summary();
    int total_passed;
    int total_failed;
    string names [4] = '{"64x28", "256x34", "256x64", "256x128"};
    total_passed = 0;
    total_failed = watchdog_failed;
    for (int index = 0; index < 4; index++) begin
      $display("%s: %0d passed, %0d failed", names[index], passed[index], failed[index]);
      total_passed += passed[index];
      total_failed += failed[index];
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
  endfunction

  initial begin
    wait (done === 4'b1111);
    repeat (2) @(posedge clk);
    summary();
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 10000);
    $display("FAIL: watchdog");
    watchdog_failed++;
    summary();
    $finish;
  end

endmodule
