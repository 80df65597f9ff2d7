// kept apart in synthesis so that its adders are mapped for their own delay;
// mapped inside the decoder they were slowed to its slowest path
(* keep_hierarchy *)
module itd_rotation (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  record,
  input  logic [3:0][15:0]      quaternion,
  output logic signed [34:0]    combine_plus,
  output logic signed [34:0]    combine_minus,
  output logic signed [34:0]    combine_diagonal
);

  // clock-gate reset
  // The gates take the reset from a local register one cycle behind, which keeps the core reset tree off their
  // enable timing. The registers behind them have no reset of their own.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  // own copy of the record position, to keep the operand selection local
  logic [5:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else if (advance) begin
      slot <= {slot[4:0], record};
    end
  end

  logic operand_clk;

  itd_clock_gate operand_gate (
    .clk     (clk),
    .enable  (gate_reset | (advance & (|slot[3:0]))),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  function automatic logic [16:0] widen(input logic [15:0] value);
    return {value[15], value};
  endfunction

  // squarer operands in the order xy, diagonal, xz, yz; the diagonal uses zero
  // addends
  logic [3:0]       operand_slot;
  logic [3:0][15:0] addend_left;
  logic [3:0][15:0] addend_right;
  logic [3:0][16:0] operand_value;
  logic [3:0][15:0] operand_magnitude;
  logic [3:0]       operand_negative;
  logic [3:0][32:0] square;

  assign operand_slot = slot[3:0];

  // one-hot selection, w = 0, x = 1, y = 2, z = 3
  function automatic logic [15:0] pick(input logic [3:0][15:0] value, input logic [3:0] select,
                                       input int first, input int second, input int third, input int fourth);
    logic [15:0] result;
    result = '0;
    if (first >= 0) begin
      result = result | ({16{select[0]}} & value[first]);
    end
    if (second >= 0) begin
      result = result | ({16{select[1]}} & value[second]);
    end
    if (third >= 0) begin
      result = result | ({16{select[2]}} & value[third]);
    end
    if (fourth >= 0) begin
      result = result | ({16{select[3]}} & value[fourth]);
    end
    return result;
  endfunction

  always_comb begin
    addend_left[0] = pick(quaternion, operand_slot, 1, 0, 1, 2);
    addend_right[0] = pick(quaternion, operand_slot, 2, -1, 3, 3);
    addend_left[1] = pick(quaternion, operand_slot, 1, 1, 1, 2);
    addend_right[1] = pick(quaternion, operand_slot, 2, -1, 3, 3);
    addend_left[2] = pick(quaternion, operand_slot, 0, 2, 0, 0);
    addend_right[2] = pick(quaternion, operand_slot, 3, -1, 2, 1);
    addend_left[3] = pick(quaternion, operand_slot, 0, 3, 0, 0);
    addend_right[3] = pick(quaternion, operand_slot, 3, -1, 2, 1);
    operand_value[0] = widen(addend_left[0]) + widen(addend_right[0]);
    operand_value[1] = widen(addend_left[1]) - widen(addend_right[1]);
    operand_value[2] = widen(addend_left[2]) + widen(addend_right[2]);
    operand_value[3] = widen(addend_left[3]) - widen(addend_right[3]);
  end

  always_ff @(posedge operand_clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [16:0] value;
      value = operand_value[c];
      operand_magnitude[c] <= value[15:0] ^ {16{value[16]}};
      operand_negative[c] <= value[16];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : squarers
    itd_square squarer (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .load_partial (advance & (|slot[4:1])),
      .load_square  (advance & (|slot[5:2])),
      .magnitude    (operand_magnitude[c]),
      .negative     (operand_negative[c]),
      .square       (square[c])
    );
  end

  // sums of four squares; the two ones that complete the negated squares enter
  // through the free low carry bit and an extra low bit
  logic [2:0][3:0][34:0] combine_rows;
  logic [2:0][34:0]      combine_sum;
  logic [2:0][34:0]      combine_carry;
  logic [2:0][35:0]      combine_total;

  always_comb begin
    combine_rows[0] = {~35'(square[3]), 35'(square[2]), ~35'(square[1]), 35'(square[0])};
    combine_rows[1] = {35'(square[3]), ~35'(square[2]), ~35'(square[1]), 35'(square[0])};
    combine_rows[2] = {~35'(square[3]), ~35'(square[2]), 35'(square[1]), 35'(square[0])};
  end

  for (genvar m = 0; m < 3; m++) begin : combiners
    itd_compress #(
      .ROWS  (4),
      .WIDTH (35)
    ) tree (
      .rows  (combine_rows[m]),
      .sum   (combine_sum[m]),
      .carry (combine_carry[m])
    );

    assign combine_total[m] = {combine_sum[m], 1'b1} + {combine_carry[m][34:1], 2'b11};
  end

  assign combine_plus = combine_total[0][35:1];
  assign combine_minus = combine_total[1][35:1];
  assign combine_diagonal = combine_total[2][35:1];

endmodule
