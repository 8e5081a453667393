diff -ruN a/tb/reset/acl_engine_reset_tb.v b/tb/reset/acl_engine_reset_tb.v
--- a/tb/reset/acl_engine_reset_tb.v
+++ b/tb/reset/acl_engine_reset_tb.v
@@ -17,6 +17,7 @@
     localparam [11:0]  RULE_INDEX    = 12'h000;
     localparam [11:0]  STATUS        = 12'h028;
     localparam [11:0]  CONFIG        = 12'h02C;
+    localparam [11:0]  LOCK          = 12'h030;
 
     // ========================================================================
     // Ports
@@ -323,6 +324,12 @@
             $display("RESET FOURSTATE ERROR CONFIG read is not known");
             errors = errors + 1;
         end
+        apb_read(LOCK, read_data, read_error);
+        $display("RESET FOURSTATE LOCK reads %h, pslverr %b", read_data, read_error);
+        if (read_data !== 32'h0 || read_error !== 1'b0) begin
+            $display("RESET FOURSTATE ERROR LOCK is not 0 after presetn");
+            errors = errors + 1;
+        end
 
         // The staging registers have no reset, so their read data may be X
         prdata_may_be_unknown = 1'b1;
diff -ruN a/tb/reset/reset_fourstate.py b/tb/reset/reset_fourstate.py
--- a/tb/reset/reset_fourstate.py
+++ b/tb/reset/reset_fourstate.py
@@ -18,7 +18,7 @@
 
 CELL_MODELS = [os.path.join(ROOT, "tb", "scan", "asap7_icg.v")]
 MACRO_MODELS = [os.path.join(ROOT, "tb", "models", "fakeram7_64x256.v")]
-RESET_BRANCH = re.compile(r"\bif\s*\(\s*(?:!\s*)?reset\w*\s*\)")
+RESET_BRANCH = re.compile(r"\bif\s*\(\s*(?:!\s*)?p?reset\w*\s*\)")
 
 
 def without_initial(path):
