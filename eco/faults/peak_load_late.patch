deliberate test bug: RESULT_PEAK is loaded one clk_core cycle after RESULT_DELAY
The valid flag of the held peak is set from a registered copy of the search
end. A read in clk_axi sees the shift only at one clk_core phase, and long
after the round the value is right again.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -157,18 +157,23 @@
  );
  
      // ------------------------------------------------------------------------
-@@ -377,6 +379,20 @@
+@@ -377,6 +379,25 @@
          end
      end
  
 +    reg res_peak_valid;
++    reg search_end_seen;
++
++    always @(posedge clk) begin
++        search_end_seen <= (round_stage == STAGE_SEARCH) & launched & search_done;
++    end
 +
 +    always @(posedge clk) begin
 +        if (rst) begin
 +            res_peak_valid <= 1'b0;
 +        end else if (accept) begin
 +            res_peak_valid <= 1'b0;
-+        end else if ((round_stage == STAGE_SEARCH) & launched & search_done) begin
++        end else if (search_end_seen) begin
 +            res_peak_valid <= 1'b1;
 +        end
 +    end
