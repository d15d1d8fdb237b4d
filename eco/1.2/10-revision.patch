Release 1.2: REVISION reads 0x0102 (specification, section REVISION).

--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -40,8 +40,8 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4E464558;
-  // release 1.1: major release in bits 15:8, minor in 7:0
-  localparam logic [15:0] REVISION_VALUE = 16'h0101;
+  // release 1.2: major release in bits 15:8, minor in 7:0
+  localparam logic [15:0] REVISION_VALUE = 16'h0102;
 
   // TPL_ADDR keeps the word in 5:0, the strip from bit 6 and the group in 9:8
   localparam int STRIP_FIELD = STRIPS > 2 ? 2 : 1;
