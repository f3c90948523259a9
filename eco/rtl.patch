--- a/rtl/ceq_axi_regs.sv
+++ b/rtl/ceq_axi_regs.sv
@@ -40,6 +40,7 @@
   input  logic [31:0] core_chips,
   input  logic [15:0] core_drops,
   input  logic [15:0] core_lead,
+  input  logic [31:0] core_sat,
 
   output logic        req_toggle,
   output logic        req_write,
@@ -57,7 +58,8 @@
   localparam logic [1:0] TARGET_COEF = 2'd1;
   localparam logic [1:0] TARGET_STATUS = 2'd2;
 
-  localparam logic [31:0] ID_VALUE = 32'hCE01_0000 | 32'(LANES);
+  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = 32'hCE01_0000 | (32'(REVISION) << 8) | 32'(LANES);
 
   // word addresses, byte address bits [15:2]
   localparam logic [13:0] WORD_ID = 14'h0000;
@@ -66,6 +68,7 @@
   localparam logic [13:0] WORD_CHIPS = 14'h0003;
   localparam logic [13:0] WORD_DROPS = 14'h0004;
   localparam logic [13:0] WORD_LEAD = 14'h0005;
+  localparam logic [13:0] WORD_SAT = 14'h0006;
   localparam logic [13:0] WORD_CAR0_CFG = 14'h0008;
   localparam logic [13:0] WORD_CAR0_CODE = 14'h0009;
   localparam logic [13:0] WORD_CAR1_CFG = 14'h000C;
@@ -202,6 +205,7 @@
       WORD_CHIPS: local_value = core_chips;
       WORD_DROPS: local_value = {16'd0, core_drops};
       WORD_LEAD: local_value = {16'd0, core_lead};
+      WORD_SAT: local_value = core_sat;
       WORD_CAR0_CFG: local_value = {6'd0, cfg_amp0, 12'd0, cfg_step0};
       WORD_CAR0_CODE: local_value = {14'd0, cfg_xinit0};
       WORD_CAR1_CFG: local_value = {6'd0, cfg_amp1, 12'd0, cfg_step1};
--- a/rtl/ceq_error.sv
+++ b/rtl/ceq_error.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic             clk,
   input  logic             core_reset,
+  input  logic             test_enable,
 
   input  logic             chip_done,
   input  logic             chip_carrier,
@@ -19,6 +20,7 @@
 
   output logic [1:0]       chip_write,
   output logic [31:0]      chip_data,
+  output logic [31:0]      sat_count,
 
   output logic             load,
   output logic             load_carrier,
@@ -30,6 +32,17 @@
 
   logic [11:0] chip_i;
   logic [11:0] chip_q;
+  logic        chip_clipped;
+  logic [1:0]  sat_event;
+  logic [1:0]  sat_carry;
+  logic [7:0]  sat_low0;
+  logic [7:0]  sat_high0;
+  logic [7:0]  sat_low1;
+  logic [7:0]  sat_high1;
+  logic        sat_clk_low0;
+  logic        sat_clk_high0;
+  logic        sat_clk_low1;
+  logic        sat_clk_high1;
   logic [11:0] reference_i;
   logic [11:0] reference_q;
   logic [10:0] amplitude;
@@ -55,6 +68,7 @@
   // chip, the rounding offset is already in the total
   assign chip_i = saturate_chip($signed(total_i));
   assign chip_q = saturate_chip($signed(total_q));
+  assign chip_clipped = clipped($signed(total_i)) || clipped($signed(total_q));
 
   // reference from the code bits
   assign amplitude = chip_carrier ? {run_amp1, 1'b0} : {run_amp0, 1'b0};
@@ -81,6 +95,74 @@
     end
   end
 
+  // Saturation counts per carrier, counted at the chip's write. Each count
+  // is two bytes, and the carry into the upper byte is registered one edge
+  // ahead, from the lower byte's next value, which halves the depth of the
+  // increment. Each byte has its own clock gate, opened by the core reset
+  // and by a count of its byte (for the upper byte, a count with the carry),
+  // so that the counters load only with a count. A gate clocks eight
+  // registers, within the library's fanout limit.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      sat_event <= '0;
+      sat_carry <= '0;
+    end else begin
+      sat_event <= {chip_done && chip_carrier && chip_clipped, chip_done && !chip_carrier && chip_clipped};
+      sat_carry[0] <= (sat_low0 + 8'(sat_event[0])) == 8'hff;
+      sat_carry[1] <= (sat_low1 + 8'(sat_event[1])) == 8'hff;
+    end
+  end
+
+  ceq_clock_gate sat_gate_low0 (
+    .clk         (clk),
+    .enable      (core_reset || sat_event[0]),
+    .test_enable (test_enable),
+    .gated_clk   (sat_clk_low0)
+  );
+
+  ceq_clock_gate sat_gate_high0 (
+    .clk         (clk),
+    .enable      (core_reset || (sat_event[0] && sat_carry[0])),
+    .test_enable (test_enable),
+    .gated_clk   (sat_clk_high0)
+  );
+
+  ceq_clock_gate sat_gate_low1 (
+    .clk         (clk),
+    .enable      (core_reset || sat_event[1]),
+    .test_enable (test_enable),
+    .gated_clk   (sat_clk_low1)
+  );
+
+  ceq_clock_gate sat_gate_high1 (
+    .clk         (clk),
+    .enable      (core_reset || (sat_event[1] && sat_carry[1])),
+    .test_enable (test_enable),
+    .gated_clk   (sat_clk_high1)
+  );
+
+  always_ff @(posedge sat_clk_low0) begin
+    if (core_reset) sat_low0 <= '0;
+    else sat_low0 <= sat_low0 + 8'd1;
+  end
+
+  always_ff @(posedge sat_clk_high0) begin
+    if (core_reset) sat_high0 <= '0;
+    else sat_high0 <= sat_high0 + 8'd1;
+  end
+
+  always_ff @(posedge sat_clk_low1) begin
+    if (core_reset) sat_low1 <= '0;
+    else sat_low1 <= sat_low1 + 8'd1;
+  end
+
+  always_ff @(posedge sat_clk_high1) begin
+    if (core_reset) sat_high1 <= '0;
+    else sat_high1 <= sat_high1 + 8'd1;
+  end
+
+  assign sat_count = {sat_high1, sat_low1, sat_high0, sat_low0};
+
   // Chip, error and broadcast registers load only with a chip, so that the
   // wires to the chip buffers and the lanes' error sets hold between chips.
   always_ff @(posedge clk) begin
@@ -141,6 +223,10 @@
     return value[11:0];
   endfunction
 
+  function automatic logic clipped(input logic signed [WIDTH-7:0] value);
+    return (value > (WIDTH-6)'(2047)) || (value < -(WIDTH-6)'(2048));
+  endfunction
+
   function automatic logic [11:0] saturate_error(input logic signed [12:0] value);
     if (value > 13'sd2047) return 12'h7ff;
     if (value < -13'sd2048) return 12'h800;
--- a/rtl/ceq_top.sv
+++ b/rtl/ceq_top.sv
@@ -93,6 +93,7 @@
   logic [31:0]        core_chips;
   logic [15:0]        core_drops;
   logic [15:0]        core_lead;
+  logic [31:0]        core_sat;
   logic               req_toggle;
   logic               req_write;
   logic [1:0]         req_target;
@@ -256,6 +257,7 @@
     .core_chips      (core_chips),
     .core_drops      (core_drops),
     .core_lead       (core_lead),
+    .core_sat        (core_sat),
     .req_toggle      (req_toggle),
     .req_write       (req_write),
     .req_target      (req_target),
@@ -489,6 +491,7 @@
   ) u_error (
     .clk          (clk),
     .core_reset   (core_reset[RESET_ERROR]),
+    .test_enable  (scan_en),
     .chip_done    (chip_done),
     .chip_carrier (chip_carrier),
     .total_i      (total_i),
@@ -502,6 +505,7 @@
     .run_amp1     (run_amp1),
     .chip_write   (chip_write),
     .chip_data    (chip_data),
+    .sat_count    (core_sat),
     .load         (load),
     .load_carrier (load_carrier),
     .load_error_i (load_error_i),
