--- a/design.json
+++ b/design.json
@@ -55,7 +55,7 @@
       "+test=bs_gaps",
       "+test=memtest",
       "+test=recursion,recursion_bounds",
-      "+test=masks_saturation"
+      "+test=masks_saturation,sat_halfband,sat_fir,sat_clear,full_scale"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,4 +9,4 @@
 +test=bs_gaps
 +test=memtest
 +test=recursion,recursion_bounds
-+test=masks_saturation
++test=masks_saturation,sat_halfband,sat_fir,sat_clear,full_scale
