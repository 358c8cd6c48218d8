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
@@ -525,6 +526,10 @@
     .live_count              (tracker_live)
   );
 
+  // The live count never exceeds the entry count, a power of two, so its top bit alone marks a
+  // full tracker.
+  assign tracker_full = tracker_live[ENTRY_BITS];
+
   // parked queue
   cpe_park_queue #(
     .TRACKER_ENTRIES (N)
@@ -684,6 +689,8 @@
     .aging_interval  (aging_interval),
     .initialized     (initialized),
     .dma_idle        (dma_idle),
+    .writeback_full  (writeback_full),
+    .tracker_full    (tracker_full),
     .tracker_live    (tracker_live),
     .park_used       (park_used),
     .wb_used         (wb_used),
