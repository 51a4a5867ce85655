Release 1.3 change: the OVERFLOW register at word 0x04, one sticky bit per
buffer, set by the token engine at T2 and cleared by a write of 1 or a full
reset. Apply to a copy of the release-1.2 sources with patch -p1.

diff --git a/rtl/sob.sv b/rtl/sob.sv
--- a/rtl/sob.sv
+++ b/rtl/sob.sv
@@ -96,6 +96,7 @@ module sob #(
     logic                 align_phase;
     logic                 half_status;
     logic [2:0]           token_status;
+    logic [3:0]           overflow_set;
     logic [5:0]           credit_count;
     logic [5:0]           token_ptr;
 
@@ -431,7 +432,8 @@ module sob #(
         .dest_partial(dest_partial),
         .dest_offset(dest_offset),
         .token_ptr(token_ptr),
-        .token_status(token_status)
+        .token_status(token_status),
+        .overflow_set(overflow_set)
     );
 
     sob_reg_port #(
@@ -456,6 +458,7 @@ module sob #(
         .align_phase(align_phase),
         .half_status(half_status),
         .status_clear(status_clear),
+        .overflow_set(overflow_set),
         .credit_count(credit_count),
         .token_ptr(token_ptr)
     );
diff --git a/rtl/sob_reg_port.sv b/rtl/sob_reg_port.sv
--- a/rtl/sob_reg_port.sv
+++ b/rtl/sob_reg_port.sv
@@ -28,6 +28,7 @@ module sob_reg_port #(
     input  logic         align_phase,
     input  logic         half_status,
     output logic [7:0]   status_clear,
+    input  logic [3:0]   overflow_set,
 
     // Read-only sources
     input  logic [5:0]   credit_count,
@@ -38,6 +39,7 @@ module sob_reg_port #(
     localparam logic [7:0] ADDR_STATUS = 8'h01;
     localparam logic [7:0] ADDR_CREDIT = 8'h02;
     localparam logic [7:0] ADDR_INFO   = 8'h03;
+    localparam logic [7:0] ADDR_OVERFLOW = 8'h04;
 
     logic         ack_q;
     logic [31:0]  rdata_q;
@@ -46,6 +48,8 @@ module sob_reg_port #(
     logic         settings_write;
     logic         ctrl_write;
     logic         status_write;
+    logic         overflow_write;
+    logic [3:0]   overflow;
     logic         refused;
     logic [25:0]  base_low [4];
     logic [7:0]   base_high [4];
@@ -71,6 +75,7 @@ module sob_reg_port #(
     assign commit = reg_req && reg_ack && reg_we;
     assign ctrl_write = commit && (reg_addr == ADDR_CTRL);
     assign status_write = commit && (reg_addr == ADDR_STATUS);
+    assign overflow_write = commit && (reg_addr == ADDR_OVERFLOW);
     assign settings_write = commit && (reg_addr[7:4] == 4'h1) && (reg_addr[3:2] != 2'b11);
     assign refused = (ctrl_write && enable && (reg_wdata[2:1] != die))
                      || (settings_write && enable);
@@ -131,6 +136,21 @@ module sob_reg_port #(
         end
     end
 
+    // Keep the buffers' overflow bits; a new drop wins over a clear
+    always_ff @(posedge clk) begin
+        if (full_reset) begin
+            overflow <= '0;
+        end else begin
+            for (int b = 0; b < 4; b++) begin
+                if (overflow_set[b]) begin
+                    overflow[b] <= 1'b1;
+                end else if (overflow_write && reg_wdata[b]) begin
+                    overflow[b] <= 1'b0;
+                end
+            end
+        end
+    end
+
     // Hand the clears of the other domains' bits on for one cycle
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -150,6 +170,7 @@ module sob_reg_port #(
             ADDR_STATUS: read_word = {24'd0, status_word};
             ADDR_CREDIT: read_word = {26'd0, credit_count};
             ADDR_INFO: read_word = {18'd0, token_ptr, 3'd0, 5'(N_BANKS)};
+            ADDR_OVERFLOW: read_word = {28'd0, overflow};
             8'h10, 8'h11, 8'h12, 8'h13: read_word = {base_low[reg_addr[1:0]], 6'd0};
             8'h14, 8'h15, 8'h16, 8'h17: read_word = {24'd0, base_high[reg_addr[1:0]]};
             8'h18, 8'h19, 8'h1a, 8'h1b: read_word = {limit_word[reg_addr[1:0]], 2'd0};
diff --git a/rtl/sob_token_engine.sv b/rtl/sob_token_engine.sv
--- a/rtl/sob_token_engine.sv
+++ b/rtl/sob_token_engine.sv
@@ -59,7 +59,8 @@ module sob_token_engine (
 
     // Status to the register port
     output logic [5:0]   token_ptr,
-    output logic [2:0]   token_status
+    output logic [2:0]   token_status,
+    output logic [3:0]   overflow_set
 );
 
     localparam logic [2:0] ENTRY_EMPTY    = 3'd0;
@@ -457,6 +458,8 @@ module sob_token_engine (
             end else begin
                 clamped[32*b +: 32] = t1_sum[33*b +: 32];
             end
+            overflow_set[b] = t1_valid && !reset && (t1_sum[33*b +: 33] > {1'b0, limit[32*b +: 32]})
+                              && (tok_count[28*b +: 28] != 28'd0);
             t2_early[b] = held_early[b];
             t2_differs[b] = shared_entry_sum[33*b +: 33] != {1'b0, held_offset[32*b +: 32]};
         end
