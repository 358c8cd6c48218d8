diff -ruN a/rtl/cpe_dma.sv b/rtl/cpe_dma.sv
--- a/rtl/cpe_dma.sv	2026-12-24 06:12:48.708477626 +0000
+++ b/rtl/cpe_dma.sv	2026-12-24 06:12:48.710810953 +0000
@@ -16,6 +16,8 @@
   output logic [5:0]   fill_entry,
   output logic [255:0] fill_data,
   output logic         fill_error,
+  input  logic         forward_read,
+  input  logic [5:0]   forward_entry,
 
   input  logic         wb_valid,
   output logic         wb_ready,
@@ -170,6 +172,8 @@
   logic drop_responses;
   logic read_return_q;
   logic write_return_q;
+  logic forward_take;
+  logic forward_fill;
 
   assign read_return = dma_rvalid && dma_rready;
   assign write_return = dma_bvalid && dma_bready;
@@ -178,22 +182,29 @@
   // issued before that reset, because no new one is issued meanwhile
   assign drop_responses = core_reset || stale_pending;
 
+  // A forward from the write-back buffer enters the read data register in the cycle after its
+  // read, as if the host had returned the record. dma_rready is low in that cycle, so no R beat
+  // meets it, and the read count never sees it.
+  assign forward_take = forward_read && !core_reset;
+
   always_ff @(posedge clk) begin
     if (chip_reset) begin
       dma_rready <= 1'b0;
       dma_bready <= 1'b0;
       read_return_q <= 1'b0;
       write_return_q <= 1'b0;
+      forward_fill <= 1'b0;
       fill_valid <= 1'b0;
       wb_done <= 1'b0;
       wb_done_error <= 1'b0;
     end
     else begin
-      dma_rready <= 1'b1;
+      dma_rready <= !forward_take;
       dma_bready <= 1'b1;
       read_return_q <= read_return;
       write_return_q <= write_return;
-      fill_valid <= read_return && !drop_responses;
+      forward_fill <= forward_take;
+      fill_valid <= (read_return || forward_fill) && !drop_responses;
       wb_done <= write_return && !drop_responses;
       wb_done_error <= write_return && !drop_responses && (dma_bresp != 2'b00);
     end
@@ -204,15 +215,15 @@
 
   cpe_clock_gate u_read_data_gate (
     .clk         (clk),
-    .enable      (read_return),
+    .enable      (read_return || forward_fill),
     .test_enable (scan_en),
     .gated_clk   (read_data_clk)
   );
 
   always_ff @(posedge read_data_clk) begin
-    fill_entry <= dma_rid;
-    fill_data <= dma_rdata;
-    fill_error <= (dma_rresp >= 2'b10);
+    fill_entry <= forward_fill ? forward_entry : dma_rid;
+    fill_data <= forward_fill ? wb_data : dma_rdata;
+    fill_error <= !forward_fill && (dma_rresp >= 2'b10);
   end
 
   // outstanding transfers, counted from acceptance
diff -ruN a/rtl/cpe_migrate.sv b/rtl/cpe_migrate.sv
--- a/rtl/cpe_migrate.sv	2026-12-24 06:12:48.708526855 +0000
+++ b/rtl/cpe_migrate.sv	2026-12-24 06:12:48.710865018 +0000
@@ -75,6 +75,7 @@
   output logic [255:0] writeback_record,
   output logic [19:0]  writeback_match_handle,
   input  logic         writeback_match,
+  output logic         forward_read,
 
   output logic         fetch_valid,
   input  logic         fetch_ready,
@@ -165,6 +166,8 @@
   logic        fetch_clock;
   logic [ENTRY_BITS-1:0] fetch_next;
   logic        match_hit;
+  logic        forward_hit;
+  logic        forward_made;
   logic [ENTRY_BITS-1:0]  match_entry;
 
   // work choice: fill, invalidation, allocation, swap
@@ -497,7 +500,13 @@
               writeback_write = evict;
             end
           end
-          if (cycle == 3'd5) begin
+          if (cycle == 3'd5 && !forward_made) begin
+            allocate_done = choice_type == ALLOCATE;
+            window_done = 1'b1;
+          end
+          // The forward fill reaches the tracker one edge after W5, so the window of a forward
+          // closes at W6 and its release meets the fill, which takes precedence.
+          if (cycle == 3'd6) begin
             allocate_done = choice_type == ALLOCATE;
             window_done = 1'b1;
           end
@@ -602,6 +611,16 @@
     writeback_match_handle <= window_open ? choice_handle : entry_handle[poll_entry];
   end
 
+  // forward from the write-back buffer
+  // The W2 match of the window's handle is held into W4, where it stands beside the youngest
+  // index that the buffer found in W3.
+  always_ff @(posedge clk) begin
+    forward_hit <= match_hit;
+    forward_made <= forward_read;
+  end
+
+  assign forward_read = window_open && cycle == 3'd4 && choice_type == ALLOCATE && !choice_update && forward_hit;
+
   assign writeback_release = match_valid && !window_open && waiting_writeback[match_entry] && !match_hit;
   assign writeback_release_entry = match_entry;
 
diff -ruN a/rtl/cpe_wb_buffer.sv b/rtl/cpe_wb_buffer.sv
--- a/rtl/cpe_wb_buffer.sv	2026-12-24 06:12:48.708801792 +0000
+++ b/rtl/cpe_wb_buffer.sv	2026-12-24 06:12:48.711112109 +0000
@@ -12,7 +12,7 @@
 
   input  logic [19:0]  match_handle,
   output logic         match_any,
-  output logic [5:0]   match_youngest,
+  input  logic         forward_read,
 
   output logic         wb_valid,
   input  logic         wb_ready,
@@ -31,8 +31,22 @@
   logic [ENTRIES-1:0] occupied;
   logic [19:0] handle [ENTRIES];
   logic [ENTRIES-1:0] match;
-  logic [ENTRIES-1:0] match_from_head;
-  logic [5:0]  match_offset;
+  logic [ENTRIES-1:0] forward_match;
+  logic [5:0]  forward_tail;
+  logic [ENTRIES-1:0] below_tail;
+  logic [ENTRIES-1:0] match_below_tail;
+  logic [5:0]  youngest_below_tail;
+  logic [5:0]  youngest_any;
+  logic [7:0]  group_below_tail;
+  logic [7:0]  group_any;
+  logic [2:0]  low_below_tail [8];
+  logic [2:0]  low_any [8];
+  logic [2:0]  high_below_tail;
+  logic [2:0]  high_any;
+  logic [5:0]  match_youngest;
+  logic [5:0]  forward_slot;
+  logic [5:0]  read_address;
+  logic        read_feed;
   logic        read;
   logic        read_valid;
   logic        send_fire;
@@ -45,7 +59,7 @@
     .write_addr   (tail),
     .write_data   (write_record[63:0]),
     .read_enable  (read),
-    .read_addr    (send),
+    .read_addr    (read_address),
     .read_data    (wb_data[63:0])
   );
 
@@ -56,7 +70,7 @@
     .write_addr   (tail),
     .write_data   (write_record[127:64]),
     .read_enable  (read),
-    .read_addr    (send),
+    .read_addr    (read_address),
     .read_data    (wb_data[127:64])
   );
 
@@ -67,7 +81,7 @@
     .write_addr   (tail),
     .write_data   (write_record[191:128]),
     .read_enable  (read),
-    .read_addr    (send),
+    .read_addr    (read_address),
     .read_data    (wb_data[191:128])
   );
 
@@ -78,7 +92,7 @@
     .write_addr   (tail),
     .write_data   (write_record[255:192]),
     .read_enable  (read),
-    .read_addr    (send),
+    .read_addr    (read_address),
     .read_data    (wb_data[255:192])
   );
 
@@ -134,15 +148,18 @@
 
   // hand-off to the dma master
   // The read data is used only in the cycle after a read of the current send entry, so the
-  // read in the cycle of a hand-off is discarded.
-  assign read = unsent != 0;
+  // read in the cycle of a hand-off is discarded. A forward read takes the port for one cycle
+  // and the hand-off valid stays low behind it.
+  assign read_feed = unsent != 0 && !forward_read;
+  assign read = read_feed || forward_read;
+  assign read_address = forward_read ? forward_slot : send;
   assign send_fire = wb_valid && wb_ready;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       read_valid <= 1'b0;
     end else begin
-      read_valid <= read && !send_fire;
+      read_valid <= read_feed && !send_fire;
     end
   end
 
@@ -152,19 +169,67 @@
 
   assign wb_valid = read_valid;
 
-  // handle match, youngest entry nearest the tail
+  // handle match
   assign match_any = |match;
-  assign match_from_head = (match >> head) | (match << (7'(ENTRIES) - 7'(head)));
 
+  // The match is registered at the end of W2 and the finder runs in W3, because the handle
+  // register sits in the middle of the block and the compare alone fills W2. The tail does not
+  // move between W2 and the end of W4, and its copy keeps the finder off the write pointer fan-out.
+  always_ff @(posedge clk) begin
+    forward_match <= match;
+    forward_tail <= tail;
+  end
+
+  // youngest entry nearest the tail
+  // Where the occupied entries wrap past entry 63, those below the tail are the younger ones,
+  // so the highest match below the tail is taken first and the highest match overall otherwise.
   always_comb begin
-    match_offset = '0;
     for (int i = 0; i < ENTRIES; i++) begin
-      if (match_from_head[i]) begin
-        match_offset = 6'(i);
+      below_tail[i] = 6'(i) < forward_tail;
+    end
+  end
+
+  assign match_below_tail = forward_match & below_tail;
+
+  // highest index by groups of eight, to keep the encoders shallow
+  always_comb begin
+    for (int g = 0; g < 8; g++) begin
+      group_below_tail[g] = |match_below_tail[8 * g +: 8];
+      group_any[g] = |forward_match[8 * g +: 8];
+      low_below_tail[g] = '0;
+      low_any[g] = '0;
+      for (int i = 0; i < 8; i++) begin
+        if (match_below_tail[8 * g + i]) begin
+          low_below_tail[g] = 3'(i);
+        end
+        if (forward_match[8 * g + i]) begin
+          low_any[g] = 3'(i);
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    high_below_tail = '0;
+    high_any = '0;
+    for (int g = 0; g < 8; g++) begin
+      if (group_below_tail[g]) begin
+        high_below_tail = 3'(g);
+      end
+      if (group_any[g]) begin
+        high_any = 3'(g);
       end
     end
   end
 
-  assign match_youngest = head + match_offset;
+  assign youngest_below_tail = {high_below_tail, low_below_tail[high_below_tail]};
+  assign youngest_any = {high_any, low_any[high_any]};
+
+  assign match_youngest = |group_below_tail ? youngest_below_tail : youngest_any;
+
+  // forward index, taken every cycle and read at W4
+  always_ff @(posedge clk) begin
+    forward_slot <= match_youngest;
+  end
 
 endmodule
diff -ruN a/rtl/tellin_cpe.sv b/rtl/tellin_cpe.sv
--- a/rtl/tellin_cpe.sv	2026-12-24 06:12:48.708823963 +0000
+++ b/rtl/tellin_cpe.sv	2026-12-24 06:12:48.711141012 +0000
@@ -219,8 +219,8 @@
   logic [255:0] writeback_record;
   logic [19:0]  writeback_match_handle;
   logic         writeback_match;
+  logic         forward_read;
   // verilator lint_off UNUSEDSIGNAL
-  logic [5:0]   writeback_match_youngest;
   logic         wb_done_error;
   // verilator lint_on UNUSEDSIGNAL
   logic         fetch_valid;
@@ -462,6 +462,7 @@
     .writeback_record        (writeback_record),
     .writeback_match_handle  (writeback_match_handle),
     .writeback_match         (writeback_match),
+    .forward_read            (forward_read),
     .fetch_valid             (fetch_valid),
     .fetch_ready             (fetch_ready),
     .fetch_entry             (fetch_entry),
@@ -563,7 +564,7 @@
     .used           (wb_used),
     .match_handle   (writeback_match_handle),
     .match_any      (writeback_match),
-    .match_youngest (writeback_match_youngest),
+    .forward_read   (forward_read),
     .wb_valid       (wb_valid),
     .wb_ready       (wb_ready),
     .wb_handle      (wb_handle),
@@ -588,6 +589,8 @@
     .fill_entry    (fill_entry),
     .fill_data     (fill_data),
     .fill_error    (fill_error),
+    .forward_read  (forward_read),
+    .forward_entry (6'(window_entry)),
     .wb_valid      (wb_valid),
     .wb_ready      (wb_ready),
     .wb_handle     (wb_handle),
