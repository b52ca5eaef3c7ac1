--- a/tb/npe_ref.sv
+++ b/tb/npe_ref.sv
@@ -11,6 +11,7 @@
   localparam int REGION_SHIFT = 22;
   localparam longint RANGE_LIMIT = 64'd1 << 26;
   localparam int MAX_ERRORS = 12;
+  localparam int SMEM_KILOBYTES = 512;
 
   // Bound on the time from a read's last beat at the AXI ports to staging, in core cycles. A walk
   // that asks for the node within it may still meet the read's tracker entry.
@@ -140,6 +141,11 @@
       return first_beat() + blocks() * nodes() * 2;
     endfunction
 
+    // check the window against the end of shared memory
+    function bit fits();
+      return window_base + (blocks() << block_size) <= SMEM_KILOBYTES;
+    endfunction
+
     function bit same_window(engine_config other);
       return (window_base == other.window_base) && (window_blocks_m1 == other.window_blocks_m1)
           && (block_size == other.block_size);
@@ -509,7 +515,7 @@
       if (record.kind == PKT_CONFIG) begin
         record.applied = new();
         record.applied.decode(packet);
-        if (record.applied.block_size == 3) begin
+        if (record.applied.block_size == 3 || !record.applied.fits()) begin
           record.malformed = 1;
         end
         else begin
--- a/tb/npe_tb.sv
+++ b/tb/npe_tb.sv
@@ -1706,6 +1706,113 @@
         fail($sformatf("first walk after a window change took block %0d, not block 0", block_of(first_after[index])));
       end
     end
+    window_limits();
+  endtask
+
+  // Build a packet with the given window whose other fields differ from the settings in force. With
+  // the engine left enabled, a packet applied by mistake shows as beats written past the top.
+  function automatic engine_config past_end(engine_config kept, int base, int blocks, int size, bit enabled);
+    engine_config value;
+    value = settings(base, blocks, size, kept.depth_limit ^ 4, enabled, !kept.reuse_enable);
+    value.arcache = kept.arcache ^ 15;
+    value.arprot = kept.arprot ^ 7;
+    return value;
+  endfunction
+
+  // Apply a window, send walks into it with packets past the end of shared memory between and
+  // behind them, and then one more such packet ahead of a treelet that must still be resident.
+  task automatic window_step(engine_config kept, engine_config over[$], int walks, ref int region, input string step);
+    logic [15:0] kept_tag;
+    logic [15:0] over_tags[$];
+    logic [15:0] tag;
+    node_t root;
+    int block;
+    int issued_before;
+    int top_beat;
+
+    kept_tag = configure(kept);
+    for (int index = 0; index < walks; index++) begin
+      bench_image.set_style(first_region + region, 0);
+      root = root_of(region);
+      region++;
+      void'(send_descriptor(root, 7));
+    end
+    foreach (over[index]) begin
+      over_tags.push_back(configure(over[index]));
+      bench_image.set_style(first_region + region, 0);
+      root = root_of(region);
+      region++;
+      tag = send_descriptor(root, 7);
+    end
+    wait_idle(step);
+    expect_status(kept_tag, int'(STATUS_CONFIG), step);
+    foreach (over_tags[index]) begin
+      expect_status(over_tags[index], int'(STATUS_MALFORMED), step);
+    end
+
+    // check the top of shared memory where the ring has reached the window's last block
+    top_beat = SMEM_KILOBYTES * 32 - 1;
+    if (kept.end_beat() == top_beat + 1 && walks + over.size() >= kept.blocks()
+        && !bench_board.written_at.exists(top_beat)) begin
+      fail($sformatf("%s: the last beat of shared memory was not written", step));
+    end
+
+    // hit the last treelet behind a packet past the end
+    block = block_of(tag);
+    issued_before = bench_board.reads_issued;
+    over_tags.delete();
+    over_tags.push_back(configure(over[0]));
+    tag = send_descriptor(root, 7);
+    wait_idle($sformatf("%s, resident treelet", step));
+    expect_status(over_tags[0], int'(STATUS_MALFORMED), step);
+    expect_status(tag, int'(STATUS_OK), $sformatf("%s, resident treelet", step));
+    if (block_of(tag) != block || bench_board.reads_issued != issued_before) begin
+      fail($sformatf("%s: a resident treelet completed in block %0d with %0d reads, expected block %0d with none",
+                     step, block_of(tag), bench_board.reads_issued - issued_before, block));
+    end
+  endtask
+
+  // Windows that end exactly at 512 KB are applied, and windows 1 KB past it are malformed.
+  task automatic window_limits();
+    engine_config kept;
+    engine_config over[$];
+    int region;
+    region = 300;
+    u_l2.latency_min_ns = 10.0;
+    u_l2.latency_max_ns = 120.0;
+    u_l2.random_order = 1;
+
+    // end two blocks of each size at the top
+    for (int size = 0; size < 3; size++) begin
+      kept = settings(SMEM_KILOBYTES - (2 << size), 2, size, 7, 1, 1, size + 1, size);
+      over.delete();
+      over.push_back(past_end(kept, kept.window_base + 1, 2, size, 1));
+      window_step(kept, over, 3, region, $sformatf("window of block size %0d at the top", size));
+    end
+
+    // take the last kilobyte
+    kept = settings(SMEM_KILOBYTES - 1, 1, 0, 5, 1, 1, 6, 1);
+    over.delete();
+    over.push_back(past_end(kept, SMEM_KILOBYTES - 1, 2, 0, 1));
+    over.push_back(past_end(kept, SMEM_KILOBYTES - 1, 1, 1, 0));
+    window_step(kept, over, 0, region, "window of the last kilobyte");
+
+    // end 64 blocks of 16 nodes at the top
+    kept = settings(SMEM_KILOBYTES - 64, 64, 0, 7, 1, 1, 2, 3);
+    over.delete();
+    over.push_back(past_end(kept, SMEM_KILOBYTES - 63, 64, 0, 0));
+    window_step(kept, over, 4, region, "64 blocks of 16 nodes at the top");
+
+    // open the largest window at base 0, then at the top
+    kept = settings(0, 64, 2, 7, 1, 1, 9, 2);
+    over.delete();
+    over.push_back(past_end(kept, SMEM_KILOBYTES - 255, 64, 2, 1));
+    over.push_back(past_end(kept, SMEM_KILOBYTES - 1, 64, 2, 0));
+    window_step(kept, over, 3, region, "largest window at base 0");
+    kept = settings(SMEM_KILOBYTES - 256, 64, 2, 7, 1, 1, 4, 0);
+    over.delete();
+    over.push_back(past_end(kept, SMEM_KILOBYTES - 255, 64, 2, 1));
+    window_step(kept, over, 2, region, "largest window at the top");
   endtask
 
   task automatic test_core_reset();
