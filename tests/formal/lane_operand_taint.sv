// The lane with an unknown in place of the value that operand0 bit 35 holds between loads
module lane_operand_taint (
  // verilator lint_off UNUSEDSIGNAL
  input  logic        vclk,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  input  logic [63:0] ld_data,
  input  logic [2:0]  ctl_op,
  input  logic [3:0]  ctl_vd0,
  input  logic [3:0]  ctl_vd1,
  input  logic [3:0]  ctl_vs0,
  input  logic [3:0]  ctl_vs1,
  input  logic [9:0]  ctl_imm,
  input  logic        ctl_bank,
  input  logic        ctl_ld_valid,
  input  logic [3:0]  ctl_ld_vd,
  input  logic        ctl_st_valid,
  input  logic [3:0]  ctl_st_vs,
  input  logic [63:0] xbi_data,
  input  logic        tw_wr_en,
  input  logic        tw_rd_en,
  input  logic        tw_bank,
  input  logic [7:0]  tw_row,
  input  logic [63:0] tw_wdata,
  input  logic [63:0] sram_word [2]
);

  logic [1:0]  scan_out;
  logic [63:0] st_data;
  logic [63:0] xbo_data;
  logic [63:0] tw_rdata;

  vpu_lane u_lane (
    .vclk         (vclk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ld_data      (ld_data),
    .st_data      (st_data),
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
    .xbo_data     (xbo_data),
    .xbi_data     (xbi_data),
    .tw_wr_en     (tw_wr_en),
    .tw_rd_en     (tw_rd_en),
    .tw_bank      (tw_bank),
    .tw_row       (tw_row),
    .tw_wdata     (tw_wdata),
    .tw_rdata     (tw_rdata)
  );

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

  // A value is free of the unknown when XOR with itself gives exactly zero
  `define KNOWN(value) (((value) ^ (value)) === '0)

  // Lane outputs
  always_comb begin
    assert (`KNOWN(scan_out));
    assert (`KNOWN(st_data));
    assert (`KNOWN(xbo_data));
    assert (`KNOWN(tw_rdata));
  end

  // Register bank contents
  for (genvar r = 0; r < 16; r++) begin : g_register
    always_comb begin
      assert (`KNOWN(u_lane.u_regbank.g_register[r].value));
    end
  end

  // Twiddle SRAMs
  // Each SRAM model returns a free word from the inputs, which are known. It stands for the word
  // that the SRAM holds in both versions of the lane, because neither version ever gives the
  // SRAM an access that depends on the unknown.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign u_lane.g_bank[b].u_ram.u_macro.read_word = sram_word[b];

    always_comb begin
      assert (`KNOWN(u_lane.g_bank[b].u_ram.access));
      if (u_lane.g_bank[b].u_ram.access) begin
        assert (`KNOWN(u_lane.g_bank[b].u_ram.write));
        assert (`KNOWN(u_lane.g_bank[b].u_ram.row));
        if (u_lane.g_bank[b].u_ram.write) begin
          assert (`KNOWN(u_lane.g_bank[b].u_ram.write_data));
        end
      end
    end
  end

endmodule
