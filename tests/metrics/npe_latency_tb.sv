// Return-to-request latency

`timescale 1ns / 1ps

module npe_latency_tb;
  localparam real FAB_PERIOD = 1.0;
  real core_period = 1.176;
  localparam int DEPTH = 7;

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
    void'($value$plusargs("period_ns=%f", core_period));
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // map each AR to its node
  logic [33:0] id_node [64];
  real ar_time [logic [33:0]];
  real load_time [logic [33:0]];
  bit ar_open = 0;
  real ar_since = 0.0;
  real fab_edge = 0.0;
  int outstanding = 0;
  int contended = 0;

  // An AR counts from the fabric edge that first shows it.
  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b1 && axi_arvalid === 1'b1) begin
      if (!ar_open) begin
        ar_open = 1;
        ar_since = fab_edge;
      end
      if (axi_arready === 1'b1) begin
        id_node[axi_arid] = axi_araddr[39:6];
        ar_time[axi_araddr[39:6]] = ar_since;
        ar_open = 0;
        outstanding++;
      end
    end
    fab_edge = $realtime;
  end

  // Count from the start of the cycle that loads a node's last beat into staging, which ends at this edge.
  always @(posedge core_clk) begin
    if (dut.stg_beat1_load === 1'b1) begin
      load_time[id_node[dut.ret_id]] = $realtime - core_period;
      outstanding--;
      if (outstanding != 0) begin
        contended++;
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    int walks;
    int samples;
    int missing;
    int waited;
    logic [33:0] root;
    logic [33:0] node;
    walks = 60;
    samples = 0;
    missing = 0;
    void'($value$plusargs("walks=%d", walks));
    $display("LATENCY %0d walks of one node per level, depth %0d, one walk at a time", walks, DEPTH);

    core_cycles(20);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    waited = 0;
    while (dsc_ready !== 1'b1 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    env.fanout = 1;
    env.send_config(8, 2, DEPTH, 0);
    waited = 0;
    while (env.completed == 0 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end

    // Each walk is a chain, so exactly one read is in flight at any time.
    for (int walk = 0; walk < walks; walk++) begin
      int done;
      root = 34'h10000 * (walk + 1);
      env.read_delay = 16 + (walk * 7) % 23;
      done = env.completed_ok;
      env.send_descriptor(root, DEPTH);
      waited = 0;
      while (env.completed_ok == done && waited < 5000) begin
        core_cycles(1);
        waited++;
      end
      if (env.completed_ok == done) begin
        $display("LATENCY FAIL: walk %0d did not complete", walk);
        $finish;
      end
      for (int depth = 0; depth < DEPTH; depth++) begin
        node = root + 34'(depth);
        if (load_time.exists(node) && ar_time.exists(node + 34'd1)) begin
          $display("LATENCY sample walk %0d depth %0d ns %0.3f", walk, depth, ar_time[node + 34'd1] - load_time[node]);
          samples++;
        end
        else begin
          missing++;
        end
      end
      if (walk % 10 == 9) begin
        $display("LATENCY %0d walks done", walk + 1);
      end
    end

    $display("LATENCY %0d samples, %0d missing, %0d loads with other reads in flight", samples, missing, contended);
    $display("LATENCY core period ns %0.3f", core_period);
    $display("LATENCY done");
    $finish;
  end

  initial begin
    #400000.0;
    $display("LATENCY FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end
endmodule
