--- a/rtl/pdet_pairs.sv
+++ b/rtl/pdet_pairs.sv
@@ -210,9 +210,11 @@
     previous_row[EAST] = feed_label;
   end
 
-  // Base revision: a partner column outside the level takes the nearest edge column. The
-  // flags are applied from the far offset inwards, so the nearest edge wins.
+  // A partner column outside the level takes the nearest edge column for the index, and
+  // the pair is skipped. The flags are applied from the far offset inwards, so the
+  // nearest edge wins.
   logic [LB-1:0]                   partner [OFFSETS];
+  logic [OFFSETS-1:0]              outside;
   logic [OFFSETS-1:0]              enable;
   logic [INDEX_BITS*OFFSETS-1:0]   index;
 
@@ -238,7 +240,18 @@
           end
         end
       end
-      enable[k] = s_valid && !s_label[3] && !partner[k][3] && !(OFFSET_DY[k] != 0 && s_first_row);
+      outside[k] = 1'b0;
+      for (int d = 1; d <= WEST; d++) begin
+        if (OFFSET_DX[k] == -d && s_west_edge[d]) begin
+          outside[k] = 1'b1;
+        end
+      end
+      for (int d = 1; d <= EAST; d++) begin
+        if (OFFSET_DX[k] == d && s_east_edge[d]) begin
+          outside[k] = 1'b1;
+        end
+      end
+      enable[k] = s_valid && !s_label[3] && !partner[k][3] && !(OFFSET_DY[k] != 0 && s_first_row) && !outside[k];
       index[INDEX_BITS*k +: INDEX_BITS] = {s_label[2:0], partner[k][2:0]};
     end
   end
