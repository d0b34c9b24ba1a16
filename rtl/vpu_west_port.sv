// Load registers and store queue along the west edge, one slice per sample slot.
// Load data is held at its transfer edge and drives the lanes' ld_data pins. Each slice
// keeps the stores in a five-entry circular buffer, filled under a capture enable that the
// slice registers itself from the dispatcher's store stage, and drives st_data from one of
// two head registers. The head register that does not drive the port is loaded in every
// cycle with the store that would follow a pop, so that st_ready reaches only the slice's
// select flop, occupancy copy and read pointer, never a head register or a clock-gate enable.
module vpu_west_port (
  input  logic             vclk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ld_valid,
  input  logic [511:0]     ld_data,
  output logic [7:0][63:0] lane_ld_data,

  input  logic [7:0][63:0] lane_st_data,
  input  logic             st_stage,
  output logic             st_valid,
  output logic [511:0]     st_data,
  input  logic             st_ready,
  output logic             st_credit_return
);

  // The head and these entries hold the six stores that the dispatcher's credits allow
  localparam int ENTRIES = 5;

  // Queue state at the port
  // This copy drives st_valid and the credit return; each slice keeps its own copy of the
  // capture enable and the occupancy below, equal to these in every cycle.
  logic       capture_q;
  logic [2:0] count_q;
  logic       pop;
  logic [2:0] count_next;
  logic       valid_q;
  logic       credit_return_q;

  assign pop = valid_q & st_ready;
  assign count_next = count_q + {2'b00, capture_q} - {2'b00, pop};

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      count_q <= '0;
      valid_q <= 1'b0;
      credit_return_q <= 1'b0;
    end
    else begin
      capture_q <= st_stage;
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
    logic [31:0]              next_data;
    logic [31:0]              refill;
    logic [31:0]              head_a_q;
    logic [31:0]              head_b_q;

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

    // Queue state of this slice
    // Every slice holds equal copies, kept apart so that each stays next to its own entries and
    // heads. Every store is written at write_q, the heads' own included, and read_q points at the
    // entry behind the head, so both pointers step by one for each store in and out.
    logic       slot_capture_q;
    logic [2:0] slot_count_q;
    logic       slot_valid;
    logic       slot_backlog;
    logic       slot_pop;
    logic       select_q;

    assign slot_valid = slot_count_q != 3'd0;
    assign slot_backlog = slot_count_q > 3'd1;
    assign slot_pop = slot_valid & st_ready;

    (* keep *)
    always_ff @(posedge vclk) begin
      if (!rst_n) begin
        slot_capture_q <= 1'b0;
        slot_count_q <= '0;
        select_q <= 1'b0;
        read_q <= 3'd1;
        write_q <= '0;
      end
      else begin
        slot_capture_q <= st_stage;
        slot_count_q <= slot_count_q + {2'b00, slot_capture_q} - {2'b00, slot_pop};
        select_q <= select_q ^ slot_pop;
        if (slot_pop) begin
          read_q <= (read_q == 3'(ENTRIES - 1)) ? 3'd0 : read_q + 3'd1;
        end
        if (slot_capture_q) begin
          write_q <= (write_q == 3'(ENTRIES - 1)) ? 3'd0 : write_q + 3'd1;
        end
      end
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic        entry_clk;
      logic [31:0] entry_q;

      vpu_clock_gate u_entry_gate (
        .clk       (vclk),
        .enable    (slot_capture_q && write_q == 3'(entry)),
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

    // The store that heads the slice after a pop at this edge: the entry behind the head, or the
    // incoming store if none waits. With the slice empty it is the incoming store, which then
    // heads the slice at once.
    assign refill = slot_backlog ? next_data : store_in;

    // Heads of the slice
    // select_q names the head that drives st_data. The other head is loaded with refill at every
    // edge, so that a pop only flips select_q; with the slice empty both are loaded. The heads
    // have a reset, although st_data is undefined after one, so that synthesis keeps their load
    // as a multiplexer on a plain flop and no clock gate is inferred in the port's data path.
    always_ff @(posedge vclk) begin
      if (!rst_n) begin
        head_a_q <= '0;
        head_b_q <= '0;
      end
      else begin
        if (select_q || !slot_valid) begin
          head_a_q <= refill;
        end
        if (!select_q || !slot_valid) begin
          head_b_q <= refill;
        end
      end
    end

    assign st_data[32*slot +: 32] = select_q ? head_b_q : head_a_q;
  end

endmodule
