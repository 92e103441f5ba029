--- a/design.json
+++ b/design.json
@@ -22,8 +22,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 9.615,
-      "target_ns": 9.615
+      "period_ns": 8.0,
+      "target_ns": 8.0
     },
     {
       "port": "hclk",
@@ -81,7 +81,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "constraints/sanaga_oam.func.sdc"
+      "constraints/sanaga_oam_125.func.sdc"
     ]
   },
   "goal": {
