--- a/rtl/npe_intake.sv
+++ b/rtl/npe_intake.sv
@@ -171,8 +171,17 @@
   assign new_cfg.arcache = head.body[25:22];
   assign new_cfg.arprot = head.body[28:26];
 
+  // A window that runs past the end of shared memory (512 KB) is malformed
+  logic [6:0] window_blocks;
+  logic [9:0] window_end;
+  logic       window_over;
+
+  assign window_blocks = {1'b0, new_cfg.window_blocks_m1} + 7'd1;
+  assign window_end = {1'b0, new_cfg.window_base} + ({3'd0, window_blocks} << new_cfg.block_size);
+  assign window_over = window_end > 10'd512;
+
   assign is_descriptor = head.kind == PKT_DESCRIPTOR;
-  assign is_config = (head.kind == PKT_CONFIG) && (new_cfg.block_size != 2'd3);
+  assign is_config = (head.kind == PKT_CONFIG) && (new_cfg.block_size != 2'd3) && !window_over;
 
   assign new_desc.spare = '0;
   assign new_desc.tag = head_tag;
