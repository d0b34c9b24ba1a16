// Load registers and store queue along the west edge, one slice per sample slot.
// Load data is held at its transfer edge and drives the lanes' ld_data pins. Each slice
// keeps the oldest store in a head register that drives st_data, and the stores behind it
// in a five-entry circular buffer filled under the dispatcher's capture enable. When a
// store leaves, the head takes the next entry, or the incoming store if none waits, and
// st_ready reaches only the slice's read pointer and head, never a clock-gate enable.
module vpu_west_port (
  input  logic             vclk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ld_valid,
  input  logic [511:0]     ld_data,
  output logic [7:0][63:0] lane_ld_data,

  input  logic [7:0][63:0] lane_st_data,
  input  logic             st_capture,
  output logic             st_valid,
  output logic [511:0]     st_data,
  input  logic             st_ready,
  output logic             st_credit_return
);

  // The head and these entries hold the six stores that the dispatcher's credits allow
  localparam int ENTRIES = 5;

  // Queue state at the port
  logic       push;
  logic [2:0] count_q;
  logic       pop;
  logic [2:0] count_next;
  logic       valid_q;
  logic       backlog;
  logic       credit_return_q;

  assign push = rst_n & st_capture;
  assign pop = valid_q & st_ready;
  assign count_next = count_q + {2'b00, push} - {2'b00, pop};
  assign backlog = count_q > 3'd1;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
      credit_return_q <= 1'b0;
    end
    else begin
      count_q <= count_next;
      valid_q <= count_next != 3'd0;
      credit_return_q <= pop;
    end
  end

  assign st_valid = valid_q;
  assign st_credit_return = credit_return_q;

  // Sample slots
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic [31:0]              store_in;
    logic [31:0]              load_q;
    logic                     load_clk;
    logic [ENTRIES-1:0][31:0] entry_data;
    logic [2:0]               read_q;
    logic [2:0]               write_q;
    logic                     slot_pop;
    logic [31:0]              next_data;
    logic [31:0]              head_q;

    assign store_in = lane_st_data[slot/2][32*(slot%2) +: 32];

    vpu_clock_gate u_load_gate (
      .clk       (vclk),
      .enable    (ld_valid),
      .test_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      load_q <= ld_data[32*slot +: 32];
    end

    assign lane_ld_data[slot/2][32*(slot%2) +: 32] = load_q;

    // Pointers of this slice
    // Every slice holds equal copies, kept apart so that each stays next to its own entries.
    // Every store is written at write_q, the head's own included, and read_q points at the
    // entry behind the head, so both pointers step by one for each store in and out.
    assign slot_pop = valid_q & st_ready;

    (* keep *)
    always_ff @(posedge vclk) begin
      if (!rst_n) begin
        read_q <= 3'd1;
        write_q <= '0;
      end
      else begin
        if (slot_pop) begin
          read_q <= (read_q == 3'(ENTRIES - 1)) ? 3'd0 : read_q + 3'd1;
        end
        if (push) begin
          write_q <= (write_q == 3'(ENTRIES - 1)) ? 3'd0 : write_q + 3'd1;
        end
      end
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic        entry_clk;
      logic [31:0] entry_q;

      vpu_clock_gate u_entry_gate (
        .clk       (vclk),
        .enable    (push && write_q == 3'(entry)),
        .test_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= store_in;
      end

      assign entry_data[entry] = entry_q;
    end

    // Entry behind the head
    always_comb begin
      next_data = entry_data[0];
      for (int entry = 1; entry < ENTRIES; entry++) begin
        if (read_q == 3'(entry)) begin
          next_data = entry_data[entry];
        end
      end
    end

    // Head of the slice
    // The head has a reset, although st_data is undefined after one, because synthesis then
    // keeps its load as a multiplexer on a plain flop. Without it the load would become a
    // clock gate, and st_ready must reach no gate enable.
    always_ff @(posedge vclk) begin
      if (!rst_n) begin
        head_q <= '0;
      end
      else if (slot_pop || !valid_q) begin
        head_q <= backlog ? next_data : store_in;
      end
    end

    assign st_data[32*slot +: 32] = head_q;
  end

endmodule
