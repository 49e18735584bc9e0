--- a/rtl/pna_apb.v
+++ b/rtl/pna_apb.v
@@ -65,6 +65,9 @@
   reg         irq_status;
   reg         drop_enable;
   reg         drop_status;
+  reg         switch_enable;
+  reg         switch_status;
+  reg         switch_previous;       // switch pending one cycle before
   reg         select_written;        // CLOCK_SELECT written during this rst_n
 
   // pclk end of the handshake
@@ -194,8 +197,8 @@
         ADDRESS_REF_EXPONENT[3:0]:  local_read_data = {27'd0, ref_exponent};
         ADDRESS_CLOCK_SELECT[3:0]:  local_read_data = {31'd0, clock_select};
         ADDRESS_STATUS[3:0]:        local_read_data = {24'd0, status};
-        ADDRESS_IRQ_ENABLE[3:0]:    local_read_data = {30'd0, drop_enable, irq_enable};
-        ADDRESS_IRQ_STATUS[3:0]:    local_read_data = {30'd0, drop_status, irq_status};
+        ADDRESS_IRQ_ENABLE[3:0]:    local_read_data = {29'd0, switch_enable, drop_enable, irq_enable};
+        ADDRESS_IRQ_STATUS[3:0]:    local_read_data = {29'd0, switch_status, drop_status, irq_status};
         ADDRESS_MULTIPLIERS[3:0]:   local_read_data = MULTIPLIERS;
         default:                    local_read_data = 32'd0;
       endcase
@@ -300,9 +303,11 @@
     if (!presetn) begin
       irq_enable <= 1'b0;
       drop_enable <= 1'b0;
+      switch_enable <= 1'b0;
     end else if (local_write && word_address == ADDRESS_IRQ_ENABLE && apb_pstrb[0]) begin
       irq_enable <= apb_pwdata[0];
       drop_enable <= apb_pwdata[1];
+      switch_enable <= apb_pwdata[2];
     end
   end
 
@@ -321,7 +326,7 @@
                    apb_pstrb[0] && apb_pwdata[0]) begin
         irq_status <= 1'b0;
       end
-      irq <= (irq_status & irq_enable) | (drop_status & drop_enable);
+      irq <= (irq_status & irq_enable) | (drop_status & drop_enable) | (switch_status & switch_enable);
     end
   end
 
@@ -342,6 +347,24 @@
       end
     end
   end
+
+  // CLOCK SWITCH NOTICE
+  // Every fall of switch pending sets the bit, the start of clk_core after rst_n included. The previous value
+  // resets to 0, so presetn's release never sets it, and a setting wins over a clear in the same cycle.
+  always @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      switch_previous <= 1'b0;
+      switch_status <= 1'b0;
+    end else begin
+      switch_previous <= clock_switch_pending;
+      if (switch_previous && !clock_switch_pending) begin
+        switch_status <= 1'b1;
+      end else if (local_write && word_address == ADDRESS_IRQ_STATUS &&
+                   apb_pstrb[0] && apb_pwdata[2]) begin
+        switch_status <= 1'b0;
+      end
+    end
+  end
 
   // CLOCK SELECT
   // Only rst_n clears the select. It is cleared while rst_n is low unless it
