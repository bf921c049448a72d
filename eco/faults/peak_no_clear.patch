deliberate test bug: RESULT_PEAK is not cleared when a round starts
The valid flag of the held peak loses its clear on the start command, so the
last round's peak reads on through the next round's capture, and the new
search's running peak after it.

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -157,7 +157,7 @@
  );
  
      // ------------------------------------------------------------------------
-@@ -377,6 +379,25 @@
+@@ -377,6 +379,22 @@
          end
      end
  
@@ -169,9 +169,6 @@
 +        if (rst) begin
 +            res_peak_valid <= 1'b0;
 +        end else begin
-+            if (accept) begin
-+                res_peak_valid <= 1'b0;
-+            end
 +            if ((round_stage == STAGE_SEARCH) & launched & search_done) begin
 +                res_peak_valid <= 1'b1;
 +            end
