--- a/rtl/pna.v
+++ b/rtl/pna.v
@@ -68,6 +68,8 @@
   wire        core_error;
   wire        seq_idle;
   wire        seq_done;
+  wire        drop_request;
+  wire        drop_ack;
   reg  [1:0]  activity_prescale;
   reg         activity_toggle;
 
@@ -233,7 +235,9 @@
     .core_read_data  (core_read_data),
     .core_error      (core_error),
     .seq_idle        (seq_idle),
-    .seq_done        (seq_done)
+    .seq_done        (seq_done),
+    .drop_request    (drop_request),
+    .drop_ack        (drop_ack)
   );
 
   // REGISTERS AND HANDSHAKE
@@ -263,6 +267,8 @@
     .core_activity        (activity_toggle),
     .seq_idle             (seq_idle),
     .seq_done             (seq_done),
+    .drop_request         (drop_request),
+    .drop_ack             (drop_ack),
     .core_request         (core_request),
     .core_address         (core_address),
     .core_write           (core_write),
--- a/rtl/pna_apb.v
+++ b/rtl/pna_apb.v
@@ -27,6 +27,8 @@
   input  wire        core_activity,         // toggle in clk_core
   input  wire        seq_idle,
   input  wire        seq_done,
+  input  wire        drop_request,          // clk_core
+  output reg         drop_ack,
   output reg         core_request,
   output wire [11:2] core_address,
   output wire        core_write,
@@ -61,6 +63,8 @@
   reg  [4:0]  ref_exponent;
   reg         irq_enable;
   reg         irq_status;
+  reg         drop_enable;
+  reg         drop_status;
   reg         select_written;        // CLOCK_SELECT written during this rst_n
 
   // pclk end of the handshake
@@ -94,6 +98,7 @@
   wire        idle_seen;
   wire        done_seen;
   wire        activity_seen;
+  wire        drop_request_seen;
 
   // CROSSINGS
   pna_sync u_request_sync (
@@ -138,6 +143,13 @@
     .q     (activity_seen)
   );
 
+  pna_sync u_drop_request_sync (
+    .clk   (pclk),
+    .rst_n (presetn),
+    .d     (drop_request),
+    .q     (drop_request_seen)
+  );
+
   // DECODE
   wire [9:0]  word_address = apb_paddr[11:2];
   // A transfer starts on any selected cycle that no response is pending for, so an access whose setup
@@ -182,8 +194,8 @@
         ADDRESS_REF_EXPONENT[3:0]:  local_read_data = {27'd0, ref_exponent};
         ADDRESS_CLOCK_SELECT[3:0]:  local_read_data = {31'd0, clock_select};
         ADDRESS_STATUS[3:0]:        local_read_data = {24'd0, status};
-        ADDRESS_IRQ_ENABLE[3:0]:    local_read_data = {31'd0, irq_enable};
-        ADDRESS_IRQ_STATUS[3:0]:    local_read_data = {31'd0, irq_status};
+        ADDRESS_IRQ_ENABLE[3:0]:    local_read_data = {30'd0, drop_enable, irq_enable};
+        ADDRESS_IRQ_STATUS[3:0]:    local_read_data = {30'd0, drop_status, irq_status};
         ADDRESS_MULTIPLIERS[3:0]:   local_read_data = MULTIPLIERS;
         default:                    local_read_data = 32'd0;
       endcase
@@ -287,8 +299,10 @@
   always @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
       irq_enable <= 1'b0;
+      drop_enable <= 1'b0;
     end else if (local_write && word_address == ADDRESS_IRQ_ENABLE && apb_pstrb[0]) begin
       irq_enable <= apb_pwdata[0];
+      drop_enable <= apb_pwdata[1];
     end
   end
 
@@ -307,7 +321,25 @@
                    apb_pstrb[0] && apb_pwdata[0]) begin
         irq_status <= 1'b0;
       end
-      irq <= irq_status & irq_enable;
+      irq <= (irq_status & irq_enable) | (drop_status & drop_enable);
+    end
+  end
+
+  // DROP NOTICE
+  // Every request seen high is acknowledged and sets the bit, also one held
+  // across presetn, and a notice wins over a clear in the same cycle.
+  always @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      drop_ack <= 1'b0;
+      drop_status <= 1'b0;
+    end else begin
+      drop_ack <= drop_request_seen;
+      if (drop_request_seen && !drop_ack) begin
+        drop_status <= 1'b1;
+      end else if (local_write && word_address == ADDRESS_IRQ_STATUS &&
+                   apb_pstrb[0] && apb_pwdata[1]) begin
+        drop_status <= 1'b0;
+      end
     end
   end
 
--- a/rtl/pna_sequencer.v
+++ b/rtl/pna_sequencer.v
@@ -27,6 +27,8 @@
   input  wire        release_record,
   input  wire        release_buffer,
   input  wire        drop,
+  output reg         drop_request,
+  input  wire        drop_ack,
   input  wire        record_full,
   input  wire        record_done,
   input  wire        done_buffer,
@@ -162,6 +164,37 @@
       end
     end
   end
+
+  // DROP NOTICE
+  // Raising the request clears the pending flag, so a drop during a handshake
+  // sets it again and gets a notice of its own. The clear is asynchronous, as
+  // pclk samples the request while clk_core is still stopped by rst_n.
+  reg  drop_pending;
+  wire drop_ack_seen;
+  wire drop_raise;
+
+  pna_sync u_drop_ack_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (drop_ack),
+    .q     (drop_ack_seen)
+  );
+
+  assign drop_raise = drop_pending & ~drop_request & ~drop_ack_seen;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_pending <= 1'b0;
+      drop_request <= 1'b0;
+    end else begin
+      drop_pending <= drop | (drop_pending & ~drop_raise);
+      if (drop_raise) begin
+        drop_request <= 1'b1;
+      end else if (drop_ack_seen) begin
+        drop_request <= 1'b0;
+      end
+    end
+  end
 
   // BUFFER OWNERS
   reg  [2:0] owner [0:1];
--- a/rtl/pna_spectrum.v
+++ b/rtl/pna_spectrum.v
@@ -30,7 +30,9 @@
 
   // STATUS
   output wire        seq_idle,
-  output wire        seq_done
+  output wire        seq_done,
+  output wire        drop_request,
+  input  wire        drop_ack
 );
 
   // RUN AND RECORD EVENTS
@@ -121,6 +123,8 @@
     .release_record     (release_record),
     .release_buffer     (release_buffer),
     .drop               (drop),
+    .drop_request       (drop_request),
+    .drop_ack           (drop_ack),
     .record_full        (record_full),
     .record_done        (record_done),
     .done_buffer        (done_buffer),
