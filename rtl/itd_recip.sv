module itd_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [31:0] scale,
  output logic [1:0]  kind,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [23:0] significand
);

  localparam logic [1:0] ZERO = 2'd0;
  localparam logic [1:0] NORMAL = 2'd1;
  localparam logic [1:0] INFINITE = 2'd2;
  localparam logic [1:0] NAN = 2'd3;

  // stage 0 unpacks, stages 1 to 12 retire two quotient digits each,
  // stage 13 resolves the remainder and stage 14 rounds
  localparam int STEPS = 12;
  localparam int STAGES = STEPS + 3;

  // estimate of the next partial remainder from the top bits of one carry-save step
  function automatic logic [3:0] next_estimate(input logic [26:0] twice_sum, input logic [26:0] twice_carry,
                                               input logic [26:0] addend, input logic carry_in);
    logic [26:0] sum;
    logic [26:0] majority;
    logic [26:0] carry;
    sum = twice_sum ^ twice_carry ^ addend;
    majority = (twice_sum & twice_carry) | (twice_sum & addend) | (twice_carry & addend);
    carry = {majority[25:0], carry_in};
    return sum[25:22] + carry[25:22];
  endfunction

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign load = {STAGES{advance}} & {valid[STAGES-2:0], in_valid};

  for (genvar s = 0; s < STAGES; s++) begin : gates
    itd_clock_gate gate (
      .clk     (clk),
      .enable  (rst | load[s]),
      .scan_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // unpack
  logic [1:0]  in_kind;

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
  end

  // digit recurrence on 1/2 divided by the half significand, carry-save remainder
  // with 24 fraction bits and on-the-fly quotient conversion
  logic [STEPS:0][26:0] rem_sum;
  logic [STEPS:0][26:0] rem_carry;
  logic [STEPS:0][24:0] quotient;
  logic [STEPS:0][24:0] quotient_less;
  logic [STEPS:0][23:0] step_divisor;
  logic [STEPS:0][7:0]  step_exponent;
  logic [STEPS:0][1:0]  step_kind;
  logic [STEPS:0]       step_sign;

  // the first digit is always 1, leaving 1 - d in carry-save form
  always_ff @(posedge stage_clk[0]) begin
    rem_sum[0] <= ~{4'b0001, scale[22:0]};
    rem_carry[0] <= 27'h100_0001;
    quotient[0] <= 25'd1;
    quotient_less[0] <= 25'd0;
    step_divisor[0] <= {1'b1, scale[22:0]};
    step_exponent[0] <= scale[30:23];
    step_kind[0] <= in_kind;
    step_sign[0] <= scale[31];
  end

  for (genvar s = 1; s <= STEPS; s++) begin : steps
    logic [2:0][26:0] sum_next;
    logic [2:0][26:0] carry_next;
    logic [2:0][24:0] quotient_next;
    logic [2:0][24:0] quotient_less_next;
    logic [1:0][3:0]  estimate;

    // the second digit's estimate is formed for all three first digits in
    // parallel, so that only a multiplexer separates the two selections
    always_comb begin
      logic [26:0] twice_sum;
      logic [26:0] twice_carry;
      logic [26:0] divisor_plus;
      logic [26:0] divisor_minus;
      logic [3:0]  after_one;
      logic [3:0]  after_zero;
      logic [3:0]  after_minus;
      logic        first_one;
      logic        first_minus;

      twice_sum = rem_sum[s-1] << 1;
      twice_carry = rem_carry[s-1] << 1;
      divisor_plus = {3'b000, step_divisor[s-1]};
      divisor_minus = ~divisor_plus;
      estimate[0] = twice_sum[26:23] + twice_carry[26:23];
      after_one = next_estimate(twice_sum, twice_carry, divisor_minus, 1'b1);
      after_zero = next_estimate(twice_sum, twice_carry, 27'd0, 1'b0);
      after_minus = next_estimate(twice_sum, twice_carry, divisor_plus, 1'b0);
      first_one = ~estimate[0][3];
      first_minus = estimate[0][3] & (estimate[0] != 4'b1111);
      if (first_one) begin
        estimate[1] = after_one;
      end else if (first_minus) begin
        estimate[1] = after_minus;
      end else begin
        estimate[1] = after_zero;
      end
    end

    always_comb begin
      sum_next[0] = rem_sum[s-1];
      carry_next[0] = rem_carry[s-1];
      quotient_next[0] = quotient[s-1];
      quotient_less_next[0] = quotient_less[s-1];
      for (int i = 0; i < 2; i++) begin
        logic [26:0] twice_sum;
        logic [26:0] twice_carry;
        logic [26:0] addend;
        logic [26:0] majority;
        logic [24:0] previous;
        logic [24:0] previous_less;
        logic [3:0]  digit_estimate;
        logic        digit_one;
        logic        digit_minus;

        twice_sum = sum_next[i] << 1;
        twice_carry = carry_next[i] << 1;
        digit_estimate = estimate[i];
        digit_one = ~digit_estimate[3];
        digit_minus = digit_estimate[3] & (digit_estimate != 4'b1111);
        if (digit_one) begin
          addend = ~{3'b000, step_divisor[s-1]};
        end else if (digit_minus) begin
          addend = {3'b000, step_divisor[s-1]};
        end else begin
          addend = '0;
        end
        majority = (twice_sum & twice_carry) | (twice_sum & addend) | (twice_carry & addend);
        sum_next[i+1] = twice_sum ^ twice_carry ^ addend;
        carry_next[i+1] = {majority[25:0], digit_one};

        previous = quotient_next[i];
        previous_less = quotient_less_next[i];
        if (digit_one) begin
          quotient_next[i+1] = {previous[23:0], 1'b1};
          quotient_less_next[i+1] = {previous[23:0], 1'b0};
        end else if (digit_minus) begin
          quotient_next[i+1] = {previous_less[23:0], 1'b1};
          quotient_less_next[i+1] = {previous_less[23:0], 1'b0};
        end else begin
          quotient_next[i+1] = {previous[23:0], 1'b0};
          quotient_less_next[i+1] = {previous_less[23:0], 1'b1};
        end
      end
    end

    always_ff @(posedge stage_clk[s]) begin
      rem_sum[s] <= sum_next[2];
      rem_carry[s] <= carry_next[2];
      quotient[s] <= quotient_next[2];
      quotient_less[s] <= quotient_less_next[2];
      step_divisor[s] <= step_divisor[s-1];
      step_exponent[s] <= step_exponent[s-1];
      step_kind[s] <= step_kind[s-1];
      step_sign[s] <= step_sign[s-1];
    end
  end

  // remainder sign selects the quotient, remainder zero gives the sticky bit
  logic [26:0] remainder;
  logic [26:0] remainder_restored;
  logic [24:0] final_quotient;
  logic        final_sticky;
  logic [7:0]  final_exponent;
  logic [1:0]  final_kind;
  logic        final_sign;

  assign remainder = rem_sum[STEPS] + rem_carry[STEPS];
  assign remainder_restored = rem_sum[STEPS] + rem_carry[STEPS] + {3'b000, step_divisor[STEPS]};

  always_ff @(posedge stage_clk[STEPS+1]) begin
    if (remainder[26]) begin
      final_quotient <= quotient_less[STEPS];
      final_sticky <= remainder_restored != 27'd0;
    end else begin
      final_quotient <= quotient[STEPS];
      final_sticky <= remainder != 27'd0;
    end
    final_exponent <= step_exponent[STEPS];
    final_kind <= step_kind[STEPS];
    final_sign <= step_sign[STEPS];
  end

  // round to nearest even; the quotient lies in [1/2, 1) with 25 bits
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] biased;
  logic [1:0]        result_kind;

  always_comb begin
    round_up = final_quotient[0] & (final_sticky | final_quotient[1]);
    rounded = {1'b0, final_quotient[24:1]} + 25'(round_up);
    biased = 10'sd253 - {2'b00, final_exponent} + 10'(rounded[24]);
    case (final_kind)
      ZERO: result_kind = INFINITE;
      INFINITE: result_kind = ZERO;
      NAN: result_kind = NAN;
      default: result_kind = (biased <= 10'sd0) ? ZERO : NORMAL;
    endcase
  end

  always_ff @(posedge stage_clk[STEPS+2]) begin
    kind <= result_kind;
    sign <= final_sign;
    exponent <= biased[7:0];
    significand <= rounded[24] ? 24'h80_0000 : rounded[23:0];
  end

endmodule
