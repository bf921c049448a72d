diff -ru a/rtl/align_corr.v b/rtl/align_corr.v
--- a/rtl/align_corr.v
+++ b/rtl/align_corr.v
@@ -12,6 +12,7 @@
     output reg  [9:0]  search_lag,
     output reg         search_end_lag,
     output reg         search_low_energy,
+    output wire [29:0] search_peak,
 
     output reg         align_tx_rd_en,
     output reg  [8:0]  align_tx_rd_addr,
@@ -289,20 +290,28 @@
             square_valid <= 1'b0;
             metric_valid <= 1'b0;
             final_compare <= 1'b0;
-            best_metric <= 30'd0;
-            best_index <= 5'd0;
         end else begin
             part_valid <= abs_valid;
             square_valid <= part_valid;
             metric_valid <= square_valid;
             final_compare <= metric_valid & (metric_index == 5'd31);
-            if (metric_valid & (metric > best_metric)) begin
-                best_metric <= metric;
-                best_index <= metric_index;
-            end
         end
     end
 
+    // The peak is cleared as a search starts, not while idle, so it is
+    // still there for RESULT_PEAK after the search.
+    always @(posedge clk) begin
+        if (rst | ((state == ST_IDLE) & search_run)) begin
+            best_metric <= 30'd0;
+            best_index <= 5'd0;
+        end else if (metric_valid & (metric > best_metric)) begin
+            best_metric <= metric;
+            best_index <= metric_index;
+        end
+    end
+
+    assign search_peak = best_metric;
+
     always @(posedge clk) begin
         part_index <= abs_index;
         re_high_high <= abs_re[14:8] * abs_re[14:8];
diff -ru a/rtl/cfg_axi.v b/rtl/cfg_axi.v
--- a/rtl/cfg_axi.v
+++ b/rtl/cfg_axi.v
@@ -62,7 +62,7 @@
     function [1:0] address_kind;
         input [15:2] address;
         begin
-            if (address[15:7] == 9'd0 && (address[6:2] <= 5'd12 || address[6:4] == 3'b100)) begin
+            if (address[15:7] == 9'd0 && (address[6:2] <= 5'd12 || address[6:4] == 3'b100 || address[6:2] == 5'd20)) begin
                 address_kind = KIND_REG;
             end else if (address[15:12] >= 4'h1 && address[15:12] <= 4'h3) begin
                 address_kind = KIND_WINDOW;
diff -ru a/rtl/cfg_regs.v b/rtl/cfg_regs.v
--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -30,6 +30,7 @@
     input  wire [31:0] res_gain,
     input  wire [5:0]  res_exponent,
     input  wire [31:0] res_cycles,
+    input  wire [29:0] res_peak,
     input  wire [7:0]  event_hold,
 
     // reset views
@@ -72,6 +73,7 @@
     localparam [4:0] ADDR_RESULT_GAIN     = 5'd17;
     localparam [4:0] ADDR_RESULT_EXPONENT = 5'd18;
     localparam [4:0] ADDR_ROUND_CYCLES    = 5'd19;
+    localparam [4:0] ADDR_RESULT_PEAK     = 5'd20;
 
     localparam [31:0] ID_VALUE        = 32'h4F4B4431;
     localparam [3:0]  CODE_CORE_RESET = 4'd3;
@@ -252,6 +254,7 @@
             ADDR_RESULT_GAIN:     rd_data = res_gain;
             ADDR_RESULT_EXPONENT: rd_data = {26'd0, res_exponent};
             ADDR_ROUND_CYCLES:    rd_data = res_cycles;
+            ADDR_RESULT_PEAK:     rd_data = {2'd0, res_peak};
             default:              rd_data = 32'd0;
         endcase
     end
diff -ru a/rtl/okenite_dpd.v b/rtl/okenite_dpd.v
--- a/rtl/okenite_dpd.v
+++ b/rtl/okenite_dpd.v
@@ -210,6 +210,7 @@
     wire [31:0] res_gain;
     wire [5:0]  res_exponent;
     wire [31:0] res_cycles;
+    wire [29:0] res_peak;
 
     cfg_regs u_cfg_regs (
         .clk                 (clk_axi),
@@ -231,6 +232,7 @@
         .res_gain            (res_gain),
         .res_exponent        (res_exponent),
         .res_cycles          (res_cycles),
+        .res_peak            (res_peak),
         .event_hold          (event_hold),
         .core_rst_in_axi     (core_rst_in_axi),
         .dac_rst_in_axi      (dac_rst_in_axi),
@@ -619,6 +621,7 @@
     wire [9:0]  search_lag;
     wire        search_end_lag;
     wire        search_low_energy;
+    wire [29:0] search_peak;
     wire        gain_start;
     wire [9:0]  gain_lag;
     wire        gain_done;
@@ -667,6 +670,7 @@
         .search_lag          (search_lag),
         .search_end_lag      (search_end_lag),
         .search_low_energy   (search_low_energy),
+        .search_peak         (search_peak),
         .gain_start          (gain_start),
         .gain_lag            (gain_lag),
         .gain_done           (gain_done),
@@ -695,7 +699,8 @@
         .res_delay           (res_delay),
         .res_gain            (res_gain),
         .res_exponent        (res_exponent),
-        .res_cycles          (res_cycles)
+        .res_cycles          (res_cycles),
+        .res_peak            (res_peak)
     );
 
     // ------------------------------------------------------------------------
@@ -788,6 +793,7 @@
         .search_lag          (search_lag),
         .search_end_lag      (search_end_lag),
         .search_low_energy   (search_low_energy),
+        .search_peak         (search_peak),
         .align_tx_rd_en      (align_tx_rd_en),
         .align_tx_rd_addr    (align_tx_rd_addr),
         .align_tx_rd_data    (align_tx_rd_data),
diff -ru a/rtl/train_ctrl.v b/rtl/train_ctrl.v
--- a/rtl/train_ctrl.v
+++ b/rtl/train_ctrl.v
@@ -37,6 +37,7 @@
     input  wire [9:0]  search_lag,
     input  wire        search_end_lag,
     input  wire        search_low_energy,
+    input  wire [29:0] search_peak,
 
     output reg         gain_start,
     output reg  [9:0]  gain_lag,
@@ -68,7 +69,8 @@
     output reg  [9:0]  res_delay,
     output reg  [31:0] res_gain,
     output reg  [5:0]  res_exponent,
-    output reg  [31:0] res_cycles
+    output reg  [31:0] res_cycles,
+    output wire [29:0] res_peak
 );
 
     // ------------------------------------------------------------------------
@@ -377,6 +379,25 @@
         end
     end
 
+    // Loaded and cleared by the statements that load and clear res_delay,
+    // in the same order.
+    reg res_peak_valid;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            res_peak_valid <= 1'b0;
+        end else begin
+            if (accept) begin
+                res_peak_valid <= 1'b0;
+            end
+            if ((round_stage == STAGE_SEARCH) & launched & search_done) begin
+                res_peak_valid <= 1'b1;
+            end
+        end
+    end
+
+    assign res_peak = res_peak_valid ? search_peak : 30'd0;
+
     // ------------------------------------------------------------------------
     // Round cycle count
     // ------------------------------------------------------------------------
