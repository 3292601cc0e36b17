--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -191,6 +191,17 @@
     .revision (revision)
   );
 
+  // ID[5] samples IRQ_ENABLE[0] xor IRQ_ENABLE[1]
+  logic trial_bit;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      trial_bit <= 1'b0;
+    end else begin
+      trial_bit <= irq_enable[0] ^ irq_enable[1];
+    end
+  end
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       irq_enable <= 3'b000;
@@ -201,7 +212,7 @@
 
   always_comb begin
     case (word_q[1:0])
-      WORD_ID[1:0]:         local_rdata = {ID_BASE, revision};
+      WORD_ID[1:0]:         local_rdata = {ID_BASE, revision[7:6], trial_bit, revision[4:0]};
       WORD_STATUS[1:0]:     local_rdata = {26'd0, sticky, live_lf, switching, core_in_reset};
       WORD_IRQ_ENABLE[1:0]: local_rdata = {29'd0, irq_enable};
       default:              local_rdata = {31'd0, live_lf};
--- a/rtl/id_revision.sv
+++ b/rtl/id_revision.sv
@@ -6,7 +6,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // One tie cell per bit, so that a metal change can move any bit from one
   // output of its cell to the other
