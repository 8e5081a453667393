diff -ruN a/rtl/engine/acl_apb_regs.v b/rtl/engine/acl_apb_regs.v
--- a/rtl/engine/acl_apb_regs.v
+++ b/rtl/engine/acl_apb_regs.v
@@ -9,6 +9,7 @@
 ) (
     input  wire         pclk,
     input  wire         preset_n_early,
+    input  wire         preset_n,
     input  wire         scan_en,
 
     // APB completer, byte offset bits ignored
@@ -39,6 +40,7 @@
     localparam [9:0] WORD_COMMIT = 10'd9;
     localparam [9:0] WORD_STATUS = 10'd10;
     localparam [9:0] WORD_CONFIG = 10'd11;
+    localparam [9:0] WORD_LOCK   = 10'd12;
     localparam [3:0] KEYS        = KEYS_PER_PASS[3:0];
 
     wire [9:0]   word;
@@ -47,6 +49,8 @@
     wire         refused;
     wire         transfer;
     wire         write_accept;
+    wire         lock_write;
+    reg          locked;
     wire [287:0] stage_word;
     wire [31:0]  status_word;
     wire [31:0]  config_word;
@@ -57,9 +61,10 @@
     // ========================================================================
 
     assign word    = apb_paddr[11:2];
-    assign mapped  = (word <= WORD_CONFIG);
+    assign mapped  = (word <= WORD_LOCK);
     assign staging = (word < WORD_COMMIT);
-    assign refused = apb_pwrite & ((staging & pending) | ((word == WORD_COMMIT) & (pending | busy | !engine_ready)));
+    assign refused = apb_pwrite & ((staging & (pending | locked))
+                                   | ((word == WORD_COMMIT) & (pending | busy | !engine_ready | locked)));
 
     // pready follows the internal reset on its own register, so an access
     // phase that meets a reset waits and completes on the reset state.
@@ -72,6 +77,22 @@
 
     assign commit          = write_accept & (word == WORD_COMMIT) & apb_pwdata[0];
     assign clear_cancelled = write_accept & (word == WORD_STATUS) & apb_pwdata[3];
+    assign lock_write      = write_accept & (word == WORD_LOCK) & apb_pwdata[0];
+
+    // ========================================================================
+    // Rule-table lock
+    // ========================================================================
+
+    // Only presetn clears the lock, so the table stays closed through rst_n.
+    // The staging enables and commit need no lock term, because a refused
+    // transfer never reaches write_accept.
+    always @(posedge pclk) begin
+        if (!preset_n) begin
+            locked <= 1'b0;
+        end else if (lock_write) begin
+            locked <= 1'b1;
+        end
+    end
 
     // ========================================================================
     // Staging registers
@@ -124,6 +145,8 @@
             read_data = status_word;
         end else if (word == WORD_CONFIG) begin
             read_data = config_word;
+        end else if (word == WORD_LOCK) begin
+            read_data = {31'd0, locked};
         end else begin
             read_data = 32'd0;
         end
diff -ruN a/rtl/engine/acl_engine.v b/rtl/engine/acl_engine.v
--- a/rtl/engine/acl_engine.v
+++ b/rtl/engine/acl_engine.v
@@ -395,6 +395,7 @@
     ) u_apb_regs (
         .pclk            (pclk),
         .preset_n_early  (preset_n_early),
+        .preset_n        (preset_n),
         .scan_en         (scan_en),
         .apb_paddr       (apb_paddr),
         .apb_psel        (apb_psel),
