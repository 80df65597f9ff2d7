module itd_square (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load_partial,
  input  logic        load_square,
  input  logic [15:0] magnitude,
  input  logic        negative,
  output logic [32:0] square
);

  // clock-gate reset
  // The gates take the reset from a local register one cycle behind, which keeps the core reset tree off their
  // enable timing. The registers behind them have no reset of their own.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  logic partial_clk;
  logic square_clk;

  itd_clock_gate partial_gate (
    .clk     (clk),
    .enable  (gate_reset | load_partial),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  itd_clock_gate square_gate (
    .clk     (clk),
    .enable  (gate_reset | load_square),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  // rows of the folded array: bit i on the diagonal, bit pairs i<j once at weight i+j+1
  logic [16:0][32:0] rows;
  logic [32:0]       tree_sum;
  logic [32:0]       tree_carry;
  logic [32:0]       partial_sum;
  logic [32:0]       partial_carry;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        rows[i] = ((33'(magnitude) >> (i + 1)) << (2 * i + 2)) | (33'(1) << (2 * i));
      end else begin
        rows[i] = '0;
      end
    end

    // the operand arrives in ones' complement; (u + 1)^2 = u^2 + 2u + 1
    if (negative) begin
      rows[16] = (33'(magnitude) << 1) + 33'(1);
    end else begin
      rows[16] = '0;
    end
  end

  itd_compress #(
    .ROWS  (17),
    .WIDTH (33)
  ) tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  always_ff @(posedge square_clk) begin
    square <= partial_sum + partial_carry;
  end

endmodule
