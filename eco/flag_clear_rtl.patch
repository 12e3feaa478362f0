diff -ruN a/rtl/skid_buffer.sv b/rtl/skid_buffer.sv
--- a/rtl/skid_buffer.sv
+++ b/rtl/skid_buffer.sv
@@ -1,7 +1,9 @@
 // Two-entry skid buffer with registered ready and registered output.
 module skid_buffer #(
-  parameter int               WIDTH      = 64,
-  parameter logic [WIDTH-1:0] RESET_BITS = '0   // output bits cleared by reset
+  parameter int               WIDTH       = 64,
+  parameter logic [WIDTH-1:0] RESET_BITS  = '0,  // output bits cleared by reset
+  parameter int               STATUS_BIT  = 0,   // word bit that marks a status word
+  parameter logic [WIDTH-1:0] REPORT_BITS = '0   // output bits that a status word takes from report
 ) (
   input  logic             clk,
   input  logic             rst,
@@ -13,18 +15,25 @@
 
   output logic             out_valid,
   input  logic             out_ready,
-  output logic [WIDTH-1:0] out_data
+  output logic [WIDTH-1:0] out_data,
+
+  input  logic             report,
+  output logic             report_load      // a status word loads into the output register
 );
 
   logic             skid_valid;
   logic [WIDTH-1:0] skid_data;
   logic             load;
   logic             in_fire;
+  logic [WIDTH-1:0] load_data;
 
   // The output register moves whenever the consumer takes it or it is empty
   assign load    = out_ready | ~out_valid;
   assign in_fire = in_valid & in_ready;
 
+  assign load_data   = skid_valid ? skid_data : in_data;
+  assign report_load = load && (skid_valid || in_fire) && load_data[STATUS_BIT];
+
   // HANDSHAKE FLOPS
   // Cleared asynchronously, so no transfer is offered or accepted at the first edge of reset
   always_ff @(posedge clk or negedge rst_async_n) begin
@@ -55,7 +64,8 @@
   // Control bits named in RESET_BITS are cleared so that they are never unknown after reset.
   always_ff @(posedge clk) begin
     if (rst) out_data <= out_data & ~RESET_BITS;
-    else if (load && (skid_valid || in_fire)) out_data <= skid_valid ? skid_data : in_data;
+    else if (load && (skid_valid || in_fire))
+      out_data <= load_data[STATUS_BIT] ? (load_data & ~REPORT_BITS) | (REPORT_BITS & {WIDTH{report}}) : load_data;
   end
 
 endmodule
diff -ruN a/rtl/tile_engine.sv b/rtl/tile_engine.sv
--- a/rtl/tile_engine.sv
+++ b/rtl/tile_engine.sv
@@ -61,7 +61,11 @@
     .in_data     ({in_last, in_data}),
     .out_valid   (word_valid),
     .out_ready   (word_ready),
-    .out_data    ({word_last, word_data})
+    .out_data    ({word_last, word_data}),
+    .report      (1'b0),
+    /* verilator lint_off PINCONNECTEMPTY */
+    .report_load ()
+    /* verilator lint_on PINCONNECTEMPTY */
   );
 
   // PARSER
@@ -268,7 +272,16 @@
   );
 
   // OUTPUT SKID BUFFER
-  skid_buffer #(.WIDTH(90), .RESET_BITS({2'b11, 88'd0})) u_output_skid (
+  // A reply takes flag_error into bit 12 at the edge at which the output register loads it,
+  // its first offer on the bus, and flag_error clears at that same edge.
+  logic error_reported;
+
+  skid_buffer #(
+    .WIDTH       (90),
+    .RESET_BITS  ({2'b11, 88'd0}),
+    .STATUS_BIT  (89),
+    .REPORT_BITS (90'(1) << 12)
+  ) u_output_skid (
     .clk         (clk),
     .rst         (rst),
     .rst_async_n (rst_async_n),
@@ -277,7 +290,9 @@
     .in_data     ({place_status, place_last, place_addr, place_data}),
     .out_valid   (out_valid),
     .out_ready   (out_ready),
-    .out_data    ({out_status, out_last, out_addr, out_data})
+    .out_data    ({out_status, out_last, out_addr, out_data}),
+    .report      (flag_error),
+    .report_load (error_reported)
   );
 
   assign status_sent = out_valid && out_ready && out_status;
@@ -297,7 +312,17 @@
       flag_error <= 1'b0;
     end else begin
       flag_idle  <= idle_now;
-      flag_error <= flag_error || parser_error || (code_error != '0);
+      flag_error <= (flag_error && !error_reported) || parser_error || (code_error != '0);
+    end
+  end
+
+  // CHECKS
+  // A case that sets flag_error at the edge of a reply's first offer cannot be forced from the ports
+  always_ff @(posedge clk) begin
+    if (rst_async_n && !rst && !$past(rst)) begin
+      error_set_wins: assert (flag_error || !$past(parser_error || (code_error != '0)));
+      error_falls_at_report: assert (flag_error || !$past(flag_error) || $past(error_reported));
+      error_bit_reported: assert (!$past(error_reported) || (out_valid && out_status && out_data[12] == $past(flag_error)));
     end
   end
 
