--- a/rtl/cpe_csr.sv
+++ b/rtl/cpe_csr.sv
@@ -37,6 +37,8 @@
 
   input  logic         initialized,
   input  logic         dma_idle,
+  input  logic         writeback_full,
+  input  logic         tracker_full,
   input  logic [7:0]   tracker_live,
   input  logic [7:0]   park_used,
   input  logic [7:0]   wb_used,
@@ -47,6 +49,7 @@
   localparam int COUNTERS = 10;
   localparam logic [7:0] PARK_DESCRIPTORS = 8'd64;
   localparam logic [7:0] WRITEBACK_ENTRIES = 8'd64;
+  localparam logic [7:0] REVISION = 8'h01;
 
   // word offsets
   localparam logic [9:0] CONTROL = 10'h000;
@@ -293,12 +296,12 @@
     read_value = '0;
     case (read_index)
       CONTROL:          read_value[0] = aging_enable;
-      STATUS:           read_value[1:0] = {dma_idle, initialized};
+      STATUS:           read_value[3:0] = {tracker_full, writeback_full, dma_idle, initialized};
       TABLE_BASE_LO:    read_value[31:5] = table_base[31:5];
       TABLE_BASE_HI:    read_value = table_base[63:32];
       STEAL_THRESHOLD:  read_value[7:0] = steal_threshold;
       AGING_INTERVAL:   read_value[15:0] = aging_interval;
-      PARAMETERS:       read_value[23:0] = {WRITEBACK_ENTRIES, PARK_DESCRIPTORS, 8'(TRACKER_ENTRIES)};
+      PARAMETERS:       read_value = {REVISION, WRITEBACK_ENTRIES, PARK_DESCRIPTORS, 8'(TRACKER_ENTRIES)};
       OCCUPANCY:        read_value[23:0] = {wb_used, park_used, tracker_live};
       LOOKUPS:          read_value = counter_value[0];
       UPDATES:          read_value = counter_value[1];
--- a/rtl/cpe_migrate.sv
+++ b/rtl/cpe_migrate.sv
@@ -165,12 +165,17 @@
   logic [N-1:0] fetch_candidates;
   logic        fetch_clock;
   logic [ENTRY_BITS-1:0] fetch_next;
+  logic [N-1:0] fetch_after;
+  logic [N-1:0] fetch_mask;
+  logic [N-1:0] fetch_ahead;
   logic        match_hit;
   logic        forward_hit;
   logic        forward_made;
   logic [ENTRY_BITS-1:0]  match_entry;
 
   // work choice: fill, invalidation, allocation, swap
+  // The tracker offers one allocating entry, the one that began waiting first. Fills and
+  // invalidations hold off every allocation while they wait, so lowest first is enough for them.
   always_comb begin
     fill_index = '0;
     invalidate_index = '0;
@@ -624,25 +629,42 @@
   assign writeback_release = match_valid && !window_open && waiting_writeback[match_entry] && !match_hit;
   assign writeback_release_entry = match_entry;
 
-  // fetch issue, lowest entry first, from a request register
+  // fetch issue from a request register, round the pending entries from the one after the last
+  // issued, because the read channel can be slower than the entries that come back for it
   always_comb begin
     fetch_candidates = fetch_pending;
+    fetch_mask = fetch_after;
     if (fetch_issue) begin
       fetch_candidates[fetch_issue_entry] = 1'b0;
+      for (int e = 0; e < N; e++) begin
+        fetch_mask[e] = ENTRY_BITS'(e) > fetch_issue_entry;
+      end
     end
+    fetch_ahead = fetch_candidates & fetch_mask;
     fetch_next = '0;
     for (int e = N - 1; e >= 0; e--) begin
       if (fetch_candidates[e]) begin
         fetch_next = ENTRY_BITS'(e);
       end
     end
+    for (int e = N - 1; e >= 0; e--) begin
+      if (fetch_ahead[e]) begin
+        fetch_next = ENTRY_BITS'(e);
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       fetch_valid <= 1'b0;
-    end else if (!fetch_valid || fetch_issue) begin
-      fetch_valid <= |fetch_candidates;
+      fetch_after <= '0;
+    end else begin
+      if (!fetch_valid || fetch_issue) begin
+        fetch_valid <= |fetch_candidates;
+      end
+      if (fetch_issue) begin
+        fetch_after <= fetch_mask;
+      end
     end
   end
 
--- a/rtl/cpe_tracker.sv
+++ b/rtl/cpe_tracker.sv
@@ -77,6 +77,10 @@
   logic         unpin;
   logic [5:0]   free_total;
   logic [15:0]  checks_armed;
+  logic [N-1:0] free_after;
+  logic [N-1:0] free_ahead;
+  logic [N-1:0] allocate_ready;
+  logic [N-1:0] waited_longer [N];
   logic [255:0] record [N];
 
   // entry status
@@ -86,7 +90,7 @@
     assign free[e] = state[e] == FREE;
     assign replaying[e] = state[e] == REPLAY;
     assign filling[e] = state[e] == FILL;
-    assign allocating[e] = state[e] == ALLOCATE && !blocked[e];
+    assign allocate_ready[e] = state[e] == ALLOCATE && !blocked[e];
     assign waiting_writeback[e] = state[e] == WRITEBACK_WAIT;
     assign fetch_pending[e] = state[e] == FETCH && !issued[e];
     assign match_vector[e] = live[e] && entry_handle[e] == match_handle;
@@ -127,7 +131,9 @@
     end
   end
 
-  // free entry, lowest index first
+  // free entry, the first after the last one taken
+  assign free_ahead = free & free_after;
+
   always_comb begin
     free_entry = '0;
     for (int e = N - 1; e >= 0; e--) begin
@@ -135,6 +141,48 @@
         free_entry = ENTRY_BITS'(e);
       end
     end
+    for (int e = N - 1; e >= 0; e--) begin
+      if (free_ahead[e]) begin
+        free_entry = ENTRY_BITS'(e);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      free_after <= '0;
+    end else if (allocate) begin
+      for (int e = 0; e < N; e++) begin
+        free_after[e] <= ENTRY_BITS'(e) > free_entry;
+      end
+    end
+  end
+
+  // Allocation goes to the ready entry that began waiting first. Each pair of entries keeps one
+  // flip-flop, loaded when either is taken, that tells which of the two was taken first.
+  for (genvar i = 0; i < N; i++) begin : g_order
+    for (genvar j = 0; j < N; j++) begin : g_pair
+      if (i < j) begin : g_kept
+        logic first;
+
+        always_ff @(posedge clk) begin
+          if (allocate && free_entry == ENTRY_BITS'(j)) begin
+            first <= 1'b1;
+          end else if (allocate && free_entry == ENTRY_BITS'(i)) begin
+            first <= 1'b0;
+          end
+        end
+
+        assign waited_longer[j][i] = first;
+        assign waited_longer[i][j] = !first;
+      end else if (i == j) begin : g_self
+        assign waited_longer[i][j] = 1'b0;
+      end
+    end
+  end
+
+  for (genvar e = 0; e < N; e++) begin : g_allocating
+    assign allocating[e] = allocate_ready[e] && !(|(waited_longer[e] & allocate_ready));
   end
 
   // occupancy, one cycle old
--- a/rtl/tellin_cpe.sv
+++ b/rtl/tellin_cpe.sv
@@ -90,6 +90,7 @@
   logic         dma_idle;
   logic         dma_stale;
   logic [7:0]   tracker_live;
+  logic         tracker_full;
   logic [7:0]   park_used;
   logic [7:0]   wb_used;
   logic [9:0]   count_event;
@@ -525,6 +526,8 @@
     .live_count              (tracker_live)
   );
 
+  assign tracker_full = tracker_live == 8'(N);
+
   // parked queue
   cpe_park_queue #(
     .TRACKER_ENTRIES (N)
@@ -684,6 +687,8 @@
     .aging_interval  (aging_interval),
     .initialized     (initialized),
     .dma_idle        (dma_idle),
+    .writeback_full  (writeback_full),
+    .tracker_full    (tracker_full),
     .tracker_live    (tracker_live),
     .park_used       (park_used),
     .wb_used         (wb_used),
