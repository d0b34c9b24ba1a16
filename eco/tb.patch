diff -ruN a/tb/barrow_vpu_tb.sv b/tb/barrow_vpu_tb.sv
--- a/tb/barrow_vpu_tb.sv	2026-12-28 05:50:11.463678920 +0000
+++ b/tb/barrow_vpu_tb.sv	2026-12-28 05:50:11.467810738 +0000
@@ -199,10 +199,18 @@
   realtime vrst_n_rise_time = -1;
   longint watchdog_cycles = 400000;
 
-  // NOPs offered in every cycle, and the edges at which one transferred
+  // NOPs offered in every cycle, and the edges at which one transferred. With offer_illegal the
+  // stream carries illegal opcodes instead, which act as NOP.
   bit     offer_nops = 0;
+  bit     offer_illegal = 0;
   bit     nop_edges[longint];
 
+  // An op and a load placed at chosen edges outside any program
+  op_t    probe_op;
+  longint probe_op_edge = -1;
+  longint probe_load_edge = -1;
+  bit     probe_missed = 0;
+
   // Host-visible state of the unit, as far as the bench knows it
   logic [63:0] pattern_model[16];
   logic [31:0] holding_model = 0;
@@ -211,6 +219,13 @@
   bit          serve_bank_model = 0;
   bit          swap_armed_model = 0;
 
+  // Illegal ops since ILLEGAL_OP was last clear, with the count not saturated. illegal_total is never
+  // cleared, so that an illegal op during a clearing write can be noticed and the record marked unknown.
+  int          illegal_count = 0;
+  int          illegal_first = 0;
+  bit          illegal_known = 1;
+  int          illegal_total = 0;
+
   always @(posedge vclk) begin
     if (vcycle + 1 == vreset_low_edge) begin
       vreset_low_time = $realtime;
@@ -356,11 +371,28 @@
   endfunction
 
   function automatic void step_driver(longint next_edge);
+    if (next_edge == probe_op_edge) begin
+      ops_valid = 1;
+      ops_data = probe_op;
+      if (ops_ready === 1'b1 && !vreset_mode) begin
+        op_transferred(probe_op, -1, next_edge);
+      end
+      else begin
+        probe_missed = 1;
+      end
+      return;
+    end
     if (offer_nops) begin
       ops_valid = 1;
       ops_data = nop_word();
+      if (offer_illegal) begin
+        ops_data[47:44] = 4'(6 + $urandom % 10);
+      end
       if (ops_ready === 1'b1) begin
         nop_edges[next_edge] = 1;
+        if (!vreset_mode) begin
+          count_illegal(opcode(ops_data));
+        end
       end
       return;
     end
@@ -416,6 +448,17 @@
     return delay_min + int'($urandom % (delay_max - delay_min + 1));
   endfunction
 
+  function automatic void count_illegal(int code);
+    if (code < 6) begin
+      return;
+    end
+    if (illegal_count == 0) begin
+      illegal_first = code;
+    end
+    illegal_count++;
+    illegal_total++;
+  endfunction
+
   function automatic void op_transferred(op_t op, int index, longint op_edge);
     load_entry_t load;
     store_entry_t store;
@@ -424,6 +467,7 @@
     end
     last_op_edge = op_edge;
     ops_transferred++;
+    count_illegal(opcode(op));
     if (opcode(op) == OP_TWSWAP && swap_armed_model) begin
       serve_bank_model = !serve_bank_model;
       swap_armed_model = 0;
@@ -508,6 +552,16 @@
     load_entry_t head;
     ld_valid = 0;
 
+    // A probe load is dropped only when no op waits for a load
+    if (next_edge == probe_load_edge) begin
+      if (load_queue.size() != 0 || vreset_mode) begin
+        probe_missed = 1;
+      end
+      ld_valid = 1;
+      ld_data = {16{$urandom}};
+      return;
+    end
+
     // Loads at the edges f+3 to r+2 must be ignored. The first and the last edges always get one.
     if (loads_in_reset && next_edge >= vreset_low_edge + 3 && (vreset_high_edge < 0 || next_edge <= vreset_high_edge + 2)) begin
       if (next_edge == vreset_low_edge + 3 || (vreset_high_edge >= 0 && next_edge > vreset_high_edge) || ($urandom % 2) == 0) begin
@@ -598,6 +652,9 @@
     holding_model = 0;
     serve_bank_model = 0;
     swap_armed_model = 0;
+    illegal_count = 0;
+    illegal_first = 0;
+    illegal_known = 1;
   endfunction
 
   function automatic logic [15:0] twiddle_offset(int lane, int row, bit high);
@@ -619,6 +676,11 @@
         swap_armed_model = 1;
       end
     end
+    else if (offset == REG_STATUS && data[STATUS_ILLEGAL_OP]) begin
+      illegal_count = 0;
+      illegal_first = 0;
+      illegal_known = 1;
+    end
     else if (offset >= REG_PATTERN && offset < REG_PATTERN + 16'h80) begin
       if (offset[2]) begin
         pattern_model[(offset - REG_PATTERN) / 8] = {data, holding_model};
@@ -684,12 +746,19 @@
   task automatic expect_write(input logic [15:0] offset, input logic [31:0] data);
     logic [31:0] rdata;
     bit error;
+    int illegal_before;
+    illegal_before = illegal_total;
     ahb_access(1, offset, data, 3'd2, rdata, error);
     if (error) begin
       fail($sformatf("AHB write %04h <- %08h got ERROR, expected OKAY", offset, data));
     end
     else begin
       model_write(offset, data);
+
+      // An illegal op during the clearing write can fall on either side of its vclk edge
+      if (offset == REG_STATUS && data[STATUS_ILLEGAL_OP] && illegal_total != illegal_before) begin
+        illegal_known = 0;
+      end
     end
   endtask
 
@@ -747,6 +816,55 @@
     fail($sformatf("STATUS never reached %08h under mask %08h (%s), last %08h", value, mask, what, status));
   endtask
 
+  function automatic int count_field(int count);
+    return count > 255 ? 255 : count;
+  endfunction
+
+  // ILLEGAL_INFO read data against the bench's record. low is the count when the read was issued, and
+  // the read may return any count from there to the current one, with the opcode that goes with it.
+  function automatic string illegal_info_mismatch(logic [31:0] data, int low);
+    int count;
+    int code;
+    count = int'(data[15:8]);
+    code = int'(data[3:0]);
+    if ((data & 32'hffff_00f0) != 0) begin
+      return "reserved bits set";
+    end
+    if ((count == 0) != (code == 0) || (code != 0 && code < 6)) begin
+      return "OPCODE and COUNT do not belong together";
+    end
+    if (!illegal_known) begin
+      return "";
+    end
+    if (count_field(low) == count_field(illegal_count)) begin
+      if (data !== {16'h0, 8'(count_field(low)), 4'h0, 4'(illegal_first)}) begin
+        return $sformatf("expected %08h", {16'h0, 8'(count_field(low)), 4'h0, 4'(illegal_first)});
+      end
+      return "";
+    end
+    if (count < count_field(low) || count > count_field(illegal_count) || (count != 0 && code != illegal_first)) begin
+      return $sformatf("expected COUNT %0d to %0d with OPCODE %h", count_field(low), count_field(illegal_count), illegal_first);
+    end
+    return "";
+  endfunction
+
+  task automatic check_illegal_info(input string what);
+    logic [31:0] rdata;
+    bit error;
+    int low;
+    string mismatch;
+    low = illegal_count;
+    ahb_access(0, REG_ILLEGAL_INFO, '0, 3'd2, rdata, error);
+    if (error) begin
+      fail($sformatf("ILLEGAL_INFO read %s got ERROR", what));
+      return;
+    end
+    mismatch = illegal_info_mismatch(rdata, low);
+    if (mismatch != "") begin
+      fail($sformatf("ILLEGAL_INFO %08h %s: %s", rdata, what, mismatch));
+    end
+  endtask
+
   task automatic wait_vclk(int cycles);
     repeat (cycles) begin
       @(negedge vclk);
@@ -1054,6 +1172,7 @@
     if ((status & 32'h300) !== (expected & 32'h300)) begin
       fail($sformatf("case %s: STATUS %08h, expected bits 9:8 of %08h", name, status, expected));
     end
+    check_illegal_info($sformatf("after case %s", name));
   endtask
 
   function automatic int case_delay(int fallback);
@@ -1218,6 +1337,41 @@
     start_program();
   endtask
 
+  // Program of illegal ops with the given opcodes, random other fields and no load or store
+  task automatic run_illegal_ops(input string name, input int codes[$]);
+    op_t op;
+    program_ops.delete();
+    program_waits.delete();
+    program_loads.delete();
+    program_stores.delete();
+    program_expect.delete();
+    foreach (codes[i]) begin
+      op = nop_word();
+      op[47:44] = 4'(codes[i]);
+      program_ops.push_back(op);
+      program_waits.push_back("");
+    end
+    start_program();
+    finish_program(name, 0);
+  endtask
+
+  // Illegal op at edge op_edge, with a load that finds no op waiting at load_edge (none if negative).
+  // Both edges must be at least two edges ahead, because the falling edge now running may have
+  // driven the next one already.
+  task automatic place_probe(input int code, input longint op_edge, input longint load_edge);
+    probe_op = nop_word();
+    probe_op[47:44] = 4'(code);
+    probe_missed = 0;
+    probe_op_edge = op_edge;
+    probe_load_edge = load_edge;
+    while (vcycle <= op_edge) begin
+      @(negedge vclk);
+    end
+    if (probe_missed) begin
+      fail($sformatf("bench: probe op or load could not be placed at edge %0d", op_edge));
+    end
+  endtask
+
   // ------------------------------------------------------------------
   // Resets
 
@@ -1336,9 +1490,23 @@
     u_ahb.idle_select_pct = 0;
   endtask
 
+  // ILLEGAL_INFO is read now and then among the case's own host accesses, with ops and loads running
   task automatic test_random();
+    bit case_done;
     set_random_traffic(seed == 2);
-    run_case(seed == 2 ? "random2" : "random1");
+    case_done = 0;
+    fork
+      begin
+        run_case(seed == 2 ? "random2" : "random1");
+        case_done = 1;
+      end
+      while (!case_done) begin
+        wait_hclk(100 + int'($urandom % 100));
+        if (!case_done) begin
+          check_illegal_info("during the random case");
+        end
+      end
+    join
   endtask
 
   task automatic test_store_rate();
@@ -1421,7 +1589,14 @@
     // read is placed at the first hclk edge at least four hclk cycles after f, from which it must get ERROR.
     loads_in_reset = 1;
     start_random_traffic(400);
+    check_illegal_info("with ops and loads running");
     wait_vclk(60 + int'($urandom % 100));
+    while (illegal_count == 0 && !program_finished()) begin
+      @(negedge vclk);
+    end
+    if (illegal_count == 0) begin
+      fail("bench: no illegal op before the vclk reset");
+    end
     fork
       vreset_mid_traffic(VRESET_MIN, 300);
       begin
@@ -1453,7 +1628,15 @@
       @(negedge vclk);
     end
     loads_in_reset = 0;
-    finish_program("after vclk reset", 1);
+
+    // The new program has no illegal op, so the first access that the reset allows finds ILLEGAL_INFO empty
+    fork
+      finish_program("after vclk reset", 1);
+      begin
+        wait_vclk_side_ready();
+        check_illegal_info("in the first access after the vclk reset");
+      end
+    join
     report_vreset();
     if (first_op_edge != ops_ready_rise_edge + 1) begin
       fail($sformatf("first op after the reset transferred at edge %0d, ops_ready rose at %0d", first_op_edge, ops_ready_rise_edge));
@@ -1470,19 +1653,41 @@
     check_read(twiddle_offset(3, 7, 0));
     check_read(twiddle_offset(3, 7, 1));
 
-    // A second reset with a NOP offered in every cycle and nothing outstanding, so that only the reset
-    // holds ops_ready low. The last NOP must transfer at f+2 and the next one at r+7.
+    // A second reset with an op offered in every cycle and nothing outstanding, so that only the reset
+    // holds ops_ready low. The last op must transfer at f+2 and the next one at r+7. The ops have illegal
+    // opcodes, so ILLEGAL_INFO must hold the one at r+7 as the first and count from there. ILLEGAL_INFO
+    // crosses to the vclk side like STATUS, so a read of it during the reset gets ERROR.
     wait_vclk(8);
     nop_edges.delete();
+    offer_illegal = 1;
     offer_nops = 1;
     wait_vclk(10 + int'($urandom % 10));
-    pulse_vreset(VRESET_MIN);
+    fork
+      pulse_vreset(VRESET_MIN);
+      begin
+        @(negedge vclk);
+        @(negedge vclk);
+        while (!vreset_mode || vcycle < vreset_low_edge) begin
+          @(negedge vclk);
+        end
+        wait_hclk_after(vreset_low_time, 4);
+        u_ahb.access(0, REG_ILLEGAL_INFO, '0, 3'd2, 1'b1, rdata, error);
+        if (vrst_n_rise_time >= 0 && u_ahb.marked_address_time >= vrst_n_rise_time) begin
+          fail("bench: the ILLEGAL_INFO read was taken after vrst_n rose");
+        end
+        else if (!error) begin
+          fail("ILLEGAL_INFO read taken four hclk cycles after edge f of the vclk reset got OKAY, expected ERROR");
+        end
+      end
+    join
     while (vcycle < vreset_high_edge + 10) begin
       @(negedge vclk);
     end
     offer_nops = 0;
+    offer_illegal = 0;
     report_vreset();
     check_nop_transfers();
+    check_illegal_info("after an illegal op in every cycle across the vclk reset");
   endtask
 
   // Each edge from the first NOP on has a transfer, except f+3 to r+6
@@ -1525,20 +1730,22 @@
     set_random_traffic(0);
     u_ahb.noise_pct = 20;
 
-    // The vclk side keeps running through every hclk reset
-    generate_program(2300, 5, 0, 0, 60);
+    // The vclk side keeps running through every hclk reset, with illegal ops among the others
+    generate_program(2300, 5, 0, 1, 60);
     start_program();
     host_done = 0;
     fork
       begin
-        for (int round = 0; round < 3; round++) begin
+        for (int round = 0; round < 4; round++) begin
           int entry;
+          int illegal_before;
           logic [31:0] value;
           logic [31:0] expected;
           bit late;
+          string mismatch;
           entry = 8 + round;
 
-          // Traffic, then hrst_n low: in rounds 0 and 2 in the data phase of a crossing write or read,
+          // Traffic, then hrst_n low: in rounds 0, 2 and 3 in the data phase of a crossing write or read,
           // in round 1 with a read of ID placed at edge h+3, the first edge at which the slave is in reset
           for (int i = 0; i < 4; i++) begin
             expect_write(pattern_offset(12 + i, 0), $urandom);
@@ -1586,7 +1793,9 @@
             end
           end
 
-          // Access after hrst_n rises: at edge k and k+2 the slave is still in reset, at k+3 it is not
+          // Access after hrst_n rises: at edge k and k+2 the slave is still in reset, at k+3 it is not,
+          // and ILLEGAL_INFO must answer there with the count that the vclk side has reached
+          illegal_before = illegal_count;
           case (round)
             0: begin
               u_ahb.access_timed(0, 0, 0, pattern_offset(3, 0), '0, rdata, error, late);
@@ -1594,9 +1803,12 @@
             1: begin
               u_ahb.access_timed(0, 2, 1, REG_SWAP, 32'h1, rdata, error, late);
             end
-            default: begin
+            2: begin
               u_ahb.access_timed(0, 3, 0, pattern_offset(3, 0), '0, rdata, error, late);
             end
+            default: begin
+              u_ahb.access_timed(0, 3, 0, REG_ILLEGAL_INFO, '0, rdata, error, late);
+            end
           endcase
           $display("hclk reset %0d: %s at edge k+%0d got %s", round, round == 1 ? "write" : "read",
                    u_ahb.timed_accept_edge - u_ahb.reset_high_edge, error ? "ERROR" : "OKAY");
@@ -1613,9 +1825,18 @@
                              error ? "ERROR" : "OKAY", rdata, expected));
             end
           end
+          else if (round == 3) begin
+            mismatch = error ? "got ERROR" : illegal_info_mismatch(rdata, illegal_before);
+            if (mismatch != "") begin
+              fail($sformatf("ILLEGAL_INFO %08h read at edge k+3 of the hclk reset: %s", rdata, mismatch));
+            end
+          end
           u_ahb.noise_pct = 20;
           wait_hclk(4);
 
+          // The hclk reset leaves ILLEGAL_INFO to count on
+          check_illegal_info($sformatf("after hclk reset %0d", round));
+
           // The holding register is in doubt after a cut-off write, so every check writes both halves again
           check_read(REG_ID);
           check_read(REG_SWAP);
@@ -1639,7 +1860,11 @@
     while (!host_done) begin
       @(negedge vclk);
     end
-    poll_status(32'h303, 32'h0, "after hclk resets");
+    if (illegal_count == 0) begin
+      fail("bench: no illegal op in the program across hclk resets");
+    end
+    poll_status(32'h303, 32'h100, "after hclk resets");
+    check_illegal_info("after hclk resets");
   endtask
 
   task automatic test_resets();
@@ -1650,18 +1875,26 @@
     longint start;
     set_random_traffic(0);
 
-    // vclk reset alone from a random state
+    // vclk reset alone from a random state. It empties ILLEGAL_INFO, and the first access that it
+    // allows must see that.
     u_ahb.noise_pct = 20;
     start_random_traffic(300);
     wait_vclk(40 + int'($urandom % 80));
+    while (illegal_count == 0 && !program_finished()) begin
+      @(negedge vclk);
+    end
+    if (illegal_count == 0) begin
+      fail("bench: no illegal op before the vclk reset alone");
+    end
     vreset_mid_traffic(VRESET_MIN, 0);
     wait_vclk_side_ready();
+    check_illegal_info("in the first access after the vclk reset alone");
     report_vreset();
     run_generated("after vclk reset alone", 120, 16, 0, 0);
     check_read(pattern_offset(2, 1));
     poll_status(32'h303, 32'h0, "after vclk reset alone");
 
-    // hclk reset alone, with vclk traffic running
+    // hclk reset alone, with vclk traffic running. ILLEGAL_INFO goes on counting through it.
     start_random_traffic(300);
     fork
       begin
@@ -1673,11 +1906,16 @@
       begin
         wait_hclk(5 + int'($urandom % 20));
         pulse_hreset(HRESET_MIN);
+        check_illegal_info("just after the hclk reset alone");
       end
     join
     while (!program_finished()) begin
       @(negedge vclk);
     end
+    if (illegal_count == 0) begin
+      fail("bench: no illegal op around the hclk reset alone");
+    end
+    check_illegal_info("after the hclk reset alone");
     check_read(REG_ID);
     expect_write(pattern_offset(9, 0), 32'h5555_aaaa);
     expect_write(pattern_offset(9, 1), 32'haaaa_5555);
@@ -1696,6 +1934,7 @@
     report_vreset();
     check_read(REG_ID);
     poll_status(32'h303, 32'h0, "after both resets");
+    check_illegal_info("after both resets");
     for (int e = 0; e < 16; e++) begin
       check_read(pattern_offset(e, 1));
     end
@@ -1935,6 +2174,89 @@
     set_random_traffic(0);
     st_ready_pct = 85;
     run_case("twswap");
+    twiddle_rounding_edge(37);
+  endtask
+
+  task automatic take_swap(string name);
+    program_ops.delete();
+    program_waits.delete();
+    program_loads.delete();
+    program_stores.delete();
+    program_expect.delete();
+    program_ops.push_back(make_op(OP_TWSWAP, 0, 0, 0, 0, 0, 0, 0, 0, 0));
+    program_waits.push_back("");
+    start_program();
+    finish_program(name, 0);
+    poll_status(32'h3, {30'b0, serve_bank_model, 1'b0}, name);
+  endtask
+
+  // TWMUL with both products 8 below the rounding half. The sample (1, 1) times the twiddle
+  // (16376, 0) rounds to (0, 0), and an error of +8 in the carry-save pair of the real-by-real or
+  // the imaginary-by-real product, which a carry bit 3 stuck at 1 in the Booth tree gives, rounds
+  // to 1. Every lane and both of its samples get the same operands.
+  task automatic twiddle_rounding_edge(int row);
+    logic [31:0] status;
+    logic [63:0] words[8];
+    request_t    source;
+    request_t    target;
+    vector_t     samples;
+    vector_t     expected;
+
+    // Twiddle row written to the loading bank and swapped in
+    read_status(status);
+    if (status[1:0] !== {serve_bank_model, swap_armed_model}) begin
+      fail($sformatf("STATUS %08h before the rounding-edge TWMUL, expected bank %0d and armed %0d", status,
+                     serve_bank_model, swap_armed_model));
+    end
+    if (swap_armed_model) begin
+      take_swap("TWSWAP of the armed swap");
+    end
+    expect_write(REG_BROADCAST + 16'(row * 8), 32'h0000_3ff8);
+    expect_write(REG_BROADCAST + 16'(row * 8 + 4), 32'h0000_3ff8);
+    expect_write(REG_SWAP, 32'h1);
+    take_swap("TWSWAP to the rounding-edge row");
+
+    // Samples in buffer 0, the result stored to buffer 1
+    source.base = 0;
+    source.stride = 1;
+    target.base = 4096;
+    target.stride = 1;
+    for (int i = 0; i < 16; i++) begin
+      samples[32 * i +: 32] = pack_sample(1, 1);
+      memory[address_of(source, i)] = samples[32 * i +: 32];
+      memory_expect[address_of(source, i)] = samples[32 * i +: 32];
+      memory_checked[address_of(source, i)] = 1;
+    end
+    for (int l = 0; l < 8; l++) begin
+      words[l] = twiddle_model[serve_bank_model][l][row];
+    end
+    expected = twiddle_op(samples, samples, words, 0, 0);
+    for (int i = 0; i < 16; i++) begin
+      memory_expect[address_of(target, i)] = expected[32 * i +: 32];
+      memory_checked[address_of(target, i)] = 1;
+    end
+
+    // Load, TWMUL, and the store five ops after the result is written
+    program_ops.delete();
+    program_waits.delete();
+    program_loads.delete();
+    program_stores.delete();
+    program_expect.delete();
+    program_ops.push_back(make_op(OP_NOP, 0, 0, 0, 0, 0, 1, 0, 0, 0));
+    program_ops.push_back(make_op(OP_TWMUL, 8, 8, 0, 0, row, 0, 0, 0, 0));
+    for (int i = 0; i < 5; i++) begin
+      program_ops.push_back(make_op(OP_NOP, 0, 0, 0, 0, 0, 0, 0, 0, 0));
+    end
+    program_ops.push_back(make_op(OP_NOP, 0, 0, 0, 0, 0, 0, 0, 1, 8));
+    foreach (program_ops[i]) begin
+      program_waits.push_back("");
+    end
+    program_loads.push_back(source);
+    program_stores.push_back(target);
+    program_expect.push_back(expected);
+    check_stores = 1;
+    start_program();
+    finish_program("TWMUL at the rounding edge", 1);
   endtask
 
   // Rows 0 and each power of two in every lane of the loading bank, all written before any is read
@@ -1976,6 +2298,10 @@
     check_read(REG_SWAP);
     expect_write(REG_SWAP, 32'h0);
     check_read(REG_SWAP);
+    expect_read(REG_ILLEGAL_INFO, 32'h0, 32'hffff_ffff);
+    expect_write(REG_ILLEGAL_INFO, 32'hffff_ffff);
+    expect_read(REG_ILLEGAL_INFO, 32'h0, 32'hffff_ffff);
+    expect_read(REG_STATUS, 32'h0, 32'hffff_ffff);
 
     // Pattern table: reset contents, a half write, whole-entry writes
     for (int e = 0; e < 16; e++) begin
@@ -2041,7 +2367,16 @@
     expect_error(0, REG_ID, 3'd0, "byte");
     expect_error(1, REG_SWAP, 3'd0, "byte");
     expect_error(0, REG_STATUS, 3'd1, "halfword");
+    expect_error(0, REG_ILLEGAL_INFO, 3'd0, "byte");
+    expect_error(1, REG_ILLEGAL_INFO + 16'd2, 3'd2, "unaligned");
     expect_error(0, REG_ID + 16'h0010, 3'd2, "unmapped");
+
+    // Offsets that differ from ILLEGAL_INFO in one bit outside the mapped windows
+    for (int b = 4; b < 15; b++) begin
+      if (b != 8) begin
+        expect_error(b % 2, REG_ILLEGAL_INFO | 16'(1 << b), 3'd2, "unmapped");
+      end
+    end
     expect_error(1, REG_PATTERN + 16'h0080, 3'd2, "unmapped");
     expect_error(0, 16'h4000, 3'd2, "unmapped");
     expect_error(0, REG_BROADCAST + 16'h0800, 3'd2, "unmapped");
@@ -2136,10 +2471,186 @@
     set_random_traffic(0);
     run_generated("illegal opcodes", 200, 16, 0, 1);
     poll_status(32'h300, 32'h100, "illegal opcode");
+    check_illegal_info("after random illegal opcodes");
     expect_write(REG_STATUS, 32'h0);
     expect_read(REG_STATUS, 32'h100, 32'h300);
+    check_illegal_info("after a STATUS write of 0");
     expect_write(REG_STATUS, 32'h100);
     expect_read(REG_STATUS, 32'h0, 32'h300);
+    expect_read(REG_ILLEGAL_INFO, 32'h0, 32'hffff_ffff);
+
+    test_illegal_info();
+    w1c_meets_illegal_op();
+  endtask
+
+  // ILLEGAL_INFO keeps the first illegal opcode since ILLEGAL_OP was clear and counts up to 255
+  task automatic test_illegal_info();
+    int codes[$];
+    int counts[$];
+    int first;
+    int done;
+    set_quiet_traffic();
+    run_illegal_ops("illegal 0xC 0xF 0xC", '{12, 15, 12});
+    expect_read(REG_ILLEGAL_INFO, 32'h0000_030c, 32'hffff_ffff);
+    expect_read(REG_STATUS, 32'h100, 32'h300);
+
+    // A dropped load and its own W1C leave the record
+    driver_enable = 0;
+    inject_load = 1;
+    while (inject_load) begin
+      @(negedge vclk);
+    end
+    poll_status(32'h300, 32'h300, "dropped load with ILLEGAL_OP set");
+    expect_write(REG_STATUS, 32'h200);
+    expect_read(REG_STATUS, 32'h100, 32'h300);
+    expect_read(REG_ILLEGAL_INFO, 32'h0000_030c, 32'hffff_ffff);
+
+    // Writes to ILLEGAL_INFO are ignored, even one that looks like the W1C
+    expect_write(REG_ILLEGAL_INFO, 32'h0000_0100);
+    expect_write(REG_ILLEGAL_INFO, 32'hffff_ffff);
+    expect_write(REG_ILLEGAL_INFO, 32'h0);
+    expect_read(REG_ILLEGAL_INFO, 32'h0000_030c, 32'hffff_ffff);
+    expect_read(REG_STATUS, 32'h100, 32'h300);
+
+    // The W1C of ILLEGAL_OP empties the record, and the next illegal op is the first again
+    expect_write(REG_STATUS, 32'h100);
+    expect_read(REG_ILLEGAL_INFO, 32'h0, 32'hffff_ffff);
+    run_illegal_ops("illegal 0xF", '{15});
+    expect_read(REG_ILLEGAL_INFO, 32'h0000_010f, 32'hffff_ffff);
+
+    // COUNT through each of its bits and into saturation, with later opcodes of every value
+    expect_write(REG_STATUS, 32'h100);
+    first = 9;
+    done = 0;
+    counts = '{1, 2, 3, 4, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 254, 255, 256, 300};
+    foreach (counts[i]) begin
+      codes.delete();
+      for (int n = done; n < counts[i]; n++) begin
+        codes.push_back(n == 0 ? first : 6 + int'($urandom % 10));
+      end
+      run_illegal_ops($sformatf("illegal ops to %0d", counts[i]), codes);
+      done = counts[i];
+      check_illegal_info($sformatf("after %0d illegal ops", done));
+    end
+    expect_read(REG_ILLEGAL_INFO, 32'h0000_ff09, 32'hffff_ffff);
+    expect_read(REG_STATUS, 32'h100, 32'h300);
+
+    // Cleared from saturation, COUNT starts again at 1
+    expect_write(REG_STATUS, 32'h100);
+    expect_read(REG_ILLEGAL_INFO, 32'h0, 32'hffff_ffff);
+    run_illegal_ops("illegal 0x6", '{6});
+    expect_read(REG_ILLEGAL_INFO, 32'h0000_0106, 32'hffff_ffff);
+  endtask
+
+  // W1C of ILLEGAL_OP and LOAD_DROPPED at the edge of an illegal op. The write's own edge is not
+  // visible at the ports, so each trial places a dropped load gap edges before an illegal op, k vclk
+  // cycles after the address phase of the write, and the two STATUS bits locate the write. With gap 0
+  // they must be kept or cleared together. With gap 1, LOAD_DROPPED cleared and ILLEGAL_OP kept means
+  // that the write took effect exactly at the edge of the illegal op.
+  task automatic w1c_trial(input int k, input int gap, output string outcome);
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic [31:0] info;
+    logic [31:0] expected;
+    bit error;
+    bit info_error;
+    int accepts;
+    int old_code;
+    int new_code;
+    string place;
+
+    // Record to be cleared: two ops of old_code, so COUNT 2 or more, and a new opcode unlike it
+    old_code = 6 + (k + gap) % 10;
+    place_probe(old_code, vcycle + 3, -1);
+    place_probe(old_code, vcycle + 3, -1);
+    new_code = 6 + (old_code - 6 + 1 + k % 9) % 10;
+    while (new_code == old_code || new_code == illegal_first) begin
+      new_code = 6 + (new_code - 5) % 10;
+    end
+
+    accepts = u_ahb.marked_accepts;
+    fork
+      u_ahb.access(1, REG_STATUS, 32'h300, 3'd2, 1'b1, rdata, error);
+      begin
+        while (u_ahb.marked_accepts == accepts) begin
+          @(negedge vclk);
+        end
+        wait_vclk(k);
+        place_probe(new_code, vcycle + 3, vcycle + 3 - gap);
+      end
+    join
+    wait_vclk(2);
+    read_status(status);
+    ahb_access(0, REG_ILLEGAL_INFO, '0, 3'd2, info, info_error);
+    expected = status[STATUS_ILLEGAL_OP] ? {16'h0, 8'd1, 8'(new_code)} : 32'h0;
+    if (!status[STATUS_ILLEGAL_OP]) begin
+      outcome = status[STATUS_LOAD_DROPPED] ? "?" : "A";
+      place = "after";
+    end
+    else if (status[STATUS_LOAD_DROPPED]) begin
+      outcome = "B";
+      place = "before";
+    end
+    else begin
+      outcome = "M";
+      place = "at the edge of";
+    end
+    if (error) begin
+      fail("W1C write of STATUS got ERROR");
+    end
+    else if (outcome == "?" || (gap == 0 && outcome == "M")) begin
+      fail($sformatf("STATUS %08h after a W1C write %0d cycles after its address phase: LOAD_DROPPED set %0d edges before ILLEGAL_OP, not cleared alike",
+                     status, k, gap));
+    end
+    else if (info_error || info !== expected) begin
+      fail($sformatf("ILLEGAL_INFO %08h after a W1C write %s the illegal op %h (STATUS %08h, %0d cycles after the address phase), expected %08h",
+                     info, place, new_code, status, k, expected));
+    end
+    illegal_count = status[STATUS_ILLEGAL_OP] ? 1 : 0;
+    illegal_first = status[STATUS_ILLEGAL_OP] ? new_code : 0;
+    illegal_known = 1;
+  endtask
+
+  task automatic w1c_meets_illegal_op();
+    int duration;
+    int meetings;
+    longint start;
+    string outcome;
+    string outcomes;
+    set_quiet_traffic();
+    driver_enable = 0;
+
+    start = vcycle;
+    expect_write(REG_STATUS, 32'h0);
+    duration = int'(vcycle - start);
+    place_probe(6, vcycle + 3, -1);
+    check_illegal_info("before the clearing writes");
+
+    // Each pass ends four trials after the write first comes before the op. The crossing's latency
+    // moves by a cycle from one access to the next, so a pass can step over the meeting, and the
+    // next pass tries again.
+    meetings = 0;
+    for (int pass = 0; pass < 4 && (pass == 0 || meetings == 0); pass++) begin
+      outcomes = "";
+      for (int k = 0; k <= duration + 4; k++) begin
+        w1c_trial(k, pass == 0 ? 0 : 1, outcome);
+        outcomes = {outcomes, outcome};
+        if (pass > 0 && outcome == "M") begin
+          meetings++;
+        end
+        if (outcomes.len() >= 4 && outcomes.substr(outcomes.len() - 4, outcomes.len() - 1) == "BBBB") begin
+          break;
+        end
+      end
+      $display("W1C write against a dropped load at edge e-%0d and an illegal op at edge e, e from 0 to %0d cycles after its address phase: %s",
+               pass == 0 ? 0 : 1, outcomes.len() - 1, outcomes);
+    end
+    $display("W1C outcomes: A write after both, B write before both, M write at the edge of the illegal op");
+    if (meetings == 0) begin
+      fail("the W1C write never took effect at the edge of the illegal op");
+    end
+    expect_write(REG_STATUS, 32'h300);
+    expect_read(REG_ILLEGAL_INFO, 32'h0, 32'hffff_ffff);
   endtask
 
   // ------------------------------------------------------------------
diff -ruN a/tb/vpu_tb_pkg.sv b/tb/vpu_tb_pkg.sv
--- a/tb/vpu_tb_pkg.sv	2026-12-28 05:50:11.463943817 +0000
+++ b/tb/vpu_tb_pkg.sv	2026-12-28 05:50:11.467930903 +0000
@@ -18,13 +18,14 @@
   localparam int OP_TWSWAP = 5;
 
   // Register map
-  localparam logic [15:0] REG_ID        = 16'h0000;
-  localparam logic [15:0] REG_STATUS    = 16'h0004;
-  localparam logic [15:0] REG_SWAP      = 16'h0008;
-  localparam logic [15:0] REG_PATTERN   = 16'h0100;
-  localparam logic [15:0] REG_TWIDDLE   = 16'h8000;
-  localparam logic [15:0] REG_BROADCAST = 16'hC000;
-  localparam logic [31:0] ID_VALUE      = 32'h42565055;
+  localparam logic [15:0] REG_ID           = 16'h0000;
+  localparam logic [15:0] REG_STATUS       = 16'h0004;
+  localparam logic [15:0] REG_SWAP         = 16'h0008;
+  localparam logic [15:0] REG_ILLEGAL_INFO = 16'h000C;
+  localparam logic [15:0] REG_PATTERN      = 16'h0100;
+  localparam logic [15:0] REG_TWIDDLE      = 16'h8000;
+  localparam logic [15:0] REG_BROADCAST    = 16'hC000;
+  localparam logic [31:0] ID_VALUE         = 32'h42565055;
 
   localparam int STATUS_SWAP_ARMED   = 0;
   localparam int STATUS_SERVE_BANK   = 1;
