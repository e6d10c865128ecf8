--- a/rtl/rx_filter.sv
+++ b/rtl/rx_filter.sv
@@ -198,12 +198,15 @@
   logic        access_read_grant;
   logic        access_write_grant;
   logic        s3_header;
+  logic        block_issue;
 
-  // Lookups own the read port and count updates the write port. A register
-  // access takes the first cycle that neither needs, which is at most one
-  // cycle away while headers are two or more flits apart.
+  // Lookups own the read port, and count updates and blocking writes the
+  // write port. A register access takes the first cycle that none of them
+  // needs. A blocking write never meets a header in stage 3, and each stream
+  // blocks once until software clears it, so a register write waits only a
+  // bounded number of cycles.
   assign access_read_grant  = access_pending & ~access_write & ~in_header;
-  assign access_write_grant = access_pending & access_write & ~s3_header;
+  assign access_write_grant = access_pending & access_write & ~s3_header & ~block_issue;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -314,9 +317,11 @@
   // ==========================================================================
 
   logic        s1_length_ok;
+  logic        s1_long;
   logic [4:0]  s1_segments;
 
   assign s1_length_ok = (s1_length >= MIN_LENGTH) && (s1_length <= MAX_LENGTH);
+  assign s1_long      = (s1_length > MAX_LENGTH);
   assign s1_segments  = s1_length_ok ? s1_length[10:6] + {4'd0, |s1_length[5:0]} : MAX_SEGMENTS;
 
   logic         s2_flit_data;
@@ -325,6 +330,7 @@
   logic         s2_eop;
   logic [5:0]   s2_empty;
   logic         s2_length_ok;
+  logic         s2_long;
   logic [11:0]  s2_length;
   logic [4:0]   s2_segments;
   logic [5:0]   s2_tail_empty;
@@ -360,6 +366,7 @@
   // table compare. The read address still holds the header's handle here.
   always_ff @(posedge s2_header_gclk) begin
     s2_length_ok  <= s1_length_ok;
+    s2_long       <= s1_long;
     s2_length     <= s1_length[11:0];
     s2_segments   <= s1_segments;
     s2_tail_empty <= 6'd0 - s1_length[5:0];
@@ -379,17 +386,30 @@
 
   // update0 drives the write port, and update1 and update2 hold the two
   // writes before it. A lookup read on the edge of any of these writes or
-  // earlier takes its count from them instead of the table.
+  // earlier takes its count from them instead of the table, and BLOCKED
+  // from any of them that sets it.
   logic        update0_enable;
   logic        update0_high;
+  logic        update0_block;
   logic [6:0]  update0_handle;
   logic [31:0] update0_value;
   logic        update1_count;
+  logic        update1_block;
   logic [6:0]  update1_handle;
   logic [31:0] update1_value;
   logic [31:0] update2_value;
 
   logic [63:0] table_rdata;
+  logic [63:0] table_wdata;
+  logic [63:0] table_wmask;
+  logic        table_wmask_blocked;
+
+  // BLOCKED is written as 1 by a blocking write alone, and as 0 by a register
+  // write of the low word with bit 31 at 1. A register write with bit 31 at 0
+  // leaves it out of the mask.
+  assign table_wmask_blocked = ~update0_high & (update0_block | update0_value[31]);
+  assign table_wdata         = {update0_value, update0_block, update0_value[30:0]};
+  assign table_wmask         = {{32{update0_high}}, table_wmask_blocked, {31{~update0_high & ~update0_block}}};
 
   sram_128x64_2p u_stream_table (
     .clk   (clk),
@@ -398,8 +418,8 @@
     .rdata (table_rdata),
     .wen   (update0_enable),
     .waddr (update0_handle),
-    .wdata ({update0_value, update0_value}),
-    .wmask ({{32{update0_high}}, {32{~update0_high}}})
+    .wdata (table_wdata),
+    .wmask (table_wmask)
   );
 
   // Matches against the writes that stage 3 will see as history, qualified
@@ -410,6 +430,7 @@
   logic       s3_hit0;
   logic       s3_hit1;
   logic       s3_hit2;
+  logic       s3_block_hit;
   logic       stream_discard;
 
   assign next_update_count  = (access_write_grant & access_word) | stream_discard;
@@ -431,6 +452,12 @@
     s3_hit2 <= update1_count & (update1_handle == s2_handle);
   end
 
+  always_ff @(posedge s3_header_gclk) begin
+    s3_block_hit <= (block_issue & (s3_handle == s2_handle))
+                  | (update0_enable & update0_block & (update0_handle == s2_handle))
+                  | (update1_block & (update1_handle == s2_handle));
+  end
+
   // ==========================================================================
   // Stage 3: table data, filter compare and frame tracking
   // ==========================================================================
@@ -441,6 +468,7 @@
   logic         s3_eop;
   logic [5:0]   s3_empty;
   logic         s3_length_ok;
+  logic         s3_long;
   logic [11:0]  s3_length;
   logic [4:0]   s3_segments;
   logic [5:0]   s3_tail_empty;
@@ -465,6 +493,7 @@
 
   always_ff @(posedge s3_header_gclk) begin
     s3_length_ok  <= s2_length_ok;
+    s3_long       <= s2_long;
     s3_length     <= s2_length;
     s3_segments   <= s2_segments;
     s3_tail_empty <= s2_tail_empty;
@@ -489,9 +518,20 @@
   assign stt_rdata = table_data;
 
   // Filter compare
+  logic stream_blocked;
+  logic stream_oversize;
+  logic stream_block;
   logic stream_pass;
 
+  assign stream_blocked  = table_data[31] | s3_block_hit;
+  assign stream_oversize = s3_long | (s3_length_ok & (s3_length > table_data[11:0]));
+
+  // A frame of a blocked stream sets no new block, so that each stream
+  // takes the write port for blocking once until software clears it.
+  assign stream_block = table_data[29] & table_data[30] & ~stream_blocked & stream_oversize;
+
   assign stream_pass = table_data[29]
+                     & ~stream_blocked
                      & s3_length_ok
                      & (s3_length >= table_data[23:12])
                      & (s3_length <= table_data[11:0])
@@ -516,16 +556,19 @@
     end
   end
 
+  // Only the write enable of the table's write port is reset. A core reset
+  // that is taken by some flops at its first edge and not by others then
+  // leaves a write whole or absent, never a mix of two writes.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       update0_enable <= 1'b0;
-      update0_high   <= 1'b0;
       update1_count  <= 1'b0;
+      update1_block  <= 1'b0;
       stt_done       <= 1'b0;
     end else begin
-      update0_enable <= access_write_grant | stream_discard;
-      update0_high   <= ~access_write_grant | access_word;
+      update0_enable <= access_write_grant | stream_discard | block_issue;
       update1_count  <= update0_enable & update0_high;
+      update1_block  <= update0_enable & update0_block;
       stt_done       <= access_write_grant | access_read_landed;
     end
   end
@@ -534,12 +577,17 @@
 
   clock_gate u_update0_gate (
     .clk     (clk),
-    .en      (access_write_grant | stream_discard | !rst_n),
+    .en      (access_write_grant | stream_discard | block_issue),
     .test_en (scan_en),
     .gclk    (update0_gclk)
   );
 
   always_ff @(posedge update0_gclk) begin
+    update0_high  <= access_write_grant ? access_word : ~block_issue;
+    update0_block <= block_issue;
+  end
+
+  always_ff @(posedge update0_gclk) begin
     if (access_write_grant) begin
       update0_handle <= access_handle;
       update0_value  <= access_wdata;
@@ -576,6 +624,7 @@
 
   logic       frame_open;
   logic       frame_dropping;
+  logic       frame_block;
   logic [4:0] frame_count;
   logic [4:0] frame_segments;
   logic [5:0] frame_tail_empty;
@@ -588,6 +637,7 @@
   logic       segment_end;
   logic       segment_error;
   logic       segment_stray;
+  logic       block_expected;
 
   assign segment_in_frame    = s3_flit_data & (s3_sop | frame_open);
   assign segment_number      = s3_sop ? 5'd1 : frame_count + 5'd1;
@@ -598,6 +648,11 @@
   assign segment_error       = ~s3_eop | ~segment_last | (s3_empty != tail_empty_expected);
   assign segment_stray       = s3_flit_data & ~s3_sop & ~frame_open & ~frame_dropping;
 
+  // A frame that its header marks for blocking blocks its stream only if it
+  // ends as the header says, so a corrupted LENGTH costs one frame alone.
+  assign block_expected = s3_sop ? stream_block : frame_block;
+  assign block_issue    = segment_in_frame & segment_end & ~segment_error & block_expected;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       frame_open     <= 1'b0;
@@ -628,10 +683,12 @@
       frame_count      <= '0;
       frame_segments   <= '0;
       frame_tail_empty <= '0;
+      frame_block      <= 1'b0;
     end else begin
       frame_count      <= segment_number;
       frame_segments   <= segments_expected;
       frame_tail_empty <= tail_empty_expected;
+      frame_block      <= block_expected;
     end
   end
 
