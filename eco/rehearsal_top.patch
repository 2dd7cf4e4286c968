--- a/model/tg_model.sv
+++ b/model/tg_model.sv
@@ -17,7 +17,7 @@
   localparam int MIN_PERIOD = 'h020000;
 
   // STATUS WORDS
-  localparam bit [31:0] REVISION = 32'h0104_0000;   // base layers 1.4, metal 0
+  localparam bit [31:0] REVISION = 32'h0104_0001;   // base layers 1.4, metal 1
 
   // Spans of transitions whose exact clock the RTL may choose. A status read
   // or a synchronized output is judged only outside these spans, and a link
--- a/rtl/tg_revision.sv
+++ b/rtl/tg_revision.sv
@@ -9,7 +9,7 @@
 );
 
   localparam logic [15:0] BASE_REVISION  = 16'h0104;  // release 1.4
-  localparam logic [7:0]  METAL_REVISION = 8'h00;
+  localparam logic [7:0]  METAL_REVISION = 8'h01;
 
   logic [7:0] metal;
 
