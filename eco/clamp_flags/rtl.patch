Release 1.1, clamp flags: the RTL of register interface revision 2 (apply with patch -p1)
diff --git a/rtl/srs_registers.sv b/rtl/srs_registers.sv
index 09fda1d..ca3a33c 100644
--- a/rtl/srs_registers.sv
+++ b/rtl/srs_registers.sv
@@ -1,6 +1,7 @@
 // AXI4-Lite register file on axil_aclk. Each channel takes one transfer at a time: a write commits once both
 // its address and data are held, and a read answers one cycle after its address handshake. Core-domain status
 // comes in on the synchronous clk and is sampled directly, and the done and error toggles raise IRQ_STATUS bits.
+// Revision 2 adds the per-frame CLAMPED flags in LAST_FLAGS[15:8] and their interrupt, IRQ_STATUS[3].
 module srs_registers #(
   parameter int LANES = 8
 ) (
@@ -39,13 +40,14 @@ module srs_registers #(
   input  logic [31:0]  dropped_beats,
   input  logic [15:0]  last_tag,
   input  logic         last_singular,
+  input  logic [7:1]   last_clamped,
   input  logic [23:0]  last_iterations,
   input  logic [255:0] last_shifts,
   input  logic         done_toggle,
   input  logic         error_toggle
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5753_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5753_5202;
   localparam logic [31:0] LAMBDA_RESET = 32'h0010_0000;
   localparam logic [31:0] DET_FLOOR_RESET = 32'h1000_0000;
 
@@ -75,16 +77,17 @@ module srs_registers #(
   logic [31:0] strobe_mask;
   logic [31:0] lambda_written;
   logic [31:0] det_floor_written;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_set;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_set;
+  logic [3:0]  irq_clear;
   logic        done_sampled;
   logic        done_previous;
   logic        error_sampled;
   logic        error_previous;
   logic        core_reset_sampled;
   logic        singular_sampled;
+  logic        clamped_sampled;
   logic [1:0]  warmup;
   logic [9:0]  read_word;
   logic [31:0] read_value;
@@ -157,7 +160,7 @@ module srs_registers #(
       det_floor <= DET_FLOOR_RESET;
     end else if (write_commit) begin
       if (write_word == WORD_IRQ_ENABLE && write_strobe[0]) begin
-        irq_enable <= write_data[2:0];
+        irq_enable <= write_data[3:0];
       end
       if (write_word == WORD_LAMBDA) begin
         lambda <= (lambda_written == 32'd0) ? 32'd1 : lambda_written;
@@ -181,6 +184,7 @@ module srs_registers #(
       error_previous <= 1'b0;
       core_reset_sampled <= 1'b1;
       singular_sampled <= 1'b0;
+      clamped_sampled <= 1'b0;
       warmup <= '0;
     end else begin
       done_sampled <= done_toggle;
@@ -189,6 +193,7 @@ module srs_registers #(
       error_previous <= error_sampled;
       core_reset_sampled <= status_core_in_reset;
       singular_sampled <= last_singular;
+      clamped_sampled <= |last_clamped;
       warmup <= {warmup[0], 1'b1};
     end
   end
@@ -200,10 +205,11 @@ module srs_registers #(
       irq_set[0] = done_sampled ^ done_previous;
       irq_set[1] = error_sampled ^ error_previous;
       irq_set[2] = (done_sampled ^ done_previous) & singular_sampled;
+      irq_set[3] = (done_sampled ^ done_previous) & clamped_sampled;
     end
   end
 
-  assign irq_clear = (write_commit && write_word == WORD_IRQ_STATUS && write_strobe[0]) ? write_data[2:0] : 3'b000;
+  assign irq_clear = (write_commit && write_word == WORD_IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : 4'b0000;
 
   // Interrupt status and line
   always_ff @(posedge axil_aclk or negedge axil_rst_n) begin
@@ -230,8 +236,8 @@ module srs_registers #(
         WORD_ID: read_value = ID_VALUE;
         WORD_CONFIG: read_value = 32'(LANES);
         WORD_STATUS: read_value = {28'd0, status_core_in_reset, status_mbist_active, status_clearing, status_busy};
-        WORD_IRQ_STATUS: read_value = {29'd0, irq_status};
-        WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable};
+        WORD_IRQ_STATUS: read_value = {28'd0, irq_status};
+        WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable};
         WORD_LAMBDA: read_value = lambda;
         WORD_THRESHOLD: read_value = {24'd0, threshold};
         WORD_DET_FLOOR: read_value = det_floor;
@@ -239,7 +245,7 @@ module srs_registers #(
         WORD_ERROR_COUNT: read_value = error_count;
         WORD_DROPPED_BEATS: read_value = dropped_beats;
         WORD_LAST_TAG: read_value = {16'd0, last_tag};
-        WORD_LAST_FLAGS: read_value = {31'd0, last_singular};
+        WORD_LAST_FLAGS: read_value = {16'd0, last_clamped, 1'b0, 7'd0, last_singular};
         WORD_LAST_ITERATIONS: read_value = {8'd0, last_iterations};
         default: read_value = '0;
       endcase
diff --git a/rtl/srs_sequencer.sv b/rtl/srs_sequencer.sv
index c1cdb5a..a67c954 100644
--- a/rtl/srs_sequencer.sv
+++ b/rtl/srs_sequencer.sv
@@ -42,6 +42,7 @@ module srs_sequencer (
   input  logic [11:0]  est_shift_y,
   input  logic [2:0]   est_iterations,
   input  logic         est_singular,
+  input  logic         est_clamped,
 
   output logic         splat_start,
   output logic         splat_buffer,
@@ -69,6 +70,7 @@ module srs_sequencer (
   output logic [31:0]  dropped_beats,
   output logic [15:0]  last_tag,
   output logic         last_singular,
+  output logic [7:1]   last_clamped,
   output logic [23:0]  last_iterations,
   output logic [255:0] last_shifts,
   output logic         done_toggle,
@@ -106,12 +108,14 @@ module srs_sequencer (
   logic [7:1][11:0] shift_x;
   logic [7:1][11:0] shift_y;
   logic [7:1][2:0]  iterations;
+  logic [7:1]       clamped;
 
   logic [15:0]      finished_tag;
   logic             finished_singular;
   logic [15:0]      finished_coarse;
   logic [7:1][31:0] finished_shifts;
   logic [7:1][2:0]  finished_iterations;
+  logic [7:1]       finished_clamped;
   logic [7:1][31:0] tile_shifts;
   logic [11:0]      frame_shift_x;
   logic [11:0]      frame_shift_y;
@@ -375,6 +379,7 @@ module srs_sequencer (
       shift_x <= '0;
       shift_y <= '0;
       iterations <= '0;
+      clamped <= '0;
     end else begin
       if (accept_tile) begin
         tile_lambda <= lambda;
@@ -397,6 +402,7 @@ module srs_sequencer (
         shift_x[est_frame[2:0]] <= est_shift_x;
         shift_y[est_frame[2:0]] <= est_shift_y;
         iterations[est_frame[2:0]] <= est_iterations;
+        clamped[est_frame[2:0]] <= est_clamped;
       end
     end
   end
@@ -430,12 +436,14 @@ module srs_sequencer (
       finished_coarse <= 16'd0;
       finished_shifts <= '0;
       finished_iterations <= '0;
+      finished_clamped <= '0;
     end else if (norm_go) begin
       finished_tag <= tile_tag;
       finished_singular <= tile_singular;
       finished_coarse <= {coarse_y[0], coarse_x[0]};
       finished_shifts <= tile_shifts;
       finished_iterations <= iterations;
+      finished_clamped <= clamped;
     end
   end
 
@@ -449,6 +457,7 @@ module srs_sequencer (
       dropped_beats <= 32'd0;
       last_tag <= 16'd0;
       last_singular <= 1'b0;
+      last_clamped <= '0;
       last_coarse <= 16'd0;
       last_frame_shifts <= '0;
       last_frame_iterations <= '0;
@@ -463,6 +472,7 @@ module srs_sequencer (
         done_toggle <= ~done_toggle;
         last_tag <= finished_tag;
         last_singular <= finished_singular;
+        last_clamped <= finished_clamped;
         last_coarse <= finished_coarse;
         last_frame_shifts <= finished_shifts;
         last_frame_iterations <= finished_iterations;
diff --git a/rtl/srs_solver.sv b/rtl/srs_solver.sv
index d62a6e6..43aee19 100644
--- a/rtl/srs_solver.sv
+++ b/rtl/srs_solver.sv
@@ -2,7 +2,8 @@
 // The solver starts each sweep, reads the lanes' sums through a three-stage adder tree, and
 // then steps through a short sequence sharing two multipliers. After the Hessian sweep it forms
 // the scaled inverse of H + lambda*I with a sequential divider. After each frame sweep it forms
-// dp = M*b, updates and clamps p, and either stops or starts the next iteration.
+// dp = M*b, updates and clamps p, and either stops or starts the next iteration. est_clamped tells that at
+// least one update of the frame's p was clamped, in x or in y.
 module srs_solver #(
   parameter int LANES = 8
 ) (
@@ -19,6 +20,7 @@ module srs_solver #(
   output logic [11:0]         est_shift_y,
   output logic [2:0]          est_iterations,
   output logic                est_singular,
+  output logic                est_clamped,
   output logic                sweep_start,
   output logic                sweep_hessian,
   output logic [9:0]          warp_x,
@@ -204,6 +206,7 @@ module srs_solver #(
   logic signed [11:0] dpy;
   logic signed [11:0] px;
   logic signed [11:0] py;
+  logic               clamped;
   logic [2:0]         iterations;
 
   always_comb begin
@@ -305,6 +308,12 @@ module srs_solver #(
     end
   endfunction
 
+  function automatic logic clamp_hit(input logic signed [11:0] position, input logic signed [11:0] step);
+    logic signed [12:0] moved;
+    moved = 13'(position) - 13'(step);
+    clamp_hit = (moved > 13'(SHIFT_LIMIT)) || (moved < -13'(SHIFT_LIMIT));
+  endfunction
+
   // Stop test
   logic [11:0] dpx_magnitude;
   logic [11:0] dpy_magnitude;
@@ -388,6 +397,7 @@ module srs_solver #(
       dpy            <= '0;
       px             <= '0;
       py             <= '0;
+      clamped        <= 1'b0;
       iterations     <= '0;
     end else begin
       est_done    <= 1'b0;
@@ -402,6 +412,7 @@ module srs_solver #(
           end else if (est_start_frame) begin
             px            <= '0;
             py            <= '0;
+            clamped       <= 1'b0;
             iterations    <= '0;
             sweep_start   <= 1'b1;
             sweep_hessian <= 1'b0;
@@ -582,6 +593,7 @@ module srs_solver #(
         P_UPDATE: begin
           px         <= clamp_shift(px, dpx);
           py         <= clamp_shift(py, dpy);
+          clamped    <= clamped | clamp_hit(px, dpx) | clamp_hit(py, dpy);
           iterations <= iterations + 3'd1;
           if (converged || iterations == 3'(MAX_ITERATIONS - 1)) begin
             est_done <= 1'b1;
@@ -603,6 +615,7 @@ module srs_solver #(
   assign est_shift_x    = px;
   assign est_shift_y    = py;
   assign est_iterations = iterations;
+  assign est_clamped    = clamped;
   assign warp_x         = px[9:0];
   assign warp_y         = py[9:0];
 
diff --git a/rtl/woolly_srs.sv b/rtl/woolly_srs.sv
index 89d99ed..916af9d 100644
--- a/rtl/woolly_srs.sv
+++ b/rtl/woolly_srs.sv
@@ -183,6 +183,7 @@ module woolly_srs #(
   logic [31:0]  dropped_beats;
   logic [15:0]  last_tag;
   logic         last_singular;
+  logic [7:1]   last_clamped;
   logic [23:0]  last_iterations;
   logic [255:0] last_shifts;
   logic         done_toggle;
@@ -223,6 +224,7 @@ module woolly_srs #(
     .dropped_beats        (dropped_beats),
     .last_tag             (last_tag),
     .last_singular        (last_singular),
+    .last_clamped         (last_clamped),
     .last_iterations      (last_iterations),
     .last_shifts          (last_shifts),
     .done_toggle          (done_toggle),
@@ -286,6 +288,7 @@ module woolly_srs #(
   logic [11:0] est_shift_y;
   logic [2:0]  est_iterations;
   logic        est_singular;
+  logic        est_clamped;
   logic        splat_start;
   logic        splat_buffer;
   logic [11:0] splat_shift_x;
@@ -334,6 +337,7 @@ module woolly_srs #(
     .est_shift_y       (est_shift_y),
     .est_iterations    (est_iterations),
     .est_singular      (est_singular),
+    .est_clamped       (est_clamped),
     .splat_start       (splat_start),
     .splat_buffer      (splat_buffer),
     .splat_shift_x     (splat_shift_x),
@@ -356,6 +360,7 @@ module woolly_srs #(
     .dropped_beats     (dropped_beats),
     .last_tag          (last_tag),
     .last_singular     (last_singular),
+    .last_clamped      (last_clamped),
     .last_iterations   (last_iterations),
     .last_shifts       (last_shifts),
     .done_toggle       (done_toggle),
@@ -516,6 +521,7 @@ module woolly_srs #(
     .est_shift_y       (est_shift_y),
     .est_iterations    (est_iterations),
     .est_singular      (est_singular),
+    .est_clamped       (est_clamped),
     .sweep_start       (pass_start),
     .sweep_hessian     (pass_hessian),
     .warp_x            (warp_x),
