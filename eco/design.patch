--- a/design.json
+++ b/design.json
@@ -85,7 +85,13 @@
       "+test=reset_core +seed=7",
       "+test=reset_reg +seed=8",
       "+test=regport +seed=9",
-      "+test=backpressure +seed=10 +pressure=heavy"
+      "+test=backpressure +seed=10 +pressure=heavy",
+      "+test=hold_chatter +seed=11",
+      "+test=hold_realarm +seed=12",
+      "+test=hold_write +seed=13",
+      "+test=hold_reset_core +seed=14",
+      "+test=hold_reset_reg +seed=15",
+      "+test=hold_regs +seed=16"
     ]
   },
   "spec": "doc/plan.rst",
