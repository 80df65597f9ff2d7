module itd_decode
  import itd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     fill_rsp_valid,
  input  logic                     fill_rsp_format,
  input  logic [FILL_W-1:0]        fill_rsp_data,
  output logic                     fill_rsp_ready,
  input  logic                     mq_fill_valid,
  input  logic [ID_W-1:0]          mq_fill_id,
  input  logic [MQ_ENTRY_BITS-1:0] mq_fill_entry,
  output logic                     dec_fill_take,
  output logic                     wr_valid,
  output logic [ID_W-1:0]          wr_id,
  output logic [MQ_ENTRY_BITS-1:0] wr_entry,
  output logic [RSP_W-1:0]         wr_data,
  input  logic                     wr_grant,
  output logic                     dec_idle
);

  localparam logic [1:0] ZERO = 2'd0;
  localparam logic [1:0] NORMAL = 2'd1;
  localparam logic [1:0] INFINITE = 2'd2;
  localparam logic [1:0] NAN = 2'd3;

  // cycle after the start of a record at which row 0 enters the row stages and
  // is rounded; row r follows r cycles later
  localparam int NORM_ABS = 6;
  localparam int OUT_ROUND = 17;
  localparam int LAST = OUT_ROUND + 2;

  localparam int INFO_W = ID_W + MQ_ENTRY_BITS + 64;

  // kind of a product from the kinds of its operands
  function automatic logic [1:0] product_kind(input logic [1:0] left, input logic [1:0] right);
    if (left == NAN || right == NAN) begin
      return NAN;
    end else if ((left == ZERO && right == INFINITE) || (left == INFINITE && right == ZERO)) begin
      return NAN;
    end else if (left == INFINITE || right == INFINITE) begin
      return INFINITE;
    end else if (left == ZERO || right == ZERO) begin
      return ZERO;
    end
    return NORMAL;
  endfunction

  function automatic logic [1:0] fp32_kind(input logic [31:0] word);
    if (word[30:23] == 8'd0) begin
      return ZERO;
    end else if (word[30:23] != 8'hFF) begin
      return NORMAL;
    end else if (word[22:0] == 23'd0) begin
      return INFINITE;
    end
    return NAN;
  endfunction

  function automatic logic [31:0] fp16_to_fp32(input logic [15:0] half);
    if (half[14:10] == 5'd0) begin
      return {half[15], 31'd0};
    end else if (half[14:10] == 5'h1F) begin
      return {half[15], 8'hFF, half[9:0], 13'd0};
    end
    return {half[15], 8'(half[14:10]) + 8'd112, half[9:0], 13'd0};
  endfunction

  function automatic logic [16:0] widen(input logic [15:0] value);
    return {value[15], value};
  endfunction

  function automatic logic [5:0] leading_zeros33(input logic [32:0] value);
    logic [5:0] count;
    count = 6'd33;
    for (int i = 0; i < 33; i++) begin
      if (value[i]) begin
        count = 6'(32 - i);
      end
    end
    return count;
  endfunction

  function automatic logic [5:0] leading_zeros34(input logic [33:0] value);
    logic [5:0] count;
    count = 6'd34;
    for (int i = 0; i < 34; i++) begin
      if (value[i]) begin
        count = 6'(33 - i);
      end
    end
    return count;
  endfunction

  // pipeline control
  logic            stall;
  logic            advance;
  logic [LAST:1]   position;
  logic            start;
  logic [LAST+2:0] at;
  logic            held;
  logic            waiting;
  logic            take_first;
  logic            take_second;
  logic            out_valid;
  logic            out_valid_next;

  assign advance = ~stall;
  assign at = {2'b00, position, start};

  assign fill_rsp_ready = ~rst & advance & (held | (mq_fill_valid & ~waiting & ~position[1]));
  assign take_first = fill_rsp_valid & fill_rsp_ready & ~held;
  assign take_second = fill_rsp_valid & fill_rsp_ready & held;
  assign dec_fill_take = take_first;
  assign start = advance & waiting & ~(position[1] | position[2] | position[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      waiting <= 1'b0;
      position <= '0;
    end else begin
      if (take_first) begin
        held <= ~fill_rsp_format;
        waiting <= fill_rsp_format;
      end else if (take_second) begin
        held <= 1'b0;
        waiting <= 1'b1;
      end else if (start) begin
        waiting <= 1'b0;
      end
      if (advance) begin
        position <= {position[LAST-1:1], start};
      end
    end
  end

  function automatic logic row_here(input logic [LAST+2:0] positions, input int stage);
    return positions[stage] | positions[stage+1] | positions[stage+2];
  endfunction

  // row of the record that occupies a row stage
  function automatic logic [1:0] row_of(input logic [LAST+2:0] positions, input int stage);
    if (positions[stage+1]) begin
      return 2'd1;
    end else if (positions[stage+2]) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  // the output register blocks row 0 of the next record until it is granted;
  // the stall is registered so that wr_grant reaches only this flop and the output valid
  assign out_valid_next = (out_valid & ~wr_grant) | (advance & at[LAST]);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      stall <= out_valid_next & (advance ? at[OUT_ROUND-1] : at[OUT_ROUND]);
    end
  end

  assign wr_valid = out_valid;
  assign dec_idle = ~(held | waiting | (|position) | out_valid);

  // gated register groups
  localparam int GROUPS = 18;
  localparam int G_BEAT = 0;
  localparam int G_TAIL = 1;
  localparam int G_QUAT = 2;
  localparam int G_MOVE_A = 3;
  localparam int G_MOVE_B = 4;
  localparam int G_INFO_A = 5;
  localparam int G_INFO_B = 6;
  localparam int G_INFO_C = 7;
  localparam int G_INFO_D = 8;
  localparam int G_OPERAND = 9;
  localparam int G_SQUARE = 10;
  localparam int G_ROT_XY = 11;
  localparam int G_ROT_DIAG = 12;
  localparam int G_ROT_XZ = 13;
  localparam int G_ROT_YZ = 14;
  localparam int G_OUT_ROW0 = 15;
  localparam int G_OUT_ROW1 = 16;
  localparam int G_OUT_ROW2 = 17;

  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_clk;

  assign group_load[G_BEAT] = take_first;
  assign group_load[G_TAIL] = take_second;
  assign group_load[G_QUAT] = start;
  assign group_load[G_MOVE_A] = advance & at[2];
  assign group_load[G_MOVE_B] = advance & at[6];
  assign group_load[G_INFO_A] = advance & at[2];
  assign group_load[G_INFO_B] = advance & at[6];
  assign group_load[G_INFO_C] = advance & at[10];
  assign group_load[G_INFO_D] = advance & at[14];
  assign group_load[G_OPERAND] = advance & (at[1] | at[2] | at[3] | at[4]);
  assign group_load[G_SQUARE] = advance & (at[2] | at[3] | at[4] | at[5]);
  assign group_load[G_ROT_XY] = advance & at[3];
  assign group_load[G_ROT_DIAG] = advance & at[4];
  assign group_load[G_ROT_XZ] = advance & at[5];
  assign group_load[G_ROT_YZ] = advance & at[6];
  assign group_load[G_OUT_ROW0] = advance & at[OUT_ROUND];
  assign group_load[G_OUT_ROW1] = advance & at[OUT_ROUND+1];
  assign group_load[G_OUT_ROW2] = advance & at[OUT_ROUND+2];

  for (genvar g = 0; g < GROUPS; g++) begin : group_gates
    itd_clock_gate gate (
      .clk     (clk),
      .enable  (rst | group_load[g]),
      .scan_en (scan_en),
      .gclk    (group_clk[g])
    );
  end

  // input registers
  logic [FILL_W-1:0]        beat;
  logic                     quantized;
  logic [63:0]              tail;
  logic [ID_W-1:0]          fill_id;
  logic [MQ_ENTRY_BITS-1:0] fill_entry;

  always_ff @(posedge group_clk[G_BEAT]) begin
    beat <= fill_rsp_data;
    quantized <= fill_rsp_format;
    fill_id <= mq_fill_id;
    fill_entry <= mq_fill_entry;
  end

  always_ff @(posedge group_clk[G_TAIL]) begin
    tail <= fill_rsp_data[63:0];
  end

  // unpack
  logic [3:0][15:0] beat_quaternion;
  logic [95:0] beat_moves;
  logic [63:0] beat_attributes;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (quantized) begin
        beat_quaternion[c] = {beat[48+12*c +: 12], 4'b0000};
      end else begin
        beat_quaternion[c] = beat[96+16*c +: 16];
      end
    end
    beat_moves = quantized ? beat[191:96] : beat[255:160];
    beat_attributes = quantized ? beat[255:192] : tail;
  end

  // per-record registers, each kept for four cycles
  logic [3:0][15:0] quaternion;
  logic [95:0]       moves_a;
  logic [95:0]       moves_b;
  logic [INFO_W-1:0] info_a;
  logic [INFO_W-1:0] info_b;
  logic [INFO_W-1:0] info_c;
  logic [INFO_W-1:0] info_d;

  always_ff @(posedge group_clk[G_QUAT]) begin
    quaternion <= beat_quaternion;
  end

  always_ff @(posedge group_clk[G_MOVE_A]) begin
    moves_a <= beat_moves;
  end

  always_ff @(posedge group_clk[G_MOVE_B]) begin
    moves_b <= moves_a;
  end

  always_ff @(posedge group_clk[G_INFO_A]) begin
    info_a <= {beat_attributes, fill_entry, fill_id};
  end

  always_ff @(posedge group_clk[G_INFO_B]) begin
    info_b <= info_a;
  end

  always_ff @(posedge group_clk[G_INFO_C]) begin
    info_c <= info_b;
  end

  always_ff @(posedge group_clk[G_INFO_D]) begin
    info_d <= info_c;
  end

  // reciprocals, one scale per cycle
  logic [31:0] scale_word;
  logic [1:0]  scale_index;
  logic [1:0]  inverse_kind;
  logic        inverse_sign;
  logic [7:0]  inverse_exponent;
  logic [23:0] inverse_significand;

  always_comb begin
    scale_index = row_of(at, 0);
    if (quantized) begin
      scale_word = fp16_to_fp32(beat[16*scale_index +: 16]);
    end else begin
      scale_word = beat[32*scale_index +: 32];
    end
  end

  itd_recip recip (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .advance     (advance),
    .in_valid    (row_here(at, 0)),
    .scale       (scale_word),
    .kind        (inverse_kind),
    .sign        (inverse_sign),
    .exponent    (inverse_exponent),
    .significand (inverse_significand)
  );

  // quaternion squares, four a cycle in the order xy, diagonal, xz, yz
  logic [1:0]  operand_slot;
  logic [15:0] pair_a;
  logic [15:0] pair_b;
  logic [15:0] pair_c;
  logic [15:0] pair_d;
  logic [3:0][16:0] operand_value;
  logic [3:0][15:0] operand_magnitude;
  logic [3:0]       operand_negative;
  logic [3:0][32:0] square;
  logic [3:0][32:0] square_value;

  always_comb begin
    operand_slot = at[1] ? 2'd0 : at[2] ? 2'd1 : at[3] ? 2'd2 : 2'd3;
    case (operand_slot)
      2'd0: begin
        pair_a = quaternion[1];
        pair_b = quaternion[2];
        pair_c = quaternion[0];
        pair_d = quaternion[3];
      end
      2'd2: begin
        pair_a = quaternion[1];
        pair_b = quaternion[3];
        pair_c = quaternion[0];
        pair_d = quaternion[2];
      end
      default: begin
        pair_a = quaternion[2];
        pair_b = quaternion[3];
        pair_c = quaternion[0];
        pair_d = quaternion[1];
      end
    endcase
    if (operand_slot == 2'd1) begin
      for (int c = 0; c < 4; c++) begin
        operand_value[c] = widen(quaternion[c]);
      end
    end else begin
      operand_value[0] = {pair_a[15], pair_a} + {pair_b[15], pair_b};
      operand_value[1] = {pair_a[15], pair_a} - {pair_b[15], pair_b};
      operand_value[2] = {pair_c[15], pair_c} + {pair_d[15], pair_d};
      operand_value[3] = {pair_c[15], pair_c} - {pair_d[15], pair_d};
    end
  end

  always_ff @(posedge group_clk[G_OPERAND]) begin
    for (int c = 0; c < 4; c++) begin
      logic [16:0] value;
      value = operand_value[c];
      operand_magnitude[c] <= value[15:0] ^ {16{value[16]}};
      operand_negative[c] <= value[16];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : squarers
    itd_square squarer (
      .magnitude (operand_magnitude[c]),
      .negative  (operand_negative[c]),
      .square    (square_value[c])
    );
  end

  always_ff @(posedge group_clk[G_SQUARE]) begin
    square <= square_value;
  end

  // rotation entries, exact, in units of 2^-30
  logic signed [34:0] combine_plus;
  logic signed [34:0] combine_minus;
  logic signed [34:0] combine_diagonal;
  logic [2:0][2:0][33:0] rotation;

  always_comb begin
    combine_plus = 35'(square[0]) - 35'(square[1]) + 35'(square[2]) - 35'(square[3]);
    combine_minus = 35'(square[0]) - 35'(square[1]) - 35'(square[2]) + 35'(square[3]);
    combine_diagonal = 35'(square[0]) + 35'(square[1]) - 35'(square[2]) - 35'(square[3]);
  end

  always_ff @(posedge group_clk[G_ROT_XY]) begin
    rotation[1][0] <= combine_plus[34:1];
    rotation[0][1] <= combine_minus[34:1];
  end

  always_ff @(posedge group_clk[G_ROT_DIAG]) begin
    rotation[0][0] <= combine_diagonal[33:0];
    rotation[1][1] <= combine_plus[33:0];
    rotation[2][2] <= combine_minus[33:0];
  end

  always_ff @(posedge group_clk[G_ROT_XZ]) begin
    rotation[0][2] <= combine_plus[34:1];
    rotation[2][0] <= combine_minus[34:1];
  end

  always_ff @(posedge group_clk[G_ROT_YZ]) begin
    rotation[2][1] <= combine_plus[34:1];
    rotation[1][2] <= combine_minus[34:1];
  end

  // row stages
  localparam int ROW_STAGES = 11;
  localparam int S_ABS = 0;
  localparam int S_SHIFT = 1;
  localparam int S_MUL1 = 2;
  localparam int S_MUL2 = 3;
  localparam int S_ALIGN = 4;
  localparam int S_ALIGN_SHIFT = 5;
  localparam int S_ADD = 6;
  localparam int S_SUM_ABS = 7;
  localparam int S_NORM = 8;
  localparam int S_OUT1 = 9;
  localparam int S_OUT2 = 10;

  logic [ROW_STAGES-1:0] row_load;
  logic [ROW_STAGES-1:0] row_clk;

  for (genvar s = 0; s < ROW_STAGES; s++) begin : row_gates
    assign row_load[s] = advance & row_here(at, NORM_ABS + s);
    itd_clock_gate gate (
      .clk     (clk),
      .enable  (rst | row_load[s]),
      .scan_en (scan_en),
      .gclk    (row_clk[s])
    );
  end

  // column of R for this row, then magnitudes
  logic [1:0]  abs_row;
  logic [2:0][32:0] entry_magnitude;
  logic [2:0]       entry_sign;

  assign abs_row = row_of(at, NORM_ABS);

  logic [2:0][33:0] column;

  always_comb begin
    case (abs_row)
      2'd1: column = {rotation[2][1], rotation[1][1], rotation[0][1]};
      2'd2: column = {rotation[2][2], rotation[1][2], rotation[0][2]};
      default: column = {rotation[2][0], rotation[1][0], rotation[0][0]};
    endcase
  end

  always_ff @(posedge row_clk[S_ABS]) begin
    for (int j = 0; j < 3; j++) begin
      logic [33:0] value;
      value = column[j];
      entry_sign[j] <= value[33];
      entry_magnitude[j] <= value[33] ? 33'(-value) : value[32:0];
    end
  end

  // normalise to 24 bits, truncating
  logic [2:0]       entry_zero;
  logic [2:0]       entry_negative;
  logic [2:0][5:0]  entry_lead;
  logic [2:0][23:0] entry_significand;

  always_ff @(posedge row_clk[S_SHIFT]) begin
    for (int j = 0; j < 3; j++) begin
      logic [5:0]  lead;
      logic [32:0] shifted;
      lead = leading_zeros33(entry_magnitude[j]);
      shifted = entry_magnitude[j] << lead;
      entry_zero[j] <= entry_magnitude[j] == 33'd0;
      entry_negative[j] <= entry_sign[j];
      entry_lead[j] <= lead;
      entry_significand[j] <= shifted[32:9];
    end
  end

  // entries ride along with the dot product until the reciprocal is ready
  logic [S_NORM:S_MUL1][95:0] carried;

  always_ff @(posedge row_clk[S_MUL1]) begin
    carried[S_MUL1] <= {entry_zero, entry_negative, entry_lead, entry_significand};
  end

  for (genvar s = S_MUL1 + 1; s <= S_NORM; s++) begin : carry_stages
    always_ff @(posedge row_clk[s]) begin
      carried[s] <= carried[s-1];
    end
  end

  // dot product terms
  logic [2:0][1:0]  term_kind;
  logic [2:0]       term_sign;
  logic [2:0][9:0]  term_exponent;
  logic [2:0][23:0] move_significand;
  logic [2:0][1:0]  mul_kind;
  logic [2:0]       mul_sign;
  logic [2:0][9:0]  mul_exponent;
  logic [2:0][1:0]  prod_kind;
  logic [2:0]       prod_sign;
  logic [2:0][9:0]  prod_exponent;
  logic [2:0][47:0] term_product;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [31:0] move;
      logic [1:0]  move_kind;
      move = moves_b[32*j +: 32];
      move_kind = fp32_kind(move);
      term_kind[j] = product_kind(entry_zero[j] ? ZERO : NORMAL, move_kind);
      term_sign[j] = entry_negative[j] ^ move[31];
      term_exponent[j] = 10'(move[30:23]) - 10'(entry_lead[j]) - 10'd155;
      move_significand[j] = {1'b1, move[22:0]};
    end
  end

  always_ff @(posedge row_clk[S_MUL1]) begin
    mul_kind <= term_kind;
    mul_sign <= term_sign;
    mul_exponent <= term_exponent;
  end

  always_ff @(posedge row_clk[S_MUL2]) begin
    prod_kind <= mul_kind;
    prod_sign <= mul_sign;
    prod_exponent <= mul_exponent;
  end

  for (genvar j = 0; j < 3; j++) begin : dot_multipliers
    itd_mul24 term (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .load_partial (row_load[S_MUL1]),
      .load_product (row_load[S_MUL2]),
      .multiplicand (entry_significand[j]),
      .multiplier   (move_significand[j]),
      .product      (term_product[j])
    );
  end

  // align to the largest finite term
  logic signed [9:0] top_exponent;
  logic [2:0][31:0]  window_next;
  logic [2:0][5:0]   window_shift_next;
  logic [1:0]        sum_kind;
  logic              sum_infinite_sign;
  logic [2:0][31:0]  window;
  logic [2:0][5:0]   window_shift;
  logic [2:0]        window_sign;
  logic signed [9:0] align_exponent;
  logic [1:0]        align_kind;
  logic              align_infinite_sign;

  always_comb begin
    logic signed [9:0] exponent0;
    logic signed [9:0] exponent1;
    logic signed [9:0] exponent2;
    logic              any_nan;
    logic              positive_infinite;
    logic              negative_infinite;
    logic              any_finite;

    any_nan = 1'b0;
    positive_infinite = 1'b0;
    negative_infinite = 1'b0;
    any_finite = 1'b0;
    exponent0 = (prod_kind[0] == NORMAL) ? prod_exponent[0] : -10'sd512;
    exponent1 = (prod_kind[1] == NORMAL) ? prod_exponent[1] : -10'sd512;
    exponent2 = (prod_kind[2] == NORMAL) ? prod_exponent[2] : -10'sd512;
    for (int j = 0; j < 3; j++) begin
      any_nan = any_nan | (prod_kind[j] == NAN);
      positive_infinite = positive_infinite | (prod_kind[j] == INFINITE && !prod_sign[j]);
      negative_infinite = negative_infinite | (prod_kind[j] == INFINITE && prod_sign[j]);
      any_finite = any_finite | (prod_kind[j] == NORMAL);
    end
    top_exponent = exponent0;
    if (exponent1 > top_exponent) begin
      top_exponent = exponent1;
    end
    if (exponent2 > top_exponent) begin
      top_exponent = exponent2;
    end
    for (int j = 0; j < 3; j++) begin
      logic signed [10:0] distance;
      logic signed [9:0]  exponent;
      logic [47:0]        product;
      product = term_product[j];
      exponent = (prod_kind[j] == NORMAL) ? prod_exponent[j] : -10'sd512;
      distance = 11'(top_exponent) - 11'(exponent);
      window_shift_next[j] = (distance > 11'sd32) ? 6'd32 : distance[5:0];
      window_next[j] = (prod_kind[j] == NORMAL) ? product[47:16] : 32'd0;
    end
    if (any_nan || (positive_infinite && negative_infinite)) begin
      sum_kind = NAN;
    end else if (positive_infinite || negative_infinite) begin
      sum_kind = INFINITE;
    end else if (any_finite) begin
      sum_kind = NORMAL;
    end else begin
      sum_kind = ZERO;
    end
    sum_infinite_sign = negative_infinite;
  end

  always_ff @(posedge row_clk[S_ALIGN]) begin
    window <= window_next;
    window_shift <= window_shift_next;
    window_sign <= prod_sign;
    align_exponent <= top_exponent;
    align_kind <= sum_kind;
    align_infinite_sign <= sum_infinite_sign;
  end

  logic [2:0][31:0]  aligned;
  logic [2:0]        aligned_sign;
  logic signed [9:0] aligned_exponent;
  logic [1:0]        aligned_kind;
  logic              aligned_infinite_sign;

  always_ff @(posedge row_clk[S_ALIGN_SHIFT]) begin
    for (int j = 0; j < 3; j++) begin
      aligned[j] <= window[j] >> window_shift[j];
    end
    aligned_sign <= window_sign;
    aligned_exponent <= align_exponent;
    aligned_kind <= align_kind;
    aligned_infinite_sign <= align_infinite_sign;
  end

  // signed sum of the aligned terms
  logic [34:0]       dot_sum;
  logic signed [9:0] sum_exponent;
  logic [1:0]        sum_kind_q;
  logic              sum_infinite_sign_q;

  always_ff @(posedge row_clk[S_ADD]) begin
    dot_sum <= (35'(aligned[0]) ^ {35{aligned_sign[0]}}) + (35'(aligned[1]) ^ {35{aligned_sign[1]}})
             + (35'(aligned[2]) ^ {35{aligned_sign[2]}})
             + 35'(aligned_sign[0]) + 35'(aligned_sign[1]) + 35'(aligned_sign[2]);
    sum_exponent <= aligned_exponent;
    sum_kind_q <= aligned_kind;
    sum_infinite_sign_q <= aligned_infinite_sign;
  end

  logic [33:0]       dot_magnitude;
  logic              dot_negative;
  logic signed [9:0] magnitude_exponent;
  logic [1:0]        magnitude_kind;
  logic              magnitude_infinite_sign;

  always_ff @(posedge row_clk[S_SUM_ABS]) begin
    dot_negative <= dot_sum[34];
    dot_magnitude <= dot_sum[34] ? 34'(-dot_sum) : dot_sum[33:0];
    magnitude_exponent <= sum_exponent;
    magnitude_kind <= sum_kind_q;
    magnitude_infinite_sign <= sum_infinite_sign_q;
  end

  // dot product, truncated to 24 bits
  logic [1:0]        dot_kind;
  logic              dot_sign;
  logic signed [9:0] dot_exponent;
  logic [23:0]       dot_significand;

  always_ff @(posedge row_clk[S_NORM]) begin
    logic [5:0]  lead;
    logic [33:0] shifted;
    lead = leading_zeros34(dot_magnitude);
    shifted = dot_magnitude << lead;
    dot_significand <= shifted[33:10];
    dot_exponent <= magnitude_exponent + 10'sd10 - 10'(lead);
    if (magnitude_kind == NORMAL && dot_magnitude == 34'd0) begin
      dot_kind <= ZERO;
    end else begin
      dot_kind <= magnitude_kind;
    end
    if (magnitude_kind == INFINITE) begin
      dot_sign <= magnitude_infinite_sign;
    end else if (magnitude_kind == NORMAL) begin
      dot_sign <= dot_negative;
    end else begin
      dot_sign <= 1'b0;
    end
  end

  // output words: three rotation products and the translation product
  logic [2:0]       carried_zero;
  logic [2:0]       carried_negative;
  logic [2:0][5:0]  carried_lead;
  logic [2:0][23:0] carried_significand;
  logic [3:0][1:0]  word_kind;
  logic [3:0]       word_sign;
  logic [3:0][9:0]  word_base;
  logic [3:0][23:0] word_operand;
  logic [3:0][1:0]  out_kind;
  logic [3:0]       out_sign;
  logic [3:0][9:0]  out_base;
  logic [3:0][1:0]  round_kind;
  logic [3:0]       round_sign;
  logic [3:0][9:0]  round_base;
  logic [3:0][47:0] word_product;
  logic [3:0][31:0] word;

  assign {carried_zero, carried_negative, carried_lead, carried_significand} = carried[S_NORM];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      word_kind[j] = product_kind(carried_zero[j] ? ZERO : NORMAL, inverse_kind);
      word_sign[j] = carried_negative[j] ^ inverse_sign;
      word_base[j] = 10'(inverse_exponent) - 10'(carried_lead[j]) + 10'd2;
      word_operand[j] = carried_significand[j];
    end
    word_kind[3] = product_kind(dot_kind, inverse_kind);
    word_sign[3] = ~(dot_sign ^ inverse_sign);
    word_base[3] = 10'(dot_exponent) + 10'(inverse_exponent) + 10'd23;
    word_operand[3] = dot_significand;
  end

  always_ff @(posedge row_clk[S_OUT1]) begin
    out_kind <= word_kind;
    out_sign <= word_sign;
    out_base <= word_base;
  end

  always_ff @(posedge row_clk[S_OUT2]) begin
    round_kind <= out_kind;
    round_sign <= out_sign;
    round_base <= out_base;
  end

  for (genvar w = 0; w < 4; w++) begin : word_multipliers
    itd_mul24 scaling (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .load_partial (row_load[S_OUT1]),
      .load_product (row_load[S_OUT2]),
      .multiplicand (word_operand[w]),
      .multiplier   (inverse_significand),
      .product      (word_product[w])
    );

    itd_round rounding (
      .kind    (round_kind[w]),
      .sign    (round_sign[w]),
      .base    (round_base[w]),
      .product (word_product[w]),
      .word    (word[w])
    );
  end

  // output register, one row per cycle
  logic [2:0][127:0] out_row;
  logic [63:0]  out_attributes;

  always_ff @(posedge group_clk[G_OUT_ROW0]) begin
    out_row[0] <= word;
    {out_attributes, wr_entry, wr_id} <= info_d;
  end

  always_ff @(posedge group_clk[G_OUT_ROW1]) begin
    out_row[1] <= word;
  end

  always_ff @(posedge group_clk[G_OUT_ROW2]) begin
    out_row[2] <= word;
  end

  assign wr_data = {out_attributes, out_row[2], out_row[1], out_row[0]};

endmodule
