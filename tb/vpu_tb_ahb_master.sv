// AHB-Lite master and bus for the testbench: the unit shares the bus with a second slave that adds its own wait states
module vpu_tb_ahb_master
  import vpu_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hrst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic        hready,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0]  IDLE = 2'b00;
  localparam logic [1:0]  BUSY = 2'b01;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [1:0]  SEQ = 2'b11;
  localparam logic [31:0] BASE = 32'h4001_0000;
  localparam logic [31:0] OTHER_BASE = 32'h5000_0000;

  typedef struct {
    bit          ours;
    logic [1:0]  trans;
    bit          write;
    logic [31:0] addr;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [3:0]  prot;
    bit          lock;
    logic [31:0] wdata;
    int          tag;
    int          wait_states;
    bit          marked;
  } beat_t;

  // Settings, written by the test
  int noise_pct = 0;
  int other_wait_max = 0;
  int idle_select_pct = 0;
  int reset_cycles_left = 12;
  int reset_after_accept = -1;
  int reset_pulse_length = 8;

  // Reset history, in hclk edges
  longint hcycle = 0;
  realtime edge_time = 0;
  longint reset_low_edge = 0;
  longint reset_high_edge = -1;
  int resets_done = 0;
  int marked_accepts = 0;
  longint marked_accept_edge = -1;
  realtime marked_address_time = 0;
  bit checking = 0;
  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
  end

  // Timed beat: its address phase is placed a given number of edges after the first edge that
  // samples hrst_n low (timed_from_fall) or high
  beat_t timed_beat;
  bit timed_beat_valid = 0;
  bit timed_from_fall = 0;
  int timed_delay = 0;
  int timed_tag = -1;
  longint timed_edge = -1;
  longint timed_accept_edge = -1;
  longint last_response_edge = -1;

  beat_t queue[$];
  int posted = 0;
  int completed = 0;
  logic [31:0] response_data[int];
  bit response_error[int];

  beat_t address_beat;
  bit address_valid = 0;
  beat_t presented;
  beat_t accepted;
  beat_t data_beat;
  bit data_valid = 0;
  bit select_ours = 0;
  bit other_ready = 1;
  int other_waits_left = 0;
  int pulse_countdown = -1;

  bit cycle_ready = 0;
  bit cycle_resp = 0;
  bit cycle_readyout = 1;
  logic [31:0] cycle_rdata;
  bit last_error_first = 0;
  bit started = 0;
  logic [31:0] last_rdata;
  bit last_rdata_valid = 0;

  // Bus multiplexer for HREADY
  assign hready = select_ours ? hreadyout : other_ready;

  initial begin
    hrst_n = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = '0;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    edge_time = $realtime;
  end

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.ours = ($urandom % 100) < idle_select_pct;
    beat.trans = IDLE;
    beat.write = $urandom % 2;
    beat.addr = beat.ours ? (BASE | ($urandom & 32'h0000_fffc)) : (OTHER_BASE | ($urandom & 32'h0000_fffc));
    beat.size = 3'd2;
    beat.burst = 3'd0;
    beat.prot = 4'($urandom);
    beat.lock = 0;
    beat.wdata = $urandom;
    beat.tag = -1;
    beat.wait_states = 0;
    beat.marked = 0;
    return beat;
  endfunction

  function automatic beat_t other_beat();
    beat_t beat;
    beat = idle_beat();
    beat.ours = 0;
    beat.trans = NONSEQ;
    beat.addr = OTHER_BASE | ($urandom & 32'h0000_fffc);
    beat.wait_states = $urandom % (other_wait_max + 1);
    return beat;
  endfunction

  function automatic beat_t our_beat(logic [1:0] trans, bit write, logic [15:0] offset, logic [31:0] wdata, logic [2:0] size);
    beat_t beat;
    beat.ours = 1;
    beat.trans = trans;
    beat.write = write;
    beat.addr = BASE | 32'(offset);
    beat.size = size;
    beat.burst = ($urandom % 4 == 0) ? 3'd1 : 3'd0;
    beat.prot = 4'($urandom);
    beat.lock = ($urandom % 8 == 0);
    beat.wdata = wdata;
    beat.tag = -1;
    beat.wait_states = 0;
    beat.marked = 0;
    return beat;
  endfunction

  function automatic void finish_data_phase();
    if (trace && data_beat.ours && data_beat.trans[1]) begin
      $display("%0.3f ns AHB %s %08h %s %08h", $realtime, data_beat.write ? "write" : "read", data_beat.addr,
               cycle_resp ? "ERROR" : "OKAY", data_beat.write ? data_beat.wdata : cycle_rdata);
    end
    if (data_beat.ours && data_beat.trans[1] && data_beat.tag >= 0) begin
      last_response_edge = hcycle;
      if (data_beat.tag != completed) begin
        fail($sformatf("AHB responses out of order: tag %0d completed as %0d", data_beat.tag, completed));
      end
      response_data[data_beat.tag] = cycle_rdata;
      response_error[data_beat.tag] = cycle_resp;
      completed++;
    end
  endfunction

  // One bus cycle, driven at the falling edge
  always @(negedge hclk) begin
    if (started && cycle_ready) begin
      if (data_valid) begin
        finish_data_phase();
      end
      data_beat = presented;
      data_valid = 1;
      accepted = presented;
      other_waits_left = presented.wait_states;
      if (presented.ours && presented.tag >= 0 && presented.tag == timed_tag) begin
        timed_accept_edge = hcycle;
      end
      if (presented.marked) begin
        marked_accepts++;
        marked_accept_edge = hcycle;
        marked_address_time = edge_time;
        if (reset_after_accept >= 0) begin
          pulse_countdown = reset_after_accept;
        end
      end
      if (address_valid) begin
        address_valid = 0;
      end
    end
    started = 1;

    // Reset pulse placed after a marked beat
    if (pulse_countdown == 0) begin
      reset_cycles_left = reset_pulse_length;
      pulse_countdown = -1;
    end
    else if (pulse_countdown > 0) begin
      pulse_countdown--;
    end

    // Reset pin
    if (reset_cycles_left > 0) begin
      if (hrst_n) begin
        reset_low_edge = hcycle + 1;
        if (timed_beat_valid && timed_from_fall && timed_edge < 0) begin
          timed_edge = reset_low_edge + timed_delay;
        end
        if (trace) begin
          $display("%0.3f ns hrst_n falls", $realtime);
        end
      end
      hrst_n = 0;
      reset_cycles_left--;
    end
    else if (!hrst_n) begin
      if (trace) begin
        $display("%0.3f ns hrst_n rises", $realtime);
      end
      hrst_n = 1;
      reset_high_edge = hcycle + 1;
      if (timed_beat_valid && !timed_from_fall && timed_edge < 0) begin
        timed_edge = reset_high_edge + timed_delay;
      end
      resets_done++;
    end
    if (!checking && resets_done > 0 && hcycle >= reset_high_edge + 2) begin
      checking = 1;
    end

    // Address phase
    if (!address_valid && timed_beat_valid && timed_edge >= 0 && hcycle + 1 >= timed_edge) begin
      address_beat = timed_beat;
      address_valid = 1;
      timed_beat_valid = 0;
    end
    // A BUSY beat after the first beat of an undefined-length burst, which the master may then end
    if (!address_valid && noise_pct > 0 && accepted.ours && accepted.trans == NONSEQ && accepted.burst == 3'd1 && ($urandom % 2) == 0) begin
      address_beat = accepted;
      address_beat.trans = BUSY;
      address_beat.addr = accepted.addr + 32'd4;
      address_beat.tag = -1;
      address_beat.marked = 0;
      address_valid = 1;
    end
    if (!address_valid) begin
      if ((queue.size() == 0 || queue[0].trans == NONSEQ) && noise_pct > 0 && ($urandom % 100) < noise_pct) begin
        address_beat = other_beat();
        address_valid = 1;
      end
      else if (queue.size() > 0) begin
        address_beat = queue.pop_front();
        address_valid = 1;
      end
    end
    if (address_valid) begin
      presented = address_beat;
    end
    else begin
      presented = idle_beat();
    end
    hsel = presented.ours;
    haddr = presented.addr;
    htrans = presented.trans;
    hwrite = presented.write;
    hsize = presented.size;
    hburst = presented.burst;
    hprot = presented.prot;
    hmastlock = presented.lock;

    // Data phase
    if (data_valid && data_beat.write && data_beat.trans[1]) begin
      hwdata = data_beat.wdata;
    end
    else begin
      hwdata = $urandom;
    end
    select_ours = data_valid && data_beat.ours;
    if (data_valid && !data_beat.ours && data_beat.trans[1]) begin
      other_ready = (other_waits_left == 0);
      if (other_waits_left > 0) begin
        other_waits_left--;
      end
    end
    else begin
      other_ready = 1;
    end

    // Response seen in this cycle
    #0.01;
    cycle_readyout = hreadyout;
    cycle_resp = hresp;
    cycle_rdata = hrdata;
    cycle_ready = select_ours ? hreadyout : other_ready;
    if (checking) begin
      check_response();
    end
  end

  function automatic void check_response();
    if ($isunknown(hreadyout) || $isunknown(hresp)) begin
      fail("ahb_hreadyout or ahb_hresp unknown");
    end
    if (last_error_first) begin
      if (!(select_ours && hresp && hreadyout)) begin
        fail("ERROR response not completed in its second cycle (hresp 1 with hreadyout 1)");
      end
    end
    else if (select_ours && hresp && hreadyout) begin
      fail("ERROR response without its first cycle (hresp 1 with hreadyout 0)");
    end
    if (select_ours && !data_beat.trans[1] && !(hreadyout && !hresp)) begin
      fail($sformatf("%s data phase did not get a zero-wait OKAY", data_beat.trans == BUSY ? "BUSY" : "IDLE"));
    end
    if (!select_ours && !(hreadyout && !hresp)) begin
      fail($sformatf("slave drives hreadyout %0d hresp %0d with no data phase of its own", hreadyout, hresp));
    end
    last_error_first = select_ours && hresp && !hreadyout;

    // Read data holds outside our read data phases
    if (last_rdata_valid && hrdata !== last_rdata && !(select_ours && data_beat.trans[1] && !data_beat.write)) begin
      fail($sformatf("ahb_hrdata changed from %08h to %08h outside the data phase of a read", last_rdata, hrdata));
    end
    last_rdata = hrdata;
    last_rdata_valid = 1;
  endfunction

  // Accesses, called by the test
  task automatic access(input bit write, input logic [15:0] offset, input logic [31:0] wdata, input logic [2:0] size,
                        input bit marked, output logic [31:0] rdata, output bit error);
    beat_t beat;
    int tag;
    beat = our_beat(NONSEQ, write, offset, wdata, size);
    beat.marked = marked;
    tag = posted;
    posted++;
    beat.tag = tag;
    queue.push_back(beat);
    wait (completed > tag);
    rdata = response_data[tag];
    error = response_error[tag];
    response_data.delete(tag);
    response_error.delete(tag);
  endtask

  // Access whose address phase is taken delay edges after the first edge that samples hrst_n low
  // (from_fall) or high. It must be called before that edge. late is set when the address phase was
  // taken at another edge, because the call came too late or the bus was not free.
  task automatic access_timed(input bit from_fall, input int delay, input bit write, input logic [15:0] offset,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error, output bit late);
    int tag;
    bit missed;
    timed_beat = our_beat(NONSEQ, write, offset, wdata, 3'd2);
    tag = posted;
    posted++;
    timed_beat.tag = tag;
    timed_tag = tag;
    timed_from_fall = from_fall;
    timed_delay = delay;
    timed_accept_edge = -1;
    missed = from_fall ? !hrst_n : hrst_n;
    timed_edge = missed ? 0 : -1;
    timed_beat_valid = 1;
    wait (completed > tag);
    rdata = response_data[tag];
    error = response_error[tag];
    response_data.delete(tag);
    response_error.delete(tag);
    late = missed || timed_accept_edge != timed_edge;
  endtask

  // Two-beat INCR burst with BUSY beats between the beats
  task automatic burst(input bit write, input logic [15:0] offset, input logic [31:0] wdata0, input logic [31:0] wdata1,
                       input int busy_beats, output logic [31:0] rdata0, output logic [31:0] rdata1,
                       output bit error0, output bit error1);
    beat_t beat;
    int tag0;
    int tag1;
    beat = our_beat(NONSEQ, write, offset, wdata0, 3'd2);
    beat.burst = 3'd1;
    tag0 = posted;
    posted++;
    beat.tag = tag0;
    queue.push_back(beat);
    for (int i = 0; i < busy_beats; i++) begin
      beat = our_beat(BUSY, write, offset + 16'd4, wdata1, 3'd2);
      beat.burst = 3'd1;
      queue.push_back(beat);
    end
    beat = our_beat(SEQ, write, offset + 16'd4, wdata1, 3'd2);
    beat.burst = 3'd1;
    tag1 = posted;
    posted++;
    beat.tag = tag1;
    queue.push_back(beat);
    wait (completed > tag1);
    rdata0 = response_data[tag0];
    error0 = response_error[tag0];
    rdata1 = response_data[tag1];
    error1 = response_error[tag1];
  endtask

endmodule
