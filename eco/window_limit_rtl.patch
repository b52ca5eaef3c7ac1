--- a/rtl/npe_intake.sv
+++ b/rtl/npe_intake.sv
@@ -159,7 +159,6 @@
   descriptor_t      new_desc;
 
   assign head = channel_packet[channel_read];
-  assign head_valid = channel_valid[channel_read];
   assign head_tag = head.body[49:34];
 
   assign new_cfg.window_base = head.body[8:0];
@@ -171,8 +170,35 @@
   assign new_cfg.arcache = head.body[25:22];
   assign new_cfg.arprot = head.body[28:26];
 
+  // A window that runs past the end of shared memory (512 KB) is malformed.
+  // The check of the head packet is registered, so a packet whose type has
+  // bit 1 set, the configuration type among them, is answered only once it
+  // has been at the head for a cycle. A configuration waits at intake in
+  // any case, the other such types are malformed, and descriptors pass as
+  // before.
+  logic [6:0] window_blocks;
+  logic [9:0] window_end;
+  logic       window_over;
+  logic       head_over;
+  logic       head_was_valid;
+  logic       head_was_read;
+  logic       head_checked;
+
+  assign window_blocks = {1'b0, new_cfg.window_blocks_m1} + 7'd1;
+  assign window_end = {1'b0, new_cfg.window_base} + ({3'd0, window_blocks} << new_cfg.block_size);
+  assign window_over = window_end > 10'd512;
+
+  always_ff @(posedge clk) begin
+    head_over <= window_over;
+    head_was_valid <= channel_valid[channel_read];
+    head_was_read <= channel_read;
+  end
+
+  assign head_checked = head_was_valid && (head_was_read == channel_read);
+  assign head_valid = channel_valid[channel_read] && (head_checked || !head.kind[1]);
+
   assign is_descriptor = head.kind == PKT_DESCRIPTOR;
-  assign is_config = (head.kind == PKT_CONFIG) && (new_cfg.block_size != 2'd3);
+  assign is_config = (head.kind == PKT_CONFIG) && (new_cfg.block_size != 2'd3) && !head_over;
 
   assign new_desc.spare = '0;
   assign new_desc.tag = head_tag;
