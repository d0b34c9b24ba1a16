// Barrow-VPU top level: eight lanes, the dispatcher, the permute crossbar, the west port and the host port
module barrow_vpu (
  input  logic         vclk,
  input  logic         vrst_n,

  input  logic         ops_valid,
  output logic         ops_ready,
  input  logic [47:0]  ops_data,

  input  logic         ld_valid,
  input  logic [511:0] ld_data,

  output logic         st_valid,
  output logic [511:0] st_data,
  input  logic         st_ready,

  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // Reset synchronizers
  logic vrst_n_sync;
  logic vrst_next_n;
  logic hrst_n_sync;

  vpu_reset_sync u_vclk_reset_sync (
    .clk        (vclk),
    .rst_pin_n  (vrst_n),
    .scan_mode  (scan_mode),
    .rst_n      (vrst_n_sync),
    .rst_next_n (vrst_next_n)
  );

  vpu_reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .rst_pin_n  (hrst_n),
    .scan_mode  (scan_mode),
    .rst_n      (hrst_n_sync),
    // verilator lint_off PINCONNECTEMPTY
    .rst_next_n ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Lane reset pipeline
  // Two flops carry the reset down the spine, and each lane registers it once more at its pin.
  logic lane_reset_stage;
  logic lane_rst_n;

  always_ff @(posedge vclk) begin
    lane_reset_stage <= vrst_n_sync;
    lane_rst_n <= lane_reset_stage;
  end

  // Lane buses
  logic [2:0]      ctl_op;
  logic [3:0]      ctl_vd0;
  logic [3:0]      ctl_vd1;
  logic [3:0]      ctl_vs0;
  logic [3:0]      ctl_vs1;
  logic [9:0]      ctl_imm;
  logic            ctl_bank;
  logic            ctl_ld_valid;
  logic [3:0]      ctl_ld_vd;
  logic            ctl_st_valid;
  logic [3:0]      ctl_st_vs;
  logic [7:0]      tw_wr_en;
  logic [7:0]      tw_rd_en;
  logic            tw_bank;
  logic [7:0]      tw_row;
  logic [63:0]     tw_wdata;
  logic [7:0][63:0] tw_rdata;
  logic [7:0][63:0] lane_ld_data;
  logic [7:0][63:0] lane_st_data;
  logic [7:0][63:0] xbo_data;
  logic [7:0][63:0] xbi_data;

  // Dispatcher links
  logic        perm_valid;
  logic [63:0] perm_sel;
  logic        st_stage;
  logic        st_credit_return;
  logic        host_req_valid;
  logic        host_req_write;
  logic [15:2] host_req_offset;
  logic [31:0] host_req_wdata;
  logic        host_resp_valid;
  logic [31:0] host_resp_rdata;
  logic        host_resp_error;

  // Dispatcher
  vpu_dispatch u_dispatch (
    .vclk             (vclk),
    .rst_n            (vrst_n_sync),
    .rst_next_n       (vrst_next_n),
    .lane_rst_n       (lane_rst_n),
    .scan_en          (scan_en),
    .ops_valid        (ops_valid),
    .ops_ready        (ops_ready),
    .ops_data         (ops_data),
    .ld_valid         (ld_valid),
    .ctl_op           (ctl_op),
    .ctl_vd0          (ctl_vd0),
    .ctl_vd1          (ctl_vd1),
    .ctl_vs0          (ctl_vs0),
    .ctl_vs1          (ctl_vs1),
    .ctl_imm          (ctl_imm),
    .ctl_bank         (ctl_bank),
    .ctl_ld_valid     (ctl_ld_valid),
    .ctl_ld_vd        (ctl_ld_vd),
    .ctl_st_valid     (ctl_st_valid),
    .ctl_st_vs        (ctl_st_vs),
    .perm_valid       (perm_valid),
    .perm_sel         (perm_sel),
    .st_stage         (st_stage),
    .st_credit_return (st_credit_return),
    .tw_wr_en         (tw_wr_en),
    .tw_rd_en         (tw_rd_en),
    .tw_bank          (tw_bank),
    .tw_row           (tw_row),
    .tw_wdata         (tw_wdata),
    .tw_rdata         (tw_rdata),
    .host_req_valid   (host_req_valid),
    .host_req_write   (host_req_write),
    .host_req_offset  (host_req_offset),
    .host_req_wdata   (host_req_wdata),
    .host_resp_valid  (host_resp_valid),
    .host_resp_rdata  (host_resp_rdata),
    .host_resp_error  (host_resp_error)
  );

  // Permute crossbar
  vpu_crossbar u_crossbar (
    .vclk       (vclk),
    .scan_en    (scan_en),
    .xbo_data   (xbo_data),
    .perm_valid (perm_valid),
    .perm_sel   (perm_sel),
    .xbi_data   (xbi_data)
  );

  // West port
  vpu_west_port u_west_port (
    .vclk             (vclk),
    .rst_n            (vrst_n_sync),
    .scan_en          (scan_en),
    .ld_valid         (ld_valid),
    .ld_data          (ld_data),
    .lane_ld_data     (lane_ld_data),
    .lane_st_data     (lane_st_data),
    .st_stage         (st_stage),
    .st_valid         (st_valid),
    .st_data          (st_data),
    .st_ready         (st_ready),
    .st_credit_return (st_credit_return)
  );

  // Host port
  logic        ahb_req_valid;
  logic        ahb_req_write;
  logic [15:2] ahb_req_offset;
  logic [31:0] ahb_req_wdata;
  logic        ahb_req_done;
  logic [31:0] ahb_resp_rdata;
  logic        ahb_resp_error;
  logic        ahb_vclk_in_reset;

  vpu_ahb_slave u_ahb (
    .hclk              (hclk),
    .hrst_n_sync       (hrst_n_sync),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hburst            (ahb_hburst),
    .hprot             (ahb_hprot),
    .hmastlock         (ahb_hmastlock),
    .hready            (ahb_hready),
    .hwdata            (ahb_hwdata),
    .hrdata            (ahb_hrdata),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .ahb_req_valid     (ahb_req_valid),
    .ahb_req_write     (ahb_req_write),
    .ahb_req_offset    (ahb_req_offset),
    .ahb_req_wdata     (ahb_req_wdata),
    .ahb_req_done      (ahb_req_done),
    .ahb_resp_rdata    (ahb_resp_rdata),
    .ahb_resp_error    (ahb_resp_error),
    .ahb_vclk_in_reset (ahb_vclk_in_reset)
  );

  vpu_cdc u_cdc (
    .vclk              (vclk),
    .vrst_n_sync       (vrst_n_sync),
    .host_req_valid    (host_req_valid),
    .host_req_write    (host_req_write),
    .host_req_offset   (host_req_offset),
    .host_req_wdata    (host_req_wdata),
    .host_resp_valid   (host_resp_valid),
    .host_resp_rdata   (host_resp_rdata),
    .host_resp_error   (host_resp_error),
    .hclk              (hclk),
    .hrst_n_sync       (hrst_n_sync),
    .ahb_req_valid     (ahb_req_valid),
    .ahb_req_write     (ahb_req_write),
    .ahb_req_offset    (ahb_req_offset),
    .ahb_req_wdata     (ahb_req_wdata),
    .ahb_req_done      (ahb_req_done),
    .ahb_resp_rdata    (ahb_resp_rdata),
    .ahb_resp_error    (ahb_resp_error),
    .ahb_vclk_in_reset (ahb_vclk_in_reset)
  );

  // Lanes
  vpu_lane u_lane0 (
    .vclk         (vclk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .ld_data      (lane_ld_data[0]),
    .st_data      (lane_st_data[0]),
    .ctl_op       (ctl_op),
    .ctl_vd0      (ctl_vd0),
    .ctl_vd1      (ctl_vd1),
    .ctl_vs0      (ctl_vs0),
    .ctl_vs1      (ctl_vs1),
    .ctl_imm      (ctl_imm),
    .ctl_bank     (ctl_bank),
    .ctl_ld_valid (ctl_ld_valid),
    .ctl_ld_vd    (ctl_ld_vd),
    .ctl_st_valid (ctl_st_valid),
    .ctl_st_vs    (ctl_st_vs),
    .xbo_data     (xbo_data[0]),
    .xbi_data     (xbi_data[0]),
    .tw_wr_en     (tw_wr_en[0]),
    .tw_rd_en     (tw_rd_en[0]),
    .tw_bank      (tw_bank),
    .tw_row       (tw_row),
    .tw_wdata     (tw_wdata),
    .tw_rdata     (tw_rdata[0])
  );

  vpu_lane u_lane1 (
    .vclk         (vclk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .ld_data      (lane_ld_data[1]),
    .st_data      (lane_st_data[1]),
    .ctl_op       (ctl_op),
    .ctl_vd0      (ctl_vd0),
    .ctl_vd1      (ctl_vd1),
    .ctl_vs0      (ctl_vs0),
    .ctl_vs1      (ctl_vs1),
    .ctl_imm      (ctl_imm),
    .ctl_bank     (ctl_bank),
    .ctl_ld_valid (ctl_ld_valid),
    .ctl_ld_vd    (ctl_ld_vd),
    .ctl_st_valid (ctl_st_valid),
    .ctl_st_vs    (ctl_st_vs),
    .xbo_data     (xbo_data[1]),
    .xbi_data     (xbi_data[1]),
    .tw_wr_en     (tw_wr_en[1]),
    .tw_rd_en     (tw_rd_en[1]),
    .tw_bank      (tw_bank),
    .tw_row       (tw_row),
    .tw_wdata     (tw_wdata),
    .tw_rdata     (tw_rdata[1])
  );

  vpu_lane u_lane2 (
    .vclk         (vclk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .ld_data      (lane_ld_data[2]),
    .st_data      (lane_st_data[2]),
    .ctl_op       (ctl_op),
    .ctl_vd0      (ctl_vd0),
    .ctl_vd1      (ctl_vd1),
    .ctl_vs0      (ctl_vs0),
    .ctl_vs1      (ctl_vs1),
    .ctl_imm      (ctl_imm),
    .ctl_bank     (ctl_bank),
    .ctl_ld_valid (ctl_ld_valid),
    .ctl_ld_vd    (ctl_ld_vd),
    .ctl_st_valid (ctl_st_valid),
    .ctl_st_vs    (ctl_st_vs),
    .xbo_data     (xbo_data[2]),
    .xbi_data     (xbi_data[2]),
    .tw_wr_en     (tw_wr_en[2]),
    .tw_rd_en     (tw_rd_en[2]),
    .tw_bank      (tw_bank),
    .tw_row       (tw_row),
    .tw_wdata     (tw_wdata),
    .tw_rdata     (tw_rdata[2])
  );

  vpu_lane u_lane3 (
    .vclk         (vclk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .ld_data      (lane_ld_data[3]),
    .st_data      (lane_st_data[3]),
    .ctl_op       (ctl_op),
    .ctl_vd0      (ctl_vd0),
    .ctl_vd1      (ctl_vd1),
    .ctl_vs0      (ctl_vs0),
    .ctl_vs1      (ctl_vs1),
    .ctl_imm      (ctl_imm),
    .ctl_bank     (ctl_bank),
    .ctl_ld_valid (ctl_ld_valid),
    .ctl_ld_vd    (ctl_ld_vd),
    .ctl_st_valid (ctl_st_valid),
    .ctl_st_vs    (ctl_st_vs),
    .xbo_data     (xbo_data[3]),
    .xbi_data     (xbi_data[3]),
    .tw_wr_en     (tw_wr_en[3]),
    .tw_rd_en     (tw_rd_en[3]),
    .tw_bank      (tw_bank),
    .tw_row       (tw_row),
    .tw_wdata     (tw_wdata),
    .tw_rdata     (tw_rdata[3])
  );

  vpu_lane u_lane4 (
    .vclk         (vclk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .ld_data      (lane_ld_data[4]),
    .st_data      (lane_st_data[4]),
    .ctl_op       (ctl_op),
    .ctl_vd0      (ctl_vd0),
    .ctl_vd1      (ctl_vd1),
    .ctl_vs0      (ctl_vs0),
    .ctl_vs1      (ctl_vs1),
    .ctl_imm      (ctl_imm),
    .ctl_bank     (ctl_bank),
    .ctl_ld_valid (ctl_ld_valid),
    .ctl_ld_vd    (ctl_ld_vd),
    .ctl_st_valid (ctl_st_valid),
    .ctl_st_vs    (ctl_st_vs),
    .xbo_data     (xbo_data[4]),
    .xbi_data     (xbi_data[4]),
    .tw_wr_en     (tw_wr_en[4]),
    .tw_rd_en     (tw_rd_en[4]),
    .tw_bank      (tw_bank),
    .tw_row       (tw_row),
    .tw_wdata     (tw_wdata),
    .tw_rdata     (tw_rdata[4])
  );

  vpu_lane u_lane5 (
    .vclk         (vclk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .ld_data      (lane_ld_data[5]),
    .st_data      (lane_st_data[5]),
    .ctl_op       (ctl_op),
    .ctl_vd0      (ctl_vd0),
    .ctl_vd1      (ctl_vd1),
    .ctl_vs0      (ctl_vs0),
    .ctl_vs1      (ctl_vs1),
    .ctl_imm      (ctl_imm),
    .ctl_bank     (ctl_bank),
    .ctl_ld_valid (ctl_ld_valid),
    .ctl_ld_vd    (ctl_ld_vd),
    .ctl_st_valid (ctl_st_valid),
    .ctl_st_vs    (ctl_st_vs),
    .xbo_data     (xbo_data[5]),
    .xbi_data     (xbi_data[5]),
    .tw_wr_en     (tw_wr_en[5]),
    .tw_rd_en     (tw_rd_en[5]),
    .tw_bank      (tw_bank),
    .tw_row       (tw_row),
    .tw_wdata     (tw_wdata),
    .tw_rdata     (tw_rdata[5])
  );

  vpu_lane u_lane6 (
    .vclk         (vclk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .ld_data      (lane_ld_data[6]),
    .st_data      (lane_st_data[6]),
    .ctl_op       (ctl_op),
    .ctl_vd0      (ctl_vd0),
    .ctl_vd1      (ctl_vd1),
    .ctl_vs0      (ctl_vs0),
    .ctl_vs1      (ctl_vs1),
    .ctl_imm      (ctl_imm),
    .ctl_bank     (ctl_bank),
    .ctl_ld_valid (ctl_ld_valid),
    .ctl_ld_vd    (ctl_ld_vd),
    .ctl_st_valid (ctl_st_valid),
    .ctl_st_vs    (ctl_st_vs),
    .xbo_data     (xbo_data[6]),
    .xbi_data     (xbi_data[6]),
    .tw_wr_en     (tw_wr_en[6]),
    .tw_rd_en     (tw_rd_en[6]),
    .tw_bank      (tw_bank),
    .tw_row       (tw_row),
    .tw_wdata     (tw_wdata),
    .tw_rdata     (tw_rdata[6])
  );

  vpu_lane u_lane7 (
    .vclk         (vclk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .ld_data      (lane_ld_data[7]),
    .st_data      (lane_st_data[7]),
    .ctl_op       (ctl_op),
    .ctl_vd0      (ctl_vd0),
    .ctl_vd1      (ctl_vd1),
    .ctl_vs0      (ctl_vs0),
    .ctl_vs1      (ctl_vs1),
    .ctl_imm      (ctl_imm),
    .ctl_bank     (ctl_bank),
    .ctl_ld_valid (ctl_ld_valid),
    .ctl_ld_vd    (ctl_ld_vd),
    .ctl_st_valid (ctl_st_valid),
    .ctl_st_vs    (ctl_st_vs),
    .xbo_data     (xbo_data[7]),
    .xbi_data     (xbi_data[7]),
    .tw_wr_en     (tw_wr_en[7]),
    .tw_rd_en     (tw_rd_en[7]),
    .tw_bank      (tw_bank),
    .tw_row       (tw_row),
    .tw_wdata     (tw_wdata),
    .tw_rdata     (tw_rdata[7])
  );

  // Top-level chains are stitched after synthesis
  logic unused_scan_in;

  assign scan_out[20:16] = 5'b00000;
  assign unused_scan_in = &{1'b0, scan_in[20:16]};

endmodule
