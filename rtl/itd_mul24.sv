module itd_mul24 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load_partial,
  input  logic        load_product,
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] product
);

  logic        partial_clk;
  logic        product_clk;
  logic [3:0][29:0] partial;

  itd_clock_gate partial_gate (
    .clk     (clk),
    .enable  (rst | load_partial),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  itd_clock_gate product_gate (
    .clk     (clk),
    .enable  (rst | load_product),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // six-bit slices of the multiplier
  always_ff @(posedge partial_clk) begin
    for (int k = 0; k < 4; k++) begin
      partial[k] <= multiplicand * multiplier[6*k +: 6];
    end
  end

  always_ff @(posedge product_clk) begin
    product <= 48'(partial[0]) + (48'(partial[1]) << 6) + (48'(partial[2]) << 12) + (48'(partial[3]) << 18);
  end

endmodule
