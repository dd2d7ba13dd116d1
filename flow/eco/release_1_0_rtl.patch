# The RTL of release 1.0 (commit 3b34c55) is the current RTL with this patch taken back (patch -R).
# Written by: git diff 3b34c55 45eef1d -- rtl
diff --git a/rtl/ec_tile_node_buffer.sv b/rtl/ec_tile_node_buffer.sv
index d8a2328..2612943 100644
--- a/rtl/ec_tile_node_buffer.sv
+++ b/rtl/ec_tile_node_buffer.sv
@@ -61,8 +61,21 @@ module ec_tile_node_buffer
     assign node[t] = word_value;
   end
 
-  assign offer_mask = mask[offer_tag];
-  assign fetch_word = node[fetch_tag];
-  assign fetch_level = level[fetch_tag];
+  // The selects are muxes over the twelve entries that exist: a tag past them (12 to 15, never given out) reads
+  // an all-zero mask, word and level rather than past the arrays.
+  always_comb begin
+    offer_mask = '0;
+    fetch_word = '0;
+    fetch_level = '0;
+    for (int t = 0; t < NODE_READS_IN_FLIGHT; t++) begin
+      if (offer_tag == NODE_TAG_W'(t)) begin
+        offer_mask = mask[t];
+      end
+      if (fetch_tag == NODE_TAG_W'(t)) begin
+        fetch_word = node[t];
+        fetch_level = level[t];
+      end
+    end
+  end
 
 endmodule
diff --git a/rtl/ec_tile_walk.sv b/rtl/ec_tile_walk.sv
index fb59443..f1b02ab 100644
--- a/rtl/ec_tile_walk.sv
+++ b/rtl/ec_tile_walk.sv
@@ -137,6 +137,7 @@ module ec_tile_walk
   logic [NODE_READS_IN_FLIGHT-1:0] tag_data;
   logic [NODE_READS_IN_FLIGHT-1:0] tag_ready;
   logic [NODE_READS_IN_FLIGHT-1:0] tag_stale;
+  logic                            response_stale;
   logic                     roomy;
   logic                     tag_free;
   logic [NODE_TAG_W-1:0]    free_tag;
@@ -305,6 +306,17 @@ module ec_tile_walk
 
   assign offer_valid = (tag_ready != '0);
 
+  // A response's tag selects its stale flag by a mux over the twelve tags that exist; a tag past them (never given
+  // out) reads as not stale, and the node buffer has no entry for it to write.
+  always_comb begin
+    response_stale = 1'b0;
+    for (int t = 0; t < NODE_READS_IN_FLIGHT; t++) begin
+      if (response_tag == NODE_TAG_W'(t)) begin
+        response_stale = tag_stale[t];
+      end
+    end
+  end
+
   // node buffer
   ec_tile_node_buffer u_node_buffer (
     .clk           (clk),
@@ -314,7 +326,7 @@ module ec_tile_walk
     .context_tag   (free_tag),
     .context_mask  (current_mask),
     .context_level (current_level),
-    .word_write    (response_valid && !tag_stale[response_tag]),
+    .word_write    (response_valid && !response_stale),
     .word_tag      (response_tag),
     .word          (response_word),
     .offer_tag     (offer_tag),
