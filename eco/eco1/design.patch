--- a/design.json
+++ b/design.json
@@ -65,21 +65,21 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 55,
+    "seconds": 90,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
       "+test=idle",
-      "+test=reset_mid",
+      "+test=reset_mid +then=stamp_after_reset",
       "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
       "+test=reset_together +verilator+rand+reset+2 +verilator+seed+12",
       "+test=vp_vc",
-      "+test=fpm_order",
-      "+test=backpressure",
-      "+test=commands",
+      "+test=fpm_order +then=stamp_held",
+      "+test=backpressure +then=stamp_wrap",
+      "+test=commands +then=stamp_tick_edges",
       "+test=oam_flows",
       "+test=fibre_cut",
-      "+test=store_forward"
+      "+test=store_forward +then=stamp_both_directions"
     ]
   },
   "spec": "doc/specification.rst",
