// AHB-Lite slave of the host registers, on hclk. ID and every size, alignment and address check
// are answered here, and every other access is passed to vpu_cdc with hreadyout low until the
// vclk side has answered. The ERROR sequencer is clocked through the internal reset, so that a
// transfer taken during the reset or cut off by it ends in ERROR rather than a silent OKAY.
module vpu_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n_sync,

  // AHB-Lite
  input  logic        hsel,
  // haddr[31:16] is left to the bus decoder that drives hsel
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  // htrans[0] is not needed, because SEQ is served as NONSEQ and BUSY as IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // Part of the AHB-Lite port set, but every beat is served as a single access
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // vpu_cdc, hclk side
  output logic        ahb_req_valid,
  output logic        ahb_req_write,
  output logic [15:2] ahb_req_offset,
  output logic [31:0] ahb_req_wdata,
  input  logic        ahb_req_done,
  input  logic [31:0] ahb_resp_rdata,
  input  logic        ahb_resp_error,
  input  logic        ahb_vclk_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4256_5055;

  logic [15:0] offset;
  logic        transfer;
  logic        word_access;
  logic        id_hit;
  logic        control_hit;
  logic        pattern_hit;
  logic        twiddle_hit;
  logic        broadcast_hit;
  logic        crossing;
  logic        reject;
  logic        forward;
  logic        in_reset;
  logic        waiting;
  logic        reset_error;
  logic        access_error;
  logic        error_start;
  logic        error_first;
  logic        error_second;

  // Address decode
  assign offset = haddr[15:0];

  assign transfer = hsel && htrans[1] && hready;
  assign word_access = (hsize == 3'd2) && (offset[1:0] == 2'b00);
  assign id_hit = offset[15:2] == 14'h0000;
  assign control_hit = (offset[15:2] == 14'h0001) || (offset[15:2] == 14'h0002);
  assign pattern_hit = offset[15:7] == 9'h002;
  assign twiddle_hit = offset[15:14] == 2'b10;
  assign broadcast_hit = offset[15:11] == 5'b11000;

  // The broadcast window is write only, so a read of it is refused here
  assign crossing = control_hit || pattern_hit || twiddle_hit || (broadcast_hit && hwrite);
  assign reject = !word_access || !(id_hit || crossing) || (crossing && ahb_vclk_in_reset);
  assign forward = transfer && !reject && crossing;

  // Crossing data phase
  always_ff @(posedge hclk) begin
    if (!hrst_n_sync) begin
      waiting <= 1'b0;
    end else if (forward) begin
      waiting <= 1'b1;
    end else if (ahb_req_done) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (forward) begin
      ahb_req_write <= hwrite;
      ahb_req_offset <= offset[15:2];
    end
  end

  // hwdata is held by the master for the whole data phase
  assign ahb_req_valid = waiting;
  assign ahb_req_wdata = hwdata;

  // Read data
  always_ff @(posedge hclk) begin
    if (transfer && !hwrite && word_access && id_hit) begin
      hrdata <= ID_VALUE;
    end else if (waiting && ahb_req_done && !ahb_req_write) begin
      hrdata <= ahb_resp_rdata;
    end
  end

  // ERROR sequencer
  // These two flops take no reset. During the internal reset, which includes the three cycles of
  // synchronization after hrst_n rises, any transfer taken and any crossing data phase still
  // open start the two-cycle ERROR, because the master is not reset with this slave.
  assign in_reset = !hrst_n_sync;
  assign reset_error = transfer || waiting;
  assign access_error = (transfer && reject) || (waiting && ahb_req_done && ahb_resp_error);
  assign error_start = in_reset ? reset_error : access_error;

  always_ff @(posedge hclk) begin
    error_first <= error_start;
    error_second <= error_first;
  end

  assign hreadyout = !(waiting || error_first);
  assign hresp = error_first || error_second;

endmodule
