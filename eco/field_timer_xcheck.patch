--- a/tests/xcheck/frc_xcheck_tb.sv
+++ b/tests/xcheck/frc_xcheck_tb.sv
@@ -29,6 +29,9 @@
 
     logic        rst_n = 1'b1;
     logic        ctl_rst_n = 1'b1;
+    logic [11:0] s_axil_araddr = 12'h000;
+    logic        s_axil_arvalid = 1'b0;
+    logic        s_axil_rready = 1'b0;
 
     logic        s_axil_awready;
     logic        s_axil_wready;
@@ -62,13 +65,13 @@
         .s_axil_bresp   (s_axil_bresp),
         .s_axil_bvalid  (s_axil_bvalid),
         .s_axil_bready  (1'b0),
-        .s_axil_araddr  (12'h000),
-        .s_axil_arvalid (1'b0),
+        .s_axil_araddr  (s_axil_araddr),
+        .s_axil_arvalid (s_axil_arvalid),
         .s_axil_arready (s_axil_arready),
         .s_axil_rdata   (s_axil_rdata),
         .s_axil_rresp   (s_axil_rresp),
         .s_axil_rvalid  (s_axil_rvalid),
-        .s_axil_rready  (1'b0),
+        .s_axil_rready  (s_axil_rready),
         .mv_valid       (1'b0),
         .mv_ready       (mv_ready),
         .mv_data        (32'h0),
@@ -139,6 +142,47 @@
         end
     end
 
+    // Register reads after the checks above, whose read data must be known
+
+    localparam logic [11:0] TIMER_REGISTERS [3] = '{12'h014, 12'h018, 12'h01C};
+    int reads_checked = 0;
+
+    task automatic read_after_reset(input logic [11:0] address);
+        int waited;
+
+        @(posedge ctl_clk);
+        #1;
+        s_axil_araddr = address;
+        s_axil_arvalid = 1'b1;
+        s_axil_rready = 1'b1;
+        waited = 0;
+        do begin
+            @(posedge ctl_clk);
+            waited++;
+        end while (s_axil_arready !== 1'b1 && waited < 8);
+        #1;
+        s_axil_arvalid = 1'b0;
+        while (s_axil_rvalid !== 1'b1 && waited < 8) begin
+            @(posedge ctl_clk);
+            #1;
+            waited++;
+        end
+        if (waited >= 8) begin
+            failures++;
+            $error("XCHECK FAIL read of %03h not answered, arready %b rvalid %b unknown at %0.3f ns", address,
+                   s_axil_arready, s_axil_rvalid, $realtime);
+        end else if ($isunknown(s_axil_rdata)) begin
+            failures++;
+            $error("XCHECK FAIL read data of %03h unknown at %0.3f ns: %h", address, $realtime, s_axil_rdata);
+        end else begin
+            reads_checked++;
+        end
+        $display("frc_xcheck_tb: %03h reads %h", address, s_axil_rdata);
+        @(posedge ctl_clk);
+        #1;
+        s_axil_rready = 1'b0;
+    endtask
+
     // Sequence
 
     initial begin
@@ -168,12 +212,16 @@
         repeat (CHECK_CYCLES) @(posedge clk);
         $display("frc_xcheck_tb: after release, %s", show_core());
         $display("frc_xcheck_tb: after release, %s", show_ctl());
+        foreach (TIMER_REGISTERS[i]) begin
+            read_after_reset(TIMER_REGISTERS[i]);
+        end
         if (core_checked == 0 || ctl_checked == 0) begin
             $error("XCHECK FAIL no edge was checked");
         end else if (failures == 0) begin
-            $display("XCHECK PASS %0d clk and %0d ctl_clk edges checked", core_checked, ctl_checked);
+            $display("XCHECK PASS %0d clk and %0d ctl_clk edges checked, %0d register reads", core_checked, ctl_checked,
+                     reads_checked);
         end else begin
-            $display("XCHECK FAIL %0d edges with unknown outputs", failures);
+            $display("XCHECK FAIL %0d edges or reads with unknown outputs", failures);
         end
         $finish;
     end
