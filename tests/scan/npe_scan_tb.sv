// Scan shift testbench

`timescale 1ns / 1ps

module npe_scan_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 8192;

  logic clock = 1'b0;
  logic core_clock = 1'b0;
  logic fab_clock = 1'b0;
  real fab_skew = 0.0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int cycles = 0;
  logic [63:0] state [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // Both clocks follow one tester clock, the fabric clock shifted by fab_skew (negative: ahead).
  // A shift in either direction shows a chain that passes between clocks without a lockup latch.
  always @(clock) begin
    core_clock <= #(fab_skew < 0.0 ? -fab_skew : 0.0) clock;
    fab_clock <= #(fab_skew > 0.0 ? fab_skew : 0.0) clock;
  end

  // The resets stay off.
  npe dut (
    .core_clk          (core_clock),
    .core_rst_n        (1'b1),
    .fab_clk           (fab_clock),
    .fab_rst_n         (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .dsc_valid         (1'b0),
    .dsc_ready         (),
    .dsc_data          (128'd0),
    .dsc_release_valid (1'b0),
    .dsc_release_block (6'd0),
    .cpl_valid         (),
    .cpl_ready         (1'b0),
    .cpl_data          (),
    .smem_valid        (),
    .smem_addr         (),
    .smem_data         (),
    .smem_credit       (1'b0),
    .axi_arvalid       (),
    .axi_arready       (1'b0),
    .axi_araddr        (),
    .axi_arid          (),
    .axi_arlen         (),
    .axi_arsize        (),
    .axi_arburst       (),
    .axi_arcache       (),
    .axi_arprot        (),
    .axi_rvalid        (1'b0),
    .axi_rready        (),
    .axi_rdata         (256'd0),
    .axi_rid           (6'd0),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b0)
  );

  // step a xorshift pattern for one chain
  function automatic logic next_bit(int chain);
    logic [63:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    string line;
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: +cycles must lie in 1 to %0d", MAX_CYCLES);
      $finish;
    end
    void'($value$plusargs("fab_skew_ns=%f", fab_skew));
    if (fab_skew <= -PERIOD / 4.0 || fab_skew >= PERIOD / 4.0) begin
      $display("SCAN ERROR: +fab_skew_ns must stay within a quarter period");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 64'h9E37_79B9_7F4A_7C15 * (chain + 1);
    end
    $display("SCAN shifting %0d cycles at %0.1f ns through %0d chains, fab_clk %0.1f ns after core_clk", cycles,
             PERIOD, CHAINS, fab_skew);

    // Sample and drive at the tester clock's falling edge, away from both clocks' rising edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      clock = 1'b0;
      #(PERIOD / 2.0);
      clock = 1'b1;
      if (cycle % 500 == 499) begin
        $display("SCAN cycle %0d", cycle + 1);
      end
    end

    // print both streams of every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      line = "";
      for (int cycle = 0; cycle < cycles; cycle++) begin
        line = {line, $sformatf("%b", sent[chain][cycle])};
      end
      $display("SCAN in %0d %s", chain, line);
      line = "";
      for (int cycle = 0; cycle < cycles; cycle++) begin
        line = {line, $sformatf("%b", seen[chain][cycle])};
      end
      $display("SCAN out %0d %s", chain, line);
    end
    $display("SCAN done");
    $finish;
  end
endmodule
