diff --git a/rtl/mle.v b/rtl/mle.v
index b6d87c0..2895e07 100644
--- a/rtl/mle.v
+++ b/rtl/mle.v
@@ -170,6 +170,7 @@ module mle #(
   // registers and status
   wire        batch_done;
   wire        clear_toggle;
+  wire        batches_toggle;
   wire        core_reset;
   wire        status_coef_valid;
   wire        status_busy;
@@ -189,6 +190,7 @@ module mle #(
     .coef_rejected         (coef_rejected),
     .batch_done            (batch_done),
     .clear_toggle          (clear_toggle),
+    .batches_toggle        (batches_toggle),
     .coef_valid            (coef_valid),
     .engine_idle           (engine_idle),
     .token_valid           (token_valid),
@@ -239,7 +241,8 @@ module mle #(
     .batches_done_count    (batches_done_count),
     .enable                (enable),
     .loop_len              (loop_len),
-    .clear_toggle          (clear_toggle)
+    .clear_toggle          (clear_toggle),
+    .batches_toggle        (batches_toggle)
   );
 
   // sequencer
diff --git a/rtl/mle_csr.v b/rtl/mle_csr.v
index 9b071ed..88033f5 100644
--- a/rtl/mle_csr.v
+++ b/rtl/mle_csr.v
@@ -9,7 +9,8 @@ module mle_csr #(
   input  wire [11:0] s_axil_awaddr,
   input  wire        s_axil_awvalid,
   output wire        s_axil_awready,
-  // only the ENABLE, CLEAR_ERRORS and LOOP_LEN bits and their two byte strobes are stored
+  // only the ENABLE, CLEAR_ERRORS, CLEAR_BATCHES and LOOP_LEN bits and their two byte strobes
+  // are stored
   // verilator lint_off UNUSEDSIGNAL
   input  wire [31:0] s_axil_wdata,
   input  wire [3:0]  s_axil_wstrb,
@@ -39,7 +40,8 @@ module mle_csr #(
 
   output wire        enable,
   output wire [5:0]  loop_len,
-  output wire        clear_toggle
+  output wire        clear_toggle,
+  output wire        batches_toggle
 );
 
   localparam [11:0] ADDR_ID = 12'h000;
@@ -54,6 +56,7 @@ module mle_csr #(
   localparam [31:0] ID_VALUE = 32'h4D4C4531;
   localparam [3:0] CONFIG_LANES = LANES;
   localparam [3:0] CONFIG_READ_LATENCY = READ_LATENCY;
+  localparam [3:0] CONFIG_REVISION = 4'd1;
 
   localparam [1:0] RESP_OKAY = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
@@ -63,6 +66,7 @@ module mle_csr #(
   reg [11:0] aw_addr_q;
   reg        w_held_q;
   reg        w_bit0_q;
+  reg        w_bit1_q;
   reg [5:0]  w_loop_len_q;
   reg [1:0]  w_strb_q;
   reg        b_valid_q;
@@ -79,6 +83,7 @@ module mle_csr #(
   reg        enable_q;
   reg [5:0]  loop_len_q;
   reg        clear_toggle_q;
+  reg        batches_toggle_q;
 
   wire aw_open = ~aw_held_q & ~b_valid_q & port_enable;
   wire w_open = ~w_held_q & ~b_valid_q & port_enable;
@@ -107,7 +112,7 @@ module mle_csr #(
     read_hit = 1'b1;
     case (ar_addr_q)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CONFIG: read_value = {24'd0, CONFIG_READ_LATENCY, CONFIG_LANES};
+      ADDR_CONFIG: read_value = {20'd0, CONFIG_REVISION, CONFIG_READ_LATENCY, CONFIG_LANES};
       ADDR_CTRL: read_value = {18'd0, loop_len_q, 7'd0, enable_q};
       ADDR_CMD: read_value = 32'd0;
       ADDR_STATUS: read_value = {22'd0, coef_error, points_error, 4'd0, output_busy, busy, coef_valid, core_reset};
@@ -141,6 +146,7 @@ module mle_csr #(
     end
     if (~w_held_q) begin
       w_bit0_q <= s_axil_wdata[0];
+      w_bit1_q <= s_axil_wdata[1];
       w_loop_len_q <= s_axil_wdata[13:8];
       w_strb_q <= s_axil_wstrb[1:0];
     end
@@ -220,6 +226,16 @@ module mle_csr #(
     end
   end
 
+  always @(posedge axil_clk) begin
+    if (!axil_rst_n) begin
+      if (core_reset) begin
+        batches_toggle_q <= 1'b0;
+      end
+    end else if (cmd_write & w_strb_q[0] & w_bit1_q) begin
+      batches_toggle_q <= ~batches_toggle_q;
+    end
+  end
+
   assign s_axil_awready = aw_open;
   assign s_axil_wready = w_open;
   assign s_axil_bvalid = b_valid_q & port_enable;
@@ -232,5 +248,6 @@ module mle_csr #(
   assign enable = enable_q;
   assign loop_len = loop_len_q;
   assign clear_toggle = clear_toggle_q;
+  assign batches_toggle = batches_toggle_q;
 
 endmodule
diff --git a/rtl/mle_status.v b/rtl/mle_status.v
index bc42e37..9110224 100644
--- a/rtl/mle_status.v
+++ b/rtl/mle_status.v
@@ -6,6 +6,7 @@ module mle_status (
   input  wire        coef_rejected,
   input  wire        batch_done,
   input  wire        clear_toggle,
+  input  wire        batches_toggle,
 
   input  wire        coef_valid,
   input  wire        engine_idle,
@@ -26,6 +27,8 @@ module mle_status (
   reg        core_reset_q;
   reg        toggle_seen_q;
   reg        clear_q;
+  reg        batches_seen_q;
+  reg        clear_batches_q;
 
   reg        coef_valid_q;
   reg        busy_q;
@@ -55,6 +58,19 @@ module mle_status (
     end
   end
 
+  // batch counter clear, a second toggle handled alike
+  always @(posedge clk) begin
+    batches_seen_q <= batches_toggle;
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      clear_batches_q <= 1'b0;
+    end else begin
+      clear_batches_q <= batches_toggle ^ batches_seen_q;
+    end
+  end
+
   // status levels
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -102,6 +118,8 @@ module mle_status (
   always @(posedge clk) begin
     if (!rst_n) begin
       batch_count_q <= 32'd0;
+    end else if (clear_batches_q) begin
+      batch_count_q <= {31'd0, batch_done};
     end else begin
       batch_count_q <= batch_count_q + {31'd0, batch_done};
     end
