--- a/tb/cfar_tb.sv
+++ b/tb/cfar_tb.sv
@@ -1483,6 +1483,38 @@
     return word;
   endfunction
 
+  // ahb_hresetn falls inside a data-phase cycle with hreadyout low, a word write's wait state or a refused byte
+  // read's first ERROR cycle, and hreadyout must be high from just after the fall. The write gives FLOOR its own
+  // value, so that it changes nothing whether or not the reset cuts it.
+  task automatic bus_reset_in_data_phase(input bit write, input real offset_ns);
+    logic [31:0] floor;
+    read_register(FLOOR, floor);
+    ahb_acquire();
+    ahb_hsel <= 1'b1;
+    ahb_haddr <= write ? FLOOR : ID;
+    ahb_htrans <= 2'b10;
+    ahb_hwrite <= write;
+    ahb_hsize <= write ? 3'd2 : 3'd0;
+    @(fabric_edge);
+    ahb_hsel <= 1'b0;
+    ahb_htrans <= 2'b00;
+    ahb_hwrite <= 1'b0;
+    ahb_hwdata <= floor;
+    #(offset_ns);
+    if (ahb_hreadyout !== 1'b0)
+      fail($sformatf("bus reset: hreadyout not low in the %s", write ? "write's wait state" : "first ERROR cycle"));
+    ahb_hresetn = 1'b0;
+    enable_changed(1'b0);
+    #0.05;
+    if (ahb_hreadyout !== 1'b1)
+      fail($sformatf("bus reset: hreadyout %b 0.05 ns after ahb_hresetn fell %.2f ns into the %s", ahb_hreadyout,
+                     offset_ns, write ? "write's wait state" : "first ERROR cycle"));
+    repeat (9) @(fabric_edge);
+    ahb_hresetn <= 1'b1;
+    ahb_release();
+    expect_register(FLOOR, floor, 32'hFFFF);
+  endtask
+
   task automatic register_checks();
     logic [31:0] value;
     bit error;
@@ -1493,6 +1525,10 @@
 
     write_register(FLOOR, 32'h1234_ABCD);
     expect_register(FLOOR, 32'h0000_ABCD);
+    bus_reset_in_data_phase(1'b1, 0.4);
+    bus_reset_in_data_phase(1'b1, 1.6);
+    bus_reset_in_data_phase(1'b0, 0.4);
+    bus_reset_in_data_phase(1'b0, 1.6);
     write_register(GUARD, 32'd5);
     for (int guard = 0; guard < 16; guard++)
       if (!(guard inside {3, 5, 7, 9, 11})) write_register(GUARD, guard, 1'b1);
