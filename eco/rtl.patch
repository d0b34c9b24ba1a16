--- a/rtl/vpu_ahb_slave.sv
+++ b/rtl/vpu_ahb_slave.sv
@@ -68,7 +68,7 @@
   assign transfer = hsel && htrans[1] && hready;
   assign word_access = (hsize == 3'd2) && (offset[1:0] == 2'b00);
   assign id_hit = offset[15:2] == 14'h0000;
-  assign control_hit = (offset[15:2] == 14'h0001) || (offset[15:2] == 14'h0002);
+  assign control_hit = (offset[15:2] == 14'h0001) || (offset[15:2] == 14'h0002) || (offset[15:2] == 14'h0003);
   assign pattern_hit = offset[15:7] == 9'h002;
   assign twiddle_hit = offset[15:14] == 2'b10;
   assign broadcast_hit = offset[15:11] == 5'b11000;
--- a/rtl/vpu_dispatch.sv
+++ b/rtl/vpu_dispatch.sv
@@ -311,6 +311,7 @@
   // Host address decode
   logic       host_is_status;
   logic       host_is_swap;
+  logic       host_is_illegal_info;
   logic       host_is_pattern;
   logic       host_is_twiddle;
   logic       host_is_broadcast;
@@ -327,6 +328,7 @@
 
   assign host_is_status = host_offset_q == 14'h0001;
   assign host_is_swap = host_offset_q == 14'h0002;
+  assign host_is_illegal_info = host_offset_q == 14'h0003;
   assign host_is_pattern = host_offset_q[15:7] == 9'h002;
   assign host_is_twiddle = host_offset_q[15:14] == 2'b10;
   assign host_is_broadcast = host_offset_q[15:11] == 5'b11000;
@@ -334,7 +336,7 @@
   assign host_entry = host_offset_q[6:3];
   assign host_lane = host_offset_q[13:11];
 
-  assign host_error = ~(host_is_status | host_is_swap | host_is_pattern | host_is_twiddle | host_is_broadcast) | ((host_is_twiddle | host_is_broadcast) & swap_armed_q) | (host_is_broadcast & ~host_write_q);
+  assign host_error = ~(host_is_status | host_is_swap | host_is_illegal_info | host_is_pattern | host_is_twiddle | host_is_broadcast) | ((host_is_twiddle | host_is_broadcast) & swap_armed_q) | (host_is_broadcast & ~host_write_q);
 
   // Reads of either half and upper-half writes reach the lanes, lower-half writes stop at the holding register
   assign host_twiddle_read = host_is_twiddle & ~host_write_q;
@@ -472,6 +474,36 @@
     end
   end
 
+  // Illegal-op record
+  // The ops port's inputs arrive late in the cycle, so illegal_transfer and the saturating step are
+  // kept as nets. Synthesis then builds each count bit as a select between its step and its value,
+  // with the transfer last, instead of folding the transfer into the step's carry chain.
+  (* keep *) logic       illegal_transfer;
+  (* keep *) logic [7:0] illegal_count_step;
+  logic [3:0] illegal_opcode_q;
+  logic [7:0] illegal_count_q;
+
+  assign illegal_transfer = op_transfer & op_is_illegal;
+  assign illegal_count_step = (illegal_count_q == 8'hff) ? 8'hff : illegal_count_q + 8'd1;
+
+  // A clear at the edge of an illegal op makes that op the first one after the clear
+  always_ff @(posedge vclk) begin
+    if (!rst_n) begin
+      illegal_opcode_q <= 4'd0;
+      illegal_count_q <= 8'd0;
+    end
+    else if (host_clear_illegal) begin
+      illegal_opcode_q <= illegal_transfer ? opcode : 4'd0;
+      illegal_count_q <= {7'd0, illegal_transfer};
+    end
+    else if (illegal_transfer) begin
+      if (!illegal_op_q) begin
+        illegal_opcode_q <= opcode;
+      end
+      illegal_count_q <= illegal_count_step;
+    end
+  end
+
   // Twiddle bank access
   logic [7:0]                 tw_wr_en_q;
   logic [7:0]                 tw_rd_en_q;
@@ -539,6 +571,9 @@
     else if (host_is_swap) begin
       local_rdata = {31'd0, swap_armed_q};
     end
+    else if (host_is_illegal_info) begin
+      local_rdata = {16'd0, illegal_count_q, 4'd0, illegal_opcode_q};
+    end
     else if (host_is_pattern) begin
       local_rdata = host_upper_half ? pattern_word[63:32] : pattern_word[31:0];
     end
