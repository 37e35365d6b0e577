--- a/rtl/cbus_csr.sv
+++ b/rtl/cbus_csr.sv
@@ -17,6 +17,7 @@
   localparam logic [7:0] ADDR_SCRATCH = 8'h02;
   localparam logic [7:0] ADDR_PARAM = 8'h03;
   localparam logic [7:0] ADDR_ERR = 8'h04;
+  localparam logic [7:0] ADDR_REV = 8'h05;
 
   // "CBUS" in ASCII
   localparam logic [31:0] ID_VALUE = 32'h4342_5553;
@@ -27,6 +28,9 @@
     8'(cbus_pkg::CQ_DEPTH)
   };
 
+  // metal revision
+  localparam logic [7:0] REV_VALUE = 8'h01;
+
   // write decode
   logic write_ctrl;
   logic write_scratch;
@@ -47,7 +51,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      count_enable <= 1'b1;
+      count_enable <= 1'b0;
       err_flags <= '0;
     end else begin
       if (write_ctrl) begin
@@ -116,6 +120,7 @@
         ADDR_SCRATCH: acc_rdata = scratch;
         ADDR_PARAM: acc_rdata = PARAM_VALUE;
         ADDR_ERR: acc_rdata = {28'd0, err_flags};
+        ADDR_REV: acc_rdata = {24'd0, REV_VALUE};
         default: acc_rd_hit = 1'b0;
       endcase
     end
