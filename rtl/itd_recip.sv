// kept apart in synthesis so that its adders are mapped for their own delay;
// mapped inside the decoder they were slowed to its slowest path
(* keep_hierarchy *)
module itd_recip (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             first,
  input  logic [2:0][31:0] scales,
  output logic [1:0]       kind,
  output logic             sign,
  output logic [7:0]       exponent,
  output logic [23:0]      significand
);

  // clock-gate reset
  // The gates take the reset from a local register one cycle behind, which keeps the core reset tree off their
  // enable timing. The registers behind them have no reset of their own.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  localparam logic [1:0] ZERO = 2'd0;
  localparam logic [1:0] NORMAL = 2'd1;
  localparam logic [1:0] INFINITE = 2'd2;
  localparam logic [1:0] NAN = 2'd3;

  // unpack with the first digit, twelve radix-4 digits, remainder; rounding
  // follows the last register
  localparam int STEPS = 12;
  localparam int STAGES = STEPS + 2;

  // digit selection, returns {negative, positive, double}
  function automatic logic [2:0] select_digit(input logic [6:0] estimate, input logic [2:0] index);
    logic signed [6:0] value;
    logic signed [6:0] above_two;
    logic signed [6:0] above_one;
    logic signed [6:0] above_zero;
    logic signed [6:0] above_minus;

    value = estimate;
    case (index)
      3'd0: {above_two, above_one, above_zero, above_minus} = {7'sd12, 7'sd4, -7'sd4, -7'sd13};
      3'd1: {above_two, above_one, above_zero, above_minus} = {7'sd14, 7'sd4, -7'sd6, -7'sd15};
      3'd2: {above_two, above_one, above_zero, above_minus} = {7'sd15, 7'sd4, -7'sd6, -7'sd16};
      3'd3: {above_two, above_one, above_zero, above_minus} = {7'sd16, 7'sd4, -7'sd6, -7'sd18};
      3'd4: {above_two, above_one, above_zero, above_minus} = {7'sd18, 7'sd6, -7'sd6, -7'sd20};
      3'd5: {above_two, above_one, above_zero, above_minus} = {7'sd20, 7'sd6, -7'sd8, -7'sd20};
      3'd6: {above_two, above_one, above_zero, above_minus} = {7'sd20, 7'sd8, -7'sd8, -7'sd22};
      default: {above_two, above_one, above_zero, above_minus} = {7'sd24, 7'sd8, -7'sd8, -7'sd24};
    endcase
    if (value >= above_two) begin
      return 3'b011;
    end else if (value >= above_one) begin
      return 3'b010;
    end else if (value >= above_zero) begin
      return 3'b000;
    end else if (value >= above_minus) begin
      return 3'b100;
    end
    return 3'b101;
  endfunction

  // the scales of a record enter one a cycle, from the cycle of first on
  logic              second;
  logic              third;
  logic              in_valid;
  logic [31:0]       scale;
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
      third <= 1'b0;
      valid <= '0;
    end else if (advance) begin
      second <= first;
      third <= second;
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign in_valid = first | second | third;
  assign scale = second ? scales[1] : third ? scales[2] : scales[0];

  assign load = {STAGES{advance}} & {valid[STAGES-2:0], in_valid};

  for (genvar s = 0; s < STAGES; s++) begin : gates
    itd_clock_gate gate (
      .clk     (clk),
      .enable  (gate_reset | load[s]),
      .scan_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // unpack
  logic [1:0] in_kind;
  logic       first_two;

  always_comb begin
    if (scale[30:23] == 8'd0) begin
      in_kind = ZERO;
    end else if (scale[30:23] != 8'hFF) begin
      in_kind = NORMAL;
    end else if (scale[22:0] == 23'd0) begin
      in_kind = INFINITE;
    end else begin
      in_kind = NAN;
    end
    first_two = scale[22:21] == 2'b00;
  end

  // 1/4 is divided by the significand taken as d in [1/2, 1), so the quotient
  // lies in (1/4, 1/2]; the carry-save remainder has three integer bits
  logic [STEPS:0][26:0] rem_sum;
  logic [STEPS:0][26:0] rem_carry;
  logic [STEPS:0][25:0] quotient;
  logic [STEPS:0][25:0] quotient_less;
  logic [STEPS:0][22:0] fraction;
  logic [STEPS:0][7:0]  step_exponent;
  logic [STEPS:0][1:0]  step_kind;
  logic [STEPS:0]       step_sign;

  // first digit 2 below d = 5/8, else 1; remainder 1 - q*d
  always_ff @(posedge stage_clk[0]) begin
    if (first_two) begin
      rem_sum[0] <= ~{2'b00, 1'b1, scale[22:0], 1'b0};
      quotient[0] <= 26'd2;
      quotient_less[0] <= 26'd1;
    end else begin
      rem_sum[0] <= ~{3'b000, 1'b1, scale[22:0]};
      quotient[0] <= 26'd1;
      quotient_less[0] <= 26'd0;
    end
    rem_carry[0] <= 27'h100_0001;
    fraction[0] <= scale[22:0];
    step_exponent[0] <= scale[30:23];
    step_kind[0] <= in_kind;
    step_sign[0] <= scale[31];
  end

  // divisor, exponent, kind and sign are copied inverted, so odd stages hold
  // them inverted; the flops have only an inverted output, and a plain copy
  // costs an inverter per bit
  for (genvar s = 1; s <= STEPS; s++) begin : steps
    localparam logic INVERTED = 1'((s - 1) % 2);

    logic [22:0] divisor_fraction;
    logic [6:0]  estimate;
    logic        negative;
    logic        positive;
    logic        double;
    logic [26:0] divisor;
    logic [26:0] multiple;
    logic [26:0] addend;
    logic [26:0] shifted_sum;
    logic [26:0] shifted_carry;
    logic [26:0] majority;
    logic [1:0]  digit_bits;
    logic [1:0]  digit_less_bits;

    always_comb begin
      estimate = rem_sum[s-1][24:18] + rem_carry[s-1][24:18];
      divisor_fraction = fraction[s-1] ^ {23{INVERTED}};
      {negative, positive, double} = select_digit(estimate, divisor_fraction[22:20]);
      divisor = {3'b000, 1'b1, divisor_fraction};
      multiple = ({27{(positive | negative) & ~double}} & divisor) | ({27{double}} & (divisor << 1));
      addend = multiple ^ {27{positive}};
      shifted_sum = rem_sum[s-1] << 2;
      shifted_carry = rem_carry[s-1] << 2;
      majority = (shifted_sum & shifted_carry) | (shifted_sum & addend) | (shifted_carry & addend);
      digit_bits = {(positive & double) | negative, (positive | negative) & ~double};
      digit_less_bits = {~positive & ~(negative & double), double | ~(positive | negative)};
    end

    always_ff @(posedge stage_clk[s]) begin
      rem_sum[s] <= shifted_sum ^ shifted_carry ^ addend;
      rem_carry[s] <= {majority[25:0], positive};
      if (negative) begin
        quotient[s] <= {quotient_less[s-1][23:0], digit_bits};
      end else begin
        quotient[s] <= {quotient[s-1][23:0], digit_bits};
      end
      if (positive) begin
        quotient_less[s] <= {quotient[s-1][23:0], digit_less_bits};
      end else begin
        quotient_less[s] <= {quotient_less[s-1][23:0], digit_less_bits};
      end
      fraction[s] <= ~fraction[s-1];
      step_exponent[s] <= ~step_exponent[s-1];
      step_kind[s] <= ~step_kind[s-1];
      step_sign[s] <= ~step_sign[s-1];
    end
  end

  // remainder sign and sticky; x + y is zero exactly when (x ^ y) == (x | y) << 1
  logic [26:0] remainder;
  logic [26:0] restored_sum;
  logic [26:0] restored_carry;
  logic [26:0] last_divisor;
  logic        remainder_zero;
  logic        restored_zero;
  logic [25:0] final_quotient;
  logic        final_sticky;
  logic [7:0]  final_exponent;
  logic [1:0]  final_kind;
  logic        final_sign;

  always_comb begin
    remainder = rem_sum[STEPS] + rem_carry[STEPS];
    last_divisor = {3'b000, 1'b1, fraction[STEPS]};
    restored_sum = rem_sum[STEPS] ^ rem_carry[STEPS] ^ last_divisor;
    restored_carry = ((rem_sum[STEPS] & rem_carry[STEPS]) | (rem_sum[STEPS] & last_divisor)
                      | (rem_carry[STEPS] & last_divisor)) << 1;
    remainder_zero = (rem_sum[STEPS] ^ rem_carry[STEPS]) == ((rem_sum[STEPS] | rem_carry[STEPS]) << 1);
    restored_zero = (restored_sum ^ restored_carry) == ((restored_sum | restored_carry) << 1);
  end

  always_ff @(posedge stage_clk[STEPS+1]) begin
    if (remainder[26]) begin
      final_quotient <= quotient_less[STEPS];
      final_sticky <= ~restored_zero;
    end else begin
      final_quotient <= quotient[STEPS];
      final_sticky <= ~remainder_zero;
    end
    final_exponent <= step_exponent[STEPS];
    final_kind <= step_kind[STEPS];
    final_sign <= step_sign[STEPS];
  end

  // round to nearest even; bit 25 is set only for a power of two
  logic              round_up;
  logic [24:0]       rounded;
  logic              carry;
  logic signed [9:0] biased;

  always_comb begin
    round_up = final_quotient[0] & (final_sticky | final_quotient[1]);
    rounded = {1'b0, final_quotient[24:1]} + 25'(round_up);
    carry = final_quotient[25] | rounded[24];
    biased = 10'sd253 - {2'b00, final_exponent} + 10'(carry);
    case (final_kind)
      ZERO: kind = INFINITE;
      INFINITE: kind = ZERO;
      NAN: kind = NAN;
      default: kind = (biased <= 10'sd0) ? ZERO : NORMAL;
    endcase
    sign = final_sign;
    exponent = biased[7:0];
    significand = carry ? 24'h80_0000 : rounded[23:0];
  end

endmodule
