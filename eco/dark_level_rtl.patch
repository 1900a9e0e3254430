diff --git a/rtl/cashew_pol.sv b/rtl/cashew_pol.sv
index 0f80442..0de88e3 100644
--- a/rtl/cashew_pol.sv
+++ b/rtl/cashew_pol.sv
@@ -68,6 +68,7 @@ module cashew_pol #(
   logic [11:0]      site_b [LANES];
   logic             line_cut;
   logic             delay_two;
+  logic [15:0]      line_dark_level;
   logic [LANES-1:0] cal_write;
   logic [9:0]       cal_address;
   logic [116:0]     cal_word;
@@ -93,6 +94,7 @@ module cashew_pol #(
       .site_b       (site_b),
       .line_cut     (line_cut),
       .delay_two    (delay_two),
+      .line_dark_level(line_dark_level),
       .cal_write    (cal_write),
       .cal_address  (cal_address),
       .cal_word     (cal_word),
@@ -139,6 +141,7 @@ module cashew_pol #(
   logic [15:0] vector_s0 [LANES];
   logic [22:0] vector_magnitude [LANES];
   logic [15:0] vector_angle [LANES];
+  logic        vector_dark [LANES];
 
   // results, edge 25
   logic        result_valid [LANES];
@@ -211,13 +214,15 @@ module cashew_pol #(
         .in_s0        (stokes_s0[lane]),
         .in_s1        (stokes_s1[lane]),
         .in_s2        (stokes_s2[lane]),
+        .in_dark_level(line_dark_level),
         .out_valid    (vector_valid[lane]),
         .out_first    (vector_first[lane]),
         .out_last     (vector_last[lane]),
         .out_emit     (vector_emit[lane]),
         .out_s0       (vector_s0[lane]),
         .out_magnitude(vector_magnitude[lane]),
-        .out_angle    (vector_angle[lane])
+        .out_angle    (vector_angle[lane]),
+        .out_dark     (vector_dark[lane])
     );
 
     pol_divide u_divide (
@@ -231,6 +236,7 @@ module cashew_pol #(
         .in_s0       (vector_s0[lane]),
         .in_magnitude(vector_magnitude[lane]),
         .in_angle    (vector_angle[lane]),
+        .in_dark     (vector_dark[lane]),
         .out_valid   (result_valid[lane]),
         .out_first   (result_first[lane]),
         .out_last    (result_last[lane]),
diff --git a/rtl/pol_cordic.sv b/rtl/pol_cordic.sv
index 29d2302..9150d42 100644
--- a/rtl/pol_cordic.sv
+++ b/rtl/pol_cordic.sv
@@ -1,7 +1,8 @@
 // Vectoring CORDIC on (64 * S1, 64 * S2). The first stage folds the vector into the right
 // half-plane and makes micro-rotation 0 in closed form, the second makes rotation 1, and each
 // of the last six makes two, so the magnitude and the 16-bit angle (65,536 units a turn) leave
-// eight cycles after the site. S0 travels alongside.
+// eight cycles after the site. S0 travels alongside, with a flag that marks a site whose S0 is
+// below the line's dark level.
 module pol_cordic (
     input  logic         clk,
     input  logic         rst,
@@ -14,6 +15,7 @@ module pol_cordic (
     input  logic [15:0]  in_s0,
     input  logic signed [15:0] in_s1,
     input  logic signed [15:0] in_s2,
+    input  logic [15:0]  in_dark_level,
 
     output logic         out_valid,
     output logic         out_first,
@@ -21,7 +23,8 @@ module pol_cordic (
     output logic         out_emit,
     output logic [15:0]  out_s0,
     output logic [22:0]  out_magnitude,
-    output logic [15:0]  out_angle
+    output logic [15:0]  out_angle,
+    output logic         out_dark
 );
 
     localparam int STAGES = 8;
@@ -185,6 +188,7 @@ module pol_cordic (
     // then gives x = 64 * (|S1| + |S2|) and y = 64 * (|S2| - |S1|) with the sign of the folded
     // y, so both come from the magnitudes in one adder each.
     logic [15:0] s0     [STAGES];
+    logic [STAGES-1:0] dark;
     vector_t     vector [STAGES];
     logic [16:0] s1_magnitude;
     logic [16:0] s2_magnitude;
@@ -205,12 +209,14 @@ module pol_cordic (
 
     always_ff @(posedge gated_clk) begin
         s0[0] <= in_s0;
+        dark[0] <= in_s0 < in_dark_level;
         vector[0] <= folded;
     end
 
     // micro-rotation 1, edge 12
     always_ff @(posedge gated_clk) begin
         s0[1] <= s0[0];
+        dark[1] <= dark[0];
         vector[1] <= rotate(vector[0], 1);
     end
 
@@ -218,6 +224,7 @@ module pol_cordic (
     for (genvar s = 2; s < STAGES; s++) begin : g_rotation
         always_ff @(posedge gated_clk) begin
             s0[s] <= s0[s - 1];
+            dark[s] <= dark[s - 1];
             vector[s] <= rotate_pair(vector[s - 1], 2 * s - 2);
         end
     end
@@ -230,6 +237,7 @@ module pol_cordic (
 
     assign result = vector[STAGES - 1];
     assign out_s0 = s0[STAGES - 1];
+    assign out_dark = dark[STAGES - 1];
     assign out_magnitude = result.x;
     assign out_angle = result.z;
 
diff --git a/rtl/pol_divide.sv b/rtl/pol_divide.sv
index a291ed0..61c65df 100644
--- a/rtl/pol_divide.sv
+++ b/rtl/pol_divide.sv
@@ -1,6 +1,7 @@
 // DoLP divider. The first stage scales S0 by 64 times the CORDIC gain (D = S0 * 6,745 / 64)
 // and rounds the angle to the 12-bit AoP. Six restoring stages then find two quotient bits each
-// of 4,096 * X / D, and the last of them also applies the saturation and the S0 = 0 case.
+// of 4,096 * X / D, and the last of them also applies the saturation and the black case. A site is
+// black when S0 is 0 or the CORDIC marked it dark, and its AoP is cleared at the first stage.
 module pol_divide (
     input  logic         clk,
     input  logic         rst,
@@ -13,6 +14,7 @@ module pol_divide (
     input  logic [15:0]  in_s0,
     input  logic [22:0]  in_magnitude,
     input  logic [15:0]  in_angle,
+    input  logic         in_dark,
 
     output logic         out_valid,
     output logic         out_first,
@@ -109,6 +111,7 @@ module pol_divide (
     // divisor and AoP, edge 19
     logic [28:0] scaled_s0;
     logic [11:0] rounded_angle;
+    logic        black;
     logic [15:0] s0        [STAGES];
     logic [11:0] aop       [STAGES];
     logic        s0_zero   [STAGES - 1];
@@ -117,11 +120,12 @@ module pol_divide (
 
     assign scaled_s0 = 29'(in_s0) * 29'd6745;
     assign rounded_angle = 12'((17'(in_angle) + 17'd8) >> 4);
+    assign black = (in_s0 == 16'd0) | in_dark;
 
     always_ff @(posedge gated_clk) begin
         s0[0] <= in_s0;
-        s0_zero[0] <= (in_s0 == 16'd0);
-        aop[0] <= (in_s0 == 16'd0) ? 12'd0 : rounded_angle;
+        s0_zero[0] <= black;
+        aop[0] <= black ? 12'd0 : rounded_angle;
         divisor[0] <= scaled_s0[28:6];
         remainder[0] <= in_magnitude;
     end
diff --git a/rtl/pol_ingress.sv b/rtl/pol_ingress.sv
index ae21822..ba37dd0 100644
--- a/rtl/pol_ingress.sv
+++ b/rtl/pol_ingress.sv
@@ -26,6 +26,7 @@ module pol_ingress #(
     output logic [11:0] site_b [LANES],
     output logic        line_cut,
     output logic        delay_two,
+    output logic [15:0] line_dark_level,
 
     // calibration write, edge 1
     output logic [LANES-1:0] cal_write,
@@ -48,6 +49,7 @@ module pol_ingress #(
 
   localparam logic [3:0] AddressCtrl = 4'd0;
   localparam logic [3:0] AddressStatusClear = 4'd1;
+  localparam logic [3:0] AddressDarkLevel = 4'd2;
 
   localparam logic [9:0] LastColumn = 10'd1023;
   localparam logic [4:0] MinBlank = 5'd16;
@@ -110,6 +112,7 @@ module pol_ingress #(
   // register file
   logic       cal_enable;
   logic       line_delay;
+  logic [15:0] dark_level;
   logic [3:0] opcode;
   logic [3:0] register_address;
   logic       register_write;
@@ -169,6 +172,23 @@ module pol_ingress #(
     end
   end
 
+  // dark level of the line
+  // A line that is not emitted can start a few cycles after the last word of the line before,
+  // while that line's last sites are still ahead of the compare, so the copy loads only at the
+  // start of an emitted line. It loads one edge after the start-of-line word, from the registered
+  // emit decision, when no register write can have followed that word yet.
+  logic [15:0] dark_line;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dark_line <= 16'd0;
+    end else if (site_first & site_emit) begin
+      dark_line <= dark_level;
+    end
+  end
+
+  assign line_dark_level = dark_line;
+
   always_ff @(posedge site_clk) begin
     if (rst | start_word) begin
       site_column <= 10'd0;
@@ -246,6 +266,16 @@ module pol_ingress #(
     end
   end
 
+  // The register file's gate drives two clock leaves with no room for 16 more flops, so
+  // DARK_LEVEL has its own enable on the ungated clock.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dark_level <= 16'd0;
+    end else if (register_write & (register_address == AddressDarkLevel)) begin
+      dark_level <= port_data[15:0];
+    end
+  end
+
   always_ff @(posedge config_clk) begin
     if (rst) begin
       load_column <= 11'd0;
