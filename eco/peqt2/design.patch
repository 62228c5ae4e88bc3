--- a/peqt2/design.json
+++ b/peqt2/design.json
@@ -71,7 +71,8 @@
       "+test=core_reset",
       "+test=fabric_reset",
       "+test=events +phase=0",
-      "+test=events +phase=37 +wrap=1"
+      "+test=events +phase=37 +wrap=1",
+      "+test=tap_reads"
     ]
   },
   "spec": "doc/specification.rst",
