--- a/rtl/skb_cmd.sv
+++ b/rtl/skb_cmd.sv
@@ -689,9 +689,11 @@
 
   assign overflow_sync = overflow_q;
 
-  // block revision, major in [7:4] and minor in [3:0]
+  // block revision, major in [7:4] and minor in [3:0]; the major number is
+  // the speed grade (1 for 83.3 MHz, 2 for 100 MHz) and the minor number
+  // counts that grade's layout revisions
   skb_revision #(
-    .VALUE (8'h14)
+    .VALUE (8'h20)
   ) u_revision (
     .revision (revision)
   );
