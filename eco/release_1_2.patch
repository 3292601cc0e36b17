diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index 4971762..eb3a3b8 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -183,9 +183,13 @@ module ahb_regs (
   // Local registers
   // ==========================================================================
 
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
   logic [31:0] local_rdata;
   logic [7:0]  revision;
+  logic        switching_q;
+  logic        switch_finished;
+  logic        status_clear;
+  logic        switch_done;
 
   id_revision u_revision (
     .revision (revision)
@@ -193,17 +197,33 @@ module ahb_regs (
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      irq_enable <= 3'b000;
+      irq_enable <= 4'b0000;
     end else if ((state == LOCAL) & write_q & (word_q == WORD_IRQ_ENABLE)) begin
-      irq_enable <= hwdata[2:0];
+      irq_enable <= hwdata[3:0];
+    end
+  end
+
+  // Switch done
+  // In state LOCAL the word is one of the four local words, so its two low
+  // bits decode the STATUS write, as they decode the read data below.
+  assign switch_finished = switching_q & !switching;
+  assign status_clear    = (state == LOCAL) & write_q & (word_q[1:0] == WORD_STATUS[1:0]) & hwdata[6];
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      switching_q <= 1'b0;
+      switch_done <= 1'b0;
+    end else begin
+      switching_q <= switching;
+      switch_done <= switch_finished | (switch_done & !status_clear);
     end
   end
 
   always_comb begin
     case (word_q[1:0])
       WORD_ID[1:0]:         local_rdata = {ID_BASE, revision};
-      WORD_STATUS[1:0]:     local_rdata = {26'd0, sticky, live_lf, switching, core_in_reset};
-      WORD_IRQ_ENABLE[1:0]: local_rdata = {29'd0, irq_enable};
+      WORD_STATUS[1:0]:     local_rdata = {25'd0, switch_done, sticky, live_lf, switching, core_in_reset};
+      WORD_IRQ_ENABLE[1:0]: local_rdata = {28'd0, irq_enable};
       default:              local_rdata = {31'd0, live_lf};
     endcase
   end
@@ -215,7 +235,7 @@ module ahb_regs (
     if (!hresetn) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(sticky & irq_enable);
+      irq <= |(sticky & irq_enable[2:0]) | (switch_done & irq_enable[3]);
     end
   end
 
diff --git a/rtl/id_revision.sv b/rtl/id_revision.sv
index 75026fc..5766ac1 100644
--- a/rtl/id_revision.sv
+++ b/rtl/id_revision.sv
@@ -6,7 +6,7 @@ module id_revision (
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // One tie cell per bit, so that a metal change can move any bit from one
   // output of its cell to the other
