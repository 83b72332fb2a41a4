# RTL of the run-end change, against release 1.3 (53a1dcb). Made with git diff from release 1.3
# to release 1.4 (0922d31).

diff --git a/rtl/fdmd_csr.sv b/rtl/fdmd_csr.sv
index 177d8df..98befe9 100644
--- a/rtl/fdmd_csr.sv
+++ b/rtl/fdmd_csr.sv
@@ -70,20 +70,30 @@ module fdmd_csr (
   logic       event_toggle;
   logic       tile_toggle;
   logic       drop_toggle;
+  logic       run_toggle;
   logic       running_mirror;
   logic [1:0] tile_busy_mirror;
 
+  // RUNNING falls at once when core_rst_n asserts, and core_rst_n keeps that fall from counting as a run end.
+  logic run_done;
+
+  always_comb begin
+    run_done = running_mirror && !running && core_rst_n;
+  end
+
   always_ff @(posedge core_clk) begin
     if (!core_clr_n) begin
       event_toggle <= 1'b0;
       tile_toggle <= 1'b0;
       drop_toggle <= 1'b0;
+      run_toggle <= 1'b0;
       running_mirror <= 1'b0;
       tile_busy_mirror <= 2'b00;
     end else begin
       event_toggle <= event_toggle ^ event_opened;
       tile_toggle <= tile_toggle ^ tile_closed;
       drop_toggle <= drop_toggle ^ line_dropped;
+      run_toggle <= run_toggle ^ run_done;
       running_mirror <= running;
       tile_busy_mirror <= tile_busy;
     end
@@ -95,11 +105,20 @@ module fdmd_csr (
   logic event_seen;
   logic tile_seen;
   logic drop_seen;
+  logic run_seen;
 
   always_ff @(posedge ctl_clk) begin
     event_seen <= event_toggle;
     tile_seen <= tile_toggle;
     drop_seen <= drop_toggle;
+    run_seen <= run_toggle;
+  end
+
+  // A run end sets its status bit without a registered stage, to keep the change to a few gates.
+  logic run_end;
+
+  always_comb begin
+    run_end = core_clr_n && run_toggle != run_seen;
   end
 
   // Registered here so that the core-to-control paths, which get one core period, end at these flops.
@@ -379,31 +398,31 @@ module fdmd_csr (
 
   // CONTROL-ONLY REGISTERS
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
   logic [31:0] event_count;
   logic [31:0] tile_count;
   logic [31:0] drop_count;
 
-  logic [2:0] irq_status_next;
-  logic [2:0] irq_enable_next;
+  logic [3:0] irq_status_next;
+  logic [3:0] irq_enable_next;
 
   always_comb begin
     irq_status_next = irq_status;
     if (write_irq_status) begin
-      irq_status_next = irq_status & ~write_data[2:0];
+      irq_status_next = irq_status & ~write_data[3:0];
     end
-    irq_status_next = irq_status_next | {drop_new, tile_new, event_new};
+    irq_status_next = irq_status_next | {run_end, drop_new, tile_new, event_new};
 
-    irq_enable_next = write_irq_enable ? write_data[2:0] : irq_enable;
+    irq_enable_next = write_irq_enable ? write_data[3:0] : irq_enable;
   end
 
   always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
     if (!ctl_rst_n) begin
       open_staged <= 32'hFFFF_FFFF;
       close_staged <= 32'd0;
-      irq_status <= 3'd0;
-      irq_enable <= 3'd0;
+      irq_status <= 4'd0;
+      irq_enable <= 4'd0;
       ctl_irq <= 1'b0;
       event_count <= 32'd0;
       tile_count <= 32'd0;
@@ -418,7 +437,7 @@ module fdmd_csr (
 
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
-      ctl_irq <= (irq_status_next & irq_enable_next) != 3'd0;
+      ctl_irq <= (irq_status_next & irq_enable_next) != 4'd0;
 
       if (event_new) begin
         event_count <= event_count + 32'd1;
@@ -446,8 +465,8 @@ module fdmd_csr (
       ADDR_OPEN_HI:     register_data = {28'd0, open_threshold[35:32]};
       ADDR_CLOSE_LO:    register_data = close_threshold[31:0];
       ADDR_CLOSE_HI:    register_data = {28'd0, close_threshold[35:32]};
-      ADDR_IRQ_STATUS:  register_data = {29'd0, irq_status};
-      ADDR_IRQ_ENABLE:  register_data = {29'd0, irq_enable};
+      ADDR_IRQ_STATUS:  register_data = {28'd0, irq_status};
+      ADDR_IRQ_ENABLE:  register_data = {28'd0, irq_enable};
       ADDR_EVENT_COUNT: register_data = event_count;
       ADDR_TILE_COUNT:  register_data = tile_count;
       ADDR_DROP_COUNT:  register_data = drop_count;
