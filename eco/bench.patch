--- a/design.json
+++ b/design.json
@@ -53,6 +53,9 @@
     ],
     "seconds": 25,
     "timescale": "1ns/1ps",
+    "defines": [
+      "MBF_FRAME_SEQ"
+    ],
     "plusargs": [
       "+test=workload",
       "+test=rates",
