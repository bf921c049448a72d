deliberate test bug: RESULT_PEAK is loaded one clk_core cycle after RESULT_DELAY
The valid flag of the held peak is set from a registered copy of the search
end. A read in clk_axi sees the shift only at one clk_core phase, and long
after the round the value is right again.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -157,13 +157,18 @@
  );
  
      // ------------------------------------------------------------------------
-@@ -377,6 +379,25 @@
+@@ -377,6 +379,30 @@
          end
      end
  
 +    // Loaded and cleared by the statements that load and clear res_delay,
 +    // in the same order.
 +    reg res_peak_valid;
++    reg search_end_seen;
++
++    always @(posedge clk) begin
++        search_end_seen <= (round_stage == STAGE_SEARCH) & launched & search_done;
++    end
 +
 +    always @(posedge clk) begin
 +        if (rst) begin
@@ -172,7 +177,7 @@
 +            if (accept) begin
 +                res_peak_valid <= 1'b0;
 +            end
-+            if ((round_stage == STAGE_SEARCH) & launched & search_done) begin
++            if (search_end_seen) begin
 +                res_peak_valid <= 1'b1;
 +            end
 +        end
