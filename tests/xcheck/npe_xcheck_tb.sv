// Unknown control outputs after reset

`timescale 1ns / 1ps

module npe_xcheck_tb;
  localparam real CORE_PERIOD = 1.176;
  localparam real FAB_PERIOD = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int ACTED_EDGES = 6;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic         dsc_valid;
  logic         dsc_ready;
  logic [127:0] dsc_data;
  logic         dsc_release_valid;
  logic [5:0]   dsc_release_block;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;
  logic         smem_valid;
  logic [13:0]  smem_addr;
  logic [255:0] smem_data;
  logic         smem_credit;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [5:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [7:0]   scan_out;

  npe dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .dsc_valid         (dsc_valid),
    .dsc_ready         (dsc_ready),
    .dsc_data          (dsc_data),
    .dsc_release_valid (dsc_release_valid),
    .dsc_release_block (dsc_release_block),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .smem_valid        (smem_valid),
    .smem_addr         (smem_addr),
    .smem_data         (smem_data),
    .smem_credit       (smem_credit),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast)
  );

  npe_port_env env (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .dsc_valid         (dsc_valid),
    .dsc_ready         (dsc_ready),
    .dsc_data          (dsc_data),
    .dsc_release_valid (dsc_release_valid),
    .dsc_release_block (dsc_release_block),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .smem_valid        (smem_valid),
    .smem_credit       (smem_credit),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast)
  );

  initial begin
    #0.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // A domain is judged from the edge at which its first reset has acted.
  bit core_judged = 0;
  bit fab_judged = 0;
  int core_low = 0;
  int fab_low = 0;
  int core_samples = 0;
  int fab_samples = 0;
  int unknowns = 0;
  bit unknown_at_start = 0;

  always @(posedge core_clk) begin
    core_low = core_rst_n === 1'b0 ? core_low + 1 : 0;
    if (core_low >= ACTED_EDGES) begin
      core_judged = 1;
    end
  end

  always @(posedge fab_clk) begin
    fab_low = fab_rst_n === 1'b0 ? fab_low + 1 : 0;
    if (fab_low >= ACTED_EDGES) begin
      fab_judged = 1;
    end
  end

  // sample the outputs half a cycle after each edge
  always @(negedge core_clk) begin
    if (core_samples == 0 && !core_judged && $isunknown(dsc_ready)) begin
      unknown_at_start = 1;
    end
    if (core_judged) begin
      core_samples++;
      if ($isunknown({dsc_ready, cpl_valid, smem_valid, scan_out})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("XCHECK unknown at %0.3f ns: dsc_ready %b cpl_valid %b smem_valid %b scan_out %b", $realtime,
                   dsc_ready, cpl_valid, smem_valid, scan_out);
        end
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_judged) begin
      fab_samples++;
      if ($isunknown({axi_arvalid, axi_rready})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("XCHECK unknown at %0.3f ns: axi_arvalid %b axi_rready %b", $realtime, axi_arvalid, axi_rready);
        end
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready(string step);
    int waited;
    waited = 0;
    while (dsc_ready !== 1'b1 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    $display("XCHECK %s: dsc_ready after %0d core cycles", step, waited);
  endtask

  task automatic send_walks(int first, int count);
    for (int index = first; index < first + count; index++) begin
      env.send_descriptor(34'h40000 * (index + 1), 3);
    end
  endtask

  task automatic wait_reads(int count);
    int start;
    int waited;
    start = env.reads;
    waited = 0;
    while (env.reads - start < count && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
  endtask

  initial begin
    int completed_before;
    int waited;
    $display("XCHECK power-on reset of both domains from unknown registers");
    env.fanout = 2;
    core_cycles(20);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_ready("power-on reset");
    env.send_config(8, 0, 3, 1);
    send_walks(0, 6);

    // reset the core alone in mid-traffic
    wait_reads(8);
    $display("XCHECK core reset alone after %0d reads", env.reads);
    core_rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    wait_ready("core reset");
    env.send_config(8, 0, 3, 1);
    send_walks(10, 6);

    // reset the fabric alone in mid-traffic
    wait_reads(8);
    $display("XCHECK fabric reset alone after %0d reads", env.reads);
    fab_rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD);
    fab_rst_n = 1'b1;
    core_cycles(200);

    // reset both, then let a last batch finish
    $display("XCHECK both resets after %0d reads", env.reads);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_ready("both resets");
    completed_before = env.completed;
    env.send_config(8, 0, 3, 1);
    send_walks(20, 4);
    waited = 0;
    while (env.completed - completed_before < 5 && waited < 20000) begin
      core_cycles(1);
      waited++;
    end

    $display("XCHECK %0d reads, %0d beats written, %0d completions", env.reads, env.beats, env.completed);
    $display("XCHECK %0d core and %0d fabric samples, %0d unknown", core_samples, fab_samples, unknowns);
    if (!unknown_at_start) begin
      $display("XCHECK FAIL: dsc_ready was known before the first reset, so the run did not start unknown");
    end
    else if (env.completed - completed_before < 5) begin
      $display("XCHECK FAIL: the last batch did not complete");
    end
    else if (unknowns > 0) begin
      $display("XCHECK FAIL: %0d samples with an unknown control output", unknowns);
    end
    else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("XCHECK FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end
endmodule
