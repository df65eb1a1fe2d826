# ============================================================================
# b1_status.patch : B1 sticky STATUS bit 8
# ============================================================================

--- a/rtl/dmu_status.sv
+++ b/rtl/dmu_status.sv
@@ -7,18 +7,23 @@
 (
   input  logic             clk,
   input  logic             reset_n,
+  input  logic             ctl_reset_n,
 
   input  logic             row_sent,
   input  logic [LANES-1:0] miss_event,
   input  logic             rows_in_flight,
   input  logic             packer_busy,
   input  logic [6:0]       fifo_level,
+  input  logic             high_clear,
 
   output logic             busy,
   output logic [31:0]      row_count,
-  output logic [31:0]      miss_count
+  output logic [31:0]      miss_count,
+  output logic             fifo_high_read
 );
 
+  localparam logic [6:0] FIFO_HIGH_LEVEL = 7'd56;
+
   logic             row_seen;
   logic [LANES-1:0] miss_seen;
   logic [2:0]       miss_sum;
@@ -50,4 +55,41 @@
     end
   end
 
+  // ---- Sticky FIFO level flag -----------------------------------------------
+  // The clear stays high for both clk cycles of its ctl_clk cycle and acts in
+  // the first only, so that a level event in the second is kept. Spare flops
+  // have no reset pin, so the synchronised control reset clears the flag
+  // through its input and the delayed clear has no reset.
+  logic fifo_high;
+  logic high_clear_seen;
+
+  always_ff @(posedge clk) begin
+    high_clear_seen <= high_clear;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!ctl_reset_n) begin
+      fifo_high <= 1'b0;
+    end
+    else if (fifo_level >= FIFO_HIGH_LEVEL) begin
+      fifo_high <= 1'b1;
+    end
+    else if (high_clear && !high_clear_seen) begin
+      fifo_high <= 1'b0;
+    end
+  end
+
+  // ---- Flag as read ---------------------------------------------------------
+  // A read takes the flag of the last two clk cycles, so that a read accepted
+  // at the edge that accepts a clear returns the flag from before the clear.
+  // Apart from a clear, the flag falls only in a control reset, which refuses
+  // reads, so every other read returns the flag of the last cycle.
+  logic fifo_high_before;
+
+  always_ff @(posedge clk) begin
+    fifo_high_before <= fifo_high;
+  end
+
+  assign fifo_high_read = fifo_high | fifo_high_before;
+
 endmodule
--- a/rtl/dmu_control.sv
+++ b/rtl/dmu_control.sv
@@ -39,10 +39,12 @@
   input  logic [6:0]                   fifo_level,
   input  logic [31:0]                  row_count,
   input  logic [31:0]                  miss_count,
+  input  logic                         fifo_high_read,
 
   // Registers
   output logic                         control_enable,
-  output logic [LANES*INDEX_WIDTH-1:0] control_base
+  output logic [LANES*INDEX_WIDTH-1:0] control_base,
+  output logic                         high_clear
 );
 
   // ---- Register map ---------------------------------------------------------
@@ -141,7 +143,7 @@
     read_value = '0;
     case (read_word)
       WORD_CONTROL:    read_value[0]    = control_enable;
-      WORD_STATUS:     read_value[2:0]  = {busy, load_active, query_open};
+      WORD_STATUS:     read_value[8:0]  = {fifo_high_read, 5'b0, busy, load_active, query_open};
       WORD_FIFO_LEVEL: read_value[6:0]  = fifo_level;
       WORD_BASE0:      read_value[11:0] = base[0];
       WORD_BASE1:      read_value[11:0] = base[1];
@@ -184,4 +186,10 @@
     end
   end
 
+  // STATUS bit 8 clear
+  // Decoded from the registered write, which write_ready marks for one
+  // ctl_clk cycle, and not from write_accept. The valids arrive 940 ps into
+  // the ctl_clk cycle, too late for the clk edge in its middle.
+  assign high_clear = write_ready & (write_word == WORD_STATUS) & write_data[8] & write_strobe[1];
+
 endmodule
--- a/rtl/dmu.sv
+++ b/rtl/dmu.sv
@@ -132,6 +132,8 @@
   logic [31:0]                      miss_count;
   logic                             control_enable;
   logic [LANES*INDEX_WIDTH-1:0]     control_base;
+  logic                             fifo_high_read;
+  logic                             high_clear;
 
   // ---- Resets -------------------------------------------------------------
   dmu_reset_sync u_reset_sync (
@@ -450,14 +452,17 @@
   dmu_status u_status (
     .clk            (clk),
     .reset_n        (core_reset_n),
+    .ctl_reset_n    (ctl_reset_n),
     .row_sent       (row_sent),
     .miss_event     (miss_event),
     .rows_in_flight (rows_in_flight),
     .packer_busy    (packer_busy),
     .fifo_level     (fifo_level),
+    .high_clear     (high_clear),
     .busy           (busy),
     .row_count      (row_count),
-    .miss_count     (miss_count)
+    .miss_count     (miss_count),
+    .fifo_high_read (fifo_high_read)
   );
 
   dmu_control u_control (
@@ -486,8 +491,10 @@
     .fifo_level     (fifo_level),
     .row_count      (row_count),
     .miss_count     (miss_count),
+    .fifo_high_read (fifo_high_read),
     .control_enable (control_enable),
-    .control_base   (control_base)
+    .control_base   (control_base),
+    .high_clear     (high_clear)
   );
 
   // ---- Unused scan chains -------------------------------------------------
