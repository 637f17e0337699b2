--- a/rtl/frc.sv
+++ b/rtl/frc.sv
@@ -167,6 +167,8 @@
     logic        cfg_table_load;
     logic        st_field_active;
     logic [15:0] st_field_count;
+    logic        reg_write;
+    logic [23:0] field_read_data;
 
     frc_regs u_regs (
         .clk             (ctl_clk),
@@ -202,6 +204,8 @@
         .st_field_active (st_field_active),
         .st_field_count  (st_field_count),
         .core_alive      (core_alive),
+        .reg_write       (reg_write),
+        .field_read_data (field_read_data),
         .ctl_gate_en     (ctl_gate_en)
     );
 
@@ -225,10 +229,7 @@
     logic [7:0]  fld_phase;
     logic        fld_parity;
     logic        fld_start;
-    // The units finish a field on their own counts, so only the sequencer looks at fld_active.
-    /* verilator lint_off UNUSEDSIGNAL */
     logic        fld_active;
-    /* verilator lint_on UNUSEDSIGNAL */
     logic        table_free;
     logic        cur_busy;
     logic        prv_busy;
@@ -284,6 +285,23 @@
         .en_out          (en_out)
     );
 
+    // Field timing status
+
+    frc_field_timer u_field_timer (
+        .clk            (gclk_out),
+        .rst_n          (core_rst_n),
+        .ctl_clk        (ctl_clk),
+        .ctl_rst_n      (ctl_rst_n_sync),
+        .fld_start      (fld_start),
+        .fld_active     (fld_active),
+        .out_field_done (out_field_done),
+        .reg_write      (reg_write),
+        .write_word     (s_axil_awaddr[9:2]),
+        .write_data     (s_axil_wdata[23:0]),
+        .read_word      (s_axil_araddr[9:2]),
+        .read_data      (field_read_data)
+    );
+
     // Vector side
 
     logic        vec_wr_req;
--- a/rtl/frc_field_timer.sv
+++ b/rtl/frc_field_timer.sv
@@ -0,0 +1,101 @@
+// Field timing status: the length of the last field, a cycle budget and an overrun flag.
+// The core half counts the cycles of each field on the output group's gated clock, which is open
+// from the cycle before a start until after the end, and compares the count with the budget that
+// the field took at its start. A pass is held for two core cycles so that exactly one ctl_clk edge
+// sets OVERRUN, and the control half keeps the budget and the flag.
+module frc_field_timer (
+    input  logic        clk,
+    input  logic        rst_n,
+    input  logic        ctl_clk,
+    input  logic        ctl_rst_n,
+
+    input  logic        fld_start,
+    input  logic        fld_active,
+    input  logic        out_field_done,
+
+    input  logic        reg_write,
+    input  logic [7:0]  write_word,
+    input  logic [23:0] write_data,
+    input  logic [7:0]  read_word,
+    output logic [23:0] read_data
+);
+
+    localparam logic [23:0] COUNT_MAX = 24'hFFFFFF;
+    localparam logic [23:0] BUDGET_DEFAULT = 24'd1250000;
+    localparam logic [7:0]  WORD_CYCLES = 8'h05;
+    localparam logic [7:0]  WORD_BUDGET = 8'h06;
+    localparam logic [7:0]  WORD_OVERRUN = 8'h07;
+
+    logic [23:0] count_before;
+    logic [23:0] count;
+    logic [23:0] count_now;
+    logic [23:0] field_cycles;
+    logic [23:0] budget;
+    logic [23:0] field_budget;
+    logic [23:0] budget_now;
+    logic        pass;
+    logic        pass_held;
+    logic        overrun;
+    logic        overrun_clear;
+
+    // Running count
+    // count holds the count of the cycle before, so the start cycle counts from 0.
+    assign count_before = fld_start ? 24'd0 : count;
+    assign count_now = (count_before == COUNT_MAX) ? COUNT_MAX : count_before + 24'd1;
+
+    always_ff @(posedge clk) begin
+        if (fld_active) begin
+            count <= count_now;
+        end
+        if (fld_start) begin
+            field_budget <= budget;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            field_cycles <= 24'd0;
+        end else if (out_field_done) begin
+            field_cycles <= count_now;
+        end
+    end
+
+    // Budget pass
+    assign budget_now = fld_start ? budget : field_budget;
+    assign pass = fld_active && (count_before == budget_now) && (count_before != COUNT_MAX);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pass_held <= 1'b0;
+        end else begin
+            pass_held <= pass;
+        end
+    end
+
+    // Control registers
+    // pass and pass_held span two core cycles, of which exactly one ends on a ctl_clk edge.
+    assign overrun_clear = reg_write && (write_word == WORD_OVERRUN) && write_data[0];
+
+    always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
+        if (!ctl_rst_n) begin
+            budget <= BUDGET_DEFAULT;
+            overrun <= 1'b0;
+        end else begin
+            if (reg_write && (write_word == WORD_BUDGET)) begin
+                budget <= write_data;
+            end
+            overrun <= pass || pass_held || (overrun && !overrun_clear);
+        end
+    end
+
+    // Read word, 0 at every other address
+    always_comb begin
+        case (read_word)
+            WORD_CYCLES: read_data = field_cycles;
+            WORD_BUDGET: read_data = budget;
+            WORD_OVERRUN: read_data = {23'd0, overrun};
+            default: read_data = 24'd0;
+        endcase
+    end
+
+endmodule
--- a/rtl/frc_regs.sv
+++ b/rtl/frc_regs.sv
@@ -47,6 +47,9 @@
     input  logic [15:0] st_field_count,
     input  logic        core_alive,
 
+    output logic        reg_write,
+    input  logic [23:0] field_read_data,
+
     output logic        ctl_gate_en
 );
 
@@ -177,7 +180,7 @@
             8'h02: register_value = {st_field_count, 13'd0, !core_alive, st_field_active, table_writable};
             8'h03: register_value = {6'd0, cfg_height, 4'd0, cfg_width};
             8'h04: register_value = {28'd0, cfg_blocks};
-            default: register_value = 32'd0;
+            default: register_value = {8'd0, field_read_data};
         endcase
     end
 
@@ -190,13 +193,15 @@
     end
 
     // Register write
+    assign reg_write = write_accept && !write_coef;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cfg_table_load <= 1'b0;
             cfg_width <= 12'd1920;
             cfg_height <= 10'd540;
             cfg_blocks <= 4'd12;
-        end else if (write_accept && !write_coef) begin
+        end else if (reg_write) begin
             case (s_axil_awaddr[9:2])
                 8'h01: cfg_table_load <= s_axil_wdata[0];
                 8'h03: begin
