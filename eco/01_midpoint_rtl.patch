--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/pcc_sin_rom.sv",
     "rtl/pcc_rot.sv",
     "rtl/pcc_eq.sv",
+    "rtl/pcc_blend.sv",
     "rtl/pcc_det.sv",
     "rtl/pcc_loop.sv",
     "rtl/pcc_apb.sv",
--- a/rtl/pcc.sv
+++ b/rtl/pcc.sv
@@ -110,10 +110,12 @@
   logic [11:0]  x_q;
   logic         x_active;
   logic         x_instant;
+  logic [1:0]   x_weight;
   logic [11:0]  y_i;
   logic [11:0]  y_q;
   logic         y_active;
   logic         y_instant;
+  logic [1:0]   y_weight;
   logic [9:0]   s_i;
   logic [9:0]   s_q;
   logic         s_valid;
@@ -251,7 +253,8 @@
     .x_i         (x_i),
     .x_q         (x_q),
     .x_active    (x_active),
-    .x_instant   (x_instant)
+    .x_instant   (x_instant),
+    .x_weight    (x_weight)
   );
 
   pcc_rot u_rot (
@@ -261,12 +264,14 @@
     .x_q       (x_q),
     .x_active  (x_active),
     .x_instant (x_instant),
+    .x_weight  (x_weight),
     .cfg_cinit (cfg_cinit),
     .cstep     (cstep),
     .y_i       (y_i),
     .y_q       (y_q),
     .y_active  (y_active),
-    .y_instant (y_instant)
+    .y_instant (y_instant),
+    .y_weight  (y_weight)
   );
 
   pcc_eq u_eq (
@@ -303,6 +308,7 @@
     .y_q         (y_q),
     .y_active    (y_active),
     .y_instant   (y_instant),
+    .y_weight    (y_weight),
     .s_i         (s_i),
     .s_q         (s_q),
     .s_valid     (s_valid),
--- /dev/null
+++ b/rtl/pcc_blend.sv
@@ -0,0 +1,28 @@
+module pcc_blend (
+  input  logic [12:0] base,
+  input  logic [9:0]  second,
+  input  logic [1:0]  weight,
+  output logic [9:0]  blend
+);
+
+  logic signed [13:0] second_wide;
+  logic signed [13:0] scaled;
+  logic signed [13:0] offset;
+
+  // (8 - weight) second is 8 second, 8 second - second, 4 second + 2 second
+  // or 4 second + second. the carry-in of the subtraction is in base
+  assign second_wide = 14'($signed(second));
+  assign scaled = weight[1] ? (second_wide <<< 2) : (second_wide <<< 3);
+
+  always_comb begin
+    case (weight)
+      2'd0: offset = 14'sd0;
+      2'd1: offset = ~second_wide;
+      2'd2: offset = second_wide <<< 1;
+      default: offset = second_wide;
+    endcase
+  end
+
+  assign blend = 10'((scaled + offset + 14'($signed(base))) >>> 3);
+
+endmodule
--- a/rtl/pcc_det.sv
+++ b/rtl/pcc_det.sv
@@ -9,6 +9,7 @@
   input  logic [11:0] y_q,
   input  logic        y_active,
   input  logic        y_instant,
+  input  logic [1:0]  y_weight,
   input  logic [9:0]  s_i,
   input  logic [9:0]  s_q,
   input  logic        s_valid,
@@ -26,6 +27,13 @@
   logic               instant_2;
   logic               middle;
   logic               middle_good;
+  logic signed [12:0] weighted_i;
+  logic signed [12:0] weighted_q;
+  logic        [12:0] blend_base_i;
+  logic        [12:0] blend_base_q;
+  logic               blend_base_valid;
+  logic        [9:0]  blend_i;
+  logic        [9:0]  blend_q;
 
   logic        [11:0] stage_y_i;
   logic        [11:0] stage_y_q;
@@ -84,6 +92,47 @@
   assign instant = y_active & y_instant;
   assign middle = y_active & instant_2;
 
+  // midpoint blend
+  // the blend is s[n'+2] + (w (s[n'+1] - s[n'+2]) + 4) / 8, rounded down.
+  // w s[n'+1] + 4 is formed a cycle early from the sample before the
+  // midpoint, so only (8 - w) s[n'+2] and one add remain in the midpoint's
+  // cycle. the weight holds from the instant on, and the next instant is at
+  // least three samples later, so it is the same in both cycles
+  always_comb begin
+    case (y_weight)
+      2'd0: weighted_i = 13'sd0;
+      2'd1: weighted_i = 13'($signed(s_i));
+      2'd2: weighted_i = 13'($signed(s_i)) <<< 1;
+      default: weighted_i = 13'($signed(s_i)) + (13'($signed(s_i)) <<< 1);
+    endcase
+    case (y_weight)
+      2'd0: weighted_q = 13'sd0;
+      2'd1: weighted_q = 13'($signed(s_q));
+      2'd2: weighted_q = 13'($signed(s_q)) <<< 1;
+      default: weighted_q = 13'($signed(s_q)) + (13'($signed(s_q)) <<< 1);
+    endcase
+  end
+
+  always_ff @(posedge clk_smp) begin
+    blend_base_i <= weighted_i + 13'sd4 + 13'(y_weight == 2'd1);
+    blend_base_q <= weighted_q + 13'sd4 + 13'(y_weight == 2'd1);
+    blend_base_valid <= s_valid;
+  end
+
+  pcc_blend u_blend_i (
+    .base   (blend_base_i),
+    .second (s_i),
+    .weight (y_weight),
+    .blend  (blend_i)
+  );
+
+  pcc_blend u_blend_q (
+    .base   (blend_base_q),
+    .second (s_q),
+    .weight (y_weight),
+    .blend  (blend_q)
+  );
+
   always_ff @(posedge clk_smp or negedge rst_smp_n) begin
     if (!rst_smp_n) begin
       instant_1 <= 1'b0;
@@ -95,7 +144,7 @@
       if (instant || !y_active) begin
         middle_good <= 1'b0;
       end else if (middle) begin
-        middle_good <= s_valid;
+        middle_good <= s_valid & blend_base_valid;
       end
     end
   end
@@ -115,8 +164,8 @@
     if (smp_phase[0]) begin
       stage_y_i <= y_i;
       stage_y_q <= y_q;
-      stage_s_i <= s_i;
-      stage_s_q <= s_q;
+      stage_s_i <= middle ? blend_i : s_i;
+      stage_s_q <= middle ? blend_q : s_q;
       stage_s_valid <= s_valid;
       stage_middle_good <= middle_good;
     end
@@ -151,8 +200,8 @@
         hold_t_valid <= stage_middle_good;
       end
       if (middle) begin
-        hold_mid_i <= s_i;
-        hold_mid_q <= s_q;
+        hold_mid_i <= blend_i;
+        hold_mid_q <= blend_q;
       end else if (stage_middle) begin
         hold_mid_i <= stage_s_i;
         hold_mid_q <= stage_s_q;
--- a/rtl/pcc_interp.sv
+++ b/rtl/pcc_interp.sv
@@ -10,7 +10,8 @@
   output logic [11:0]  x_i,
   output logic [11:0]  x_q,
   output logic         x_active,
-  output logic         x_instant
+  output logic         x_instant,
+  output logic [1:0]   x_weight
 );
 
   logic        [32:0] theta_sum;
@@ -32,6 +33,7 @@
   logic               instant_3;
   logic               instant_4;
   logic               instant_5;
+  logic        [1:0]  instant_weight;
 
   logic        [127:0] symbols;
   logic        [79:0]  coef;
@@ -128,6 +130,19 @@
     end
   end
 
+  // instant weight
+  // min(p, 3) is held from one instant to the next and passed on three
+  // stages at a time, which the least spacing of three samples between
+  // instants allows. pcc_det reads it two samples after its instant
+  always_ff @(posedge clk_smp) begin
+    if (instant_3) begin
+      instant_weight <= (phase_3[3:2] != 2'd0) ? 2'd3 : phase_3[1:0];
+    end
+    if (x_instant) begin
+      x_weight <= instant_weight;
+    end
+  end
+
   // symbol select
   always_ff @(posedge clk_smp) begin
     if (skip_2) begin
--- a/rtl/pcc_rot.sv
+++ b/rtl/pcc_rot.sv
@@ -5,12 +5,14 @@
   input  logic [11:0] x_q,
   input  logic        x_active,
   input  logic        x_instant,
+  input  logic [1:0]  x_weight,
   input  logic [31:0] cfg_cinit,
   input  logic [31:0] cstep,
   output logic [11:0] y_i,
   output logic [11:0] y_q,
   output logic        y_active,
-  output logic        y_instant
+  output logic        y_instant,
+  output logic [1:0]  y_weight
 );
 
   logic        [16:0] low_sum;
@@ -148,6 +150,13 @@
     y_q <= saturate(sum_q);
   end
 
+  // instant weight
+  always_ff @(posedge clk_smp) begin
+    if (instant_2) begin
+      y_weight <= x_weight;
+    end
+  end
+
   // flags
   always_ff @(posedge clk_smp or negedge rst_smp_n) begin
     if (!rst_smp_n) begin
