// kept apart in synthesis so that its adders are mapped for their own delay;
// mapped inside the decoder they were slowed to its slowest path
(* keep_hierarchy *)
module itd_mul24 #(
  parameter int KEEP = 32
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            load,
  input  logic [23:0]     multiplicand,
  input  logic [23:0]     multiplier,
  output logic [KEEP-1:0] product,
  output logic            sticky
);

  // clock-gate reset
  // The gates take the reset from a local register one cycle behind, which keeps the core reset tree off their
  // enable timing. The registers behind them have no reset of their own.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  logic partial_clk;

  itd_clock_gate partial_gate (
    .clk     (clk),
    .enable  (gate_reset | load),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  // partial products to carry-save form
  logic [23:0][47:0] rows;
  logic [47:0]       tree_sum;
  logic [47:0]       tree_carry;
  logic [47:0]       partial_sum;
  logic [47:0]       partial_carry;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      rows[i] = multiplier[i] ? (48'(multiplicand) << i) : 48'd0;
    end
  end

  itd_compress #(
    .ROWS  (24),
    .WIDTH (48)
  ) tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // carry-propagate add, upper bits and sticky, registered where they are used
  logic [47:0] total;

  assign total = partial_sum + partial_carry;
  assign product = total[47 -: KEEP];
  assign sticky = |total[47-KEEP:0];

endmodule
