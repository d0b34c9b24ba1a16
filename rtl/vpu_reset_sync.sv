// Reset synchronizer: two flops synchronize the pin in both directions, a third drives the domain's reset
module vpu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic rst_next_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // No reset of their own, so the pin is sampled in both directions
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  assign rst_n = scan_mode ? rst_pin_n : third_stage;

  // The value rst_n takes at the next edge, for a flop that must clear one edge ahead of the domain.
  // It is taken from second_stage because first_stage can be metastable and must feed second_stage alone.
  assign rst_next_n = scan_mode ? rst_pin_n : second_stage;

endmodule
