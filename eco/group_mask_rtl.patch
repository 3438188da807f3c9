diff -ruN a/rtl/pixel_periphery.sv b/rtl/pixel_periphery.sv
--- a/rtl/pixel_periphery.sv
+++ b/rtl/pixel_periphery.sv
@@ -391,12 +391,19 @@
 
   logic [GROUPS-1:0][LANES-1:0] merged_valid;
   hit_t [GROUPS-1:0][LANES-1:0] merged_hit;
+  logic [GROUPS-1:0]            group_mask;
+  logic [GROUPS-1:0][LANES-1:0] accepted_valid;
+
+  // Group mask, applied ahead of the merge's input register
+  for (genvar g = 0; g < GROUPS; g++) begin : g_mask
+    assign accepted_valid[g] = lane_valid[g] & {LANES{~group_mask[g]}};
+  end
 
   hit_merge u_merge (
     .clk       (clk_core),
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
-    .in_valid  (lane_valid),
+    .in_valid  (accepted_valid),
     .in_pixel  (lane_pixel),
     .in_stamp  (lane_time),
     .in_tot    (lane_tot),
@@ -573,6 +580,7 @@
   top_registers u_registers (
     .clk                   (clk_core),
     .rst_n                 (core_rst_n),
+    .reg_rst_n             (reg_rst_n),
     .scan_en               (scan_en),
     .access_valid          (access_valid),
     .access_write          (request_write),
@@ -598,7 +606,8 @@
     .formatter_stale_valid (formatter_stale_valid),
     .formatter_stale_group (formatter_stale_group),
     .skipped_turn          (skipped_turn),
-    .link_move             (link_move)
+    .link_move             (link_move),
+    .group_mask            (group_mask)
   );
 
 endmodule
diff -ruN a/rtl/top_registers.sv b/rtl/top_registers.sv
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -8,6 +8,7 @@
 (
   input  logic                                     clk,
   input  logic                                     rst_n,
+  input  logic                                     reg_rst_n,
   input  logic                                     scan_en,
 
   // Access, one core cycle
@@ -43,12 +44,18 @@
   input  logic                                     formatter_stale_valid,
   input  logic [GROUP_BITS-1:0]                    formatter_stale_group,
   input  logic                                     skipped_turn,
-  input  logic                                     link_move
+  input  logic                                     link_move,
+
+  // Merge input
+  output logic [GROUPS-1:0]                        group_mask
 );
 
   localparam int WORD_BITS   = AXI_ADDR_BITS - 2;
   localparam int STALE_BITS  = 4;
   localparam int ENTRY_BITS  = 6;
+  localparam int REVISION    = 1;
+
+  localparam logic [WORD_BITS-1:0] MASK_WORD = WORD_BITS'(4);
 
   // Word offsets inside a group's counter block
   localparam logic [2:0] OFFSET_JOINED      = 3'd3;
@@ -60,6 +67,7 @@
   // ==========================================================================
 
   logic                  global_space;
+  logic                  mask_space;
   logic                  group_space;
   logic                  table_space;
   logic [GROUP_BITS-1:0] counter_group;
@@ -72,13 +80,16 @@
   logic                  partition_read;
   logic                  partition_write;
   logic                  top_read;
+  logic                  mask_write;
   logic                  quiet_write;
   logic                  decode_error;
   logic [GROUP_BITS-1:0] target_group;
   logic [GROUP_BITS-1:0] table_block;
 
-  // 0x000 to 0x00C globals, 0x100 to 0x1FF group counters, 0x400 to 0xBFF tables
+  // 0x000 to 0x00C globals, 0x010 group mask, 0x100 to 0x1FF group counters,
+  // 0x400 to 0xBFF tables
   assign global_space      = access_address[WORD_BITS-1:2] == '0;
+  assign mask_space        = access_address == MASK_WORD;
   assign group_space       = access_address[WORD_BITS-1:6] == 4'h1;
   assign table_block       = access_address[GROUP_BITS+5:6] - GROUP_BITS'(4);
   assign table_space       = (access_address[WORD_BITS-1:6] >= 4'h4) & (access_address[WORD_BITS-1:6] <= 4'hB);
@@ -92,9 +103,10 @@
 
   assign partition_read  = ~access_write & (partition_counter | table_mapped);
   assign partition_write = access_write & table_mapped & access_strobe;
-  assign top_read        = ~access_write & (global_space | top_counter);
-  assign quiet_write     = access_write & table_mapped & ~access_strobe;
-  assign decode_error    = ~(partition_read | partition_write | top_read | quiet_write);
+  assign top_read        = ~access_write & (global_space | mask_space | top_counter);
+  assign mask_write      = access_write & mask_space & access_strobe;
+  assign quiet_write     = access_write & (table_mapped | mask_space) & ~access_strobe;
+  assign decode_error    = ~(partition_read | partition_write | top_read | mask_write | quiet_write);
   assign target_group    = table_space ? table_group : counter_group;
 
   // ==========================================================================
@@ -108,6 +120,7 @@
   logic [GROUPS-1:0]     read_group;
   logic [1:0]            global_index;
   logic                  global_pending;
+  logic                  mask_pending;
   logic [GROUP_BITS-1:0] group_held;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -143,6 +156,7 @@
       read_group        <= '0;
       global_index      <= '0;
       global_pending    <= 1'b0;
+      mask_pending      <= 1'b0;
       group_held        <= '0;
     end else begin
       cfg_write         <= partition_write;
@@ -154,6 +168,7 @@
       error_pending     <= decode_error;
       global_index      <= access_address[1:0];
       global_pending    <= global_space;
+      mask_pending      <= mask_space;
       group_held        <= counter_group;
       for (int g = 0; g < GROUPS; g++) begin
         read_group[g] <= partition_read & (target_group == GROUP_BITS'(g));
@@ -162,6 +177,21 @@
   end
 
   // ==========================================================================
+  // Group mask
+  // ==========================================================================
+
+  // Cleared by the register reset only, so that a core reset that restarts
+  // data taking keeps the masked groups out. The request clock ticks in every
+  // access cycle, and the mask takes the write in its own.
+  always_ff @(posedge request_clk or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      group_mask <= '0;
+    end else if (mask_write) begin
+      group_mask <= access_data;
+    end
+  end
+
+  // ==========================================================================
   // Top counters
   // ==========================================================================
 
@@ -249,12 +279,14 @@
 
   always_comb begin
     top_word = '0;
-    if (global_pending) begin
+    if (mask_pending) begin
+      top_word = AXI_DATA_BITS'(group_mask);
+    end else if (global_pending) begin
       case (global_index)
         2'd0:    top_word = {turn, 15'b0, clear_busy};
         2'd1:    top_word = skipped;
         2'd2:    top_word = link_words;
-        default: top_word = {16'b0, 8'(MERGE_SPAN), 8'(TIMEWALK_DEPTH)};
+        default: top_word = {8'b0, 8'(REVISION), 8'(MERGE_SPAN), 8'(TIMEWALK_DEPTH)};
       endcase
     end else begin
       case (top_offset)
