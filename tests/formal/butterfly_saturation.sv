// vpu_butterfly against a copy with one edit in its saturation compare
module butterfly_saturation (
  input  logic        clk,
  input  logic [63:0] vs0_data,
  input  logic [63:0] vs1_data,
  input  logic        inverse,
  input  logic [1:0]  shift
);

  logic [63:0] design_vd0;
  logic [63:0] design_vd1;
  logic [63:0] variant_vd0;
  logic [63:0] variant_vd1;

  vpu_butterfly u_design (
    .clk      (clk),
    .vs0_data (vs0_data),
    .vs1_data (vs1_data),
    .inverse  (inverse),
    .shift    (shift),
    .vd0_data (design_vd0),
    .vd1_data (design_vd1)
  );

  vpu_butterfly_variant u_variant (
    .clk      (clk),
    .vs0_data (vs0_data),
    .vs1_data (vs1_data),
    .inverse  (inverse),
    .shift    (shift),
    .vd0_data (variant_vd0),
    .vd1_data (variant_vd1)
  );

  // Edges from the start, up to the depth of the pipeline. Both copies start from free and
  // different register values, so the outputs are compared only once three edges have passed.
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    if (cycle == 2'd3) begin
      assert (variant_vd0 == design_vd0);
      assert (variant_vd1 == design_vd1);
    end
  end

endmodule
