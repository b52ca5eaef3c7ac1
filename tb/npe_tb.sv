// Node prefetch engine testbench

`timescale 1ns / 1ps

module npe_tb;
  import npe_pkg::*;
  import npe_ref::*;

  // drive clocks and resets
  real core_period = 1.176;
  real fab_period = 1.0;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;

  // connect the engine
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

  npe_tb_sm u_sm (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .dsc_valid         (dsc_valid),
    .dsc_ready         (dsc_ready),
    .dsc_data          (dsc_data),
    .dsc_release_valid (dsc_release_valid),
    .dsc_release_block (dsc_release_block),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data)
  );

  npe_tb_smem u_smem (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smem_valid  (smem_valid),
    .smem_addr   (smem_addr),
    .smem_data   (smem_data),
    .smem_credit (smem_credit)
  );

  npe_tb_l2 u_l2 (
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .core_rst_n  (core_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // Keep flags of forked processes here, because a fork takes copies of automatic variables.
  bit feeding = 0;
  int next_root = 0;
  bit starving = 0;

  string test_name = "workload";
  string latency_mode = "fixed";
  longint unsigned seed = 1;
  random_source random;
  longint core_cycle = 0;
  real time_limit_ns = 400000.0;
  int first_region = 64;
  bit judging = 0;

  // read the plusargs

  initial begin
    real period;
    // The design's assertions hold only once a reset has acted, and the
    // synchronized reset takes three cycles to arrive from a random start.
    $assertoff;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("latency=%s", latency_mode)) begin
    end
    if ($test$plusargs("trace")) begin
      trace = 1;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    random = new(seed * 1000003 + 17);
    first_region = 64 + int'(random.below(3000));
    bench_image = new(seed * 7919 + 5);
    bench_board = new(bench_image);
    bench_board.core_period = core_period;
    u_l2.reseed(seed * 31 + 1);
    u_smem.reseed(seed * 31 + 2);
    u_sm.reseed(seed * 31 + 3);
  end

  initial begin
    #0.1;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(fab_period / 2.0) fab_clk = ~fab_clk;
    end
  end

  realtime core_edge_at = 0.0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_at = $realtime;
  end

  // Check the outputs during each reset and in the first cycle after it. The pin passes three
  // flops, so outputs hold their reset values from the fifth edge after the pin falls, and the
  // fourth edge after it rises samples the first cycle after the reset.

  int core_low_edges = 0;
  int core_high_edges = 1000;
  int core_last_low = 0;
  int fab_low_edges = 0;
  int fab_high_edges = 1000;
  int fab_last_low = 0;
  int sweep_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      if (core_high_edges == 0) begin
        core_last_low = core_low_edges;
      end
      core_high_edges++;
      core_low_edges = 0;
    end
    if ((core_rst_n === 1'b0 && core_low_edges >= 6)
        || (core_rst_n === 1'b1 && core_high_edges <= 4 && core_last_low >= 6)) begin
      if (dsc_ready !== 1'b0 || cpl_valid !== 1'b0 || smem_valid !== 1'b0) begin
        fail($sformatf("core reset: dsc_ready %b cpl_valid %b smem_valid %b, all must be 0", dsc_ready,
                       cpl_valid, smem_valid));
      end
    end

    // check the residency sweep
    if (core_rst_n === 1'b1 && core_last_low >= 6 && core_high_edges < 128 && dsc_ready === 1'b1) begin
      fail($sformatf("dsc_ready rose %0d cycles after the core reset, before the residency sweep could end",
                     core_high_edges));
      core_last_low = 0;
    end
    if (core_rst_n === 1'b1 && core_last_low >= 6 && dsc_ready === 1'b1 && sweep_cycles == 0) begin
      sweep_cycles = core_high_edges;
    end

    if (judging) begin
      if ($isunknown({dsc_ready, cpl_valid, smem_valid})) begin
        fail($sformatf("unknown control output: dsc_ready %b cpl_valid %b smem_valid %b", dsc_ready, cpl_valid,
                       smem_valid));
      end
    end
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b0) begin
      fab_low_edges++;
      fab_high_edges = 0;
    end
    else begin
      if (fab_high_edges == 0) begin
        fab_last_low = fab_low_edges;
      end
      fab_high_edges++;
      fab_low_edges = 0;
    end
    if ((fab_rst_n === 1'b0 && fab_low_edges >= 6)
        || (fab_rst_n === 1'b1 && fab_high_edges <= 4 && fab_last_low >= 6)) begin
      if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0) begin
        fail($sformatf("fabric reset: axi_arvalid %b axi_rready %b, both must be 0", axi_arvalid, axi_rready));
      end
    end
    if (judging) begin
      if ($isunknown({axi_arvalid, axi_rready})) begin
        fail($sformatf("unknown control output: axi_arvalid %b axi_rready %b", axi_arvalid, axi_rready));
      end
      if (axi_arvalid === 1'b1
          && $isunknown({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot})) begin
        fail("unknown AR payload with axi_arvalid");
      end
    end
  end

  // end the run

  function automatic void summary();
    note($sformatf("%0d descriptors accepted, %0d reads, %0d beats written, %0d releases",
                   bench_board.descriptors_accepted, bench_board.reads_issued, bench_board.beats_written,
                   u_sm.released));
    note($sformatf("completions: OK %0d, READ_ERROR %0d, RANGE_ERROR %0d, MALFORMED %0d, CONFIG %0d, DISABLED %0d",
                   bench_board.completions[0], bench_board.completions[1], bench_board.completions[2],
                   bench_board.completions[3], bench_board.completions[4], bench_board.completions[5]));
  endfunction

  task automatic finish_run();
    summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic dump_outstanding();
    int shown;
    shown = 0;
    foreach (bench_board.outstanding[tag]) begin
      if (shown < 8) begin
        note($sformatf("outstanding: %s, accepted at %0.3f ns", bench_board.outstanding[tag].image(),
                       bench_board.outstanding[tag].accepted));
      end
      shown++;
    end
    note($sformatf("%0d packets outstanding, %0d waiting to be sent, %0d blocks held, %0d reads at L2",
                   shown, u_sm.send_queue.size(), u_sm.holds.size(), u_l2.outstanding()));
    note($sformatf("ports: dsc_valid %b dsc_ready %b cpl_valid %b smem_valid %b arvalid %b arready %b rvalid %b rready %b, %0d credits in use",
                   dsc_valid, dsc_ready, cpl_valid, smem_valid, axi_arvalid, axi_arready, axi_rvalid, axi_rready,
                   u_smem.used));
    u_l2.dump();
  endtask

  // stop a stuck run
  initial begin
    forever begin
      #(1000.0 * core_period);
      if (error_count >= MAX_ERRORS) begin
        note("too many errors, run stopped");
        finish_run();
      end
      if ($realtime > time_limit_ns) begin
        fail($sformatf("test %s ran past its limit of %0.0f ns", test_name, time_limit_ns));
        dump_outstanding();
        finish_run();
      end
      if ((bench_board.outstanding.size() > 0 || u_sm.send_queue.size() > 0)
          && core_cycle - u_sm.last_progress > 50000) begin
        fail("no packet accepted, completed or released for 50,000 core cycles");
        dump_outstanding();
        finish_run();
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // wait for completions, releases and credits
  task automatic wait_idle(string step, int limit = 60000, bit with_pins = 1);
    longint start;
    start = core_cycle;
    while (!(u_sm.send_queue.size() == 0 && bench_board.outstanding.size() == 0
             && (!with_pins || u_sm.holds.size() == 0) && u_smem.settled() && dsc_valid !== 1'b1)) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s did not finish within %0d core cycles", step, limit));
        dump_outstanding();
        finish_run();
      end
    end
    wait_cycles(4);
    note($sformatf("%s done, %0d errors so far", step, error_count));
  endtask

  task automatic wait_reads(int count, int limit = 3000);
    longint start;
    start = core_cycle;
    while (u_l2.outstanding() < count && core_cycle - start < limit) begin
      @(posedge core_clk);
    end
  endtask

  // pulse resets for 8 core cycles

  task automatic core_reset_begin();
    u_sm.send_queue.delete();
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    core_rst_n = 1'b1;
    bench_board.core_reset($realtime);
  endtask

  task automatic pulse_core_reset();
    core_reset_begin();
    #(8.0 * core_period);
    core_reset_end();
  endtask

  task automatic pulse_fab_reset();
    fab_rst_n = 1'b0;
    #(8.0 * core_period);
    fab_rst_n = 1'b1;
  endtask

  // pulse both resets from two offsets
  task automatic pulse_resets(real core_offset_ns, real fab_offset_ns);
    fork
      begin
        #(core_offset_ns);
        pulse_core_reset();
      end
      begin
        #(fab_offset_ns);
        pulse_fab_reset();
      end
    join
  endtask

  task automatic power_on(int core_cycles);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(real'(core_cycles) * core_period + 0.05);
    $asserton;
    ports_live = 1;
    fork
      core_reset_end();
      fab_rst_n = 1'b1;
    join
    wait_cycles(8);
    judging = 1;
  endtask

  // build packets

  function automatic engine_config settings(int base, int blocks, int size, int depth, bit enable = 1,
                                            bit reuse = 1, int cache = 0, int prot = 0);
    engine_config value;
    value = new();
    value.window_base = base;
    value.window_blocks_m1 = blocks - 1;
    value.block_size = size;
    value.depth_limit = depth;
    value.enable = enable;
    value.reuse_enable = reuse;
    value.arcache = cache;
    value.arprot = prot;
    return value;
  endfunction

  function automatic logic [15:0] configure(engine_config value);
    logic [15:0] tag;
    tag = bench_board.take_tag();
    u_sm.send(value.encode(tag));
    return tag;
  endfunction

  function automatic logic [15:0] send_descriptor(node_t root, int depth);
    logic [127:0] packet;
    packet = bench_board.descriptor(root, depth);
    u_sm.send(packet);
    return packet[49:34];
  endfunction

  function automatic logic [15:0] send_malformed(int kind);
    logic [127:0] packet;
    logic [15:0] tag;
    tag = bench_board.take_tag();
    packet[127:64] = random.next64();
    packet[63:0] = random.next64();
    packet[127:124] = 4'(kind);
    packet[49:34] = tag;
    u_sm.send(packet);
    return tag;
  endfunction

  function automatic node_t root_of(int index);
    return bench_image.root(first_region + index);
  endfunction

  // descend randomly from a root
  function automatic node_t node_below(node_t root, int depth);
    node_t node;
    node_t child_base;
    logic [7:0] mask;
    node = root;
    for (int level = 0; level < depth; level++) begin
      bench_image.header(node, child_base, mask);
      if (mask == 0) begin
        break;
      end
      node = child_base + node_t'(random.below($countones(mask)));
    end
    return node;
  endfunction

  function automatic int reads_of(node_t address);
    return bench_board.reads_total.exists(address) ? bench_board.reads_total[address] : 0;
  endfunction

  function automatic void expect_status(logic [15:0] tag, int status, string what);
    if (!bench_board.result_status.exists(tag)) begin
      fail($sformatf("%s: tag %04h has no completion", what, tag));
    end
    else if (bench_board.result_status[tag] != status) begin
      fail($sformatf("%s: tag %04h completed with status %0d, expected %0d", what, tag,
                     bench_board.result_status[tag], status));
    end
  endfunction

  function automatic int block_of(logic [15:0] tag);
    return bench_board.result_block.exists(tag) ? bench_board.result_block[tag] : -1;
  endfunction

  // send random descriptors
  function automatic void random_descriptors(int count, int regions, int child_percent = 30,
                                             int repeat_percent = 15);
    node_t recent[$];
    for (int index = 0; index < count; index++) begin
      node_t root;
      int depth_field;
      if (recent.size() > 0 && random.chance(repeat_percent)) begin
        root = recent[random.below(recent.size())];
      end
      else if (random.chance(child_percent)) begin
        int region;
        int depth;
        region = int'(random.below(regions));
        depth = int'(random.range(1, 3));
        root = node_below(root_of(region), depth);
      end
      else begin
        root = root_of(int'(random.below(regions)));
      end
      recent.push_back(root);
      depth_field = int'(random.below(8));
      void'(send_descriptor(root, depth_field));
    end
  endfunction

  // point roots into one subtree
  function automatic void share_subtrees(int first, int count, int shared_index);
    node_t shared_base;
    shared_base = bench_image.child(root_of(shared_index), 0);
    for (int index = 0; index < count; index++) begin
      bench_image.set_node(root_of(first + index), shared_base, 8'h0F);
    end
  endfunction

  // run the tests

  task automatic test_workload();
    logic [15:0] tag;
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    longint beats_start;
    longint beats_end;
    longint nodes;
    longint cycles;
    real round_trip_target;

    for (int index = 0; index < 256; index++) begin
      bench_image.set_style(first_region + index, (index % 4 == 3) ? 1 : 0);
    end
    power_on(20);
    tag = configure(settings(0, 64, 2, 7, 1, 1, 3, 2));

    // hold the L2 round trip at 2 x TRACKER_DEPTH
    round_trip_target = real'(2 * TRACKER_DEPTH) * core_period;
    u_l2.round_trip_ns = round_trip_target;
    u_l2.round_trip_jitter_ns = 10.0 * core_period;
    u_smem.delay_min = 0;
    u_smem.delay_max = 0;
    u_sm.hold_min = 8;
    u_sm.hold_max = 40;

    feeding = 1;
    next_root = 0;
    fork
      begin
        while (feeding) begin
          if (u_sm.send_queue.size() + bench_board.outstanding.size() < 16) begin
            void'(send_descriptor(root_of(next_root), 7));
            next_root++;
          end
          @(posedge core_clk);
        end
      end
    join_none

    // measure the steady state
    while (bench_board.beats_written < 1200) begin
      @(posedge core_clk);
    end
    busy_start = $realtime;
    beats_start = bench_board.beats_written;
    u_l2.measure = 1;
    wait_cycles(3000);
    busy_end = $realtime;
    beats_end = bench_board.beats_written;
    u_l2.measure = 0;
    feeding = 0;
    wait_idle("workload traffic");

    // Count whole core periods: both ends of the window are core clock edges, so the rounded ratio is exact.
    // The rate is then floored in integers, so that a rate under 500 never prints 500.
    nodes = (beats_end - beats_start) / 2;
    cycles = longint'((busy_end - busy_start) / core_period);
    $display("FIGURE nodes_per_1000_cycles %0d", nodes * 1000 / cycles);
    $display("FIGURE busy_nodes %0d", nodes);
    $display("FIGURE busy_cycles %0d", cycles);
    $display("FIGURE busy_start_ns %0d", int'(busy_start));
    $display("FIGURE busy_end_ns %0d", int'(busy_end));
    note($sformatf("%0d nodes in %0d core cycles, L2 round trip mean %0.1f and max %0.1f core cycles over %0d reads",
                   nodes, cycles, u_l2.round_trip_sum / real'(u_l2.round_trip_count) / core_period,
                   u_l2.round_trip_max / core_period, u_l2.round_trip_count));
    note($sformatf("%0d reads returned after their deadline, %0d fabric cycles with a beat held by axi_rready",
                   u_l2.late_reads, u_l2.rready_stalls));

    // idle with clocks running
    idle_start = $realtime;
    wait_cycles(int'(2100.0 / core_period) + 1);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'(idle_end));
    $display("FIGURE cycles %0d", core_cycle);
    if (bench_board.completions[0] != bench_board.descriptors_accepted) begin
      fail("not every descriptor of the workload completed OK");
    end
  endtask

  task automatic test_dedup();
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] tags[$];
    node_t root;
    node_t child;
    node_t shared;
    treelet expected;
    int reads_before[node_t];
    int issued_before;
    longint start;

    for (int index = 0; index < 64; index++) begin
      bench_image.set_style(first_region + index, (index >= 30 && index % 3 == 2) ? 3 : 1);
    end
    power_on(20);
    void'(configure(settings(16, 16, 1, 7)));
    u_l2.latency_min_ns = 30.0;
    u_l2.latency_max_ns = 80.0;
    u_l2.random_order = 1;
    wait_idle("configuration");

    // send one key twice
    root = root_of(0);
    expected = walk(bench_image, root, 7, 32, 0);
    foreach (expected.uses[address]) begin
      reads_before[address] = reads_of(address);
    end
    first = send_descriptor(root, 7);
    second = send_descriptor(root, 7);
    wait_idle("two descriptors with one root");
    expect_status(first, 0, "first of two descriptors with one root");
    expect_status(second, 0, "second of two descriptors with one root");
    if (block_of(first) != block_of(second)) begin
      fail($sformatf("two descriptors with one treelet key completed in blocks %0d and %0d", block_of(first),
                     block_of(second)));
    end
    foreach (expected.uses[address]) begin
      if (reads_of(address) - reads_before[address] != 1) begin
        fail($sformatf("node %09h of a treelet wanted twice was read %0d times", address,
                       reads_of(address) - reads_before[address]));
      end
    end

    // send one root with two depths
    root = root_of(1);
    first = send_descriptor(root, 7);
    second = send_descriptor(root, 1);
    wait_idle("one root with two depth limits");
    if (block_of(first) == block_of(second)) begin
      fail("two depth limits of one root completed in one block");
    end

    // start at a child in flight
    root = root_of(2);
    expected = walk(bench_image, root, 7, 32, 0);
    child = expected.places[1];
    u_l2.slow_node_ns[child] = 400.0;
    issued_before = reads_of(child);
    first = send_descriptor(root, 7);
    start = core_cycle;
    while (reads_of(child) == issued_before && core_cycle - start < 5000) begin
      @(posedge core_clk);
    end
    second = send_descriptor(child, 7);
    wait_idle("a root in flight as another walk's child");
    if (reads_of(child) - issued_before != 1) begin
      fail($sformatf("node %09h, in flight for one walk and the root of another, was read %0d times", child,
                     reads_of(child) - issued_before));
    end

    // want one node six times
    share_subtrees(11, 6, 10);
    shared = bench_image.child(root_of(10), 0);
    u_l2.slow_node_ns[shared] = 300.0;
    issued_before = reads_of(shared);
    for (int index = 0; index < 6; index++) begin
      tags.push_back(send_descriptor(root_of(11 + index), 7));
    end
    wait_idle("six walks wanting one node");
    if (reads_of(shared) - issued_before < 3 || reads_of(shared) - issued_before > 6) begin
      fail($sformatf("node %09h, wanted by six walks at once, was read %0d times, expected 3 to 6", shared,
                     reads_of(shared) - issued_before));
    end
    note($sformatf("shared node read %0d times for six walks", reads_of(shared) - issued_before));

    // want a node again later
    bench_image.set_node(root_of(17), shared, 8'h01);
    issued_before = reads_of(shared);
    void'(send_descriptor(root_of(17), 7));
    wait_idle("a node wanted again");
    if (reads_of(shared) - issued_before != 1) begin
      fail($sformatf("node %09h, wanted again after its read, was read %0d times", shared,
                     reads_of(shared) - issued_before));
    end

    // hit a resident treelet
    issued_before = bench_board.reads_issued;
    first = send_descriptor(root_of(0), 7);
    wait_idle("a resident treelet");
    expect_status(first, 0, "resident treelet");
    if (bench_board.reads_issued != issued_before) begin
      fail($sformatf("a resident treelet was read again (%0d reads)", bench_board.reads_issued - issued_before));
    end

    // send two depths with one key
    void'(configure(settings(16, 16, 1, 2)));
    root = root_of(20);
    issued_before = bench_board.reads_issued;
    first = send_descriptor(root, 5);
    second = send_descriptor(root, 6);
    wait_idle("two depth fields with one effective depth");
    expected = walk(bench_image, root, 2, 32, 0);
    if (block_of(first) != block_of(second)) begin
      fail("depth fields 5 and 6 under a depth limit of 2 completed in two blocks");
    end
    if (bench_board.reads_issued - issued_before != expected.places.size()) begin
      fail($sformatf("one treelet key of %0d nodes took %0d reads", expected.places.size(),
                     bench_board.reads_issued - issued_before));
    end

    // walk shared subtrees
    void'(configure(settings(16, 16, 1, 7)));
    share_subtrees(30, 8, 29);
    share_subtrees(40, 8, 39);
    u_l2.latency_min_ns = 5.0;
    u_l2.latency_max_ns = 200.0;
    random_descriptors(30, 50, 40, 20);
    wait_idle("walks over shared subtrees");

    // walk them again without reuse, so that every descriptor walks
    void'(configure(settings(16, 16, 1, 7, 1, 0)));
    random_descriptors(30, 50, 40, 20);
    wait_idle("walks over shared subtrees without reuse");
    again_after_read();
    again_while_closed();
  endtask

  // Ask again for a node that is in staging while its tracker entry waits for the header of an
  // earlier place, aiming at each tracker entry above 0 in turn. Held reads of other walks fill the
  // entries below it, and an aim that lands elsewhere is corrected and tried once more.
  task automatic again_while_closed();
    bit entries[int];
    int tries[int];
    int shift[int];
    string missing;
    int region;
    region = 200;
    void'(configure(settings(16, 32, 0, 7, 1, 0)));
    u_l2.latency_min_ns = 10.0;
    u_l2.latency_max_ns = 10.0;
    u_l2.random_order = 0;
    wait_idle("configuration");
    for (int attempt = 0; attempt < 2 * TRACKER_ENTRIES; attempt++) begin
      logic [15:0] tag;
      node_t root;
      node_t closed;
      int target;
      int place;
      int fillers;
      int issued_before;
      longint start;

      // aim at the lowest entry not met yet
      target = -1;
      for (int entry = 1; entry < TRACKER_ENTRIES && target < 0; entry++) begin
        if (!entries.exists(entry) && !(tries.exists(entry) && tries[entry] >= 2)) begin
          target = entry;
        end
      end
      if (target < 0) begin
        break;
      end
      tries[target] = tries.exists(target) ? tries[target] + 1 : 1;
      place = (target - 1) % 7 + 1;
      fillers = target - place - (shift.exists(target) ? shift[target] : 0);
      if (fillers < 0) begin
        place = (place + fillers < 1) ? 1 : place + fillers;
        fillers = 0;
      end

      // hold reads in the lower entries
      while (fillers > 0) begin
        int children;
        bench_image.set_style(first_region + region, 0);
        root = root_of(region);
        region++;
        children = (fillers > 8) ? 8 : fillers;
        fillers -= children;
        bench_image.set_node(root, bench_image.child(root, 0), 8'((9'd1 << children) - 1));
        for (int index = 0; index < children; index++) begin
          u_l2.slow_node_ns[bench_image.child(root, index)] = 1.0e6;
        end
        void'(send_descriptor(root, 1));
      end
      start = core_cycle;
      while (u_l2.outstanding() != u_l2.slow_node_ns.size() && core_cycle - start < 3000) begin
        @(posedge core_clk);
      end
      wait_cycles(10);

      // hold the first child so that a later one waits in staging for its place
      bench_image.set_style(first_region + region, 0);
      root = root_of(region);
      region++;
      closed = bench_image.child(root, place);
      u_l2.slow_node_ns[bench_image.child(root, 0)] = 150.0;
      issued_before = reads_of(closed);
      void'(send_descriptor(root, 1));
      start = core_cycle;
      while (!(reads_of(closed) > issued_before && bench_board.read_ok_times.exists(closed)
               && bench_board.read_ok_times[closed][$] > bench_board.read_times[closed][issued_before])
             && core_cycle - start < 3000) begin
        @(posedge core_clk);
      end
      if (u_l2.last_id.exists(closed)) begin
        entries[u_l2.last_id[closed]] = 1;
        if (u_l2.last_id[closed] != target) begin
          shift[target] = (shift.exists(target) ? shift[target] : 0) + u_l2.last_id[closed] - target;
        end
      end
      wait_cycles(int'(STAGING_MARGIN) + 10);
      tag = send_descriptor(closed, 0);
      wait_cycles(60);
      u_l2.release_held();
      u_l2.slow_node_ns.delete();
      wait_idle($sformatf("node asked again in staging, aimed at tracker entry %0d", target), 3000);
      expect_status(tag, 0, "node asked again while in staging");
      if (reads_of(closed) - issued_before != 2) begin
        fail($sformatf("node %09h, asked again while in staging, was read %0d times, expected 2", closed,
                       reads_of(closed) - issued_before));
      end
    end
    missing = "";
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (!entries.exists(entry)) begin
        missing = {missing, $sformatf(" %0d", entry)};
      end
    end
    note($sformatf("%0d tracker entries were met in staging by a request, not met:%s", entries.size(), missing));
  endtask

  // Ask for a node as a new root from 10 cycles before the end of its read to 30 after, so that
  // some requests meet the node between its last beat and staging and some come after it. Once the
  // first child of the node has been requested, the node is surely in staging and must be read again.
  task automatic again_after_read();
    int offsets[$];
    int waited;
    int reread;
    int late;
    for (int index = 0; index < 8; index++) begin
      bench_image.set_style(first_region + 64 + index, 0);
    end
    for (int offset = -10; offset <= 8; offset += 2) begin
      offsets.push_back(offset);
    end
    offsets.push_back(14);
    offsets.push_back(22);
    offsets.push_back(30);
    void'(configure(settings(16, 16, 1, 7, 1, 0)));
    u_l2.latency_min_ns = 20.0;
    u_l2.latency_max_ns = 20.0;
    u_l2.random_order = 0;
    waited = 0;
    reread = 0;
    late = 0;
    foreach (offsets[step]) begin
      logic [15:0] first;
      logic [15:0] second;
      node_t root;
      node_t child;
      node_t grandchild;
      int issued_before;
      int grandchild_before;
      longint start;
      realtime ended;
      root = root_of(64 + step % 8);
      child = bench_image.child(root, 0);
      grandchild = bench_image.child(child, 0);
      u_l2.slow_node_ns[child] = 150.0;
      issued_before = reads_of(child);
      grandchild_before = reads_of(grandchild);
      first = send_descriptor(root, 2);
      start = core_cycle;
      while (reads_of(child) == issued_before && core_cycle - start < 5000) begin
        @(posedge core_clk);
      end
      ended = $realtime + 170.0;
      while ($realtime < ended + real'(offsets[step]) * core_period) begin
        @(posedge core_clk);
      end
      second = send_descriptor(child, 1);
      wait_idle($sformatf("node asked again %0d cycles after its read", offsets[step]));
      expect_status(first, 0, "walk of a node asked again");
      expect_status(second, 0, "node asked again around the end of its read");
      if (reads_of(grandchild) > grandchild_before && bench_board.accepted_at.exists(second)
          && bench_board.accepted_at[second] > bench_board.read_times[grandchild][grandchild_before]) begin
        late++;
        if (reads_of(child) - issued_before != 2) begin
          fail($sformatf("node %09h, asked again after a read of its first child, was read %0d times, expected 2",
                         child, reads_of(child) - issued_before));
        end
      end
      if (reads_of(child) - issued_before == 1) begin
        waited++;
      end
      else begin
        reread++;
      end
    end
    u_l2.slow_node_ns.delete();
    note($sformatf("%0d nodes asked again met their read, %0d were read again, %0d were asked after a child's read",
                   waited, reread, late));
  endtask

  task automatic test_limits();
    logic [15:0] tags[$];
    int accepted_before;
    int completed_before;
    int count_first;
    int block_first;
    node_t root;

    for (int index = 0; index < 232; index++) begin
      bench_image.set_style(first_region + index, (index >= 210) ? 0 : index % 4);
    end
    power_on(20);

    // sweep block sizes and depths
    for (int size = 0; size < 3; size++) begin
      for (int pick = 0; pick < 2; pick++) begin
        int depth;
        depth = (pick == 0) ? 7 : 2 * size;
        void'(configure(settings(8 * size, 8, size, depth)));
        for (int index = 0; index < 3; index++) begin
          node_t root;
          root = root_of(int'(random.below(60)));
          void'(send_descriptor(root, int'(random.below(8))));
        end
      end
    end
    wait_idle("block sizes and depth limits");

    // wait on a ring of two blocks
    void'(configure(settings(100, 2, 0, 7)));
    u_sm.hold_min = 50;
    u_sm.hold_max = 300;
    u_l2.slow_node_ns[bench_image.child(root_of(61), 0)] = 600.0;
    void'(send_descriptor(root_of(61), 7));
    for (int index = 0; index < 12; index++) begin
      void'(send_descriptor(root_of(62 + index), int'(random.range(1, 7))));
    end
    wait_idle("window of two blocks");
    u_sm.hold_min = 4;
    u_sm.hold_max = 40;

    // fill the walk slots and queue
    void'(configure(settings(0, 16, 0, 7, 1, 0)));
    wait_idle("configuration");
    u_l2.hold_requests = 1;
    accepted_before = u_sm.accepted;
    completed_before = u_sm.completed;
    for (int index = 0; index < WALKS + 64 + 6; index++) begin
      void'(send_descriptor(root_of(90 + index), (index < WALKS) ? 7 : 0));
    end
    wait_cycles(1500);
    note($sformatf("%0d descriptors taken while no read can issue", u_sm.accepted - accepted_before));
    if (u_sm.accepted - accepted_before < WALKS + 64) begin
      fail($sformatf("only %0d descriptors were taken with %0d walk slots and a queue of 64",
                     u_sm.accepted - accepted_before, WALKS));
    end
    if (u_sm.completed != completed_before) begin
      fail("a descriptor completed while no read could issue");
    end
    if (dsc_ready !== 1'b0) begin
      fail("dsc_ready is high with a full descriptor queue");
    end
    u_l2.hold_requests = 0;
    wait_idle("full queue");

    // reach the attach limit
    void'(configure(settings(0, 16, 2, 7, 1, 0)));
    wait_idle("configuration");
    u_l2.hold_requests = 1;
    root = root_of(190);
    tags.delete();
    for (int index = 0; index < 20; index++) begin
      tags.push_back(send_descriptor(root, 7));
    end
    wait_cycles(800);
    u_l2.hold_requests = 0;
    wait_idle("attach limit");
    block_first = block_of(tags[0]);
    count_first = 0;
    foreach (tags[index]) begin
      expect_status(tags[index], 0, "attach limit");
      if (block_of(tags[index]) == block_first) begin
        count_first++;
      end
    end
    if (count_first != 1 + ATTACH_ENTRIES) begin
      fail($sformatf("%0d descriptors completed with the first walk of one key, expected %0d", count_first,
                     1 + ATTACH_ENTRIES));
    end
    for (int index = 1 + ATTACH_ENTRIES; index < 20; index++) begin
      if (block_of(tags[index]) == block_first) begin
        fail($sformatf("descriptor %0d beyond the attach limit completed with the first walk", index));
      end
    end

    // reach the pin limit
    void'(configure(settings(0, 4, 0, 7, 1, 1)));
    wait_idle("configuration");
    u_sm.release_enable = 0;
    root = root_of(191);
    completed_before = u_sm.completed;
    for (int index = 0; index < PIN_MAX + 8; index++) begin
      void'(send_descriptor(root, 7));
    end
    void'(send_descriptor(root_of(192), 7));
    wait_cycles(1500);
    if (u_sm.completed - completed_before != PIN_MAX) begin
      fail($sformatf("%0d completions with releases held, expected %0d pins", u_sm.completed - completed_before,
                     PIN_MAX));
    end
    u_sm.release_enable = 1;
    wait_idle("pin limit");

    // release blocks without pins
    for (int block = 0; block < 4; block++) begin
      u_sm.release_queue.push_back(block);
    end
    u_sm.release_queue.push_back(50);
    wait_cycles(20);
    for (int index = 0; index < 12; index++) begin
      void'(send_descriptor(root_of(193 + index % 6), int'(random.range(2, 7))));
    end
    wait_idle("releases without pins");

    // fill the frontier
    void'(configure(settings(0, 32, 2, 7, 1, 0)));
    u_l2.hold_requests = 1;
    for (int index = 0; index < 10; index++) begin
      void'(send_descriptor(root_of(210 + index % 8), 7 - index / 8));
    end
    wait_cycles(800);
    u_l2.hold_requests = 0;
    wait_idle("full frontier");

    full_width_walks_held();
  endtask

  // wait until no AR has been taken for a while
  task automatic wait_reads_quiet(int quiet_cycles);
    int last_reads;
    int still;
    last_reads = bench_board.reads_issued;
    still = 0;
    while (still < quiet_cycles) begin
      @(posedge core_clk);
      if (bench_board.reads_issued != last_reads) begin
        last_reads = bench_board.reads_issued;
        still = 0;
      end
      else begin
        still++;
      end
    end
  endtask

  // Hold every read of full-width walks at L2 until the engine stops issuing, then let the held
  // reads return in a shuffled order, round after round. Block size 64 gives the frontier room
  // for 512 / 64 walks, and each round ends with the tracker full or walk start waiting.
  task automatic full_width_walks_held();
    localparam int DESCRIPTORS = 12;
    localparam real HELD_NS = 1.0e7;
    logic [15:0] tags[$];
    node_t roots[$];
    int rounds;
    int walks_started;
    int first_walks;
    int full_rounds;
    int waiting_full_rounds;
    int most_reads;

    void'(configure(settings(0, 32, 2, 7, 1, 0)));
    wait_idle("configuration");
    u_l2.random_order = 1;
    u_l2.latency_min_ns = HELD_NS;
    u_l2.latency_max_ns = HELD_NS;
    for (int index = 0; index < DESCRIPTORS; index++) begin
      roots.push_back(root_of(220 + index));
      tags.push_back(send_descriptor(roots[index], 7));
    end

    // release the held reads round by round
    wait_reads(1);
    rounds = 0;
    first_walks = 0;
    full_rounds = 0;
    waiting_full_rounds = 0;
    most_reads = 0;
    forever begin
      wait_reads_quiet(200);
      if (u_l2.outstanding() == 0) begin
        break;
      end
      walks_started = 0;
      foreach (roots[index]) begin
        if (reads_of(roots[index]) > 0) begin
          walks_started++;
        end
      end
      note($sformatf("held round %0d: issuing stopped with %0d reads at L2, %0d of %0d walks started", rounds,
                     u_l2.outstanding(), walks_started, DESCRIPTORS));
      if (rounds == 0) begin
        first_walks = walks_started;
        if (walks_started != FRONTIER_ENTRIES / 64 || u_l2.outstanding() != walks_started) begin
          fail($sformatf("first held round: %0d walks started and %0d reads, expected %0d of each for a frontier of %0d",
                         walks_started, u_l2.outstanding(), FRONTIER_ENTRIES / 64, FRONTIER_ENTRIES));
        end
      end
      if (u_l2.outstanding() > most_reads) begin
        most_reads = u_l2.outstanding();
      end
      if (u_l2.outstanding() == TRACKER_ENTRIES) begin
        full_rounds++;
        if (walks_started < DESCRIPTORS) begin
          waiting_full_rounds++;
        end
      end
      if (rounds > 400) begin
        fail("held reads still outstanding after 400 rounds");
        break;
      end
      rounds++;
      u_l2.release_held();
    end
    u_l2.latency_min_ns = 20.0;
    u_l2.latency_max_ns = 20.0;
    u_l2.random_order = 0;
    wait_idle("full-width walks held at L2");

    // check the counts that show the pattern
    note($sformatf("%0d held rounds, at most %0d reads at L2, %0d rounds ended with the tracker full, %0d of them with walks waiting",
                   rounds, most_reads, full_rounds, waiting_full_rounds));
    if (waiting_full_rounds == 0) begin
      fail($sformatf("no held round ended with all %0d tracker entries at L2 and walks still waiting to start",
                     TRACKER_ENTRIES));
    end
    if (first_walks >= DESCRIPTORS) begin
      fail("every walk started in the first held round");
    end
    foreach (tags[index]) begin
      expect_status(tags[index], 0, "full-width walks held at L2");
    end
  endtask

  task automatic test_errors();
    node_t root;
    node_t node;
    treelet expected;
    int region;

    bench_board.with_errors = 1;
    for (int index = 0; index < 80; index++) begin
      bench_image.set_style(first_region + index, (index % 2) ? 3 : 1);
    end
    power_on(20);
    void'(configure(settings(0, 16, 1, 4)));

    // fail one read a tree
    for (int index = 0; index < 12; index++) begin
      expected = walk(bench_image, root_of(index), 4, 32, 0);
      node = expected.places[(1 + index % 5) % expected.places.size()];
      bench_image.error_kind[node] = 1 + index % 6;
    end
    bench_image.error_kind[root_of(12)] = READ_SLVERR_BEAT0;
    bench_image.error_kind[root_of(13)] = READ_LAST_MISSING;

    // place far children around 2^26
    root = root_of(14);
    bench_image.set_node(bench_image.child(root, 0), root + node_t'(64'd1 << 27), 8'h07);
    root = root_of(15);
    bench_image.set_node(root, root - node_t'(RANGE_LIMIT), 8'h03);
    root = root_of(16);
    bench_image.set_node(root, root + node_t'(RANGE_LIMIT) - 1, 8'h03);
    root = root_of(17);
    bench_image.set_node(root, root + node_t'(RANGE_LIMIT) - 5, 8'h1F);

    // place a far child below the depth
    root = root_of(18);
    expected = walk(bench_image, root, 1, 32, 0);
    bench_image.set_node(expected.places[expected.places.size() - 1], root - node_t'(64'd1 << 28), 8'h01);

    // reach nodes twice
    root = root_of(19);
    bench_image.set_node(root, bench_image.child(root, 0), 8'h0F);
    bench_image.set_node(bench_image.child(root, 1), bench_image.child(root, 0), 8'h07);
    bench_image.set_node(bench_image.child(root, 2), root, 8'h01);

    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 20; index++) begin
        void'(send_descriptor(root_of(index), (round == 2) ? 1 : 7));
        if (index % 5 == 0) begin
          void'(send_malformed((index / 5 % 2) ? 0 : 3 + 12 * round));
        end
      end
      void'(configure(settings(0, 16, 3, 4)));
      void'(send_descriptor(root_of(20 + round), 7));
    end
    wait_idle("errors");

    // release blocks without pins
    for (int block = 0; block < 16; block++) begin
      u_sm.release_queue.push_back(block);
    end
    wait_cycles(40);

    // check traffic afterwards
    bench_image.error_kind.delete();
    void'(configure(settings(0, 16, 2, 7)));
    random_descriptors(20, 20, 30, 10);
    for (int index = 0; index < 12; index++) begin
      void'(send_descriptor(root_of(40 + index), int'(random.below(8))));
    end
    wait_idle("traffic after errors");
    waiting_on_errors();
    range_errors_in_every_slot();
    errors_on_every_entry();
  endtask

  // Leave the tracker's next pick at entry 0. A request takes the entry picked in the last cycle that
  // had a request, and the pick then moves to the lowest other free entry, so a short read on any
  // entry but 0 leaves the pick at 0 once it has ended.
  task automatic pick_entry_zero(ref int region);
    for (int attempt = 0; attempt < 2; attempt++) begin
      node_t root;
      root = root_of(region);
      region++;
      void'(send_descriptor(root, 0));
      wait_idle("a short read to move the tracker's pick");
      if (u_l2.last_id.exists(root) && u_l2.last_id[root] != 0) begin
        break;
      end
    end
  endtask

  // Fail reads that a second walk waits on, on every tracker entry. Fillers hold the entries below
  // the lowest one not met yet, and the failing roots, each wanted at two depth limits, take the
  // entries above them one by one.
  task automatic errors_on_every_entry();
    bit met[int];
    int region;
    int rounds;
    int held;
    int target;
    string missing;
    region = 240;
    void'(configure(settings(0, 32, 0, 7)));
    u_l2.latency_min_ns = 10.0;
    u_l2.latency_max_ns = 40.0;
    u_l2.random_order = 1;
    wait_idle("configuration for errors on every tracker entry");
    for (rounds = 0; rounds < 8 && met.size() < TRACKER_ENTRIES; rounds++) begin
      node_t roots[$];
      logic [15:0] tags[$];
      int walks;
      int pairs;

      // aim at the lowest entry not met yet
      target = 0;
      while (met.exists(target)) begin
        target++;
      end
      pick_entry_zero(region);

      // Hold the children of fillers, one filler at a time. A filler's root frees its entry before
      // the children ask, so the first child takes the entry above it and the second the root's
      // own. A lone child would leave a hole, so a single entry is held by a root alone.
      held = 0;
      walks = 0;
      while (held < target) begin
        node_t root;
        int children;
        root = root_of(region);
        region++;
        children = (target - held > 8) ? 8 : target - held;
        if (target - held - children == 1) begin
          children--;
        end
        if (children == 1) begin
          u_l2.slow_node_ns[root] = 1.0e6;
          void'(send_descriptor(root, 0));
        end
        else begin
          bench_image.set_node(root, bench_image.child(root, 0), 8'((9'd1 << children) - 1));
          for (int index = 0; index < children; index++) begin
            u_l2.slow_node_ns[bench_image.child(root, index)] = 1.0e6;
          end
          void'(send_descriptor(root, 1));
        end
        held += children;
        walks++;
        wait_held(held);
      end

      // send each failing root at two depth limits
      pairs = (WALKS - walks) / 2;
      pairs = (pairs > TRACKER_ENTRIES - target) ? TRACKER_ENTRIES - target : pairs;
      for (int pair = 0; pair < pairs; pair++) begin
        node_t root;
        root = root_of(region);
        region++;
        roots.push_back(root);
        bench_image.error_kind[root] = READ_SLVERR_BEAT0 + (rounds + pair) % 4;
        u_l2.slow_node_ns[root] = 1.0e6;
        tags.push_back(send_descriptor(root, 7));
        tags.push_back(send_descriptor(root, 1 + pair % 3));
      end
      wait_held(held + pairs);
      foreach (roots[index]) begin
        if (u_l2.id_of(roots[index]) >= 0) begin
          met[u_l2.id_of(roots[index])] = 1;
        end
      end
      note($sformatf("round %0d: %0d failing roots with a waiting walk aimed at tracker entries from %0d, %0d of %0d entries met",
                     rounds, pairs, target, met.size(), TRACKER_ENTRIES));

      // return the errors and the held reads
      u_l2.release_held();
      u_l2.slow_node_ns.delete();
      wait_idle($sformatf("errors with a waiting walk, round %0d", rounds));
      foreach (tags[index]) begin
        expect_status(tags[index], int'(STATUS_READ_ERROR), "walk on a failing root wanted at two depth limits");
      end
      foreach (roots[index]) begin
        if (reads_of(roots[index]) != 1) begin
          fail($sformatf("failing root %09h, wanted at two depth limits, was read %0d times", roots[index],
                         reads_of(roots[index])));
        end
      end
    end
    bench_image.error_kind.delete();

    // check that every entry was met
    missing = "";
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (!met.exists(entry)) begin
        missing = {missing, $sformatf(" %0d", entry)};
      end
    end
    if (missing != "") begin
      fail($sformatf("no failing read with a waiting walk on tracker entries%s", missing));
    end
    note($sformatf("failing reads with a waiting walk met %0d tracker entries in %0d rounds", met.size(), rounds));
  endtask

  // fail reads that a second walk waits on
  task automatic waiting_on_errors();
    void'(configure(settings(0, 16, 1, 7)));
    u_l2.latency_min_ns = 10.0;
    u_l2.latency_max_ns = 30.0;
    for (int kind = READ_SLVERR_BEAT0; kind <= READ_LAST_MISSING; kind++) begin
      logic [15:0] tags[$];
      node_t root;
      node_t child;
      int issued_before;
      longint start;

      // fail a child in flight that is the root of a second walk
      root = root_of(60 + 2 * kind);
      child = bench_image.child(root, 0);
      bench_image.error_kind[child] = kind;
      u_l2.slow_node_ns[child] = 300.0;
      issued_before = reads_of(child);
      tags.push_back(send_descriptor(root, 7));
      start = core_cycle;
      while (reads_of(child) == issued_before && core_cycle - start < 5000) begin
        @(posedge core_clk);
      end
      tags.push_back(send_descriptor(child, 7));

      // fail a root that two depth limits want at once
      root = root_of(61 + 2 * kind);
      bench_image.error_kind[root] = kind;
      u_l2.slow_node_ns[root] = 200.0;
      tags.push_back(send_descriptor(root, 7));
      tags.push_back(send_descriptor(root, 1));

      // fail a child that the owner or the waiting walk reaches at its depth limit
      bench_image.set_style(first_region + 180 + kind, 1);
      root = root_of(180 + kind);
      child = bench_image.child(root, 0);
      bench_image.error_kind[child] = kind;
      u_l2.slow_node_ns[child] = 200.0;
      tags.push_back(send_descriptor(root, (kind % 2) ? 7 : 1));
      tags.push_back(send_descriptor(root, (kind % 2) ? 1 : 7));
      wait_idle($sformatf("second walks waiting on reads with error kind %0d", kind));
      foreach (tags[index]) begin
        expect_status(tags[index], int'(STATUS_READ_ERROR), $sformatf("walk waiting on error kind %0d", kind));
      end
      if (reads_of(child) - issued_before != 1) begin
        fail($sformatf("failing node %09h, in flight for one walk and the root of another, was read %0d times",
                       child, reads_of(child) - issued_before));
      end
    end
    u_l2.slow_node_ns.delete();
    bench_image.error_kind.delete();
  endtask

  // end walks with and without range errors in every walk slot
  task automatic range_errors_in_every_slot();
    int far_total;
    far_total = 0;
    for (int index = 0; index < 4 * WALKS; index++) begin
      bench_image.set_style(first_region + 100 + index, 1);
    end
    void'(configure(settings(0, 32, 0, 7, 1, 0)));
    u_l2.latency_min_ns = 5.0;
    u_l2.latency_max_ns = 80.0;
    for (int round = 0; round < 4; round++) begin
      logic [15:0] tags[$];
      bit far[$];

      // hold reads until every walk slot has started
      u_l2.hold_requests = 1;
      for (int index = 0; index < WALKS; index++) begin
        node_t root;
        root = root_of(100 + round * WALKS + index);
        far.push_back((round < 2) ? ((index + round) % 2 == 0) : random.chance(50));
        if (far[index]) begin
          bench_image.set_node(root, root + node_t'(RANGE_LIMIT) - 3, 8'h0F);
          far_total++;
        end
        tags.push_back(send_descriptor(root, int'(random.range(1, 7))));
      end
      wait_cycles(400);
      u_l2.hold_requests = 0;
      wait_idle($sformatf("16 walks at once, round %0d", round));
      foreach (tags[index]) begin
        if (far[index]) begin
          expect_status(tags[index], int'(STATUS_RANGE_ERROR), "walk with a far child");
        end
        else begin
          expect_status(tags[index], int'(STATUS_OK), "walk without a far child");
        end
      end
    end
    note($sformatf("%0d of %0d walks in full walk tables had a far child", far_total, 4 * WALKS));
  endtask

  task automatic test_axi();
    for (int index = 0; index < 90; index++) begin
      bench_image.set_style(first_region + index, (index >= 80) ? 0 : (index % 3 == 0) ? 1 : 3);
    end
    share_subtrees(60, 6, 59);
    power_on(20);
    void'(configure(settings(32, 32, 2, 7, 1, 1, 11, 5)));
    u_l2.random_order = 1;
    u_l2.latency_min_ns = 2.0;
    u_l2.latency_max_ns = 500.0;
    u_l2.arready_gap_percent = 20;
    u_l2.arready_gap_max = 40;
    u_l2.rvalid_gap_percent = 20;
    u_l2.rvalid_gap_max = 40;
    random_descriptors(28, 70, 35, 15);
    wait_idle("reordered and stalled AXI traffic");
    new_walks_behind_deep_ones();
    void'(configure(settings(32, 32, 1, 3, 1, 0, 2, 1)));
    u_l2.arready_gap_percent = 60;
    u_l2.arready_gap_max = 4;
    u_l2.rvalid_gap_percent = 60;
    u_l2.rvalid_gap_max = 3;
    random_descriptors(12, 70, 35, 15);
    wait_idle("short AXI gaps");
  endtask

  // Start new full-width walks back to back while two older ones still hold most of their
  // nodes in the frontier, and count what is in flight at L2 in each core cycle.
  task automatic new_walks_behind_deep_ones();
    localparam int OLD_WALKS = 2;
    localparam int NEW_WALKS = 8;
    localparam int OLD_READS = 20;
    logic [15:0] tags[$];
    int walk_of[node_t];
    int level_of[node_t];
    bit sent_new;
    longint start;
    int most_walks;
    int most_roots;
    int most_children;
    int overlap_cycles;

    // map each node to its walk and level
    for (int index = 0; index < OLD_WALKS + NEW_WALKS; index++) begin
      treelet expected;
      expected = walk(bench_image, root_of(80 + index), 7, 64, 0);
      foreach (expected.places[place]) begin
        walk_of[expected.places[place]] = index;
        level_of[expected.places[place]] = expected.place_depth[place];
      end
    end

    for (int index = 0; index < OLD_WALKS; index++) begin
      tags.push_back(send_descriptor(root_of(80 + index), 7));
    end
    sent_new = 0;
    most_walks = 0;
    most_roots = 0;
    most_children = 0;
    overlap_cycles = 0;
    start = core_cycle;
    while (!sent_new || bench_board.outstanding.size() > 0 || u_sm.send_queue.size() > 0) begin
      bit walks_in_flight[int];
      bit new_shallow[int];
      int roots;
      int children;
      bit old_deep;
      int old_reads[OLD_WALKS];

      @(posedge core_clk);
      if (core_cycle - start > 100000) begin
        fail("walks behind deep frontiers did not finish within 100,000 core cycles");
        dump_outstanding();
        finish_run();
      end

      // count reads at L2 by walk and level
      roots = 0;
      children = 0;
      old_deep = 0;
      for (int index = 0; index <= u_l2.reads.size(); index++) begin
        node_t address;
        if (index < u_l2.reads.size()) begin
          address = u_l2.reads[index].address;
        end
        else if (u_l2.active != null) begin
          address = u_l2.active.address;
        end
        else begin
          continue;
        end
        if (!walk_of.exists(address)) begin
          continue;
        end
        walks_in_flight[walk_of[address]] = 1;
        if (level_of[address] == 0) begin
          roots++;
        end
        else if (level_of[address] == 1) begin
          children++;
        end
        if (walk_of[address] >= OLD_WALKS && level_of[address] <= 1) begin
          new_shallow[walk_of[address]] = 1;
        end
        if (walk_of[address] < OLD_WALKS && level_of[address] >= 2) begin
          old_deep = 1;
        end
      end
      if (walks_in_flight.size() > most_walks) begin
        most_walks = walks_in_flight.size();
      end
      if (roots > most_roots) begin
        most_roots = roots;
      end
      if (children > most_children) begin
        most_children = children;
      end
      if (old_deep && new_shallow.size() >= 3) begin
        overlap_cycles++;
      end

      // send the new walks once the old ones run deep
      if (!sent_new) begin
        foreach (old_reads[index]) begin
          old_reads[index] = 0;
        end
        foreach (walk_of[address]) begin
          if (walk_of[address] < OLD_WALKS) begin
            old_reads[walk_of[address]] += reads_of(address);
          end
        end
        if (old_reads[0] >= OLD_READS && old_reads[1] >= OLD_READS) begin
          note($sformatf("older walks have %0d and %0d reads issued, sending %0d new walks back to back",
                         old_reads[0], old_reads[1], NEW_WALKS));
          for (int index = OLD_WALKS; index < OLD_WALKS + NEW_WALKS; index++) begin
            tags.push_back(send_descriptor(root_of(80 + index), 7));
          end
          sent_new = 1;
        end
      end
    end
    wait_idle("new walks behind deep frontiers");

    // check the counts that show the pattern
    note($sformatf("at L2 at once: up to %0d walks, %0d roots and %0d children of roots; %0d cycles with reads of 3 or more new walks' first two levels beside deep reads of older walks",
                   most_walks, most_roots, most_children, overlap_cycles));
    if (most_walks < 6 || most_roots < 3 || most_children < 8 || overlap_cycles == 0) begin
      fail("walks behind deep frontiers: the new walks did not overlap in flight as intended");
    end
    foreach (tags[index]) begin
      expect_status(tags[index], 0, "new walks behind deep frontiers");
    end
  endtask

  task automatic test_credits();
    for (int index = 0; index < 80; index++) begin
      bench_image.set_style(first_region + index, (index % 2) ? 0 : 3);
    end
    power_on(20);
    void'(configure(settings(64, 16, 2, 7)));
    u_l2.random_order = 1;
    u_l2.latency_min_ns = 20.0;
    u_l2.latency_max_ns = 90.0;
    u_smem.delay_min = 1;
    u_smem.delay_max = 80;
    starving = 1;
    fork
      begin
        while (starving) begin
          wait_cycles(900);
          u_smem.hold_credits = 1;
          wait_cycles(300);
          u_smem.hold_credits = 0;
        end
      end
    join_none
    random_descriptors(12, 60, 20, 10);
    wait_idle("slow and starved credits", 200000);
    starving = 0;
    u_smem.hold_credits = 0;
    u_smem.delay_min = 30;
    u_smem.delay_max = 30;
    random_descriptors(5, 60, 20, 10);
    wait_idle("late credits");
    note($sformatf("at most %0d beats were waiting for a credit", u_smem.used_max));
  endtask

  task automatic test_config();
    logic [15:0] first_after[$];
    engine_config value;
    engine_config previous;

    for (int index = 0; index < 80; index++) begin
      bench_image.set_style(first_region + index, index % 4);
    end
    power_on(20);

    // send descriptors while disabled
    for (int index = 0; index < 3; index++) begin
      void'(send_descriptor(root_of(index), 7));
    end
    previous = new();
    u_l2.random_order = 1;
    u_l2.latency_min_ns = 10.0;
    u_l2.latency_max_ns = 120.0;
    for (int step = 0; step < 10; step++) begin
      int size;
      int blocks;
      int base;
      size = int'(random.below(3));
      base = int'(random.below(256));
      blocks = int'(random.range(1, 64));
      while (base * 32 + blocks * (16 << size) * 2 > 16384) begin
        blocks = blocks / 2 + 1;
        base = base / 2;
      end
      if (step % 3 == 1) begin
        value = previous.copy();
        value.depth_limit = int'(random.below(8));
        value.reuse_enable = random.chance(50);
        value.arcache = int'(random.below(16));
        value.arprot = int'(random.below(8));
        value.enable = (step != 4);
      end
      else begin
        value = settings(base, blocks, size, 0, step != 6);
        value.depth_limit = int'(random.below(8));
        value.reuse_enable = random.chance(60);
        value.arcache = int'(random.below(16));
        value.arprot = int'(random.below(8));
      end
      void'(configure(value));
      if (!value.same_window(previous) && value.enable) begin
        logic [15:0] tag;
        tag = send_descriptor(root_of(int'(random.below(60))), 7);
        first_after.push_back(tag);
      end
      previous = value;
      random_descriptors(int'(random.range(5, 10)), 60, 30, 25);
    end
    wait_idle("configuration changes in traffic");

    // check the ring restarts
    foreach (first_after[index]) begin
      if (bench_board.result_status.exists(first_after[index]) && bench_board.result_status[first_after[index]] <= 2
          && block_of(first_after[index]) != 0) begin
        fail($sformatf("first walk after a window change took block %0d, not block 0", block_of(first_after[index])));
      end
    end
    window_limits();
  endtask

  // Build a packet with the given window whose other fields differ from the settings in force. With
  // the engine left enabled, a packet applied by mistake shows as beats written past the top.
  function automatic engine_config past_end(engine_config kept, int base, int blocks, int size, bit enabled);
    engine_config value;
    value = settings(base, blocks, size, kept.depth_limit ^ 4, enabled, !kept.reuse_enable);
    value.arcache = kept.arcache ^ 15;
    value.arprot = kept.arprot ^ 7;
    return value;
  endfunction

  // Apply a window, send walks into it with packets past the end of shared memory between and
  // behind them, and then one more such packet ahead of a treelet that must still be resident.
  task automatic window_step(engine_config kept, engine_config over[$], int walks, ref int region, input string step);
    logic [15:0] kept_tag;
    logic [15:0] over_tags[$];
    logic [15:0] tag;
    node_t root;
    int block;
    int issued_before;
    int top_beat;

    kept_tag = configure(kept);
    for (int index = 0; index < walks; index++) begin
      bench_image.set_style(first_region + region, 0);
      root = root_of(region);
      region++;
      void'(send_descriptor(root, 7));
    end
    foreach (over[index]) begin
      over_tags.push_back(configure(over[index]));
      bench_image.set_style(first_region + region, 0);
      root = root_of(region);
      region++;
      tag = send_descriptor(root, 7);
    end
    wait_idle(step);
    expect_status(kept_tag, int'(STATUS_CONFIG), step);
    foreach (over_tags[index]) begin
      expect_status(over_tags[index], int'(STATUS_MALFORMED), step);
    end

    // check the top of shared memory where the ring has reached the window's last block
    top_beat = SMEM_KILOBYTES * 32 - 1;
    if (kept.end_beat() == top_beat + 1 && walks + over.size() >= kept.blocks()
        && !bench_board.written_at.exists(top_beat)) begin
      fail($sformatf("%s: the last beat of shared memory was not written", step));
    end

    // hit the last treelet behind a packet past the end
    block = block_of(tag);
    issued_before = bench_board.reads_issued;
    over_tags.delete();
    over_tags.push_back(configure(over[0]));
    tag = send_descriptor(root, 7);
    wait_idle($sformatf("%s, resident treelet", step));
    expect_status(over_tags[0], int'(STATUS_MALFORMED), step);
    expect_status(tag, int'(STATUS_OK), $sformatf("%s, resident treelet", step));
    if (block_of(tag) != block || bench_board.reads_issued != issued_before) begin
      fail($sformatf("%s: a resident treelet completed in block %0d with %0d reads, expected block %0d with none",
                     step, block_of(tag), bench_board.reads_issued - issued_before, block));
    end
  endtask

  // Windows that end exactly at 512 KB are applied, and windows 1 KB past it are malformed.
  task automatic window_limits();
    engine_config kept;
    engine_config over[$];
    int region;
    region = 300;
    u_l2.latency_min_ns = 10.0;
    u_l2.latency_max_ns = 120.0;
    u_l2.random_order = 1;

    // end two blocks of each size at the top
    for (int size = 0; size < 3; size++) begin
      kept = settings(SMEM_KILOBYTES - (2 << size), 2, size, 7, 1, 1, size + 1, size);
      over.delete();
      over.push_back(past_end(kept, kept.window_base + 1, 2, size, 1));
      window_step(kept, over, 3, region, $sformatf("window of block size %0d at the top", size));
    end

    // take the last kilobyte
    kept = settings(SMEM_KILOBYTES - 1, 1, 0, 5, 1, 1, 6, 1);
    over.delete();
    over.push_back(past_end(kept, SMEM_KILOBYTES - 1, 2, 0, 1));
    over.push_back(past_end(kept, SMEM_KILOBYTES - 1, 1, 1, 0));
    window_step(kept, over, 0, region, "window of the last kilobyte");

    // end 64 blocks of 16 nodes at the top
    kept = settings(SMEM_KILOBYTES - 64, 64, 0, 7, 1, 1, 2, 3);
    over.delete();
    over.push_back(past_end(kept, SMEM_KILOBYTES - 63, 64, 0, 0));
    window_step(kept, over, 4, region, "64 blocks of 16 nodes at the top");

    // open the largest window at base 0, then at the top
    kept = settings(0, 64, 2, 7, 1, 1, 9, 2);
    over.delete();
    over.push_back(past_end(kept, SMEM_KILOBYTES - 255, 64, 2, 1));
    over.push_back(past_end(kept, SMEM_KILOBYTES - 1, 64, 2, 0));
    window_step(kept, over, 3, region, "largest window at base 0");
    kept = settings(SMEM_KILOBYTES - 256, 64, 2, 7, 1, 1, 4, 0);
    over.delete();
    over.push_back(past_end(kept, SMEM_KILOBYTES - 255, 64, 2, 1));
    window_step(kept, over, 2, region, "largest window at the top");
  endtask

  task automatic test_core_reset();
    node_t resident[$];
    engine_config value;
    int earlier_reads;
    for (int index = 0; index < 80; index++) begin
      bench_image.set_style(first_region + index, (index % 3 == 0) ? 0 : 3);
    end
    power_on(20);
    value = settings(0, 8, 2, 7);
    void'(configure(value));
    for (int index = 0; index < 6; index++) begin
      resident.push_back(root_of(index));
      void'(send_descriptor(root_of(index), 7));
    end
    wait_idle("treelets made resident");

    for (int round = 0; round < 3; round++) begin
      // hold reads at the L2
      u_l2.latency_min_ns = 100.0;
      u_l2.latency_max_ns = 300.0;
      u_l2.random_order = 1;
      random_descriptors(10, 40, 30, 0);
      wait_reads(6);
      u_l2.hold_returns = 1;
      wait_cycles(int'(random.range(5, 60)));
      #(random.below(1000) / 1000.0);
      note($sformatf("core reset with %0d reads outstanding", u_l2.outstanding()));
      u_smem.spurious_credit_after_reset = 1;
      pulse_core_reset();

      // access every port after the reset
      u_l2.hold_returns = 0;
      void'(configure(value));
      u_sm.cpl_ready_percent = 100;
      wait_cycles(3);
      u_smem.spurious_credit_after_reset = 0;

      // walk a formerly resident treelet
      earlier_reads = reads_of(resident[round]);
      void'(send_descriptor(resident[round], 7));
      u_smem.delay_min = 10;
      u_smem.delay_max = 24;
      random_descriptors(5, 40, 30, 10);
      wait_idle($sformatf("traffic after core reset %0d", round));
      if (reads_of(resident[round]) == earlier_reads) begin
        fail("a treelet resident before the core reset completed without being read again");
      end
      u_smem.delay_min = 1;
      u_smem.delay_max = 4;
      note($sformatf("dsc_ready rose %0d cycles after the core reset", sweep_cycles));
      sweep_cycles = 0;
    end
  endtask

  task automatic test_fab_reset();
    for (int index = 0; index < 80; index++) begin
      bench_image.set_style(first_region + index, (index % 2) ? 1 : 3);
    end
    power_on(20);
    void'(configure(settings(0, 16, 1, 7)));
    for (int round = 0; round < 4; round++) begin
      u_l2.latency_min_ns = 60.0;
      u_l2.latency_max_ns = 300.0;
      u_l2.random_order = 1;
      random_descriptors(14, 60, 30, 10);
      wait_reads(8);
      wait_cycles(int'(random.range(1, 40)));
      #(random.below(1000) / 1000.0);
      note($sformatf("fabric reset with %0d reads outstanding", u_l2.outstanding()));
      u_l2.junk_beat_after_reset = 1;
      fork
        pulse_fab_reset();
        random_descriptors(4, 60, 30, 10);
      join
      wait_cycles(2);
      u_l2.junk_beat_after_reset = 0;
      wait_idle($sformatf("walks across fabric reset %0d", round));
      bench_board.check_losses();
      u_l2.latency_min_ns = 10.0;
      u_l2.latency_max_ns = 80.0;
      random_descriptors(10, 60, 30, 20);
      wait_idle($sformatf("traffic after fabric reset %0d", round));
    end
    settled_fab_resets();
    race_fab_resets();
    note($sformatf("%0d lost reads were each traced to one treelet that had to fail", bench_board.losses_checked));
  endtask

  // Race a fabric reset against the last R beat of the top tracker entries. For each entry the reset
  // offset is stepped until the root that holds the entry goes from lost to spared, which puts the
  // reset in the core cycle in which that root is written into staging.
  int race_region = 400;

  task automatic race_fab_resets();
    localparam int RACE_ENTRIES = 4;
    localparam int RACE_ROUNDS = 6;
    int boundary;
    int found;
    boundary = -1;
    found = 0;
    for (int entry = TRACKER_ENTRIES - 1; entry >= TRACKER_ENTRIES - RACE_ENTRIES; entry--) begin
      int offset;
      bit spared;
      bit reached;
      bit lost_seen;
      bit done;
      offset = (boundary > 0) ? boundary - 1 : 0;
      lost_seen = 0;
      done = 0;
      for (int round = 0; round < RACE_ROUNDS && !done; round++) begin
        race_fab_reset(entry, offset, spared, reached);
        if (!reached) begin
          continue;
        end
        if (!spared) begin
          lost_seen = 1;
          offset++;
        end
        else if (lost_seen || offset == 0) begin
          done = 1;
        end
        else begin
          offset--;
        end
      end
      if (!done || !lost_seen) begin
        fail($sformatf("entry %0d: no reset offset both lost and spared its root, last offset %0d", entry, offset));
      end
      else begin
        boundary = offset;
        found++;
        note($sformatf("entry %0d: offset %0d is the first that spares the root", entry, offset));
      end
    end
    note($sformatf("%0d of the top %0d tracker entries found the first offset that spares their root", found,
                   RACE_ENTRIES));
  endtask

  // Hold reads in the entries below the chosen one, then let its root return on a fixed phase of the
  // two clocks, so that an offset puts the reset in the same core cycle in every round. The pin goes
  // low so that the first fabric edge that samples it low comes the given number of edges after the
  // edge that takes the root's last beat.
  task automatic race_fab_reset(int entry, int offset, output bit spared, output bit reached);
    localparam real RACE_PHASE_NS = 0.40;
    node_t root;
    logic [15:0] tag;
    realtime released;
    realtime read_end;
    int remaining;
    int fillers;
    int edges;

    // Hold the fillers' children in the entries below. The children are shared out evenly, because
    // a filler root that returns last with a single child can free its entry after the child takes
    // the one above, which leaves a hole below the chosen entry.
    remaining = entry;
    fillers = (entry + 7) / 8;
    while (remaining > 0) begin
      node_t filler;
      int children;
      filler = root_of(race_region);
      race_region++;
      children = (remaining + fillers - 1) / fillers;
      remaining -= children;
      fillers--;
      bench_image.set_node(filler, bench_image.child(filler, 0), 8'((9'd1 << children) - 1));
      for (int index = 0; index < children; index++) begin
        u_l2.slow_node_ns[bench_image.child(filler, index)] = 1.0e6;
      end
      void'(send_descriptor(filler, 1));
    end
    wait_held(entry);

    // hold the root with two children in the chosen entry
    root = root_of(race_region);
    race_region++;
    bench_image.set_node(root, bench_image.child(root, 0), 8'h03);
    u_l2.slow_node_ns[root] = 1.0e6;
    tag = send_descriptor(root, 1);
    wait_held(entry + 1);
    reached = (u_l2.id_of(root) == entry);
    if (!reached) begin
      note($sformatf("root %09h was read with ID %0d, below the chosen entry %0d", root, u_l2.id_of(root), entry));
    end

    // release the root on the chosen phase and drop the pin before the edge at the offset
    edges = 0;
    do begin
      @(posedge fab_clk);
      edges++;
    end while (($realtime - core_edge_at < RACE_PHASE_NS || $realtime - core_edge_at >= RACE_PHASE_NS + 0.02)
               && edges < 2000);
    if (edges >= 2000) begin
      fail($sformatf("no fabric edge within 2,000 cycles came %0.2f ns after a core edge", RACE_PHASE_NS));
    end
    released = $realtime;
    #0.1;
    u_l2.release_node(root);
    #(real'(2 + offset) * fab_period + 0.15);
    note($sformatf("fabric reset at offset %0d from the last R beat of entry %0d", offset, entry));
    pulse_fab_reset();
    u_l2.slow_node_ns.delete();
    read_end = bench_board.read_ok_at.exists(root) ? bench_board.read_ok_at[root] : -1.0;
    if (read_end < released + 3.0 * fab_period - 0.01 || read_end > released + 3.0 * fab_period + 0.01) begin
      fail($sformatf("last R beat of root %09h taken at %0.3f ns, not on the third fabric edge after %0.3f ns",
                     root, read_end, released));
    end

    // judge the root's walk and the losses
    wait_idle($sformatf("walks across the fabric reset at entry %0d", entry), 5000);
    bench_board.check_losses();
    spared = bench_board.race_outcome(tag, root, 1, read_end);
    note($sformatf("root of entry %0d %s", entry,
                   spared ? "spared, its walk completed OK" : "lost, its walk completed READ_ERROR"));
  endtask

  // Lose the reads of a settled engine, with a second walk waiting on reads. In the first rounds
  // each pair holds some children and lets the rest of its block return. A node that returns ahead
  // of its place order keeps its tracker entry, so the pairs are few enough that the tracker never
  // fills and every request has been made at the reset.
  task automatic settled_fab_resets();
    int held_sets[2][$] = '{'{0, 1, 2, 3}, '{4, 5, 6, 7}};
    int pairs[2] = '{4, 3};
    int region;
    int filler;
    int pairs_now;
    bit last;
    bit waiter_entries[int];
    region = 100;
    for (int index = 0; index < 100; index++) begin
      bench_image.set_style(first_region + 100 + index, 0);
    end
    void'(configure(settings(0, 32, 0, 7)));
    wait_idle("configuration for settled fabric resets");
    u_l2.latency_min_ns = 10.0;
    u_l2.latency_max_ns = 40.0;
    u_l2.random_order = 1;
    for (int round = 0; round < 2; round++) begin
      for (int pair = 0; pair < pairs[round]; pair++) begin
        node_t root;
        root = root_of(region);
        region++;
        foreach (held_sets[round][index]) begin
          u_l2.slow_node_ns[bench_image.child(root, held_sets[round][index])] = 1.0e6;
        end
        void'(send_descriptor(root, 7));
        void'(send_descriptor(root, 1 + pair % 3));
      end
      wait_held(pairs[round] * held_sets[round].size());
      foreach (u_l2.slow_node_ns[address]) begin
        waiter_entries[u_l2.id_of(address)] = 1;
      end
      settled_fab_reset($sformatf("children held, round %0d", round));
    end

    // Hold the children of walks without waiters first, so that the pairs' held roots take the
    // tracker entries above them. The last round takes the top entry while a child returns late.
    filler = 0;
    last = 0;
    while (!last) begin
      node_t roots[$];
      int remaining;
      int late;
      pairs_now = (WALKS - (filler + 7) / 8) / 2;
      pairs_now = (pairs_now > 8) ? 8 : pairs_now;
      pairs_now = (pairs_now > TRACKER_ENTRIES - 1 - filler) ? TRACKER_ENTRIES - 1 - filler : pairs_now;
      late = 0;
      if (pairs_now <= 0) begin
        last = 1;
        pairs_now = 8;
        while ((TRACKER_ENTRIES - pairs_now - 1 + 7) / 8 + 1 + 2 * pairs_now > WALKS) begin
          pairs_now--;
        end
        filler = TRACKER_ENTRIES - pairs_now - 1;
        late = 1;
      end

      // hold the fillers' children, and a late one last
      remaining = filler + late;
      while (remaining > 0) begin
        node_t root;
        int children;
        root = root_of(region);
        region++;
        children = (remaining - late > 8) ? 8 : ((remaining > late) ? remaining - late : 1);
        remaining -= children;
        bench_image.set_node(root, bench_image.child(root, 0), 8'((9'd1 << children) - 1));
        for (int index = 0; index < children; index++) begin
          u_l2.slow_node_ns[bench_image.child(root, index)] = (late && remaining == 0) ? 400.0 : 1.0e6;
        end
        void'(send_descriptor(root, 1));
      end
      wait_held(filler + late);
      for (int pair = 0; pair < pairs_now; pair++) begin
        roots.push_back(root_of(region));
        region++;
        u_l2.slow_node_ns[roots[pair]] = 1.0e6;
        void'(send_descriptor(roots[pair], 7));
        void'(send_descriptor(roots[pair], 1 + pair % 2));
      end
      wait_held(filler + pairs_now);
      foreach (roots[index]) begin
        waiter_entries[u_l2.id_of(roots[index])] = 1;
      end
      settled_fab_reset($sformatf("roots held above %0d entries", filler + late));
      filler += pairs_now;
    end

    // lose a root between its two beats while three other roots wait at the L2
    for (int pair = 0; pair < 4; pair++) begin
      node_t root;
      root = root_of(region);
      region++;
      if (pair == 0) begin
        u_l2.hold_second_beat[root] = 1;
      end
      else begin
        u_l2.slow_node_ns[root] = 1.0e6;
      end
      void'(send_descriptor(root, 7));
      void'(send_descriptor(root, 2));
    end
    wait_held(4);
    settled_fab_reset("a root lost between its beats");
    u_l2.hold_second_beat.delete();
    note($sformatf("%0d walks lost known reads; %0d of %0d tracker entries lost a read with a second walk waiting",
                   bench_board.settled_losses, waiter_entries.size() - (waiter_entries.exists(-1) ? 1 : 0),
                   TRACKER_ENTRIES));
  endtask

  // wait until exactly so many reads are held and the AXI ports are quiet
  task automatic wait_held(int count);
    longint start;
    start = core_cycle;
    while ((u_l2.outstanding() != count || u_l2.quiet_edges < 150) && core_cycle - start < 5000) begin
      @(posedge core_clk);
    end
  endtask

  task automatic settled_fab_reset(string step);
    int issued_before;
    note($sformatf("settled fabric reset, %s, with %0d reads held", step, u_l2.outstanding()));
    issued_before = bench_board.reads_issued;
    bench_board.settled = 1;
    pulse_fab_reset();
    bench_board.settled = 0;
    u_l2.slow_node_ns.delete();
    wait_idle($sformatf("walks across settled fabric reset, %s", step), 5000);
    bench_board.check_losses();
    note($sformatf("%0d reads after the settled fabric reset", bench_board.reads_issued - issued_before));
    random_descriptors(6, 60, 30, 20);
    wait_idle($sformatf("traffic after settled fabric reset, %s", step));
  endtask

  task automatic test_resets();
    engine_config value;
    node_t resident;
    for (int index = 0; index < 80; index++) begin
      bench_image.set_style(first_region + index, index % 4);
    end

    // reset from the start state
    power_on(8);
    value = settings(0, 16, 1, 7);
    void'(configure(value));
    resident = root_of(0);
    void'(send_descriptor(resident, 7));
    wait_idle("first traffic");

    for (int round = 0; round < 21; round++) begin
      int kind;
      int offset;
      int start;
      real core_offset;
      real fab_offset;
      bit core_involved;
      kind = round % 7;
      offset = round % 8;
      u_l2.latency_min_ns = 20.0;
      u_l2.latency_max_ns = 150.0;
      u_l2.random_order = 1;
      random_descriptors(6, 60, 30, 10);

      // wait for a clock crossing
      if (round % 2 == 0) begin
        start = u_l2.reads_done;
        for (int wait_edges = 0; wait_edges < 3000 && u_l2.reads_done == start; wait_edges++) begin
          @(posedge fab_clk);
        end
      end
      else begin
        start = bench_board.reads_issued;
        for (int wait_edges = 0; wait_edges < 3000 && bench_board.reads_issued == start; wait_edges++) begin
          @(posedge fab_clk);
        end
      end
      #(real'(offset) * fab_period + real'((round * 137) % 1000) / 1000.0);

      core_offset = 0.0;
      fab_offset = 0.0;
      core_involved = 1;
      case (kind)
        0, 1: ;
        2: fab_offset = real'(1 + round % 7) * core_period;
        3: core_offset = real'(1 + round % 7) * core_period;
        4: fab_offset = 0.3 * core_period;
        5: core_offset = 7.9 * core_period;
        default: core_involved = 0;
      endcase
      note($sformatf("reset kind %0d at offset %0d: core %0.3f ns, fabric %0.3f ns", kind, offset,
                     core_offset, fab_offset));
      if (kind == 1) begin
        pulse_core_reset();
      end
      else if (kind == 6) begin
        pulse_fab_reset();
      end
      else begin
        pulse_resets(core_offset, fab_offset);
      end
      if (core_involved) begin
        void'(configure(value));
      end
      wait_idle($sformatf("walks across reset %0d", round));
      if (kind == 6) begin
        bench_board.check_losses();
      end

      // check traffic afterwards
      u_l2.latency_min_ns = 5.0;
      u_l2.latency_max_ns = 60.0;
      void'(send_descriptor(resident, 7));
      random_descriptors(3, 60, 30, 10);
      wait_idle($sformatf("traffic after reset %0d", round));
    end
  endtask

  task automatic test_release();
    node_t pool[$];
    for (int index = 0; index < 40; index++) begin
      bench_image.set_style(first_region + index, index % 4);
    end
    power_on(20);
    void'(configure(settings(8, 4, 0, 3)));
    u_sm.hold_min = 20;
    u_sm.hold_max = 400;
    u_sm.release_with_completion = 1;
    u_sm.recheck_period = 64;
    u_sm.cpl_ready_percent = 50;
    u_l2.random_order = 1;
    u_l2.latency_min_ns = 5.0;
    u_l2.latency_max_ns = 150.0;
    for (int index = 0; index < 10; index++) begin
      pool.push_back((index < 7) ? root_of(index) : node_below(root_of(index - 7), 1));
    end
    for (int index = 0; index < 36; index++) begin
      node_t root;
      root = pool[random.below(pool.size())];
      void'(send_descriptor(root, int'(random.range(2, 3))));
    end
    wait_idle("held and released blocks", 200000);

    // widen the window and blocks
    void'(configure(settings(8, 6, 2, 7, 1, 1)));
    u_sm.hold_min = 1;
    u_sm.hold_max = 600;
    u_l2.latency_max_ns = 400.0;
    for (int index = 0; index < 16; index++) begin
      node_t root;
      root = pool[random.below(pool.size())];
      void'(send_descriptor(root, int'(random.below(8))));
    end
    wait_idle("wider window", 200000);
    note($sformatf("%0d releases were paired with a completion of their block", u_sm.paired));
    ring_walks();
    pointer_drops();
  endtask

  // pick roots whose residency sets differ for walks to depth 7
  function automatic void distinct_roots(int first, int count, ref node_t roots[$]);
    bit taken[int];
    int index;
    index = first;
    while (roots.size() < count) begin
      node_t root;
      root = root_of(index);
      if (!taken.exists(int'(residency_set(root, 3'd7)))) begin
        taken[int'(residency_set(root, 3'd7))] = 1;
        bench_image.set_style(first_region + index, 1);
        roots.push_back(root);
      end
      index++;
    end
  endfunction

  // send treelets and check each one's block and whether it was read again
  task automatic send_ring(node_t roots[$], int first, int count, int first_block, bit hit, string step);
    logic [15:0] tags[$];
    int reads_before[$];
    for (int index = first; index < first + count; index++) begin
      reads_before.push_back(reads_of(roots[index]));
      tags.push_back(send_descriptor(roots[index], 7));
    end
    wait_idle(step, 12000 + 300 * count);
    foreach (tags[index]) begin
      int block;
      block = (first_block + index) % 64;
      expect_status(tags[index], 0, step);
      if (block_of(tags[index]) != block) begin
        fail($sformatf("%s: treelet %0d completed in block %0d, expected block %0d of the ring", step,
                       first + index, block_of(tags[index]), block));
      end
      if (hit && reads_of(roots[first + index]) != reads_before[index]) begin
        fail($sformatf("%s: resident treelet %0d was read again", step, first + index));
      end
      if (!hit && reads_of(roots[first + index]) == reads_before[index]) begin
        fail($sformatf("%s: treelet %0d, whose block was reused, completed without a read", step, first + index));
      end
    end
  endtask

  task automatic ring_walks();
    node_t roots[$];
    logic [15:0] tags[$];
    int issued_before;
    int pins_seen[int];
    longint start;

    // use 64 blocks of 16 nodes, one residency set per treelet
    distinct_roots(200, 128, roots);
    void'(configure(settings(64, 64, 0, 7)));
    u_sm.release_with_completion = 0;
    u_sm.recheck_period = 0;
    u_sm.cpl_ready_percent = 100;
    u_sm.hold_min = 4;
    u_sm.hold_max = 40;
    u_l2.latency_min_ns = 5.0;
    u_l2.latency_max_ns = 30.0;
    wait_idle("ring configuration");

    // fill the ring
    send_ring(roots, 0, 64, 0, 0, "first pass of the ring");

    // pin every block 9 times by hits
    u_sm.release_enable = 0;
    issued_before = bench_board.reads_issued;
    for (int round = 0; round < 9; round++) begin
      for (int block = 0; block < 64; block++) begin
        tags.push_back(send_descriptor(roots[block], 7));
      end
    end
    wait_idle("nine hits on every block", 20000, 0);
    foreach (tags[index]) begin
      expect_status(tags[index], 0, "hit on a pinned block");
      if (block_of(tags[index]) != index % 64) begin
        fail($sformatf("hit on treelet %0d completed in block %0d", index % 64, block_of(tags[index])));
      end
    end
    if (bench_board.reads_issued != issued_before) begin
      fail($sformatf("%0d reads for hits on resident treelets", bench_board.reads_issued - issued_before));
    end
    if (u_sm.holds.size() != 9 * 64) begin
      fail($sformatf("%0d pins held after nine hits on 64 blocks", u_sm.holds.size()));
    end

    // Release block by block as the ring reaches it. Each block drops to 8 pins while the next walk
    // waits for it, and holds them long enough for a walk that took it early to write there.
    start = u_sm.cycle + 40;
    foreach (u_sm.holds[index]) begin
      int block;
      int order;
      block = u_sm.holds[index].block;
      order = pins_seen.exists(block) ? pins_seen[block] : 0;
      pins_seen[block] = order + 1;
      u_sm.holds[index].due = start + longint'(block) * 120 + ((order == 0) ? 0 : 80 + 2 * order);
    end
    u_sm.release_enable = 1;
    send_ring(roots, 64, 64, 0, 0, "second pass behind pinned blocks");

    // ask again for treelets of reused blocks, and for resident ones
    send_ring(roots, 0, 32, 0, 0, "old treelets of reused blocks");
    send_ring(roots, 96, 32, 32, 1, "treelets still resident");
    send_ring(roots, 32, 32, 32, 0, "more old treelets of reused blocks");
    send_ring(roots, 64, 32, 0, 0, "treelets of blocks reused on the third pass");
    wait_idle("window ring");
  endtask

  // pick single-node treelets whose residency sets differ from each other and from one set
  function automatic void spread_roots(int first, int count, logic [SET_W-1:0] avoid, ref node_t roots[$]);
    bit taken[int];
    int index;
    taken[int'(avoid)] = 1;
    index = first;
    while (roots.size() < count) begin
      node_t root;
      root = root_of(index);
      if (!taken.exists(int'(residency_set(root, 3'd0)))) begin
        taken[int'(residency_set(root, 3'd0))] = 1;
        roots.push_back(root);
      end
      index++;
    end
  endfunction

  // walk treelets into consecutive ring blocks and check each one's status and block
  task automatic walk_blocks(node_t roots[$], int first, int count, int depth, int first_block, int status,
                             string step);
    logic [15:0] tags[$];
    for (int index = first; index < first + count; index++) begin
      tags.push_back(send_descriptor(roots[index], depth));
    end
    wait_idle(step, 20000);
    foreach (tags[index]) begin
      expect_status(tags[index], status, step);
      if (block_of(tags[index]) != first_block + index) begin
        fail($sformatf("%s: treelet %0d completed in block %0d, expected block %0d of the ring", step,
                       first + index, block_of(tags[index]), first_block + index));
      end
    end
  endtask

  // A block's residency pointer must be dropped when a walk end replaces the block's key in its set
  // and when walk start takes the block. A pointer left behind makes a later walk start on that block
  // remove whatever key then sits in the same set and way. The blocks in question are 16 to 19, while
  // the key that replaces one of them ends in block 24, in another group of pointer registers.
  task automatic pointer_drops();
    node_t shared[$];
    node_t others[$];
    node_t far[$];
    node_t base;
    logic [SET_W-1:0] shared_set;
    bit hit;

    // pick eight keys of one set, 72 keys of other sets and four walks with a far child
    base = root_of(600);
    shared_set = residency_set(base, 3'd0);
    for (int index = 1; index <= 8; index++) begin
      shared.push_back(base ^ node_t'(index * 16'h0101));
    end
    spread_roots(610, 72, shared_set, others);
    for (int index = 0; index < 4; index++) begin
      far.push_back(root_of(800 + index));
      bench_image.set_node(far[index], far[index] + node_t'(RANGE_LIMIT), 8'h01);
    end

    // start from an empty table in a window of 32 blocks of 16 nodes
    void'(configure(settings(64, 32, 0, 7)));
    u_sm.release_with_completion = 0;
    u_sm.recheck_period = 0;
    u_sm.cpl_ready_percent = 100;
    u_sm.hold_min = 4;
    u_sm.hold_max = 40;
    u_l2.latency_min_ns = 5.0;
    u_l2.latency_max_ns = 30.0;
    wait_idle("pointer drop configuration");

    // fill the set from blocks 16 to 19, then replace one of them from block 24
    walk_blocks(others, 0, 16, 0, 0, int'(STATUS_OK), "pointer drops, first blocks");
    walk_blocks(shared, 0, 4, 0, 16, int'(STATUS_OK), "pointer drops, four keys of one set");
    walk_blocks(others, 16, 4, 0, 20, int'(STATUS_OK), "pointer drops, blocks before the fifth key");
    walk_blocks(shared, 4, 1, 0, 24, int'(STATUS_OK), "pointer drops, fifth key of the set");
    walk_blocks(others, 20, 7, 0, 25, int'(STATUS_OK), "pointer drops, end of the first pass");

    // Walks with a far child take blocks 16 to 19 again and end without an entry, so their blocks
    // keep no pointer. The fifth key must survive the walk start on the block whose key it replaced.
    walk_blocks(others, 27, 16, 0, 0, int'(STATUS_OK), "pointer drops, second pass");
    walk_blocks(far, 0, 4, 1, 16, int'(STATUS_RANGE_ERROR), "pointer drops, far children in blocks 16 to 19");
    expect_hit(shared[4], 0, 24, 1, "pointer drops, fifth key after its victim's block was taken", hit);

    // refill the emptied ways from blocks 20 to 22 and bring the ring back over blocks 16 to 19
    walk_blocks(shared, 5, 3, 0, 20, int'(STATUS_OK), "pointer drops, three more keys of the set");
    walk_blocks(others, 43, 9, 0, 23, int'(STATUS_OK), "pointer drops, end of the second pass");
    walk_blocks(others, 52, 20, 0, 0, int'(STATUS_OK), "pointer drops, third pass");
    for (int index = 5; index < 8; index++) begin
      expect_hit(shared[index], 0, 15 + index, 1, "pointer drops, keys in ways freed by far-child walks", hit);
    end
    wait_idle("pointer drops");
  endtask

  task automatic test_mixed();
    for (int index = 0; index < 120; index++) begin
      bench_image.set_style(first_region + index, int'(random.below(4)));
    end
    share_subtrees(100, 8, 99);
    share_subtrees(110, 5, 109);
    power_on(20);
    u_l2.random_order = 1;
    u_l2.latency_min_ns = 3.0;
    u_l2.latency_max_ns = 300.0;
    u_l2.arready_gap_percent = 10;
    u_l2.arready_gap_max = 10;
    u_l2.rvalid_gap_percent = 10;
    u_l2.rvalid_gap_max = 10;
    u_smem.delay_min = 1;
    u_smem.delay_max = 20;
    u_sm.send_gap_percent = 20;
    u_sm.cpl_ready_percent = 70;
    u_sm.hold_min = 5;
    u_sm.hold_max = 200;
    for (int round = 0; round < 3; round++) begin
      int size;
      engine_config value;
      size = int'(random.below(3));
      value = settings(0, 2, size, 7);
      value.window_base = int'(random.below(64));
      value.window_blocks_m1 = int'(random.range(1, 15));
      value.depth_limit = int'(random.range(2, 7));
      value.reuse_enable = random.chance(70);
      value.arcache = int'(random.below(16));
      value.arprot = int'(random.below(8));
      void'(configure(value));
      random_descriptors(16, 120, 40, 20);
    end
    wait_idle("mixed traffic", 200000);
  endtask

  // Give a root a tree of one or two children a node down to a depth, its nodes numbered after the
  // root in breadth-first order, so that the tree keeps clear of the image's own layout.
  function automatic void grow_tree(node_t root, int deepest);
    node_t level[$];
    node_t next;
    level.push_back(root);
    next = root + 1;
    for (int depth = 0; depth <= deepest; depth++) begin
      node_t below[$];
      foreach (level[index]) begin
        logic [7:0] mask;
        int children;
        mask = 8'h00;
        if (depth < deepest) begin
          children = random.chance(70) ? 2 : 1;
          while ($countones(mask) < children) begin
            mask[random.below(8)] = 1'b1;
          end
        end
        bench_image.set_node(level[index], (mask == 8'h00) ? node_t'(0) : next, mask);
        for (int child = 0; child < $countones(mask); child++) begin
          below.push_back(next);
          next++;
        end
      end
      level = below;
    end
  endfunction

  // wait for a packet's completion
  task automatic await_result(logic [15:0] tag, int limit);
    longint start;
    start = core_cycle;
    while (!bench_board.result_status.exists(tag) && core_cycle - start < limit) begin
      @(posedge core_clk);
    end
  endtask

  // walk a treelet into an expected block
  task automatic expect_walk(node_t root, int depth, int block, string step);
    logic [15:0] tag;
    tag = send_descriptor(root, depth);
    await_result(tag, 5000);
    expect_status(tag, int'(STATUS_OK), step);
    if (block_of(tag) != block) begin
      fail($sformatf("%s: root %09h at depth %0d walked into block %0d, expected block %0d", step, root, depth,
                     block_of(tag), block));
    end
  endtask

  // Ask again for a resident treelet, which must complete at once in its block without a read. An
  // answer that waits longer than a read's round trip cannot be a hit.
  task automatic expect_hit(node_t root, int depth, int block, int count, string step, output bit hit);
    localparam int HIT_CYCLES = 24;
    logic [15:0] tag;
    int issued_before;
    int cycles;
    hit = 0;
    issued_before = bench_board.reads_issued;
    tag = send_descriptor(root, depth);
    await_result(tag, 3000);
    if (!bench_board.result_status.exists(tag)) begin
      fail($sformatf("%s: root %09h at depth %0d, resident in block %0d, was not answered within 3,000 core cycles (%0d reads meanwhile)",
                     step, root, depth, block, bench_board.reads_issued - issued_before));
      return;
    end
    cycles = int'(($realtime - bench_board.accepted_at[tag]) / core_period);
    wait_cycles(100);
    if (bench_board.result_status[tag] != int'(STATUS_OK) || block_of(tag) != block
        || bench_board.result_count[tag] != count || bench_board.reads_issued != issued_before
        || cycles > HIT_CYCLES) begin
      fail($sformatf("%s: root %09h at depth %0d completed with status %0d in block %0d, count %0d, %0d reads, %0d core cycles after it was taken; expected a hit with OK in block %0d, count %0d, no read, within %0d cycles",
                     step, root, depth, bench_board.result_status[tag], block_of(tag), bench_board.result_count[tag],
                     bench_board.reads_issued - issued_before, cycles, block, count, HIT_CYCLES));
      return;
    end
    note($sformatf("%s: root %09h at depth %0d hit block %0d, count %0d, %0d core cycles after it was taken, no read",
                   step, root, depth, block, count, cycles));
    hit = 1;
  endtask

  // walk every depth of one root, each after the last one's completion, and ask for each again
  task automatic depth_keys(node_t root, string step);
    int counts[8];
    bit hit;
    for (int depth = 0; depth < 8; depth++) begin
      treelet expected;
      expected = walk(bench_image, root, depth, 64, 0);
      counts[depth] = expected.places.size();
      expect_walk(root, depth, depth, step);
    end
    for (int depth = 0; depth < 8; depth++) begin
      expect_hit(root, depth, depth, counts[depth], step, hit);
      if (!hit) begin
        break;
      end
    end
  endtask

  task automatic test_residency();
    node_t roots[$];
    node_t root;
    int bits[5] = '{16, 19, 22, 25, 28};
    int counts[5];
    treelet expected;
    bit hit;

    power_on(20);
    u_l2.latency_min_ns = 40.0;
    u_l2.latency_max_ns = 50.0;
    u_l2.random_order = 1;

    // case (a): eight depth keys of one root in a window of 32 blocks
    root = root_of(400);
    grow_tree(root, 7);
    void'(configure(settings(0, 32, 2, 7)));
    wait_idle("case (a) configuration");
    depth_keys(root, "case (a), eight depths of one root");
    wait_idle("case (a)");

    // case (b): five roots apart only in bits 16, 19, 22, 25 and 28, in a window of 16 blocks
    foreach (bits[index]) begin
      roots.push_back(root_of(420) ^ (node_t'(1) << bits[index]));
      grow_tree(roots[index], 2);
      expected = walk(bench_image, roots[index], 7, 64, 0);
      counts[index] = expected.places.size();
    end
    void'(configure(settings(0, 16, 2, 7)));
    wait_idle("case (b) configuration");
    foreach (roots[index]) begin
      expect_walk(roots[index], 7, index, "case (b), five roots apart above bit 15");
    end
    foreach (roots[index]) begin
      expect_hit(roots[index], 7, index, counts[index], "case (b), five roots apart above bit 15", hit);
      if (!hit) begin
        break;
      end
    end
    wait_idle("case (b)");

    // case (c): eight depth keys fill a window of 8 blocks, and the SM keeps every pin
    root = root_of(440);
    grow_tree(root, 7);
    void'(configure(settings(0, 8, 2, 7)));
    wait_idle("case (c) configuration");
    u_sm.release_enable = 0;
    depth_keys(root, "case (c), eight depths of one root with every block pinned");
    note($sformatf("case (c): %0d pins held before the releases", u_sm.holds.size()));
    u_sm.release_enable = 1;
    wait_idle("case (c)");
  endtask

  // Keep eight descriptors waiting at the channel, each for a full 8-ary treelet of its own, while
  // L2 readies every read at the bound round trip, and hold the port to one node every two cycles in
  // every 3,000-cycle window of the steady state. The steady state starts 3,000 cycles after the
  // first completion and ends when the last descriptor is handed to the channel, because fewer than
  // eight wait from then on.
  task automatic test_bound_rate();
    localparam int DESCRIPTORS = 240;
    localparam int WAITING = 8;
    localparam int WINDOW = 3000;
    localparam int READY_CYCLES = 54;
    longint beats_before[$];
    longint loop_start;
    int sent;
    int cycle;
    int first_completion;
    int last_sent;
    int steady_begin;
    int windows;
    int slowest_at;
    longint low;
    longint high;
    longint l2_sum;
    int l2_samples;
    int l2_most;
    real bound_ns;
    real own_ns;

    for (int index = 0; index < DESCRIPTORS; index++) begin
      bench_image.set_style(first_region + index, 0);
    end
    power_on(20);
    void'(configure(settings(0, 32, 2, 7)));

    // ready every read 54 fabric cycles after its AR, or at 46 to 54
    if (latency_mode != "fixed" && latency_mode != "random") begin
      fail($sformatf("bound rate: unknown latency %s, expected fixed or random", latency_mode));
      return;
    end
    u_l2.random_order = 0;
    u_l2.ready_cycles_min = (latency_mode == "random") ? 46 : READY_CYCLES;
    u_l2.ready_cycles_max = READY_CYCLES;
    u_smem.delay_min = 0;
    u_smem.delay_max = 0;
    u_sm.cpl_ready_percent = 100;
    u_sm.hold_min = 1;
    u_sm.hold_max = 10;
    wait_idle("configuration");

    // check that the L2's own round trip is within 2 x TRACKER_DEPTH
    bound_ns = 2.0 * real'(TRACKER_DEPTH) * core_period;
    own_ns = real'(READY_CYCLES + 2) * fab_period;
    note($sformatf("bound rate, %s latency: L2 round trip at most %0.1f ns, %0.1f core cycles, against 2 x TRACKER_DEPTH = %0d cycles (%0.1f ns)",
                   latency_mode, own_ns, own_ns / core_period, 2 * TRACKER_DEPTH, bound_ns));
    if (own_ns > bound_ns) begin
      fail($sformatf("bound rate: the L2 round trip of %0.1f ns exceeds 2 x TRACKER_DEPTH at %0.3f ns, so the run does not apply",
                     own_ns, core_period));
    end

    // feed the channel and count beats cycle by cycle
    sent = 0;
    cycle = 0;
    first_completion = -1;
    last_sent = -1;
    l2_sum = 0;
    l2_samples = 0;
    l2_most = 0;
    beats_before.push_back(0);
    loop_start = core_cycle;
    while (sent < DESCRIPTORS || bench_board.outstanding.size() > 0 || u_sm.send_queue.size() > 0) begin
      while (sent < DESCRIPTORS && u_sm.send_queue.size() < WAITING) begin
        void'(send_descriptor(root_of(sent), 7));
        sent++;
        if (sent == DESCRIPTORS) begin
          last_sent = cycle;
        end
      end
      @(negedge core_clk);
      beats_before.push_back(beats_before[cycle] + ((smem_valid === 1'b1) ? 1 : 0));
      if (first_completion < 0 && bench_board.completions[0] > 0) begin
        first_completion = cycle;
      end
      u_l2.measure = (first_completion >= 0 && cycle >= first_completion + WINDOW && last_sent < 0);
      if (u_l2.measure) begin
        l2_sum += u_l2.outstanding();
        l2_samples++;
        if (u_l2.outstanding() > l2_most) begin
          l2_most = u_l2.outstanding();
        end
      end
      cycle++;
      if (cycle > 200000) begin
        fail("bound rate: the descriptors did not complete within 200,000 core cycles");
        dump_outstanding();
        return;
      end
    end
    u_l2.measure = 0;
    wait_idle("bound rate traffic");
    if (bench_board.completions[0] != DESCRIPTORS) begin
      fail($sformatf("bound rate: %0d of %0d descriptors completed OK", bench_board.completions[0], DESCRIPTORS));
    end

    // find the slowest and fastest windows
    steady_begin = first_completion + WINDOW;
    windows = last_sent - WINDOW - steady_begin + 1;
    if (first_completion < 0 || windows <= 0) begin
      fail($sformatf("bound rate: no 3,000-cycle window between cycle %0d and the last descriptor at cycle %0d",
                     steady_begin, last_sent));
      return;
    end
    low = -1;
    high = -1;
    slowest_at = steady_begin;
    for (int start = steady_begin; start + WINDOW <= last_sent; start++) begin
      longint beats;
      beats = beats_before[start + WINDOW] - beats_before[start];
      if (low < 0 || beats < low) begin
        low = beats;
        slowest_at = start;
      end
      if (beats > high) begin
        high = beats;
      end
    end

    // report in nodes per 1,000 core cycles, two beats a node
    note($sformatf("bound rate, %s latency: first completion at cycle %0d, steady state from cycle %0d to the last descriptor at cycle %0d (cycles of the run from %0d)",
                   latency_mode, first_completion, steady_begin, last_sent, loop_start));
    note($sformatf("bound rate, %s latency: L2 round trip at the ports mean %0.1f ns, max %0.1f ns; reads at L2 mean %0.1f, max %0d of %0d IDs",
                   latency_mode, u_l2.round_trip_sum / real'(u_l2.round_trip_count), u_l2.round_trip_max,
                   real'(l2_sum) / real'(l2_samples), l2_most, TRACKER_ENTRIES));
    note($sformatf("bound rate, %s latency: %0d windows of 3,000 cycles, nodes per 1,000 core cycles min %0.1f max %0.1f, slowest from cycle %0d",
                   latency_mode, windows, real'(low) / 6.0, real'(high) / 6.0, slowest_at));
    $display("FIGURE bound_rate_min %0.1f", real'(low) / 6.0);
    $display("FIGURE bound_rate_max %0.1f", real'(high) / 6.0);
    $display("FIGURE bound_rate_windows %0d", windows);
    if (low < WINDOW) begin
      fail($sformatf("bound rate, %s latency: the window from cycle %0d gives %0.1f nodes per 1,000 core cycles, below 500",
                     latency_mode, slowest_at, real'(low) / 6.0));
    end
  endtask

  // pick the test

  initial begin
    #1.0;
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    case (test_name)
      "workload": test_workload();
      "dedup": test_dedup();
      "limits": test_limits();
      "errors": test_errors();
      "axi": test_axi();
      "credits": test_credits();
      "config": test_config();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "resets": test_resets();
      "release": test_release();
      "mixed": test_mixed();
      "residency": test_residency();
      "bound_rate": test_bound_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
