--- a/design.json
+++ b/design.json
@@ -85,7 +85,9 @@
       "+test=reset_core +seed=7",
       "+test=reset_reg +seed=8",
       "+test=regport +seed=9",
-      "+test=backpressure +seed=10 +pressure=heavy"
+      "+test=backpressure +seed=10 +pressure=heavy",
+      "+test=hold_a +seed=11",
+      "+test=hold_b +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
