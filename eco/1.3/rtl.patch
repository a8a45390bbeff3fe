diff --git a/rtl/cfar_regs.sv b/rtl/cfar_regs.sv
--- a/rtl/cfar_regs.sv
+++ b/rtl/cfar_regs.sv
@@ -54,9 +54,11 @@
   localparam logic [9:0] ADDR_STALLS     = 10'h007;
   localparam logic [9:0] ADDR_ID         = 10'h008;
   localparam logic [9:0] ADDR_SATURATED  = 10'h009;
+  localparam logic [9:0] ADDR_VERSION    = 10'h00A;
   localparam logic [3:0] TABLE_PAGE      = 4'h1;
 
   localparam logic [31:0] ID_VALUE = {16'h0CFA, 8'd11, 8'(LANES)};
+  localparam logic [31:0] VERSION_VALUE = {16'd0, 8'd1, 8'd3};  // release 1.3
 
   logic reset;
 
@@ -388,6 +390,7 @@
       ADDR_STALLS:     read_value = stalls_next;
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_SATURATED:  read_value = saturated_next;
+      ADDR_VERSION:    read_value = VERSION_VALUE;
       default: begin
         if (read_address[9:6] == TABLE_PAGE) begin
           read_value = {16'd0, read_table};
