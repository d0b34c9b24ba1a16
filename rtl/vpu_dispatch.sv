// Op dispatcher of the top level.
// Each op is decoded at its transfer edge into the dispatch register, which
// drives the lanes' control pins directly. Beside it we keep the load-destination
// queue, the store credits, the permute pattern table, the twiddle bank swap and
// the vclk end of the host port, which serves the STATUS, SWAP, PATTERN and
// TWIDDLE windows and reaches the lanes' twiddle banks over the tw_ bus.
module vpu_dispatch (
  input  logic                 vclk,
  input  logic                 rst_n,
  input  logic                 rst_next_n,
  input  logic                 lane_rst_n,
  input  logic                 scan_en,

  input  logic                 ops_valid,
  output logic                 ops_ready,
  input  logic [47:0]          ops_data,
  input  logic                 ld_valid,

  output logic [2:0]           ctl_op,
  output logic [3:0]           ctl_vd0,
  output logic [3:0]           ctl_vd1,
  output logic [3:0]           ctl_vs0,
  output logic [3:0]           ctl_vs1,
  output logic [9:0]           ctl_imm,
  output logic                 ctl_bank,
  output logic                 ctl_ld_valid,
  output logic [3:0]           ctl_ld_vd,
  output logic                 ctl_st_valid,
  output logic [3:0]           ctl_st_vs,

  output logic                 perm_valid,
  output logic [63:0]          perm_sel,

  output logic                 st_stage,
  input  logic                 st_credit_return,

  output logic [7:0]           tw_wr_en,
  output logic [7:0]           tw_rd_en,
  output logic                 tw_bank,
  output logic [7:0]           tw_row,
  output logic [63:0]          tw_wdata,
  input  logic [7:0][63:0]     tw_rdata,

  input  logic                 host_req_valid,
  input  logic                 host_req_write,
  input  logic [15:2]          host_req_offset,
  input  logic [31:0]          host_req_wdata,
  output logic                 host_resp_valid,
  output logic [31:0]          host_resp_rdata,
  output logic                 host_resp_error
);

  localparam logic [3:0] OPCODE_PERM = 4'd4;
  localparam logic [3:0] OPCODE_TWSWAP = 4'd5;
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_PERM = 3'd4;

  localparam int STORE_CREDITS = 6;
  localparam int LOAD_QUEUE_DEPTH = 16;

  // Edges from our tw_rd_en flop to the edge that takes the lane's tw_rdata. The lane
  // loads tw_rdata four edges after tw_rd_en and we take it two edges later, so the
  // wire from the lane has two cycles, which the SDC states as a multicycle path.
  localparam int TW_READ_LATENCY = 6;
  // Cycles that lane accesses wait after a swap, until no TW op reads the new loading bank
  localparam logic [1:0] SWAP_HOLD_CYCLES = 2'd3;

  // Pattern table reset contents, sel(j) in bits [4j+3:4j]
  localparam logic [63:0] PATTERN_IDENTITY = 64'hfedcba9876543210;
  localparam logic [63:0] PATTERN_STRIDE2 = 64'hfdb97531eca86420;
  localparam logic [63:0] PATTERN_STRIDE4 = 64'hfb73ea62d951c840;
  localparam logic [63:0] PATTERN_STRIDE8 = 64'hf7e6d5c4b3a29180;
  localparam logic [63:0] PATTERN_BITREV = 64'hf7b3d591e6a2c480;

  // Op word fields
  logic [3:0] opcode;
  logic       op_ld_en;
  logic       op_st_en;
  logic       op_transfer;
  logic       op_is_compute;
  logic       op_is_illegal;
  logic       op_takes_swap;
  logic       load_push;
  logic       store_take;

  logic       ready_q;
  logic       swap_armed_q;
  logic       serve_bank_q;

  assign opcode = ops_data[47:44];
  assign op_ld_en = ops_data[15];
  assign op_st_en = ops_data[10];

  assign ops_ready = ready_q;
  assign op_transfer = ops_valid & ops_ready;

  assign op_is_compute = (opcode != 4'd0) && (opcode <= OPCODE_PERM);
  assign op_is_illegal = opcode > OPCODE_TWSWAP;
  assign op_takes_swap = op_transfer && (opcode == OPCODE_TWSWAP) && swap_armed_q;
  assign load_push = op_transfer & op_ld_en;
  assign store_take = op_transfer & op_st_en;

  // Dispatch register
  logic [2:0] ctl_op_q;
  logic [3:0] ctl_vd0_q;
  logic [3:0] ctl_vd1_q;
  logic [3:0] ctl_vs0_q;
  logic [3:0] ctl_vs1_q;
  logic [9:0] ctl_imm_q;
  logic       ctl_bank_q;
  logic       ctl_st_valid_q;
  logic [3:0] ctl_st_vs_q;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      ctl_op_q <= OP_NOP;
      ctl_st_valid_q <= 1'b0;
    end
    else begin
      ctl_op_q <= (op_transfer && op_is_compute) ? opcode[2:0] : OP_NOP;
      ctl_st_valid_q <= store_take;
    end
  end

  // The fields only need to be right while ctl_op or ctl_st_valid is set, so they
  // follow ops_valid rather than the transfer to keep the pin paths short.
  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      ctl_vd0_q <= 4'd0;
      ctl_vd1_q <= 4'd0;
      ctl_vs0_q <= 4'd0;
      ctl_vs1_q <= 4'd0;
      ctl_imm_q <= 10'd0;
      ctl_bank_q <= 1'b0;
      ctl_st_vs_q <= 4'd0;
    end
    else if (ops_valid) begin
      ctl_vd0_q <= ops_data[43:40];
      ctl_vd1_q <= ops_data[39:36];
      ctl_vs0_q <= ops_data[35:32];
      ctl_vs1_q <= ops_data[31:28];
      ctl_imm_q <= ops_data[25:16];
      ctl_bank_q <= serve_bank_q;
      ctl_st_vs_q <= ops_data[9:6];
    end
  end

  assign ctl_op = ctl_op_q;
  assign ctl_vd0 = ctl_vd0_q;
  assign ctl_vd1 = ctl_vd1_q;
  assign ctl_vs0 = ctl_vs0_q;
  assign ctl_vs1 = ctl_vs1_q;
  assign ctl_imm = ctl_imm_q;
  assign ctl_bank = ctl_bank_q;
  assign ctl_st_valid = ctl_st_valid_q;
  assign ctl_st_vs = ctl_st_vs_q;

  // Store capture pipeline
  // The lane loads st_data at t+2, so the west port's capture enable is high in the cycle before
  // t+3. The port registers this stage into its capture enable, a copy in each slice beside the
  // slice's entry gates, so that no enable crosses the top in the cycle that it is used.
  logic store_stage_q;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      store_stage_q <= 1'b0;
    end
    else begin
      store_stage_q <= ctl_st_valid_q;
    end
  end

  assign st_stage = store_stage_q;

  // Load-destination queue
  logic [3:0] load_queue_q [LOAD_QUEUE_DEPTH];
  logic [3:0] load_write_ptr_q;
  logic [3:0] load_read_ptr_q;
  logic [LOAD_QUEUE_DEPTH-1:0] load_count_q;
  logic       load_queue_busy;
  logic       load_pop;
  logic       load_drop;
  logic       ctl_ld_valid_q;
  logic [3:0] ctl_ld_vd_q;

  // The count is a thermometer (bit k set while more than k entries wait), which
  // keeps adders off the pin paths. A load is matched only to ops transferred at an
  // earlier edge, so the pop tests the count before this edge's push.
  assign load_queue_busy = load_count_q[0];
  assign load_pop = rst_n & ld_valid & load_queue_busy;
  assign load_drop = rst_n & ld_valid & ~load_queue_busy;

  // The free entry at the write pointer takes ld_vd from the pins every cycle and
  // is kept by the push that moves the pointer on. This leaves the transfer out
  // of the entry enables. A full queue holds its head there instead.
  always_ff @(posedge vclk) begin
    if (!load_count_q[LOAD_QUEUE_DEPTH-1]) begin
      load_queue_q[load_write_ptr_q] <= ops_data[14:11];
    end
  end

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      load_write_ptr_q <= 4'd0;
      load_read_ptr_q <= 4'd0;
      load_count_q <= '0;
    end
    else begin
      if (load_push) begin
        load_write_ptr_q <= load_write_ptr_q + 4'd1;
      end
      if (load_pop) begin
        load_read_ptr_q <= load_read_ptr_q + 4'd1;
      end
      case ({load_push, load_pop})
        2'b10: load_count_q <= {load_count_q[LOAD_QUEUE_DEPTH-2:0], 1'b1};
        2'b01: load_count_q <= {1'b0, load_count_q[LOAD_QUEUE_DEPTH-1:1]};
        default: load_count_q <= load_count_q;
      endcase
    end
  end

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      ctl_ld_valid_q <= 1'b0;
      ctl_ld_vd_q <= 4'd0;
    end
    else begin
      ctl_ld_valid_q <= load_pop;
      if (load_pop) begin
        ctl_ld_vd_q <= load_queue_q[load_read_ptr_q];
      end
    end
  end

  assign ctl_ld_valid = ctl_ld_valid_q;
  assign ctl_ld_vd = ctl_ld_vd_q;

  // Store credits
  // Credits in use are a thermometer like the load count. A returned credit is
  // counted one edge after the store left the west port, so a transfer two edges
  // after the store can use it.
  logic [STORE_CREDITS-1:0] store_used_q;
  logic [STORE_CREDITS-1:0] store_held;

  assign store_held = st_credit_return ? {1'b0, store_used_q[STORE_CREDITS-1:1]} : store_used_q;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      store_used_q <= '0;
    end
    else if (store_take) begin
      store_used_q <= {store_held[STORE_CREDITS-2:0], 1'b1};
    end
    else begin
      store_used_q <= store_held;
    end
  end

  // Ready flop
  // Each check picks a flop bit with the pin-side signal, so the pins see one mux level.
  logic lanes_running_q;
  logic store_ok;
  logic load_ok;

  always_ff @(posedge vclk) begin
    lanes_running_q <= lane_rst_n;
  end

  assign store_ok = store_take ? ~store_held[STORE_CREDITS-2] : ~store_held[STORE_CREDITS-1];
  assign load_ok = (load_push & ~load_pop) ? ~load_count_q[LOAD_QUEUE_DEPTH-2] : ((load_pop & ~load_push) | ~load_count_q[LOAD_QUEUE_DEPTH-1]);

  // The ready flop drives the port alone. It clears at the edge at which the synchronized reset
  // falls, from the reset's next value, so that no gate sits between the flop and the pin.
  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= rst_next_n & lanes_running_q & store_ok & load_ok;
    end
  end

  // Host request register
  logic        host_active_q;
  logic        host_write_q;
  logic [15:2] host_offset_q;
  logic [31:0] host_wdata_q;
  logic        host_finish;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      host_active_q <= 1'b0;
    end
    else if (host_req_valid & ~host_active_q) begin
      host_active_q <= 1'b1;
    end
    else if (host_finish) begin
      host_active_q <= 1'b0;
    end
  end

  always_ff @(posedge vclk) begin
    if (host_req_valid & ~host_active_q) begin
      host_write_q <= host_req_write;
      host_offset_q <= host_req_offset;
      host_wdata_q <= host_req_wdata;
    end
  end

  // Host address decode
  logic       host_is_status;
  logic       host_is_swap;
  logic       host_is_pattern;
  logic       host_is_twiddle;
  logic       host_is_broadcast;
  logic       host_upper_half;
  logic [3:0] host_entry;
  logic [2:0] host_lane;
  logic       host_error;
  logic       host_lane_access;
  logic       host_twiddle_read;
  logic       host_commit;
  logic       host_go;
  logic       host_read_wait_q;
  logic [1:0] swap_hold_q;

  assign host_is_status = host_offset_q == 14'h0001;
  assign host_is_swap = host_offset_q == 14'h0002;
  assign host_is_pattern = host_offset_q[15:7] == 9'h002;
  assign host_is_twiddle = host_offset_q[15:14] == 2'b10;
  assign host_is_broadcast = host_offset_q[15:11] == 5'b11000;
  assign host_upper_half = host_offset_q[2];
  assign host_entry = host_offset_q[6:3];
  assign host_lane = host_offset_q[13:11];

  assign host_error = ~(host_is_status | host_is_swap | host_is_pattern | host_is_twiddle | host_is_broadcast) | ((host_is_twiddle | host_is_broadcast) & swap_armed_q) | (host_is_broadcast & ~host_write_q);

  // Reads of either half and upper-half writes reach the lanes, lower-half writes stop at the holding register
  assign host_twiddle_read = host_is_twiddle & ~host_write_q;
  assign host_lane_access = (host_is_twiddle | host_is_broadcast) & (host_upper_half | ~host_write_q);

  // One cycle after the request is registered the access takes effect, unless a
  // lane access still waits out the swap hold.
  assign host_go = host_active_q & ~host_read_wait_q & ~host_error & (~host_lane_access | (swap_hold_q == 2'd0));
  assign host_commit = host_go & host_write_q & host_is_pattern & host_upper_half;

  // Holding register
  logic [31:0] holding_q;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      holding_q <= 32'd0;
    end
    else if (host_go & host_write_q & ~host_upper_half & (host_is_pattern | host_is_twiddle | host_is_broadcast)) begin
      holding_q <= host_wdata_q;
    end
  end

  // Pattern table
  // Each entry has its own clock gate, opened for its commit and for reset.
  logic [63:0] pattern_q [16];
  logic [63:0] pattern_reset [16];
  logic [15:0] pattern_clk;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      pattern_reset[entry] = PATTERN_IDENTITY;
    end
    pattern_reset[1] = PATTERN_STRIDE2;
    pattern_reset[2] = PATTERN_STRIDE4;
    pattern_reset[3] = PATTERN_STRIDE8;
    pattern_reset[4] = PATTERN_BITREV;
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_pattern
    logic        entry_load;
    logic [63:0] entry_q;

    assign entry_load = ~rst_n | (host_commit & (host_entry == 4'(entry)));

    vpu_clock_gate u_gate (
      .clk       (vclk),
      .enable    (entry_load),
      .test_en   (scan_en),
      .gated_clk (pattern_clk[entry])
    );

    always_ff @(posedge pattern_clk[entry]) begin
      if (!rst_n) begin
        entry_q <= pattern_reset[entry];
      end
      else begin
        entry_q <= {host_wdata_q, holding_q};
      end
    end

    assign pattern_q[entry] = entry_q;
  end

  // Permute select pipeline
  // The entry is read in the cycle after decode. A commit at the transfer edge
  // itself is therefore already seen, which behaves as a commit one edge earlier
  // and read at decode, so the table still changes whole at one edge for every PERM.
  logic        perm_valid_q;
  logic [63:0] perm_sel_q;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      perm_valid_q <= 1'b0;
    end
    else begin
      perm_valid_q <= ctl_op_q == OP_PERM;
    end
  end

  always_ff @(posedge vclk) begin
    if (ctl_op_q == OP_PERM) begin
      perm_sel_q <= pattern_q[ctl_imm_q[3:0]];
    end
  end

  assign perm_valid = perm_valid_q;
  assign perm_sel = perm_sel_q;

  // Swap arm and serving bank
  logic host_arm;
  logic host_clear_illegal;
  logic host_clear_dropped;

  assign host_arm = host_go & host_write_q & host_is_swap & host_wdata_q[0];
  assign host_clear_illegal = host_go & host_write_q & host_is_status & host_wdata_q[8];
  assign host_clear_dropped = host_go & host_write_q & host_is_status & host_wdata_q[9];

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      swap_armed_q <= 1'b0;
      serve_bank_q <= 1'b0;
      swap_hold_q <= 2'd0;
    end
    else begin
      if (op_takes_swap) begin
        swap_armed_q <= 1'b0;
      end
      else if (host_arm) begin
        swap_armed_q <= 1'b1;
      end
      if (op_takes_swap) begin
        serve_bank_q <= ~serve_bank_q;
      end
      if (op_takes_swap) begin
        swap_hold_q <= SWAP_HOLD_CYCLES;
      end
      else if (swap_hold_q != 2'd0) begin
        swap_hold_q <= swap_hold_q - 2'd1;
      end
    end
  end

  // Sticky status bits
  logic illegal_op_q;
  logic load_dropped_q;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      illegal_op_q <= 1'b0;
      load_dropped_q <= 1'b0;
    end
    else begin
      illegal_op_q <= (op_transfer & op_is_illegal) | (illegal_op_q & ~host_clear_illegal);
      load_dropped_q <= load_drop | (load_dropped_q & ~host_clear_dropped);
    end
  end

  // Twiddle bank access
  logic [7:0]                 tw_wr_en_q;
  logic [7:0]                 tw_rd_en_q;
  logic                       tw_bank_q;
  logic [7:0]                 tw_row_q;
  logic [63:0]                tw_wdata_q;
  logic [7:0]                 host_lane_select;
  logic [TW_READ_LATENCY-1:0] tw_read_pipe_q;
  logic                       tw_read_done;

  assign host_lane_select = host_is_broadcast ? 8'hff : (8'd1 << host_lane);
  assign tw_read_done = tw_read_pipe_q[TW_READ_LATENCY-1];

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      tw_wr_en_q <= 8'd0;
      tw_rd_en_q <= 8'd0;
      tw_read_pipe_q <= '0;
      host_read_wait_q <= 1'b0;
    end
    else begin
      tw_wr_en_q <= (host_go & host_lane_access & host_write_q) ? host_lane_select : 8'd0;
      tw_rd_en_q <= (host_go & host_twiddle_read) ? host_lane_select : 8'd0;
      tw_read_pipe_q <= {tw_read_pipe_q[TW_READ_LATENCY-2:0], host_go & host_twiddle_read};
      if (host_go & host_twiddle_read) begin
        host_read_wait_q <= 1'b1;
      end
      else if (tw_read_done) begin
        host_read_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge vclk) begin
    if (host_go & host_lane_access) begin
      tw_bank_q <= ~serve_bank_q;
      tw_row_q <= host_offset_q[10:3];
      tw_wdata_q <= {host_wdata_q, holding_q};
    end
  end

  assign tw_wr_en = tw_wr_en_q;
  assign tw_rd_en = tw_rd_en_q;
  assign tw_bank = tw_bank_q;
  assign tw_row = tw_row_q;
  assign tw_wdata = tw_wdata_q;

  // Host response
  logic [63:0] pattern_word;
  logic [63:0] twiddle_word;
  logic [31:0] local_rdata;
  logic        host_resp_valid_q;
  logic [31:0] host_resp_rdata_q;
  logic        host_resp_error_q;

  assign pattern_word = pattern_q[host_entry];
  assign twiddle_word = tw_rdata[host_lane];
  assign host_finish = (host_active_q & ~host_read_wait_q & (host_error | (host_go & ~host_twiddle_read))) | tw_read_done;

  always_comb begin
    local_rdata = 32'd0;
    if (host_is_status) begin
      local_rdata = {22'd0, load_dropped_q, illegal_op_q, 6'd0, serve_bank_q, swap_armed_q};
    end
    else if (host_is_swap) begin
      local_rdata = {31'd0, swap_armed_q};
    end
    else if (host_is_pattern) begin
      local_rdata = host_upper_half ? pattern_word[63:32] : pattern_word[31:0];
    end
  end

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      host_resp_valid_q <= 1'b0;
      host_resp_rdata_q <= 32'd0;
      host_resp_error_q <= 1'b0;
    end
    else begin
      host_resp_valid_q <= host_finish;
      if (tw_read_done) begin
        host_resp_rdata_q <= host_upper_half ? twiddle_word[63:32] : twiddle_word[31:0];
        host_resp_error_q <= 1'b0;
      end
      else if (host_finish) begin
        host_resp_rdata_q <= host_write_q ? 32'd0 : local_rdata;
        host_resp_error_q <= host_error;
      end
    end
  end

  assign host_resp_valid = host_resp_valid_q;
  assign host_resp_rdata = host_resp_rdata_q;
  assign host_resp_error = host_resp_error_q;

  // Two-cycle read path check
  // The SDC times tw_rdata into host_resp_rdata_q over two cycles, which holds only if
  // no lane's tw_rdata and no lane select moved at the edge before the one that takes
  // the word. Synthesis ignores the assertion, so these copies are dropped with it.
  logic [7:0][63:0] tw_rdata_before;
  logic [15:2]      host_offset_before;
  logic             reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge vclk) begin
    tw_rdata_before <= tw_rdata;
    host_offset_before <= host_offset_q;
  end

  // The synchronizer flops power up random in two-state runs, so rst_n and tw_read_done can both be high
  // before the pin reset has reached rst_n. The check waits until rst_n has been low once.
  always @(posedge vclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && tw_read_done) begin
      assert (tw_rdata === tw_rdata_before && host_offset_q === host_offset_before)
        else $error("tw_rdata or host_offset_q changed one edge before host_resp_rdata_q took the twiddle word");
    end
  end

  // Reserved op bits and the unused immediate bits
  logic unused_op_bits;

  assign unused_op_bits = &{1'b0, ops_data[27:26], ops_data[5:0]};

endmodule
