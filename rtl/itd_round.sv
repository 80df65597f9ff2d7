// kept apart in synthesis so that its adders are mapped for their own delay;
// mapped inside the decoder they were slowed to its slowest path
(* keep_hierarchy *)
module itd_round (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic [1:0]  product_kind,
  input  logic        product_sign,
  input  logic [9:0]  product_base,
  input  logic [25:0] product_high,
  input  logic        product_sticky,
  output logic [31:0] word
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

  logic load_clk;

  itd_clock_gate load_gate (
    .clk     (clk),
    .enable  (gate_reset | load),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  // high holds product bits [47:22]; sticky_low is the OR of bits [21:0]
  logic [1:0]  kind;
  logic        sign;
  logic [9:0]  base;
  logic [25:0] high;
  logic        sticky_low;

  always_ff @(posedge load_clk) begin
    kind <= product_kind;
    sign <= product_sign;
    base <= product_base;
    high <= product_high;
    sticky_low <= product_sticky;
  end

  logic              top;
  logic [23:0]       significand;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [24:0]       rounded;
  logic [2:0][9:0]   candidate;
  logic [2:0]        overflow;
  logic [2:0]        underflow;
  logic [1:0]        step;
  logic signed [9:0] biased;
  logic              too_large;
  logic              too_small;

  always_comb begin
    top = high[25];
    if (top) begin
      significand = high[25:2];
      guard = high[1];
      sticky = high[0] | sticky_low;
    end else begin
      significand = high[24:1];
      guard = high[0];
      sticky = sticky_low;
    end
    round_up = guard & (sticky | significand[0]);

    // one AND tree per bit keeps the increment shallow
    for (int i = 0; i <= 24; i++) begin
      logic ones_below;
      ones_below = &(significand | ~24'((25'd1 << i) - 25'd1));
      if (i < 24) begin
        rounded[i] = significand[i] ^ (round_up & ones_below);
      end else begin
        rounded[i] = round_up & ones_below;
      end
    end

    // exponent checks for each normalisation step, beside the increment
    for (int k = 0; k < 3; k++) begin
      candidate[k] = base + 10'(k);
      overflow[k] = $signed(candidate[k]) >= 10'sd255;
      underflow[k] = $signed(candidate[k]) <= 10'sd0;
    end
    step = 2'(top) + 2'(rounded[24]);
    biased = candidate[step];
    too_large = overflow[step];
    too_small = underflow[step];

    // results below the normal range flush to zero after rounding
    if (kind == ZERO) begin
      word = {sign, 31'd0};
    end else if (kind == INFINITE) begin
      word = {sign, 8'hFF, 23'd0};
    end else if (kind != NORMAL) begin
      word = 32'h7FC0_0000;
    end else if (too_large) begin
      word = {sign, 8'hFF, 23'd0};
    end else if (too_small) begin
      word = {sign, 31'd0};
    end else if (rounded[24]) begin
      word = {sign, biased[7:0], 23'd0};
    end else begin
      word = {sign, biased[7:0], rounded[22:0]};
    end
  end

endmodule
