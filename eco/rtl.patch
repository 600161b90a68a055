--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -19,6 +19,10 @@
     return {value[21], {15{~value[21]}}};
   endfunction
 
+  function automatic logic saturates(input logic [21:0] value);
+    return value[21:15] != {7{value[21]}};
+  endfunction
+
   // output biases b[32] and b[33]
   logic               bias_clk;
   logic signed [15:0] z_bias;
@@ -129,9 +133,11 @@
   // track word
   // the clear after a valid word also runs on the gated clock, so track_valid is part of the enable
   logic        track_clk;
+  logic        saturated;
   logic [63:0] word;
 
-  assign word = {fields[30:11], 1'b0, fields[10:0], saturate(angle_sum[23:2]), saturate(z_sum[23:2])};
+  assign saturated = saturates(angle_sum[23:2]) | saturates(z_sum[23:2]);
+  assign word = {fields[30:11], saturated, fields[10:0], saturate(angle_sum[23:2]), saturate(z_sum[23:2])};
 
   clock_gate u_track_gate (
     .clk         (clk),
