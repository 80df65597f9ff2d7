module itd_round (
  input  logic [1:0]  kind,
  input  logic        sign,
  input  logic [9:0]  base,
  input  logic [47:0] product,
  output logic [31:0] word
);

  localparam logic [1:0] ZERO = 2'd0;
  localparam logic [1:0] NORMAL = 2'd1;
  localparam logic [1:0] INFINITE = 2'd2;

  logic        top;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] biased;

  always_comb begin
    top = product[47];
    if (top) begin
      significand = product[47:24];
      guard = product[23];
      sticky = |product[22:0];
    end else begin
      significand = product[46:23];
      guard = product[22];
      sticky = |product[21:0];
    end
    round_up = guard & (sticky | significand[0]);
    rounded = {1'b0, significand} + 25'(round_up);
    biased = base + 10'(top) + 10'(rounded[24]);

    // results below the normal range flush to zero after rounding
    if (kind == ZERO) begin
      word = {sign, 31'd0};
    end else if (kind == INFINITE) begin
      word = {sign, 8'hFF, 23'd0};
    end else if (kind != NORMAL) begin
      word = 32'h7FC0_0000;
    end else if (biased >= 10'sd255) begin
      word = {sign, 8'hFF, 23'd0};
    end else if (biased <= 10'sd0) begin
      word = {sign, 31'd0};
    end else if (rounded[24]) begin
      word = {sign, biased[7:0], 23'd0};
    end else begin
      word = {sign, biased[7:0], rounded[22:0]};
    end
  end

endmodule
