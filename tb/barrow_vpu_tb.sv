// Self-checking testbench of barrow_vpu: op driver, load-store unit model, AHB-Lite host and checkers
module barrow_vpu_tb;
  import vpu_tb_pkg::*;

  localparam int SCAN_WIDTH = 21;
  localparam int MEMORY_SIZE = 8192;
  localparam int VRESET_MIN = 32;
  localparam int HRESET_MIN = 8;

  // Clocks
  real vclk_period = 1.01725;
  real hclk_period = 4.069;
  real hclk_phase;
  logic vclk = 0;
  logic hclk = 0;
  string test_name = "workload";
  int seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", vclk_period)) begin
      vclk_period = 1.01725;
    end
    forever begin
      #(vclk_period / 2.0);
      vclk = ~vclk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    hclk_phase = real'((seed * 7919 + 1234) % 4000) / 1000.0;
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // Unit under test
  logic                  vrst_n = 0;
  logic                  ops_valid = 0;
  logic                  ops_ready;
  logic [47:0]           ops_data = '0;
  logic                  ld_valid = 0;
  logic [511:0]          ld_data = '0;
  logic                  st_valid;
  logic [511:0]          st_data;
  logic                  st_ready = 0;
  logic                  hrst_n;
  logic                  ahb_hsel;
  logic [31:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [2:0]            ahb_hburst;
  logic [3:0]            ahb_hprot;
  logic                  ahb_hmastlock;
  logic                  ahb_hready;
  logic [31:0]           ahb_hwdata;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [SCAN_WIDTH-1:0] scan_out;

  barrow_vpu dut (
    .vclk          (vclk),
    .vrst_n        (vrst_n),
    .ops_valid     (ops_valid),
    .ops_ready     (ops_ready),
    .ops_data      (ops_data),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_ready      (st_ready),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ({SCAN_WIDTH{1'b0}}),
    .scan_out      (scan_out)
  );

  vpu_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hready    (ahb_hready),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  logic monitor_enable = 0;
  logic monitor_in_reset = 1;

  vpu_tb_monitor u_monitor (
    .vclk      (vclk),
    .enable    (monitor_enable),
    .in_reset  (monitor_in_reset),
    .ops_ready (ops_ready),
    .st_valid  (st_valid),
    .st_ready  (st_ready),
    .st_data   (st_data)
  );

  // Program in play
  op_t         program_ops[$];
  string       program_waits[$];
  request_t    program_loads[$];
  request_t    program_stores[$];
  vector_t     program_expect[$];
  bit          check_stores = 1;
  logic [31:0] memory[MEMORY_SIZE];
  logic [31:0] memory_expect[MEMORY_SIZE];
  bit          memory_checked[MEMORY_SIZE];
  string       ahb_script[$];
  string       case_meta[string];
  bit          signals[string];
  bit          script_done = 1;

  // Op driver state
  bit     driver_enable = 0;
  bit     hold_ops = 0;
  bit     offering = 0;
  int     op_gap_pct = 0;
  int     op_next = 0;
  int     ops_transferred = 0;
  int     load_cursor = 0;
  int     store_cursor = 0;
  int     pending_loads[16];
  int     dut_stall_cycles = 0;
  longint first_op_edge = -1;
  longint last_op_edge = -1;
  longint last_store_edge = -1;

  // Load-store unit state
  typedef struct {
    int       op_index;
    longint   op_edge;
    int       delay;
    int       vd;
    request_t request;
  } load_entry_t;

  typedef struct {
    int       op_index;
    int       index;
    request_t request;
  } store_entry_t;

  load_entry_t  load_queue[$];
  store_entry_t store_queue[$];
  int  delay_min = 2;
  int  delay_max = 2;
  int  load_gap_pct = 0;
  int  st_ready_pct = 100;
  int  st_stretch_per_mille = 0;
  int  st_low_left = 0;
  bit  st_ready_force_low = 0;
  int  stores_done = 0;
  int  loads_done = 0;
  bit  inject_load = 0;
  bit  loads_in_reset = 0;
  int  injected_loads = 0;

  // vclk reset state, in vclk edges (edge n is the n-th rising edge)
  longint vcycle = 0;
  int     vreset_cycles_left = 40;
  longint vreset_low_edge = 1;
  longint vreset_high_edge = -1;
  bit     vreset_mode = 1;
  bit     store_cancel_pending = 1;
  longint ops_ready_fall_edge = -1;
  longint ops_ready_rise_edge = -1;
  realtime vreset_low_time = 0;
  realtime vreset_high_time = 0;
  realtime vrst_n_rise_time = -1;
  longint watchdog_cycles = 400000;

  // NOPs offered in every cycle, and the edges at which one transferred
  bit     offer_nops = 0;
  bit     nop_edges[longint];

  // Host-visible state of the unit, as far as the bench knows it
  logic [63:0] pattern_model[16];
  logic [31:0] holding_model = 0;
  logic [63:0] twiddle_model[2][8][256];
  bit          twiddle_known[2][8][256];
  bit          serve_bank_model = 0;
  bit          swap_armed_model = 0;

  always @(posedge vclk) begin
    if (vcycle + 1 == vreset_low_edge) begin
      vreset_low_time = $realtime;
    end
    if (vcycle + 1 == vreset_high_edge) begin
      vreset_high_time = $realtime;
    end
    vcycle <= vcycle + 1;
  end

  // ------------------------------------------------------------------
  // Per-cycle work at the falling edge of vclk

  always @(negedge vclk) begin
    longint next_edge;
    next_edge = vcycle + 1;
    step_reset(next_edge);
    check_reset_bounds();
    step_driver(next_edge);
    step_loads(next_edge);
    step_stores(next_edge);
    if (store_queue.size() > 6) begin
      fail($sformatf("%0d stores outstanding, the unit grants only six store credits", store_queue.size()));
    end
    if (load_queue.size() > 16) begin
      fail($sformatf("%0d loads outstanding, the load-destination queue holds sixteen", load_queue.size()));
    end
    if (vcycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d vclk cycles", test_name, vcycle));
      finish_run();
    end
  end

  function automatic void step_reset(longint next_edge);
    if (vreset_cycles_left > 0) begin
      if (vrst_n) begin
        vreset_low_edge = next_edge;
        vreset_high_edge = -1;
        vreset_mode = 1;
        ops_ready_fall_edge = -1;
        ops_ready_rise_edge = -1;
        load_queue.delete();
        for (int r = 0; r < 16; r++) begin
          pending_loads[r] = 0;
        end
        store_cancel_pending = 1;
        vrst_n_rise_time = -1;
        reset_host_model();
      end
      vrst_n = 0;
      vreset_cycles_left--;
    end
    else if (!vrst_n) begin
      vrst_n = 1;
      vrst_n_rise_time = $realtime;
      vreset_high_edge = next_edge;
    end
    if (vreset_mode && vreset_high_edge >= 0 && vcycle >= vreset_high_edge) begin
      vreset_mode = 0;
    end
    monitor_in_reset = vreset_mode || (vreset_high_edge >= 0 && vcycle <= vreset_high_edge + 12);
  endfunction

  // An edge named from f, and from r once vrst_n has risen
  function automatic string vreset_edge_text(longint edge_number);
    string text;
    text = $sformatf("f+%0d", edge_number - vreset_low_edge);
    if (vreset_high_edge >= 0 && edge_number >= vreset_high_edge) begin
      text = {text, $sformatf(" (r+%0d)", edge_number - vreset_high_edge)};
    end
    else if (vreset_high_edge >= 0) begin
      text = {text, $sformatf(" (r-%0d)", vreset_high_edge - edge_number)};
    end
    return text;
  endfunction

  // Bounds of the vclk reset at the ports, with f the first edge that samples vrst_n low and r the
  // first that samples it high. Each check looks at the ports just after edge vcycle.
  function automatic void check_reset_bounds();
    longint f;
    longint r;
    f = vreset_low_edge;
    r = vreset_high_edge;
    if (f >= 0 && ops_ready_fall_edge < 0 && ops_ready === 1'b0) begin
      ops_ready_fall_edge = vcycle;
    end

    // ops_ready is low from edge f+2 and high again from edge r+6, when nothing is outstanding
    if (vcycle >= f + 2 && (r < 0 || vcycle <= r + 5)) begin
      if (ops_ready !== 1'b0) begin
        fail($sformatf("ops_ready %b after edge %s of a vclk reset, expected low from f+2 to r+5",
                       ops_ready, vreset_edge_text(vcycle)));
      end
    end
    if (r >= 0 && ops_ready_rise_edge < 0 && vcycle >= r + 6) begin
      if (ops_ready !== 1'b1) begin
        fail($sformatf("ops_ready %b after edge r+%0d of a vclk reset, expected high again from r+6", ops_ready, vcycle - r));
      end
      ops_ready_rise_edge = vcycle;
      monitor_enable = 1;
    end

    // st_valid is low from edge f+3. The first op after the reset transfers at r+7 at the earliest and
    // puts its store in the queue three edges later, so st_valid stays low up to r+9.
    if (vcycle >= f + 3 && (r < 0 || vcycle <= r + 9)) begin
      if (st_valid !== 1'b0) begin
        fail($sformatf("st_valid %b after edge %s of a vclk reset, expected low from f+3 to r+9",
                       st_valid, vreset_edge_text(vcycle)));
      end
    end
    if (store_cancel_pending && vcycle >= vreset_low_edge + 3 && st_valid === 1'b0) begin
      store_queue.delete();
      store_cancel_pending = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Op driver

  function automatic bit reads_register(op_t op, int register);
    int code;
    code = opcode(op);
    if (op[10] && int'(op[9:6]) == register) begin
      return 1;
    end
    if ((code == OP_BFLY || code == OP_TWMUL || code == OP_TWMAC || code == OP_PERM) && int'(op[35:32]) == register) begin
      return 1;
    end
    if ((code == OP_BFLY || code == OP_TWMAC) && int'(op[31:28]) == register) begin
      return 1;
    end
    return 0;
  endfunction

  // The core's scoreboard: every load that an op reads must have transferred at an earlier edge
  function automatic bit sources_loaded(op_t op);
    for (int r = 0; r < 16; r++) begin
      if (pending_loads[r] > 0 && reads_register(op, r)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void step_driver(longint next_edge);
    if (offer_nops) begin
      ops_valid = 1;
      ops_data = nop_word();
      if (ops_ready === 1'b1) begin
        nop_edges[next_edge] = 1;
      end
      return;
    end
    if (!driver_enable) begin
      ops_valid = 0;
      offering = 0;
      return;
    end
    if (!offering) begin
      while (op_next < program_ops.size() && program_waits[op_next] != "" && signals.exists(program_waits[op_next])) begin
        op_next++;
      end
      if (op_next < program_ops.size() && program_waits[op_next] == "" && !hold_ops && sources_loaded(program_ops[op_next])) begin
        if (op_gap_pct == 0 || ($urandom % 100) >= op_gap_pct) begin
          offering = 1;
        end
      end
    end
    if (offering) begin
      ops_valid = 1;
      ops_data = program_ops[op_next];
      if (ops_ready === 1'b1) begin
        if (!vreset_mode) begin
          op_transferred(program_ops[op_next], op_next, next_edge);
          op_next++;
          offering = 0;
        end
      end
      else if (!vreset_mode) begin
        dut_stall_cycles++;
      end
    end
    else begin
      ops_valid = 0;
      ops_data = {$urandom, $urandom};
    end
  endfunction

  // NOP with random unused fields and neither ld_en nor st_en
  function automatic op_t nop_word();
    op_t op;
    op = {$urandom, $urandom};
    op[47:44] = 4'(OP_NOP);
    op[15] = 1'b0;
    op[10] = 1'b0;
    return op;
  endfunction

  function automatic int pick_delay();
    if (delay_max <= delay_min) begin
      return delay_min;
    end
    return delay_min + int'($urandom % (delay_max - delay_min + 1));
  endfunction

  function automatic void op_transferred(op_t op, int index, longint op_edge);
    load_entry_t load;
    store_entry_t store;
    if (first_op_edge < 0) begin
      first_op_edge = op_edge;
    end
    last_op_edge = op_edge;
    ops_transferred++;
    if (opcode(op) == OP_TWSWAP && swap_armed_model) begin
      serve_bank_model = !serve_bank_model;
      swap_armed_model = 0;
    end
    if (op[15]) begin
      if (load_cursor >= program_loads.size()) begin
        fail($sformatf("op %0d has ld_en but the program has no load request left", index));
      end
      else begin
        load.op_index = index;
        load.op_edge = op_edge;
        load.delay = pick_delay();
        load.vd = int'(op[14:11]);
        load.request = program_loads[load_cursor];
        load_queue.push_back(load);
        pending_loads[load.vd]++;
        load_cursor++;
      end
    end
    if (op[10]) begin
      if (store_cursor >= program_stores.size()) begin
        fail($sformatf("op %0d has st_en but the program has no store request left", index));
      end
      else begin
        store.op_index = index;
        store.index = store_cursor;
        store.request = program_stores[store_cursor];
        store_queue.push_back(store);
        store_cursor++;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Load-store unit model

  function automatic int address_of(request_t request, int position);
    int address;
    address = (request.base + position * request.stride) % MEMORY_SIZE;
    if (address < 0) begin
      address += MEMORY_SIZE;
    end
    return address;
  endfunction

  function automatic vector_t read_vector(request_t request);
    vector_t vector;
    for (int i = 0; i < 16; i++) begin
      vector[32 * i +: 32] = memory[address_of(request, i)];
    end
    return vector;
  endfunction

  function automatic void write_vector(request_t request, vector_t vector);
    for (int i = 0; i < 16; i++) begin
      memory[address_of(request, i)] = vector[32 * i +: 32];
    end
  endfunction

  function automatic bit requests_overlap(request_t first, request_t second);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (address_of(first, i) == address_of(second, j)) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // A load waits for every earlier store that writes one of its addresses
  function automatic bit load_blocked(load_entry_t load);
    foreach (store_queue[i]) begin
      if (store_queue[i].op_index < load.op_index && requests_overlap(store_queue[i].request, load.request)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void step_loads(longint next_edge);
    load_entry_t head;
    ld_valid = 0;

    // Loads at the edges f+3 to r+2 must be ignored. The first and the last edges always get one.
    if (loads_in_reset && next_edge >= vreset_low_edge + 3 && (vreset_high_edge < 0 || next_edge <= vreset_high_edge + 2)) begin
      if (next_edge == vreset_low_edge + 3 || (vreset_high_edge >= 0 && next_edge > vreset_high_edge) || ($urandom % 2) == 0) begin
        ld_valid = 1;
        ld_data = {16{$urandom}};
      end
      return;
    end
    if (vreset_mode) begin
      return;
    end
    if (inject_load) begin
      if (load_queue.size() == 0) begin
        ld_valid = 1;
        ld_data = {16{$urandom}};
        inject_load = 0;
        injected_loads++;
      end
      return;
    end
    if (load_queue.size() == 0) begin
      return;
    end
    head = load_queue[0];
    if (next_edge - head.op_edge < longint'(head.delay)) begin
      return;
    end
    if (load_gap_pct > 0 && ($urandom % 100) < load_gap_pct) begin
      return;
    end
    if (load_blocked(head)) begin
      return;
    end
    ld_valid = 1;
    ld_data = read_vector(head.request);
    pending_loads[head.vd]--;
    void'(load_queue.pop_front());
    loads_done++;
  endfunction

  function automatic void step_stores(longint next_edge);
    store_entry_t entry;
    bit ready;
    if (st_low_left > 0) begin
      st_low_left--;
      ready = 0;
    end
    else if (st_stretch_per_mille > 0 && ($urandom % 1000) < st_stretch_per_mille) begin
      st_low_left = 20 + int'($urandom % 100);
      ready = 0;
    end
    else begin
      ready = (st_ready_pct >= 100) || (($urandom % 100) < st_ready_pct);
    end
    if (st_ready_force_low) begin
      ready = 0;
    end
    st_ready = ready;

    // st_valid means nothing before the first reset has acted
    if (vcycle < 4) begin
      return;
    end
    if (st_valid === 1'b1 && ready) begin
      if (store_queue.size() == 0) begin
        fail("store transfer with no st_en op waiting for it");
      end
      else begin
        entry = store_queue.pop_front();
        if (check_stores && entry.index < program_expect.size() && st_data !== program_expect[entry.index]) begin
          fail($sformatf("store %0d (op %0d) mismatch: got %h expected %h", entry.index, entry.op_index,
                         st_data, program_expect[entry.index]));
        end
        write_vector(entry.request, st_data);
        stores_done++;
        last_store_edge = next_edge;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Host model and AHB accesses

  function automatic void reset_host_model();
    for (int e = 0; e < 16; e++) begin
      pattern_model[e] = reset_pattern(e);
    end
    holding_model = 0;
    serve_bank_model = 0;
    swap_armed_model = 0;
  endfunction

  function automatic logic [15:0] twiddle_offset(int lane, int row, bit high);
    return REG_TWIDDLE + 16'(lane * 16'h800) + 16'(row * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] pattern_offset(int entry, bit high);
    return REG_PATTERN + 16'(entry * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  // Effect of a write that got OKAY
  function automatic void model_write(logic [15:0] offset, logic [31:0] data);
    int lane;
    int row;
    bit loading;
    loading = !serve_bank_model;
    if (offset == REG_SWAP) begin
      if (data[0]) begin
        swap_armed_model = 1;
      end
    end
    else if (offset >= REG_PATTERN && offset < REG_PATTERN + 16'h80) begin
      if (offset[2]) begin
        pattern_model[(offset - REG_PATTERN) / 8] = {data, holding_model};
      end
      else begin
        holding_model = data;
      end
    end
    else if (offset >= REG_TWIDDLE && offset < REG_BROADCAST + 16'h800) begin
      if (!offset[2]) begin
        holding_model = data;
      end
      else if (offset >= REG_BROADCAST) begin
        row = (offset - REG_BROADCAST) / 8;
        for (int l = 0; l < 8; l++) begin
          twiddle_model[loading][l][row] = {data, holding_model};
          twiddle_known[loading][l][row] = 1;
        end
      end
      else begin
        lane = (offset - REG_TWIDDLE) / 16'h800;
        row = ((offset - REG_TWIDDLE) % 16'h800) / 8;
        twiddle_model[loading][lane][row] = {data, holding_model};
        twiddle_known[loading][lane][row] = 1;
      end
    end
  endfunction

  // Expected read data, where the bench knows it
  function automatic bit model_read(logic [15:0] offset, output logic [31:0] data);
    int lane;
    int row;
    logic [63:0] word;
    data = '0;
    if (offset == REG_ID) begin
      data = ID_VALUE;
      return 1;
    end
    if (offset == REG_SWAP) begin
      data = {31'b0, swap_armed_model};
      return 1;
    end
    if (offset >= REG_PATTERN && offset < REG_PATTERN + 16'h80) begin
      word = pattern_model[(offset - REG_PATTERN) / 8];
      data = offset[2] ? word[63:32] : word[31:0];
      return 1;
    end
    if (offset >= REG_TWIDDLE && offset < REG_BROADCAST) begin
      lane = (offset - REG_TWIDDLE) / 16'h800;
      row = ((offset - REG_TWIDDLE) % 16'h800) / 8;
      word = twiddle_model[!serve_bank_model][lane][row];
      data = offset[2] ? word[63:32] : word[31:0];
      return twiddle_known[!serve_bank_model][lane][row];
    end
    return 0;
  endfunction

  task automatic ahb_access(input bit write, input logic [15:0] offset, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output bit error);
    u_ahb.access(write, offset, wdata, size, 1'b0, rdata, error);
  endtask

  task automatic expect_write(input logic [15:0] offset, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_access(1, offset, data, 3'd2, rdata, error);
    if (error) begin
      fail($sformatf("AHB write %04h <- %08h got ERROR, expected OKAY", offset, data));
    end
    else begin
      model_write(offset, data);
    end
  endtask

  task automatic expect_read(input logic [15:0] offset, input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] rdata;
    bit error;
    ahb_access(0, offset, '0, 3'd2, rdata, error);
    if (error) begin
      fail($sformatf("AHB read %04h got ERROR, expected OKAY", offset));
    end
    else if ((rdata & mask) !== (data & mask)) begin
      fail($sformatf("AHB read %04h returned %08h, expected %08h (mask %08h)", offset, rdata, data, mask));
    end
  endtask

  // Read checked against the host model
  task automatic check_read(input logic [15:0] offset);
    logic [31:0] expected;
    if (model_read(offset, expected)) begin
      expect_read(offset, expected, 32'hffff_ffff);
    end
    else begin
      fail($sformatf("bench error: no expected value for offset %04h", offset));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] offset, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    ahb_access(write, offset, $urandom, size, rdata, error);
    if (!error) begin
      fail($sformatf("AHB %s %04h (%s) got OKAY, expected ERROR", write ? "write" : "read", offset, what));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    ahb_access(0, REG_STATUS, '0, 3'd2, status, error);
    if (error) begin
      fail("STATUS read got ERROR");
    end
    else if ((status & 32'hffff_fcfc) != 0) begin
      fail($sformatf("STATUS %08h has reserved bits set", status));
    end
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_status(status);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS never reached %08h under mask %08h (%s), last %08h", value, mask, what, status));
  endtask

  task automatic wait_vclk(int cycles);
    repeat (cycles) begin
      @(negedge vclk);
    end
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) begin
      @(negedge hclk);
    end
  endtask

  // ------------------------------------------------------------------
  // Case files

  function automatic string trim(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t" || text[first] == "\n" || text[first] == "\r")) begin
      first++;
    end
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r")) begin
      last--;
    end
    if (last < first) begin
      return "";
    end
    return text.substr(first, last);
  endfunction

  function automatic bit read_lines(string path, ref string lines[$]);
    int file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      line = trim(line);
      if (line != "" && line[0] != "#") begin
        lines.push_back(line);
      end
    end
    $fclose(file);
    return 1;
  endfunction

  function automatic logic [31:0] parse_hex(string text);
    logic [31:0] value;
    if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) begin
      text = text.substr(2, text.len() - 1);
    end
    value = '0;
    void'($sscanf(text, "%h", value));
    return value;
  endfunction

  function automatic bit read_requests(string path, ref request_t requests[$]);
    string lines[$];
    request_t request;
    requests.delete();
    if (!read_lines(path, lines)) begin
      return 0;
    end
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%d %d", request.base, request.stride) != 2) begin
        fail($sformatf("%s line %0d unreadable: %s", path, i + 1, lines[i]));
      end
      requests.push_back(request);
    end
    return 1;
  endfunction

  function automatic bit read_memory(string path, bit expect_file);
    string lines[$];
    logic [31:0] word;
    if (!read_lines(path, lines)) begin
      return 0;
    end
    if (lines.size() != MEMORY_SIZE) begin
      fail($sformatf("%s has %0d lines, expected %0d", path, lines.size(), MEMORY_SIZE));
      return 0;
    end
    foreach (lines[a]) begin
      if (expect_file) begin
        memory_checked[a] = !(lines[a][0] == "x" || lines[a][0] == "X");
        memory_expect[a] = memory_checked[a] ? parse_hex(lines[a]) : '0;
      end
      else begin
        memory[a] = parse_hex(lines[a]);
      end
    end
    return 1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    string lines[$];
    string key;
    string value;
    string label;
    vector_t vector;
    op_t op;
    folder = {"tests/cases/", name, "/"};
    program_ops.delete();
    program_waits.delete();
    program_expect.delete();
    case_meta.delete();
    if (!read_lines({folder, "ops.txt"}, lines)) begin
      fail($sformatf("case %s: %sops.txt missing", name, folder));
      return 0;
    end
    foreach (lines[i]) begin
      if (lines[i].len() > 5 && lines[i].substr(0, 4) == "WAIT ") begin
        label = trim(lines[i].substr(5, lines[i].len() - 1));
        program_ops.push_back('0);
        program_waits.push_back(label);
      end
      else begin
        op = '0;
        void'($sscanf(lines[i], "%h", op));
        program_ops.push_back(op);
        program_waits.push_back("");
      end
    end
    if (!read_requests({folder, "loads.txt"}, program_loads) || !read_requests({folder, "stores.txt"}, program_stores)) begin
      fail($sformatf("case %s: loads.txt or stores.txt missing", name));
      return 0;
    end
    if (!read_memory({folder, "mem_init.hex"}, 0) || !read_memory({folder, "mem_expect.hex"}, 1)) begin
      fail($sformatf("case %s: mem_init.hex or mem_expect.hex missing or short", name));
      return 0;
    end
    if (!read_lines({folder, "st_expect.hex"}, lines)) begin
      fail($sformatf("case %s: st_expect.hex missing", name));
      return 0;
    end
    foreach (lines[i]) begin
      vector = '0;
      void'($sscanf(lines[i], "%h", vector));
      program_expect.push_back(vector);
    end
    if (!read_lines({folder, "ahb.txt"}, ahb_script)) begin
      ahb_script.delete();
    end
    if (read_lines({folder, "meta.txt"}, lines)) begin
      foreach (lines[i]) begin
        if ($sscanf(lines[i], "%s %s", key, value) == 2) begin
          case_meta[key] = value;
        end
      end
    end
    check_stores = 1;
    $display("case %s: %0d ops, %0d loads, %0d stores, %0d host commands", name, program_ops.size(),
             program_loads.size(), program_stores.size(), ahb_script.size());
    if (program_expect.size() != program_stores.size()) begin
      fail($sformatf("case %s: %0d expected stores for %0d store requests", name, program_expect.size(), program_stores.size()));
    end
    return 1;
  endfunction

  // Host script of a case
  task automatic run_script();
    string command;
    string label;
    logic [31:0] offset;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    string fields[4];
    int count;
    bit error;
    bit matched;
    script_done = 0;
    foreach (ahb_script[i]) begin
      count = $sscanf(ahb_script[i], "%s %s %s %s", fields[0], fields[1], fields[2], fields[3]);
      command = fields[0];
      if (command == "SIGNAL") begin
        signals[fields[1]] = 1;
      end
      else if (command == "WAITOPS") begin
        count = fields[1].atoi();
        while (ops_transferred < count) begin
          @(negedge vclk);
        end
      end
      else if (command == "W" || command == "WE") begin
        offset = parse_hex(fields[1]);
        data = parse_hex(fields[2]);
        ahb_access(1, offset[15:0], data, 3'd2, rdata, error);
        if (error != (command == "WE")) begin
          fail($sformatf("host script line %0d (%s): got %s", i + 1, ahb_script[i], error ? "ERROR" : "OKAY"));
        end
        else if (!error) begin
          model_write(offset[15:0], data);
        end
      end
      else if (command == "R" || command == "RE") begin
        offset = parse_hex(fields[1]);
        data = (command == "R") ? parse_hex(fields[2]) : '0;
        ahb_access(0, offset[15:0], '0, 3'd2, rdata, error);
        if (error != (command == "RE")) begin
          fail($sformatf("host script line %0d (%s): got %s", i + 1, ahb_script[i], error ? "ERROR" : "OKAY"));
        end
        else if (!error && rdata !== data) begin
          fail($sformatf("host script line %0d (%s): read %08h", i + 1, ahb_script[i], rdata));
        end
      end
      else if (command == "POLL") begin
        offset = parse_hex(fields[1]);
        mask = parse_hex(fields[2]);
        data = parse_hex(fields[3]);
        matched = 0;
        for (int tries = 0; tries < 5000 && !matched; tries++) begin
          ahb_access(0, offset[15:0], '0, 3'd2, rdata, error);
          matched = !error && ((rdata & mask) == data);
        end
        if (!matched) begin
          fail($sformatf("host script line %0d (%s): never matched, last read %08h", i + 1, ahb_script[i], rdata));
        end
      end
      else begin
        fail($sformatf("host script line %0d unknown: %s", i + 1, ahb_script[i]));
      end
    end
    script_done = 1;
  endtask

  // ------------------------------------------------------------------
  // Running a program

  task automatic start_program();
    if (load_queue.size() != 0 || store_queue.size() != 0) begin
      fail($sformatf("program started with %0d loads and %0d stores of the last one outstanding", load_queue.size(), store_queue.size()));
    end
    op_next = 0;
    offering = 0;
    ops_transferred = 0;
    load_cursor = 0;
    store_cursor = 0;
    stores_done = 0;
    loads_done = 0;
    dut_stall_cycles = 0;
    first_op_edge = -1;
    last_op_edge = -1;
    last_store_edge = -1;
    driver_enable = 1;
  endtask

  function automatic bit program_finished();
    return op_next >= program_ops.size() && !offering && load_queue.size() == 0 && store_queue.size() == 0;
  endfunction

  task automatic finish_program(string name, bit check_memory);
    int mismatches;
    while (!program_finished()) begin
      @(negedge vclk);
    end
    wait_vclk(8);
    if (store_cursor != program_stores.size() || load_cursor != program_loads.size()) begin
      fail($sformatf("%s: %0d of %0d load requests and %0d of %0d store requests used", name, load_cursor,
                     program_loads.size(), store_cursor, program_stores.size()));
    end
    if (st_valid === 1'b1) begin
      fail($sformatf("%s: st_valid high after the last store", name));
    end
    if (check_memory) begin
      mismatches = 0;
      for (int a = 0; a < MEMORY_SIZE; a++) begin
        if (memory_checked[a] && memory[a] !== memory_expect[a]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: memory[%0d] = %08h, expected %08h", name, a, memory[a], memory_expect[a]));
          end
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("%s: %0d memory words differ from the expected memory", name, mismatches));
      end
    end
    $display("%s: %0d ops, %0d loads and %0d stores done, edges %0d to %0d", name, ops_transferred, loads_done,
             stores_done, first_op_edge, last_store_edge);
  endtask

  task automatic run_case(string name);
    logic [31:0] status;
    logic [31:0] expected;
    if (!load_case(name)) begin
      return;
    end
    signals.delete();
    start_program();
    fork
      run_script();
    join_none
    finish_program(name, 1);
    while (!script_done) begin
      @(negedge vclk);
    end
    read_status(status);
    expected = case_meta.exists("expect_status") ? parse_hex(case_meta["expect_status"]) : '0;
    if ((status & 32'h300) !== (expected & 32'h300)) begin
      fail($sformatf("case %s: STATUS %08h, expected bits 9:8 of %08h", name, status, expected));
    end
  endtask

  function automatic int case_delay(int fallback);
    if (case_meta.exists("lsu_delay")) begin
      return case_meta["lsu_delay"].atoi();
    end
    return fallback;
  endfunction

  // ------------------------------------------------------------------
  // Programs made by the bench, checked with the bench's own arithmetic.
  // Loads fill registers 0 to 7 from buffer 0, compute results go to 8 to 15, and stores go to buffer 1,
  // so no load waits for a store and no load and compute op write one register.

  function automatic void generate_program(int count, int perm_entries, bit use_twiddle, bit use_illegal, int memory_pct);
    bit          valid[16];
    int          written[16];
    vector_t     value[16];
    int          usable[$];
    int          rows[$];
    logic [63:0] words[8];
    logic [1023:0] pair;
    request_t    request;
    vector_t     result;
    op_t         op;
    int          code;
    int          choice;
    int          vd0;
    int          vd1;
    int          vs0;
    int          vs1;
    int          imm;
    bit          ld_en;
    bit          st_en;
    int          ld_vd;
    int          st_vs;
    bit          known;
    program_ops.delete();
    program_waits.delete();
    program_loads.delete();
    program_stores.delete();
    program_expect.delete();
    check_stores = 1;
    for (int a = 0; a < MEMORY_SIZE; a++) begin
      memory[a] = $urandom;
      memory_expect[a] = memory[a];
      memory_checked[a] = 1;
    end
    for (int r = 0; r < 16; r++) begin
      valid[r] = 0;
      written[r] = -100;
    end
    if (use_twiddle) begin
      for (int row = 0; row < 256; row++) begin
        known = 1;
        for (int l = 0; l < 8; l++) begin
          known &= twiddle_known[serve_bank_model][l][row];
        end
        if (known) begin
          rows.push_back(row);
        end
      end
    end
    for (int slot = 0; slot < count; slot++) begin
      usable.delete();
      for (int r = 0; r < 16; r++) begin
        if (valid[r] && (r < 8 || slot - written[r] >= 5)) begin
          usable.push_back(r);
        end
      end
      vd0 = 8 + int'($urandom % 8);
      vd1 = ($urandom % 8 == 0) ? vd0 : 8 + int'($urandom % 8);
      vs0 = usable.size() > 0 ? usable[$urandom % usable.size()] : 0;
      vs1 = usable.size() > 0 ? usable[$urandom % usable.size()] : 0;
      imm = int'($urandom % 4096);
      choice = int'($urandom % 100);
      code = OP_NOP;
      if (usable.size() > 0) begin
        if (choice < 40) begin
          code = OP_BFLY;
        end
        else if (choice < 60) begin
          code = OP_PERM;
          imm = (imm & 12'hff0) | int'($urandom % perm_entries);
        end
        else if (choice < 80 && use_twiddle && rows.size() > 0) begin
          code = ($urandom % 2) ? OP_TWMUL : OP_TWMAC;
          imm = (imm & 12'hc00) | (int'($urandom % 4) << 8) | rows[$urandom % rows.size()];
        end
      end
      if (use_illegal && choice >= 90) begin
        code = 6 + int'($urandom % 10);
      end
      ld_en = slot == 0 || ($urandom % 100) < memory_pct;
      ld_vd = int'($urandom % 8);
      st_en = usable.size() > 0 && ($urandom % 100) < memory_pct;
      st_vs = usable.size() > 0 ? usable[$urandom % usable.size()] : 0;
      op = make_op(code, vd0, vd1, vs0, vs1, imm, ld_en, ld_vd, st_en, st_vs);
      program_ops.push_back(op);
      program_waits.push_back("");

      // Store reads the register before this op writes anything
      if (st_en) begin
        request.stride = 1 + int'($urandom % 16);
        request.base = 4096 + int'($urandom % (4096 - 15 * request.stride));
        program_stores.push_back(request);
        program_expect.push_back(value[st_vs]);
        for (int i = 0; i < 16; i++) begin
          memory_expect[address_of(request, i)] = value[st_vs][32 * i +: 32];
        end
      end

      // Compute result
      case (code)
        OP_BFLY: begin
          pair = bfly(value[vs0], value[vs1], imm);
          value[vd0] = pair[511:0];
          value[vd1] = pair[1023:512];
          valid[vd0] = 1;
          valid[vd1] = 1;
          written[vd0] = slot;
          written[vd1] = slot;
        end
        OP_PERM: begin
          value[vd0] = perm(value[vs0], pattern_model[imm & 15]);
          valid[vd0] = 1;
          written[vd0] = slot;
        end
        OP_TWMUL, OP_TWMAC: begin
          for (int l = 0; l < 8; l++) begin
            words[l] = twiddle_model[serve_bank_model][l][imm & 255];
          end
          value[vd0] = twiddle_op(value[vs0], value[vs1], words, (imm >> 8) & 3, code == OP_TWMAC);
          valid[vd0] = 1;
          written[vd0] = slot;
        end
        default: begin
        end
      endcase

      // Load lands after this op's reads
      if (ld_en) begin
        request.stride = 1 + int'($urandom % 16);
        request.base = int'($urandom % (4096 - 15 * request.stride));
        program_loads.push_back(request);
        value[ld_vd] = read_vector(request);
        valid[ld_vd] = 1;
      end
    end
  endfunction

  task automatic run_generated(string name, int count, int perm_entries, bit use_twiddle, bit use_illegal);
    generate_program(count, perm_entries, use_twiddle, use_illegal, 60);
    start_program();
    finish_program(name, 1);
  endtask

  // Random traffic that is not checked, to leave the unit in a random state
  task automatic start_random_traffic(int count);
    generate_program(count, 16, 0, 1, 70);
    check_stores = 0;
    start_program();
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic pulse_vreset(int cycles);
    @(negedge vclk);
    vreset_cycles_left = cycles;
    @(negedge vclk);
    while (vreset_mode) begin
      @(negedge vclk);
    end
  endtask

  // Returns at an hclk falling edge such that an address phase presented there is taken at least
  // cycles hclk periods after the given time
  task automatic wait_hclk_after(realtime start, int cycles);
    @(negedge hclk);
    while ($realtime + hclk_period / 2.0 < start + cycles * hclk_period) begin
      @(negedge hclk);
    end
  endtask

  // A crossing access is served normally from four hclk cycles after edge r of a vclk reset and from
  // edge k+3 of an hclk reset, so the next access is placed at the first hclk edge that both allow
  task automatic wait_vclk_side_ready();
    while (vreset_mode || ops_ready_rise_edge < 0) begin
      @(negedge vclk);
    end
    wait_hclk_after(vreset_high_time, 4);
    while (!hrst_n || u_ahb.hcycle + 1 < u_ahb.reset_high_edge + 3) begin
      @(negedge hclk);
    end
  endtask

  task automatic report_vreset();
    $display("vclk reset: low from edge %0d to %0d, ops_ready low from edge %0d, high again at edge %0d",
             vreset_low_edge, vreset_high_edge - 1, ops_ready_fall_edge, ops_ready_rise_edge);
    if (ops_ready_fall_edge > vreset_low_edge + 2) begin
      fail($sformatf("ops_ready fell %0d edges after vrst_n was sampled low, expected 2 at most", ops_ready_fall_edge - vreset_low_edge));
    end
  endtask

  // Returns when an access can be placed at edge k+3 at the earliest
  task automatic pulse_hreset(int cycles);
    @(negedge hclk);
    u_ahb.reset_cycles_left = cycles;
    while (u_ahb.reset_cycles_left > 0 || !hrst_n) begin
      @(negedge hclk);
    end
    wait_hclk(3);
  endtask

  // Stop the program in flight, cancelling its loads and stores, and reset the vclk side.
  // With fresh_ops the next program is offered while the reset is still on, so that its first op
  // meets the first cycle in which ops_ready is high.
  task automatic vreset_mid_traffic(int cycles, int fresh_ops);
    @(negedge vclk);
    vreset_cycles_left = cycles;
    driver_enable = 0;
    @(negedge vclk);
    while (store_cancel_pending) begin
      @(negedge vclk);
    end
    program_ops.delete();
    program_waits.delete();
    if (fresh_ops > 0) begin
      generate_program(fresh_ops, 16, 0, 0, 60);
      start_program();
    end
    while (vreset_mode) begin
      @(negedge vclk);
    end
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    longint cycles;
    if (!load_case("fft")) begin
      return;
    end
    delay_min = case_delay(2);
    delay_max = delay_min;
    watchdog_cycles = vcycle + 2000000;
    run_case("fft");
    cycles = last_store_edge - first_op_edge + 1;
    $display("FIGURE fft_cycles %0d", cycles);
    if (cycles > 3300) begin
      $display("note: fft_cycles %0d is over the 3,300-cycle goal", cycles);
    end
    else begin
      $display("fft_cycles %0d meets the 3,300-cycle goal", cycles);
    end
  endtask

  task automatic set_random_traffic(bit long_stretches);
    delay_min = 1;
    delay_max = 8;
    load_gap_pct = 20;
    op_gap_pct = 15;
    st_ready_pct = 70;
    st_stretch_per_mille = long_stretches ? 8 : 0;
    u_ahb.noise_pct = 30;
    u_ahb.other_wait_max = 3;
    u_ahb.idle_select_pct = 30;
  endtask

  task automatic set_quiet_traffic();
    delay_min = 2;
    delay_max = 2;
    load_gap_pct = 0;
    op_gap_pct = 0;
    st_ready_pct = 100;
    st_stretch_per_mille = 0;
    u_ahb.noise_pct = 0;
    u_ahb.idle_select_pct = 0;
  endtask

  task automatic test_random();
    set_random_traffic(seed == 2);
    run_case(seed == 2 ? "random2" : "random1");
  endtask

  task automatic test_store_rate();
    int half;
    int baseline;
    int during;
    int remaining;
    longint phase_edge;
    real rate;
    bit fell;
    if (!load_case("store_rate")) begin
      return;
    end
    set_quiet_traffic();
    delay_min = case_delay(2);
    delay_max = delay_min;
    signals.delete();
    start_program();
    fork
      run_script();
    join_none
    half = program_ops.size() / 2;

    // Full rate with st_ready high
    while (ops_transferred < 16 && !program_finished()) begin
      @(negedge vclk);
    end
    baseline = dut_stall_cycles;
    phase_edge = last_op_edge;
    while (ops_transferred < half && !program_finished()) begin
      @(negedge vclk);
    end
    rate = real'(ops_transferred - 16) / real'(last_op_edge - phase_edge);
    $display("FIGURE store_ops_per_cycle %0.3f", rate);
    if (dut_stall_cycles != baseline) begin
      fail($sformatf("ops_ready fell %0d times in steady state with st_ready high", dut_stall_cycles - baseline));
    end

    // st_ready low for 200 cycles while ops keep coming
    st_ready_force_low = 1;
    baseline = store_cursor;
    remaining = program_stores.size() - store_cursor + store_queue.size();
    fell = 0;
    for (int i = 0; i < 200; i++) begin
      @(negedge vclk);
      fell |= (ops_ready === 1'b0);
    end
    during = store_cursor - baseline;
    $display("store_rate: %0d store ops transferred while st_ready was low for 200 cycles", during);
    if (remaining > 6 && (!fell || ops_ready !== 1'b0)) begin
      fail("ops_ready did not fall while st_ready was held low");
    end
    if (store_queue.size() > 6) begin
      fail($sformatf("%0d stores outstanding with st_ready low", store_queue.size()));
    end
    st_ready_force_low = 0;
    baseline = ops_transferred;
    wait_vclk(20);
    if (ops_transferred == baseline && !program_finished()) begin
      fail("traffic did not resume after st_ready rose");
    end
    finish_program("store_rate", 1);
  endtask

  task automatic test_vreset();
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    set_random_traffic(0);
    u_ahb.noise_pct = 0;

    // Host state that the reset must clear or keep
    expect_write(twiddle_offset(3, 7, 0), 32'h1234_5678);
    expect_write(twiddle_offset(3, 7, 1), 32'h9abc_def0);
    expect_write(pattern_offset(5, 0), 32'h0123_4567);
    expect_write(pattern_offset(5, 1), 32'h89ab_cdef);
    expect_write(REG_SWAP, 32'h1);

    // Random traffic, then the reset at its minimum length, with loads arriving during it. The STATUS
    // read is placed at the first hclk edge at least four hclk cycles after f, from which it must get ERROR.
    loads_in_reset = 1;
    start_random_traffic(400);
    wait_vclk(60 + int'($urandom % 100));
    fork
      vreset_mid_traffic(VRESET_MIN, 300);
      begin
        @(negedge vclk);
        @(negedge vclk);
        while (!vreset_mode || vcycle < vreset_low_edge) begin
          @(negedge vclk);
        end
        wait_hclk_after(vreset_low_time, 4);
        u_ahb.access(0, REG_STATUS, '0, 3'd2, 1'b1, rdata, error);
        $display("STATUS read taken %0.3f hclk cycles after edge f of the vclk reset: %s",
                 (u_ahb.marked_address_time - vreset_low_time) / hclk_period, error ? "ERROR" : "OKAY");
        if (vrst_n_rise_time >= 0 && u_ahb.marked_address_time >= vrst_n_rise_time) begin
          fail("bench: the STATUS read was taken after vrst_n rose");
        end
        else if (u_ahb.marked_address_time < vreset_low_time + 4.0 * hclk_period - 0.002) begin
          fail("bench: the STATUS read was taken less than four hclk cycles after edge f");
        end
        else if (!error) begin
          fail("STATUS read taken four hclk cycles after edge f of the vclk reset got OKAY, expected ERROR");
        end
        ahb_access(0, REG_ID, '0, 3'd2, rdata, error);
        if (error || rdata !== ID_VALUE) begin
          fail($sformatf("ID read during the vclk reset: %s %08h", error ? "ERROR" : "OKAY", rdata));
        end
      end
    join
    while (vcycle < vreset_high_edge + 2) begin
      @(negedge vclk);
    end
    loads_in_reset = 0;
    finish_program("after vclk reset", 1);
    report_vreset();
    if (first_op_edge != ops_ready_rise_edge + 1) begin
      fail($sformatf("first op after the reset transferred at edge %0d, ops_ready rose at %0d", first_op_edge, ops_ready_rise_edge));
    end
    read_status(status);
    if ((status & 32'h303) != 0) begin
      fail($sformatf("STATUS %08h after the vclk reset, expected bits 9:8 and 1:0 clear", status));
    end
    check_read(REG_SWAP);
    for (int e = 0; e < 16; e++) begin
      check_read(pattern_offset(e, 0));
      check_read(pattern_offset(e, 1));
    end
    check_read(twiddle_offset(3, 7, 0));
    check_read(twiddle_offset(3, 7, 1));

    // A second reset with a NOP offered in every cycle and nothing outstanding, so that only the reset
    // holds ops_ready low. The last NOP must transfer at f+2 and the next one at r+7.
    wait_vclk(8);
    nop_edges.delete();
    offer_nops = 1;
    wait_vclk(10 + int'($urandom % 10));
    pulse_vreset(VRESET_MIN);
    while (vcycle < vreset_high_edge + 10) begin
      @(negedge vclk);
    end
    offer_nops = 0;
    report_vreset();
    check_nop_transfers();
  endtask

  // Each edge from the first NOP on has a transfer, except f+3 to r+6
  function automatic void check_nop_transfers();
    longint first;
    longint last;
    longint last_before;
    longint next_after;
    longint f;
    longint r;
    bit expected;
    f = vreset_low_edge;
    r = vreset_high_edge;
    if (!nop_edges.first(first) || !nop_edges.last(last) || first > f || last < r + 8) begin
      fail("bench: the NOP stream did not span the vclk reset");
      return;
    end
    last_before = first;
    next_after = last;
    for (longint e = first; e <= last; e++) begin
      expected = (e <= f + 2) || (e >= r + 7);
      if (nop_edges.exists(e) != expected) begin
        fail($sformatf("NOP %s at edge %s of a vclk reset, expected transfers up to f+2 and from r+7",
                       expected ? "not transferred" : "transferred", vreset_edge_text(e)));
      end
      if (nop_edges.exists(e) && e < r) begin
        last_before = e;
      end
      if (nop_edges.exists(e) && e >= r && e < next_after) begin
        next_after = e;
      end
    end
    $display("vclk reset with NOPs offered: last transfer at edge f+%0d, next at edge r+%0d", last_before - f, next_after - r);
  endfunction

  task automatic test_hreset();
    logic [31:0] rdata;
    bit error;
    bit host_done;
    set_random_traffic(0);
    u_ahb.noise_pct = 20;

    // The vclk side keeps running through every hclk reset
    generate_program(2300, 5, 0, 0, 60);
    start_program();
    host_done = 0;
    fork
      begin
        for (int round = 0; round < 3; round++) begin
          int entry;
          logic [31:0] value;
          logic [31:0] expected;
          bit late;
          entry = 8 + round;

          // Traffic, then hrst_n low: in rounds 0 and 2 in the data phase of a crossing write or read,
          // in round 1 with a read of ID placed at edge h+3, the first edge at which the slave is in reset
          for (int i = 0; i < 4; i++) begin
            expect_write(pattern_offset(12 + i, 0), $urandom);
            expect_write(pattern_offset(12 + i, 1), $urandom);
            check_read(pattern_offset(12 + i, 1));
          end
          // A beat of the other slave may still hold the bus with wait states, and the accesses below
          // are placed at exact edges, so we let it finish first
          u_ahb.noise_pct = 0;
          wait_hclk(u_ahb.other_wait_max + 4);
          u_ahb.reset_pulse_length = HRESET_MIN;
          if (round != 1) begin
            u_ahb.reset_after_accept = 1;
            value = $urandom;
            if (round == 0) begin
              u_ahb.access(1, pattern_offset(entry, 0), value, 3'd2, 1'b1, rdata, error);
            end
            else begin
              u_ahb.access(0, pattern_offset(15, 1), '0, 3'd2, 1'b1, rdata, error);
            end
            u_ahb.reset_after_accept = -1;
            $display("hclk reset %0d: the %s it cut off got %s, its data phase ended at edge h+%0d", round,
                     round == 0 ? "write" : "read", error ? "ERROR" : "OKAY", u_ahb.last_response_edge - u_ahb.reset_low_edge);
            if (u_ahb.last_response_edge <= u_ahb.reset_low_edge + 3) begin
              fail("bench: the access meant to be cut off by the hclk reset ended by edge h+3");
            end
            else if (!error) begin
              fail($sformatf("%s whose data phase was open at edge h+3 of the hclk reset got OKAY, expected ERROR",
                             round == 0 ? "write" : "read"));
            end
          end
          else begin
            fork
              u_ahb.access_timed(1, 3, 0, REG_ID, '0, rdata, error, late);
              begin
                @(negedge hclk);
                u_ahb.reset_cycles_left = HRESET_MIN;
              end
            join
            if (late) begin
              fail("bench: the ID read could not be placed at edge h+3 of the hclk reset");
            end
            else if (!error) begin
              fail("ID read taken at edge h+3 of the hclk reset got OKAY, expected ERROR");
            end
          end

          // Access after hrst_n rises: at edge k and k+2 the slave is still in reset, at k+3 it is not
          case (round)
            0: begin
              u_ahb.access_timed(0, 0, 0, pattern_offset(3, 0), '0, rdata, error, late);
            end
            1: begin
              u_ahb.access_timed(0, 2, 1, REG_SWAP, 32'h1, rdata, error, late);
            end
            default: begin
              u_ahb.access_timed(0, 3, 0, pattern_offset(3, 0), '0, rdata, error, late);
            end
          endcase
          $display("hclk reset %0d: %s at edge k+%0d got %s", round, round == 1 ? "write" : "read",
                   u_ahb.timed_accept_edge - u_ahb.reset_high_edge, error ? "ERROR" : "OKAY");
          if (late) begin
            fail($sformatf("bench: the access after the hclk reset could not be placed at edge k+%0d", u_ahb.timed_delay));
          end
          else if (round < 2 && !error) begin
            fail($sformatf("access taken at edge k+%0d of the hclk reset got OKAY, expected ERROR", u_ahb.timed_delay));
          end
          else if (round == 2) begin
            void'(model_read(pattern_offset(3, 0), expected));
            if (error || rdata !== expected) begin
              fail($sformatf("read taken at edge k+3 of the hclk reset got %s %08h, expected OKAY %08h",
                             error ? "ERROR" : "OKAY", rdata, expected));
            end
          end
          u_ahb.noise_pct = 20;
          wait_hclk(4);

          // The holding register is in doubt after a cut-off write, so every check writes both halves again
          check_read(REG_ID);
          check_read(REG_SWAP);
          expect_write(pattern_offset(entry, 0), 32'hc3c3_0000 + round);
          expect_write(pattern_offset(entry, 1), 32'h3c3c_0000 + round);
          check_read(pattern_offset(entry, 0));
          check_read(pattern_offset(entry, 1));
          for (int l = 0; l < 8; l++) begin
            expect_write(twiddle_offset(l, 20 + round, 0), $urandom);
            expect_write(twiddle_offset(l, 20 + round, 1), $urandom);
          end
          for (int l = 0; l < 8; l++) begin
            check_read(twiddle_offset(l, 20 + round, 0));
            check_read(twiddle_offset(l, 20 + round, 1));
          end
        end
        host_done = 1;
      end
    join_none
    finish_program("program across hclk resets", 1);
    while (!host_done) begin
      @(negedge vclk);
    end
    poll_status(32'h303, 32'h0, "after hclk resets");
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    logic [31:0] expected;
    bit error;
    int duration;
    longint start;
    set_random_traffic(0);

    // vclk reset alone from a random state
    u_ahb.noise_pct = 20;
    start_random_traffic(300);
    wait_vclk(40 + int'($urandom % 80));
    vreset_mid_traffic(VRESET_MIN, 0);
    wait_vclk_side_ready();
    report_vreset();
    run_generated("after vclk reset alone", 120, 16, 0, 0);
    check_read(pattern_offset(2, 1));
    poll_status(32'h303, 32'h0, "after vclk reset alone");

    // hclk reset alone, with vclk traffic running
    start_random_traffic(300);
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          ahb_access(1, pattern_offset(9, 0), $urandom, 3'd2, rdata, error);
          ahb_access(1, pattern_offset(9, 1), $urandom, 3'd2, rdata, error);
        end
      end
      begin
        wait_hclk(5 + int'($urandom % 20));
        pulse_hreset(HRESET_MIN);
      end
    join
    while (!program_finished()) begin
      @(negedge vclk);
    end
    check_read(REG_ID);
    expect_write(pattern_offset(9, 0), 32'h5555_aaaa);
    expect_write(pattern_offset(9, 1), 32'haaaa_5555);
    check_read(pattern_offset(9, 0));
    check_read(pattern_offset(9, 1));
    run_generated("after hclk reset alone", 120, 9, 0, 0);

    // Both resets together, from a random state
    start_random_traffic(300);
    wait_vclk(30 + int'($urandom % 60));
    fork
      vreset_mid_traffic(VRESET_MIN, 0);
      pulse_hreset(HRESET_MIN);
    join
    wait_vclk_side_ready();
    report_vreset();
    check_read(REG_ID);
    poll_status(32'h303, 32'h0, "after both resets");
    for (int e = 0; e < 16; e++) begin
      check_read(pattern_offset(e, 1));
    end
    run_generated("after both resets", 120, 16, 0, 0);

    // Length of one crossing read, without resets
    u_ahb.noise_pct = 0;
    start = vcycle;
    check_read(pattern_offset(1, 0));
    duration = int'(vcycle - start);
    $display("resets: one crossing read takes %0d vclk cycles", duration);

    // vrst_n pulse starting in each vclk cycle of a crossing read
    for (int k = 0; k <= duration + 4; k++) begin
      int accepts;
      bit served;
      accepts = u_ahb.marked_accepts;
      fork
        begin
          u_ahb.access(0, pattern_offset(1 + k % 4, k % 2), '0, 3'd2, 1'b1, rdata, error);
          void'(model_read(pattern_offset(1 + k % 4, k % 2), expected));
          if (!error && rdata !== expected) begin
            fail($sformatf("read cut by vrst_n %0d cycles after its address phase returned %08h with OKAY, expected %08h",
                           k, rdata, expected));
          end
        end
        begin
          while (u_ahb.marked_accepts == accepts) begin
            @(negedge vclk);
          end
          wait_vclk(k);
          pulse_vreset(VRESET_MIN);
        end
      join
      wait_vclk_side_ready();
      check_read(pattern_offset(4, 1));
    end

    // vrst_n pulse starting in each vclk cycle of a twiddle access refused while a swap is armed. The
    // vclk side may answer before the reset reaches it, and the answer must then still be ERROR.
    for (int k = 0; k <= duration + 4; k++) begin
      int accepts;
      bit write;
      write = k % 2;
      expect_write(REG_SWAP, 32'h1);
      accepts = u_ahb.marked_accepts;
      fork
        u_ahb.access(write, twiddle_offset(k % 8, 60 + k, k % 4 >= 2), $urandom, 3'd2, 1'b1, rdata, error);
        begin
          while (u_ahb.marked_accepts == accepts) begin
            @(negedge vclk);
          end
          wait_vclk(k);
          pulse_vreset(VRESET_MIN);
        end
      join
      if (!error) begin
        fail($sformatf("twiddle %s while armed, cut by vrst_n %0d cycles after its address phase, got OKAY, expected ERROR",
                       write ? "write" : "read", k));
      end
      wait_vclk_side_ready();
    end
    check_read(REG_SWAP);

    // vrst_n pulse starting in each vclk cycle of a crossing write. The holding register returns to 0
    // in the reset, so a write that took effect late commits its high half over a zero low half.
    for (int k = 0; k <= duration + 4; k++) begin
      int accepts;
      int lane;
      int row;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] new_low;
      logic [31:0] new_high;
      bit error_low;
      bit error_high;
      lane = k % 8;
      row = 100 + k;
      if (!twiddle_known[!serve_bank_model][lane][row]) begin
        expect_write(twiddle_offset(lane, row, 0), $urandom);
        expect_write(twiddle_offset(lane, row, 1), $urandom);
      end
      old_word = twiddle_model[!serve_bank_model][lane][row];
      new_low = $urandom;
      new_high = $urandom;
      expect_write(twiddle_offset(lane, row, 0), new_low);
      accepts = u_ahb.marked_accepts;
      fork
        u_ahb.access(1, twiddle_offset(lane, row, 1), new_high, 3'd2, 1'b1, rdata, error);
        begin
          while (u_ahb.marked_accepts == accepts) begin
            @(negedge vclk);
          end
          wait_vclk(k);
          pulse_vreset(VRESET_MIN);
        end
      join
      wait_vclk_side_ready();
      ahb_access(0, twiddle_offset(lane, row, 0), '0, 3'd2, low, error_low);
      ahb_access(0, twiddle_offset(lane, row, 1), '0, 3'd2, high, error_high);
      if (error_low || error_high) begin
        fail("twiddle read after a vclk reset got ERROR");
      end
      new_word = {high, low};
      if (new_word !== {new_high, new_low} && (!error || (new_word !== old_word && new_word !== {new_high, 32'h0}))) begin
        fail($sformatf("twiddle word after a write cut by vrst_n %0d cycles after its address phase: %h, written %h (%s), before %h",
                       k, new_word, {new_high, new_low}, error ? "ERROR" : "OKAY", old_word));
      end
      twiddle_model[!serve_bank_model][lane][row] = new_word;
      twiddle_known[!serve_bank_model][lane][row] = 1;
    end

    // hrst_n pulse starting in each hclk cycle of a crossing write and of a crossing read
    for (int k = 0; k <= duration / 4 + 3; k++) begin
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] new_low;
      logic [31:0] new_high;
      bit error1;
      int lane;
      lane = k % 8;
      old_word = twiddle_model[!serve_bank_model][lane][40 + k];
      if (!twiddle_known[!serve_bank_model][lane][40 + k]) begin
        expect_write(twiddle_offset(lane, 40 + k, 0), $urandom);
        expect_write(twiddle_offset(lane, 40 + k, 1), $urandom);
        old_word = twiddle_model[!serve_bank_model][lane][40 + k];
      end
      new_low = $urandom;
      new_high = $urandom;
      expect_write(twiddle_offset(lane, 40 + k, 0), new_low);
      u_ahb.reset_after_accept = k;
      u_ahb.reset_pulse_length = HRESET_MIN;
      u_ahb.access(1, twiddle_offset(lane, 40 + k, 1), new_high, 3'd2, 1'b1, rdata, error);
      u_ahb.reset_after_accept = -1;
      while (u_ahb.reset_cycles_left > 0 || !hrst_n || u_ahb.pulse_countdown >= 0) begin
        @(negedge hclk);
      end
      wait_hclk(3);
      ahb_access(0, twiddle_offset(lane, 40 + k, 0), '0, 3'd2, low, error);
      if (error) begin
        fail("twiddle read after an hclk reset got ERROR");
      end
      ahb_access(0, twiddle_offset(lane, 40 + k, 1), '0, 3'd2, high, error1);
      if (error1) begin
        fail("twiddle read after an hclk reset got ERROR");
      end
      new_word = {high, low};
      if (new_word !== {new_high, new_low} && (new_word !== old_word || !error)) begin
        fail($sformatf("twiddle word after a write cut by hrst_n %0d cycles after its address phase: %h, written %h (%s), before %h",
                       k, new_word, {new_high, new_low}, error ? "ERROR" : "OKAY", old_word));
      end
      twiddle_model[!serve_bank_model][lane][40 + k] = new_word;
      twiddle_known[!serve_bank_model][lane][40 + k] = 1;

      // Same pulse in a crossing read of a known word
      u_ahb.reset_after_accept = k;
      u_ahb.access(0, twiddle_offset(lane, 40 + k, 1), '0, 3'd2, 1'b1, rdata, error);
      u_ahb.reset_after_accept = -1;
      if (!error && rdata !== new_word[63:32]) begin
        fail($sformatf("read cut by hrst_n %0d cycles after its address phase returned %08h with OKAY, expected %08h",
                       k, rdata, new_word[63:32]));
      end
      while (u_ahb.reset_cycles_left > 0 || !hrst_n || u_ahb.pulse_countdown >= 0) begin
        @(negedge hclk);
      end
      wait_hclk(3);
      check_read(twiddle_offset(lane, 40 + k, 1));
    end

    // hrst_n pulse whose edge h comes zero to two edges before the address phase of a crossing write
    // or read. The access is taken before the slave is in reset, and its request is dropped at h+3
    // while the vclk side may still be busy with it.
    for (int d = 0; d <= 2; d++) begin
      for (int write = 0; write < 2; write++) begin
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] new_high;
        bit late;
        bit error_high;
        int lane;
        int row;
        lane = (2 * d + write) % 8;
        row = 200 + 2 * d + write;
        expect_write(twiddle_offset(lane, row, 0), $urandom);
        expect_write(twiddle_offset(lane, row, 1), $urandom);
        old_word = twiddle_model[!serve_bank_model][lane][row];
        new_high = $urandom;
        if (write) begin
          expect_write(twiddle_offset(lane, 210, 0), $urandom);
        end
        wait_hclk(u_ahb.other_wait_max + 4);
        fork
          u_ahb.access_timed(1, d, write, twiddle_offset(lane, row, 1), new_high, rdata, error, late);
          begin
            @(negedge hclk);
            u_ahb.reset_cycles_left = HRESET_MIN;
          end
        join
        if (late) begin
          fail($sformatf("bench: the crossing %s could not be placed at edge h+%0d of the hclk reset", write ? "write" : "read", d));
        end
        else if (!error) begin
          fail($sformatf("crossing %s taken at edge h+%0d, with its data phase open at h+3, got OKAY, expected ERROR",
                         write ? "write" : "read", d));
        end
        while (u_ahb.reset_cycles_left > 0 || !hrst_n) begin
          @(negedge hclk);
        end
        wait_hclk(3);

        // A cut-off write may or may not have taken effect, with the low half written last
        ahb_access(0, twiddle_offset(lane, row, 0), '0, 3'd2, low, error);
        ahb_access(0, twiddle_offset(lane, row, 1), '0, 3'd2, high, error_high);
        if (error || error_high) begin
          fail("twiddle read after an hclk reset got ERROR");
        end
        new_word = {high, low};
        if (new_word !== old_word && !(write && new_word === {new_high, holding_model})) begin
          fail($sformatf("twiddle word after a %s cut by hrst_n at edge h+%0d: %h, before %h", write ? "write" : "read",
                         d, new_word, old_word));
        end
        twiddle_model[!serve_bank_model][lane][row] = new_word;
        twiddle_known[!serve_bank_model][lane][row] = 1;
      end
    end
    check_read(REG_ID);
    run_generated("after the reset sweeps", 120, 16, 0, 0);
  endtask

  task automatic test_twswap();
    set_random_traffic(0);
    st_ready_pct = 85;
    run_case("twswap");
  endtask

  // Rows 0 and each power of two in every lane of the loading bank, all written before any is read
  // back, so that a row bit stuck at either value makes two rows share one word
  task automatic load_walking_rows();
    for (int l = 0; l < 8; l++) begin
      for (int b = -1; b < 8; b++) begin
        expect_write(twiddle_offset(l, b < 0 ? 0 : 1 << b, 0), $urandom);
        expect_write(twiddle_offset(l, b < 0 ? 0 : 1 << b, 1), $urandom);
      end
    end
    for (int l = 0; l < 8; l++) begin
      for (int b = -1; b < 8; b++) begin
        check_read(twiddle_offset(l, b < 0 ? 0 : 1 << b, 0));
        check_read(twiddle_offset(l, b < 0 ? 0 : 1 << b, 1));
      end
    end
  endtask

  task automatic test_ahb();
    logic [31:0] rdata;
    logic [31:0] rdata1;
    logic [31:0] value;
    logic [63:0] entry;
    bit error;
    bit error1;
    set_quiet_traffic();
    u_ahb.noise_pct = 30;
    u_ahb.other_wait_max = 4;
    u_ahb.idle_select_pct = 40;

    // Identification and status
    check_read(REG_ID);
    expect_write(REG_ID, 32'hffff_ffff);
    check_read(REG_ID);
    expect_read(REG_STATUS, 32'h0, 32'hffff_ffff);
    expect_write(REG_STATUS, 32'h3);
    expect_read(REG_STATUS, 32'h0, 32'hffff_ffff);
    check_read(REG_SWAP);
    expect_write(REG_SWAP, 32'h0);
    check_read(REG_SWAP);

    // Pattern table: reset contents, a half write, whole-entry writes
    for (int e = 0; e < 16; e++) begin
      check_read(pattern_offset(e, 0));
      check_read(pattern_offset(e, 1));
    end
    expect_write(pattern_offset(6, 0), 32'hdead_beef);
    check_read(pattern_offset(6, 0));
    for (int e = 5; e < 16; e++) begin
      for (int j = 0; j < 16; j++) begin
        entry[4 * j +: 4] = 4'($urandom);
      end
      expect_write(pattern_offset(e, 0), entry[31:0]);
      expect_write(pattern_offset(e, 1), entry[63:32]);
    end
    for (int e = 5; e < 16; e++) begin
      check_read(pattern_offset(e, 0));
      check_read(pattern_offset(e, 1));
    end

    // Bursts with BUSY beats
    for (int busy = 0; busy < 3; busy++) begin
      value = $urandom;
      u_ahb.burst(1, pattern_offset(13, 0), value, ~value, busy, rdata, rdata1, error, error1);
      if (error || error1) begin
        fail("burst write to a pattern entry got ERROR");
      end
      else begin
        model_write(pattern_offset(13, 0), value);
        model_write(pattern_offset(13, 1), ~value);
      end
      u_ahb.burst(0, pattern_offset(13, 0), '0, '0, 2 - busy, rdata, rdata1, error, error1);
      if (error || error1 || rdata !== value || rdata1 !== ~value) begin
        fail($sformatf("burst read of a pattern entry: %08h %08h", rdata, rdata1));
      end
    end

    // Twiddle words in each lane of the loading bank, and broadcast writes
    for (int l = 0; l < 8; l++) begin
      for (int r = 0; r < 4; r++) begin
        expect_write(twiddle_offset(l, r, 0), $urandom);
        expect_write(twiddle_offset(l, r, 1), $urandom);
      end
    end
    for (int l = 0; l < 8; l++) begin
      for (int r = 0; r < 4; r++) begin
        check_read(twiddle_offset(l, r, 0));
        check_read(twiddle_offset(l, r, 1));
      end
    end
    for (int r = 250; r < 256; r++) begin
      expect_write(REG_BROADCAST + 16'(r * 8), $urandom);
      expect_write(REG_BROADCAST + 16'(r * 8 + 4), $urandom);
    end
    for (int l = 0; l < 8; l++) begin
      check_read(twiddle_offset(l, 250, 0));
      check_read(twiddle_offset(l, 255, 1));
    end

    // Errors
    expect_error(0, REG_STATUS + 16'd2, 3'd2, "unaligned");
    expect_error(1, pattern_offset(3, 0) + 16'd1, 3'd2, "unaligned");
    expect_error(0, REG_ID, 3'd0, "byte");
    expect_error(1, REG_SWAP, 3'd0, "byte");
    expect_error(0, REG_STATUS, 3'd1, "halfword");
    expect_error(0, REG_ID + 16'h0010, 3'd2, "unmapped");
    expect_error(1, REG_PATTERN + 16'h0080, 3'd2, "unmapped");
    expect_error(0, 16'h4000, 3'd2, "unmapped");
    expect_error(0, REG_BROADCAST + 16'h0800, 3'd2, "unmapped");
    expect_error(0, REG_BROADCAST + 16'h0010, 3'd2, "broadcast read");
    check_read(pattern_offset(2, 0));

    // Patterns written over the host, used by PERM
    run_generated("PERM with written patterns", 200, 16, 1, 0);

    // Arm a swap: twiddle accesses get ERROR until a TWSWAP takes it
    expect_write(REG_SWAP, 32'h1);
    check_read(REG_SWAP);
    expect_read(REG_STATUS, 32'h1, 32'hffff_ffff);
    expect_error(0, twiddle_offset(2, 1, 0), 3'd2, "twiddle read while armed");
    expect_error(1, twiddle_offset(2, 1, 1), 3'd2, "twiddle write while armed");
    expect_error(1, REG_BROADCAST + 16'h0014, 3'd2, "broadcast write while armed");
    program_ops.delete();
    program_waits.delete();
    program_loads.delete();
    program_stores.delete();
    program_expect.delete();
    program_ops.push_back(make_op(OP_TWSWAP, 0, 0, 0, 0, 0, 0, 0, 0, 0));
    program_waits.push_back("");
    start_program();
    finish_program("TWSWAP", 0);
    poll_status(32'h3, 32'h2, "swap taken");
    serve_bank_model = 1;
    swap_armed_model = 0;
    check_read(REG_SWAP);

    // The other bank is now loaded, while the written one serves TW ops
    load_walking_rows();
    for (int l = 0; l < 8; l++) begin
      expect_write(twiddle_offset(l, 2, 0), $urandom);
      expect_write(twiddle_offset(l, 2, 1), $urandom);
      check_read(twiddle_offset(l, 2, 1));
    end
    run_generated("TW ops on the written bank", 200, 16, 1, 0);

    // Swap back with the op port idle afterwards, so that the last op seen by the lanes still
    // names bank 1, and load the new loading bank 1 while no op runs
    expect_write(REG_SWAP, 32'h1);
    program_ops.delete();
    program_waits.delete();
    program_loads.delete();
    program_stores.delete();
    program_expect.delete();
    program_ops.push_back(make_op(OP_TWSWAP, 0, 0, 0, 0, 0, 0, 0, 0, 0));
    program_waits.push_back("");
    start_program();
    finish_program("TWSWAP back", 0);
    poll_status(32'h3, 32'h0, "swap back taken");
    serve_bank_model = 0;
    swap_armed_model = 0;
    load_walking_rows();
    run_generated("TW ops on bank 0 after the swap back", 120, 16, 1, 0);
  endtask

  task automatic test_corner();
    logic [31:0] status;

    // The case meets loads and compute writes at one edge, so it needs its own fixed load delay
    // and one op per cycle
    if (!load_case("corner")) begin
      return;
    end
    set_quiet_traffic();
    delay_min = case_delay(4);
    delay_max = delay_min;
    run_case("corner");

    // Sticky bits clear by writing ones
    expect_write(REG_STATUS, 32'h300);
    expect_read(REG_STATUS, 32'h0, 32'h300);

    // A load with no op waiting for it is dropped and flagged
    set_quiet_traffic();
    driver_enable = 0;
    inject_load = 1;
    while (inject_load) begin
      @(negedge vclk);
    end
    poll_status(32'h300, 32'h200, "dropped load");
    run_generated("loads after a dropped load", 200, 16, 0, 0);
    expect_read(REG_STATUS, 32'h200, 32'h300);
    expect_write(REG_STATUS, 32'h100);
    expect_read(REG_STATUS, 32'h200, 32'h300);
    expect_write(REG_STATUS, 32'h200);
    expect_read(REG_STATUS, 32'h0, 32'h300);

    // Illegal opcodes act as NOP, keep their loads and stores, and set ILLEGAL_OP
    set_random_traffic(0);
    run_generated("illegal opcodes", 200, 16, 0, 1);
    poll_status(32'h300, 32'h100, "illegal opcode");
    expect_write(REG_STATUS, 32'h0);
    expect_read(REG_STATUS, 32'h100, 32'h300);
    expect_write(REG_STATUS, 32'h100);
    expect_read(REG_STATUS, 32'h0, 32'h300);
  endtask

  // ------------------------------------------------------------------
  // Sequence

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_host_model();
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < 8; l++) begin
        for (int r = 0; r < 256; r++) begin
          twiddle_known[b][l][r] = 0;
        end
      end
    end
    $display("test %s, seed %0d, vclk %0.5f ns, hclk %0.3f ns", test_name, seed, vclk_period, hclk_period);
    wait_vclk_side_ready();
    while (!u_ahb.checking) begin
      @(negedge hclk);
    end
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "store_rate": test_store_rate();
      "vreset": test_vreset();
      "hreset": test_hreset();
      "resets": test_resets();
      "twswap": test_twswap();
      "ahb": test_ahb();
      "corner": test_corner();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_vclk(10);
    finish_run();
  end

endmodule
