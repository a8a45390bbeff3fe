--- a/rtl/cfar.sv
+++ b/rtl/cfar.sv
@@ -87,6 +87,7 @@
   logic              config_applied;
   logic              core_enable;
   logic              flush_go;
+  logic              flush_waiting;
   logic              flush_done;
 
   // EVENTS
@@ -120,6 +121,7 @@
     .s_axis_tuser      (s_axis_tuser),
     .core_enable       (core_enable),
     .flush_go          (flush_go),
+    .flush_waiting     (flush_waiting),
     .flush_done        (flush_done),
     .staged_guard      (staged_guard),
     .commit_ready      (commit_ready),
@@ -335,7 +337,6 @@
   ) u_config (
     .clk                  (clk),
     .core_rst             (core_rst),
-    .advance              (advance_front),
     .scan_en              (scan_en),
     .enable_request       (enable_request),
     .commit_request       (commit_request),
@@ -360,6 +361,7 @@
     .active_table         (active_table),
     .core_enable          (core_enable),
     .flush_go             (flush_go),
+    .flush_waiting        (flush_waiting),
     .flush_done           (flush_done),
     .line_error_event     (line_error_event),
     .frame_error_event    (frame_error_event),
--- a/rtl/cfar_config.sv
+++ b/rtl/cfar_config.sv
@@ -4,7 +4,6 @@
 ) (
   input  logic              clk,
   input  logic              core_rst,
-  input  logic              advance,
   input  logic              scan_en,
 
   // HANDSHAKES WITH THE FABRIC
@@ -37,6 +36,7 @@
   // STREAM CONTROL
   output logic              core_enable,
   output logic              flush_go,
+  output logic              flush_waiting,      // a request came while a flush runs
   input  logic              flush_done,
 
   // EVENTS
@@ -360,9 +360,11 @@
   flush_state_t flush_state;
   logic         flush_dropped;
 
-  // The start pulse waits for an advance cycle, so that a stalled front end
-  // cannot miss it.
-  assign flush_go = (flush_state == FLUSH_IDLE) && flush_request_sync && advance && !core_rst;
+  // A request that the fabric raises again while a flush runs, after its first
+  // one was dropped, starts the next flush as the running one ends. The input
+  // stage keeps the ready low while it waits.
+  assign flush_waiting = (flush_state == FLUSH_RUNNING) && flush_dropped && flush_request_sync;
+  assign flush_go = flush_request_sync && !core_rst && ((flush_state == FLUSH_IDLE) || (flush_waiting && flush_done));
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -379,7 +381,9 @@
         end
         FLUSH_RUNNING: begin
           if (flush_done) begin
-            if (flush_dropped || !flush_request_sync) begin
+            if (flush_waiting) begin
+              flush_dropped <= 1'b0;
+            end else if (flush_dropped || !flush_request_sync) begin
               flush_state <= FLUSH_IDLE;
             end else begin
               flush_state       <= FLUSH_ACKNOWLEDGE;
--- a/rtl/cfar_input.sv
+++ b/rtl/cfar_input.sv
@@ -19,6 +19,7 @@
   // CONTROL
   input  logic             core_enable,
   input  logic             flush_go,
+  input  logic             flush_waiting,
   output logic             flush_done,
   // verilator lint_off UNUSEDSIGNAL
   input  logic [3:0]       staged_guard,   // odd, so bit 0 carries nothing
@@ -230,7 +231,7 @@
       held:           held_d,
       guard_half:     load_config ? staged_guard[3:1] : guard_half_q,
       hold_beat:      midline_start,
-      ready:          ~(pad_d | (flush_left_d != '0) | held_d | flush_pending_d),
+      ready:          ~(pad_d | (flush_left_d != '0) | held_d | flush_pending_d | flush_waiting),
       line_error:     take & (in_frame_q | s_axis_tuser) & (s_axis_tlast != expect_last),
       frame_error:    midline_start,
       counted:        stream_beat | frame_start,
--- a/rtl/cfar_regs.sv
+++ b/rtl/cfar_regs.sv
@@ -163,8 +163,12 @@
 
   // BUS RESPONSE
   logic [31:0] read_data;
+  logic        bus_ready;
 
-  assign ahb_hreadyout = !(write_wait || error_first || (write_decide && write_refused));
+  // ahb_hresetn may fall between hclk edges, and the bus wants hreadyout high
+  // from then on, so the pin overrides the data-phase flops.
+  assign bus_ready     = !(write_wait || error_first || (write_decide && write_refused));
+  assign ahb_hreadyout = bus_ready || !ahb_hresetn;
   assign ahb_hresp     = error_first || error_second || (write_decide && write_refused);
   assign ahb_hrdata    = read_data;
 
@@ -409,4 +413,9 @@
     end
   end
 
+  // ASSERTIONS
+  // The path from ahb_hresetn to hreadyout is not timed as a bus path: its
+  // assertion has no clock, and at its release the data-phase term is high.
+  ready_at_reset_release : assert property (@(posedge hclk) !ahb_hresetn |=> bus_ready);
+
 endmodule
