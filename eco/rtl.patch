--- a/rtl/lwe_axi_regs.sv
+++ b/rtl/lwe_axi_regs.sv
@@ -38,6 +38,7 @@
   output logic                  core_open,
   output logic                  core_rst,
   output logic [7:0]            thresh,
+  output logic [3:0]            removal_limit,
 
   input  logic                  busy,
   input  logic                  tile_valid,
@@ -64,7 +65,7 @@
 
   // ID: block code and release in bits 31:8, metal revision in bits 7:0
   localparam logic [23:0] ID_RELEASE = 24'h4C57_01;
-  localparam logic [7:0]  METAL_REVISION = 8'h00;
+  localparam logic [7:0]  METAL_REVISION = 8'h01;
   localparam logic [7:0]  LAST_PHASE = 8'd192;
 
   // Word addresses
@@ -131,6 +132,8 @@
   logic [15:0] result_count;
   logic [10:0] status;
   logic [7:0]  metal_revision;
+  logic [3:0]  max_candidates;
+  logic [3:0]  written_limit;
 
   // AXI reset stages
   always_ff @(posedge clk_axi) begin
@@ -146,6 +149,9 @@
   assign strobe_ok = s_axi_wstrb == 4'hF;
   assign answered = acknowledge_toggle == request_toggle;
 
+  // Count the candidates that a written MAX_CANDIDATES allows after the first, with 0 and 10 to 15 as 9
+  assign written_limit = (s_axi_wdata[11:8] == 4'd0 || s_axi_wdata[11:8] > 4'd9) ? 4'd8 : s_axi_wdata[11:8] - 4'd1;
+
   // Raise the readies for one cycle, writes first
   always_ff @(posedge clk_axi) begin
     s_axi_awready <= may_take & write_waiting;
@@ -159,6 +165,8 @@
       axi_state <= AXI_IDLE;
       request_toggle <= 1'b0;
       thresh <= 8'd16;
+      max_candidates <= 4'd9;
+      removal_limit <= 4'd8;
       s_axi_bresp <= RESP_OKAY;
       s_axi_rresp <= RESP_OKAY;
       s_axi_rdata <= 32'd0;
@@ -177,8 +185,11 @@
           request_write <= 1'b1;
           request_strobe_ok <= strobe_ok;
           if (write_to_thresh) begin
-            if (strobe_ok)
+            if (strobe_ok) begin
               thresh <= s_axi_wdata[7:0];
+              max_candidates <= s_axi_wdata[11:8];
+              removal_limit <= written_limit;
+            end
             s_axi_bresp <= strobe_ok ? RESP_OKAY : RESP_SLVERR;
             axi_state <= AXI_WRITE_RESPONSE;
           end else begin
@@ -191,7 +202,7 @@
           request_addr <= s_axi_araddr[11:2];
           request_write <= 1'b0;
           if (read_from_thresh) begin
-            s_axi_rdata <= {24'd0, thresh};
+            s_axi_rdata <= {20'd0, max_candidates, thresh};
             s_axi_rresp <= RESP_OKAY;
             axi_state <= AXI_READ_RESPONSE;
           end else begin
--- a/rtl/lwe_sample_select.sv
+++ b/rtl/lwe_sample_select.sv
@@ -7,6 +7,7 @@
   input  logic         intake_open,
   input  logic         framing_resync,
   input  logic [7:0]   thresh,
+  input  logic [3:0]   removal_limit,
   input  logic         smp_valid,
   output logic         smp_ready,
   input  logic         smp_last,
@@ -351,7 +352,17 @@
     assign slot_header[k] = header;
   end
 
+  // Retime the candidate limit from the AXI domain
+  // The limit crosses the die from the AXI slave, so it is registered here before the stop decision uses it.
+  logic [3:0] retimed_limit;
+
+  always_ff @(posedge clk) begin
+    retimed_limit <= removal_limit;
+  end
+
   // Cost of the candidate in flight and the next removal
+  logic [3:0] candidate_number;
+  logic       limit_reached;
   logic       accept;
   logic [7:0] kept_mask;
   logic [3:0] search_from;
@@ -364,6 +375,18 @@
   logic       block_finished;
   logic       block_released;
 
+  assign candidate_number = cand_first ? 4'd1 : best_count + 4'd1;
+
+  // Compare the candidate number with the limit a cycle ahead of the decision
+  // The compare does not fit in front of the loop decision, so it is registered. Neither cand_first nor
+  // best_count changes in the cycle before a cost arrives, and the limit takes this stage into its latency.
+  always_ff @(posedge clk) begin
+    limit_reached <= candidate_number > retimed_limit;
+  end
+
+  // Check that the candidate number of each decision stood in the cycle before it
+  assert property (@(posedge clk) disable iff (rst) cost_valid && !cost_drop |-> $stable(candidate_number));
+
   always_comb begin
     accept = cand_first || (cand_model_ok && cost < best_cost);
     kept_mask = accept ? cand_mask : best_mask;
@@ -378,7 +401,7 @@
       end
       kept_count = kept_count + 4'(kept_mask[i]);
     end
-    more = found && kept_count > 4'd1;
+    more = found && kept_count > 4'd1 && !limit_reached;
     removal_mask = kept_mask & ~(8'd1 << next_index);
   end
 
@@ -610,7 +633,7 @@
       best_mask <= cand_mask;
       best_valid <= cand_model_ok;
     end
-    best_count <= cand_first ? 4'd1 : best_count + 4'd1;
+    best_count <= candidate_number;
     if (cand_first) begin
       best_header <= head_header;
       best_inliers <= inlier_count;
--- a/rtl/plaice_lwe.sv
+++ b/rtl/plaice_lwe.sv
@@ -80,6 +80,7 @@
 
   // Status and events
   logic [7:0]  thresh;
+  logic [3:0]  removal_limit;
   logic        coef_ready;
   logic        coef_lo_we;
   logic        coef_hi_we;
@@ -242,6 +243,7 @@
     .core_open      (core_open),
     .core_rst       (core_rst),
     .thresh         (thresh),
+    .removal_limit  (removal_limit),
     .busy           (front_busy | engine_busy),
     .tile_valid     (tile_valid),
     .source_valid   (source_valid),
@@ -297,6 +299,7 @@
     .intake_open     (stream_open & core_open & axi_open & coef_ready),
     .framing_resync  (framing_resync),
     .thresh          (thresh),
+    .removal_limit   (removal_limit),
     .smp_valid       (smp_valid),
     .smp_ready       (smp_ready),
     .smp_last        (smp_last),
