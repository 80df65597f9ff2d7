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

  // decoder and clock-gate resets
  // The decoder is reset one cycle after the rest of the core, so that the fill_rsp_ready port register sees rst a
  // cycle ahead of the logic behind it. The gates take the reset one cycle later again, which keeps the reset net
  // off their enable timing. The registers behind them have no reset of their own.
  logic decoder_reset;
  logic gate_reset;

  always_ff @(posedge clk) begin
    decoder_reset <= rst;
    gate_reset <= decoder_reset;
  end

  localparam logic [1:0] ZERO = 2'd0;
  localparam logic [1:0] NORMAL = 2'd1;
  localparam logic [1:0] INFINITE = 2'd2;
  localparam logic [1:0] NAN = 2'd3;

  // first cycle of each step after the start of a record; row i of a row step
  // follows i cycles later
  localparam int AT_RECORD = 2;
  localparam int AT_SQUARES = 3;
  localparam int AT_COMBINE = 6;
  localparam int AT_ABS = 9;
  localparam int AT_NORM = 10;
  localparam int AT_TERM = 11;
  localparam int AT_ALIGN = 13;
  localparam int AT_SUM = 14;
  localparam int AT_DOT = 15;
  localparam int AT_INPUTS = 14;
  localparam int AT_WORD = 15;
  localparam int AT_HOLD = 17;
  localparam int OUT_FIRST = 18;
  localparam int OUT_LAST = 20;
  localparam int LAST = OUT_LAST;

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

  // leading zeros, tree over bit pairs
  function automatic logic [6:0] leading_zeros(input logic [63:0] value);
    logic [63:0]      zero;
    logic [63:0][6:0] count;
    for (int i = 0; i < 64; i++) begin
      zero[i] = ~value[63-i];
      count[i] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        logic       left_zero;
        logic [6:0] left_count;
        logic [6:0] right_count;
        left_zero = zero[2*node];
        left_count = count[2*node];
        right_count = count[2*node+1];
        zero[node] = left_zero & zero[2*node+1];
        count[node] = left_zero ? (right_count | (7'd1 << (level - 1))) : left_count;
      end
    end
    return zero[0] ? 7'd64 : count[0];
  endfunction

  // shift by the count, largest step first
  function automatic logic [63:0] shift_up(input logic [63:0] value, input logic [6:0] count);
    logic [63:0] result;
    result = value;
    for (int k = 5; k >= 0; k--) begin
      if (count[k]) begin
        result = result << (1 << k);
      end
    end
    return result;
  endfunction

  // pipeline control
  logic            stall;
  logic            advance;
  logic [LAST:1]   position;
  logic            start;
  logic [LAST+2:0] at;
  logic            held;
  logic            waiting;
  logic            stall_next;
  logic            held_next;
  logic            waiting_next;
  logic [LAST:1]   position_next;
  logic            ready_next;
  logic            fill_ready_port_n;
  logic            no_take;
  logic            busy;
  logic            take_first;
  logic            take_second;
  logic            complete;
  logic            first_step;
  logic            to_out;
  logic            go_direct;
  logic            out_free;
  logic            out_empty;
  logic            spare_busy;
  logic            spare_full;
  logic            id_moved;
  logic            move_id;
  logic            copy;
  logic            spare_busy_next;
  logic            spare_full_next;
  logic            id_moved_next;

  assign advance = ~stall;
  assign at = {2'b00, position, start};

  assign take_first = fill_rsp_valid & fill_rsp_ready & ~held;
  assign take_second = fill_rsp_valid & fill_rsp_ready & held;
  assign start = advance & waiting & ~(position[1] | position[2] | position[3]);
  assign held_next = take_first ? ~fill_rsp_format : held & ~take_second;
  assign waiting_next = take_first ? fill_rsp_format : take_second | (waiting & ~start);
  assign position_next = advance ? {position[LAST-1:1], start} : position;

  always_ff @(posedge clk) begin
    if (decoder_reset) begin
      held <= 1'b0;
      waiting <= 1'b0;
      position <= '0;
    end else begin
      held <= held_next;
      waiting <= waiting_next;
      position <= position_next;
    end
  end

  // fill response ready, port register
  // The pin is driven from this flop alone, to keep the core reset tree off the output path. Because rst leads
  // decoder_reset by one cycle, the flop is already low in the first cycle of the decoder's reset. It is stored
  // inverted because the flops have only an inverted output.
  // mq_fill_valid is used a cycle late. It rises long before the response to a request can arrive, and after a
  // first beat is taken it falls while waiting or position[1] still holds the ready low.
  assign ready_next = held_next | (mq_fill_valid & ~waiting_next & ~position_next[1]);

  always_ff @(posedge clk) begin
    if (rst || decoder_reset) begin
      fill_ready_port_n <= 1'b1;
    end else begin
      fill_ready_port_n <= ~(ready_next & ~stall_next);
    end
  end

  assign fill_rsp_ready = ~fill_ready_port_n;

  // the miss queue moves to its next entry one cycle after a first beat is taken, so fill_rsp_valid from the
  // port does not reach its entry select in the same cycle; the next first beat comes three cycles later at the
  // earliest
  // The flags toward the core are stored inverted because the flops have only an inverted output, which then
  // drives the long wire without an inverter.
  always_ff @(posedge clk) begin
    if (decoder_reset) begin
      no_take <= 1'b1;
    end else begin
      no_take <= ~take_first;
    end
  end

  assign dec_fill_take = ~no_take;

  function automatic logic row_here(input logic [LAST+2:0] positions, input int stage);
    return positions[stage] | positions[stage+1] | positions[stage+2];
  endfunction

  // row in a row step
  function automatic logic [1:0] row_of(input logic [LAST+2:0] positions, input int stage);
    if (positions[stage+1]) begin
      return 2'd1;
    end else if (positions[stage+2]) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  // write register and spare buffer
  // The write register drives the scheduler and the miss queue with no logic after its flops. A record goes
  // straight into it when it is free at the record's first output step, and otherwise into the spare buffer,
  // which is copied over after the grant. wr_id and wr_entry move a cycle ahead of that copy because the
  // scheduler folds the write bank from wr_id a cycle before it can grant; at the grant itself they may move,
  // since the scheduler takes no write in the next cycle.
  assign complete = advance & at[OUT_LAST];
  assign first_step = advance & at[OUT_FIRST];
  assign go_direct = ~spare_busy & (out_free | wr_grant);
  assign move_id = spare_busy & ~id_moved & (out_free | wr_grant);
  assign copy = spare_full & id_moved;

  assign spare_busy_next = (spare_busy & ~copy) | (first_step & ~go_direct);
  assign spare_full_next = (spare_full & ~copy) | (complete & ~to_out);
  assign id_moved_next = (id_moved & ~copy) | move_id;

  assign stall_next = spare_busy_next & ~(spare_full_next & id_moved_next)
                    & (advance ? at[OUT_FIRST-1] : at[OUT_FIRST]);

  always_ff @(posedge clk) begin
    if (decoder_reset) begin
      to_out <= 1'b0;
      out_free <= 1'b1;
      out_empty <= 1'b1;
      spare_busy <= 1'b0;
      spare_full <= 1'b0;
      id_moved <= 1'b0;
      stall <= 1'b0;
      busy <= 1'b1;
    end else begin
      if (first_step) begin
        to_out <= go_direct;
      end
      out_free <= (out_free | wr_grant) & ~(first_step & go_direct) & ~move_id;
      out_empty <= (out_empty | wr_grant) & ~(complete & to_out) & ~copy;
      spare_busy <= spare_busy_next;
      spare_full <= spare_full_next;
      id_moved <= id_moved_next;
      stall <= stall_next;
      busy <= held | waiting | (|position) | spare_busy | ~out_free;
    end
  end

  assign wr_valid = ~out_empty;
  assign dec_idle = ~busy;

  // gated register groups
  localparam int GROUPS = 17;
  localparam int G_BEAT = 0;
  localparam int G_TAIL = 1;
  localparam int G_RECORD_A = 2;
  localparam int G_RECORD_B = 3;
  localparam int G_RECORD_C = 4;
  localparam int G_RECORD_D = 5;
  localparam int G_ROT_XY = 6;
  localparam int G_ROT_DIAG = 7;
  localparam int G_ROT_XZ = 8;
  localparam int G_ROT_YZ = 9;
  localparam int G_DOT = 10;
  localparam int G_SAVED = 12;
  localparam int G_INPUTS = 14;
  localparam int G_WORD = 15;
  localparam int G_HOLD = 16;

  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_clk;

  assign group_load[G_BEAT] = take_first;
  assign group_load[G_TAIL] = take_second;
  assign group_load[G_RECORD_A] = advance & at[AT_RECORD];
  assign group_load[G_RECORD_B] = advance & at[AT_RECORD+4];
  assign group_load[G_RECORD_C] = advance & at[AT_RECORD+8];
  assign group_load[G_RECORD_D] = advance & at[AT_RECORD+12];
  assign group_load[G_ROT_XY] = advance & at[AT_COMBINE];
  assign group_load[G_ROT_DIAG] = advance & at[AT_COMBINE+1];
  assign group_load[G_ROT_XZ] = advance & at[AT_COMBINE+2];
  assign group_load[G_ROT_YZ] = advance & at[AT_COMBINE+3];
  assign group_load[G_DOT+1:G_DOT] = {2{advance}} & at[AT_DOT+1:AT_DOT];
  assign group_load[G_SAVED+1:G_SAVED] = {2{advance}} & at[AT_INPUTS+1:AT_INPUTS];
  assign group_load[G_INPUTS] = advance & (|at[AT_INPUTS+3:AT_INPUTS]);
  assign group_load[G_WORD] = advance & (|at[AT_WORD+3:AT_WORD]);
  assign group_load[G_HOLD] = advance & at[AT_HOLD];

  for (genvar g = 0; g < GROUPS; g++) begin : group_gates
    itd_clock_gate gate (
      .clk     (clk),
      .enable  (gate_reset | group_load[g]),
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
  logic [95:0]      beat_moves;
  logic [63:0]      beat_attributes;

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

  // per-record registers, four cycles each
  // plain copies alternate in polarity because the flops have only an inverted
  // output, and a copy of the same polarity costs an inverter per bit
  logic [3:0][15:0]  quaternion;
  logic [95:0]       moves_a;
  logic [95:0]       moves_b;
  logic [95:0]       moves_c;
  logic [INFO_W-1:0] info_a;
  logic [INFO_W-1:0] info_b;
  logic [INFO_W-1:0] info_c;
  logic [INFO_W-1:0] info_d;

  always_ff @(posedge group_clk[G_RECORD_A]) begin
    quaternion <= beat_quaternion;
    moves_a <= beat_moves;
    info_a <= {beat_attributes, fill_entry, fill_id};
  end

  always_ff @(posedge group_clk[G_RECORD_B]) begin
    moves_b <= ~moves_a;
    info_b <= ~info_a;
  end

  always_ff @(posedge group_clk[G_RECORD_C]) begin
    moves_c <= ~moves_b;
    info_c <= ~info_b;
  end

  always_ff @(posedge group_clk[G_RECORD_D]) begin
    info_d <= ~info_c;
  end

  // reciprocals, one scale a cycle
  logic [2:0][31:0] scale_words;
  logic [1:0]       inverse_kind;
  logic             inverse_sign;
  logic [7:0]       inverse_exponent;
  logic [23:0]      inverse_significand;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (quantized) begin
        scale_words[i] = fp16_to_fp32(beat[16*i +: 16]);
      end else begin
        scale_words[i] = beat[32*i +: 32];
      end
    end
  end

  itd_recip recip (
    .clk         (clk),
    .rst         (decoder_reset),
    .scan_en     (scan_en),
    .advance     (advance),
    .first       (start),
    .scales      (scale_words),
    .kind        (inverse_kind),
    .sign        (inverse_sign),
    .exponent    (inverse_exponent),
    .significand (inverse_significand)
  );

  // rotation entries
  logic signed [34:0]    combine_plus;
  logic signed [34:0]    combine_minus;
  logic signed [34:0]    combine_diagonal;
  logic [2:0][2:0][33:0] rotation;

  itd_rotation rotation_unit (
    .clk              (clk),
    .rst              (decoder_reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .record           (at[AT_SQUARES-1]),
    .quaternion       (quaternion),
    .combine_plus     (combine_plus),
    .combine_minus    (combine_minus),
    .combine_diagonal (combine_diagonal)
  );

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

  // row steps
  localparam int S_ABS = 0;
  localparam int S_NORM = 1;
  localparam int S_CARRY = 2;
  localparam int S_TERM = 5;
  localparam int S_WINDOW = 6;
  localparam int S_ALIGN = 7;
  localparam int S_SUM = 8;
  localparam int ROW_STEPS = 9;

  function automatic int row_at(input int step);
    case (step)
      S_ABS: return AT_ABS;
      S_NORM: return AT_NORM;
      S_TERM: return AT_TERM;
      S_WINDOW: return AT_TERM + 1;
      S_ALIGN: return AT_ALIGN;
      S_SUM: return AT_SUM;
      default: return AT_TERM + step - S_CARRY;
    endcase
  endfunction

  logic [ROW_STEPS-1:0] row_load;
  logic [ROW_STEPS-1:0] row_clk;

  for (genvar s = 0; s < ROW_STEPS; s++) begin : row_gates
    assign row_load[s] = advance & row_here(at, row_at(s));
    itd_clock_gate gate (
      .clk     (clk),
      .enable  (gate_reset | row_load[s]),
      .scan_en (scan_en),
      .gclk    (row_clk[s])
    );
  end

  // column of R for this row
  logic [1:0]       abs_row;
  logic [2:0][33:0] column;
  logic [2:0][32:0] entry_magnitude;
  logic [2:0]       entry_sign;

  assign abs_row = row_of(at, AT_ABS);

  always_comb begin
    case (abs_row)
      2'd1: column = {rotation[2][1], rotation[1][1], rotation[0][1]};
      2'd2: column = {rotation[2][2], rotation[1][2], rotation[0][2]};
      default: column = {rotation[2][0], rotation[1][0], rotation[0][0]};
    endcase
  end

  // magnitudes, negating by a prefix OR
  logic [2:0][32:0] magnitude_next;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [33:0] value;
      logic [32:0] magnitude;
      value = column[j];
      for (int i = 0; i < 33; i++) begin
        magnitude[i] = value[i] ^ (value[33] & (|(value[32:0] & ((33'd1 << i) - 33'd1))));
      end
      magnitude_next[j] = magnitude;
    end
  end

  always_ff @(posedge row_clk[S_ABS]) begin
    for (int j = 0; j < 3; j++) begin
      logic [33:0] value;
      value = column[j];
      entry_sign[j] <= value[33];
    end
    entry_magnitude <= magnitude_next;
  end

  // normalise to 24 bits
  logic [2:0]       entry_zero;
  logic [2:0]       entry_negative;
  logic [2:0][5:0]  entry_lead;
  logic [2:0][23:0] entry_significand;

  always_ff @(posedge row_clk[S_NORM]) begin
    for (int j = 0; j < 3; j++) begin
      logic [6:0]  lead;
      logic [63:0] shifted;
      lead = leading_zeros({entry_magnitude[j], 31'd0});
      shifted = shift_up({entry_magnitude[j], 31'd0}, lead);
      entry_zero[j] <= entry_magnitude[j] == 33'd0;
      entry_negative[j] <= entry_sign[j];
      entry_lead[j] <= lead[5:0];
      entry_significand[j] <= shifted[63:40];
    end
  end

  // entries wait for the reciprocal, alternating in polarity
  logic [95:0] carried [4];

  assign carried[0] = {entry_zero, entry_negative, entry_lead, entry_significand};

  for (genvar s = 1; s <= 3; s++) begin : carry_steps
    logic [95:0] entries;

    always_ff @(posedge row_clk[S_CARRY+s-1]) begin
      entries <= ~carried[s-1];
    end

    assign carried[s] = entries;
  end

  // dot product terms
  logic [2:0][1:0]         term_kind_next;
  logic [2:0]              term_sign_next;
  logic [2:0][9:0]         term_exponent_next;
  logic [2:0][23:0]        move_significand;
  logic [2:0]              term_top_next;
  logic [2:0][1:0]         term_kind;
  logic [2:0]              term_sign;
  logic [2:0][9:0]         term_exponent;
  logic [2:0]              term_top;
  logic [2:0][31:0]        term_product;
  logic [2:0][31:0]        term_window;

  always_comb begin
    logic [2:0] order;
    logic [2:0] normal;

    for (int j = 0; j < 3; j++) begin
      logic [31:0] move;
      move = moves_c[32*j +: 32];
      term_kind_next[j] = product_kind(entry_zero[j] ? ZERO : NORMAL, fp32_kind(move));
      term_sign_next[j] = entry_negative[j] ^ move[31];
      term_exponent_next[j] = 10'(move[30:23]) - 10'(entry_lead[j]) - 10'd155;
      move_significand[j] = {1'b1, move[22:0]};
    end

    // largest finite term, first on a tie
    order[0] = $signed(term_exponent_next[0]) >= $signed(term_exponent_next[1]);
    order[1] = $signed(term_exponent_next[0]) >= $signed(term_exponent_next[2]);
    order[2] = $signed(term_exponent_next[1]) >= $signed(term_exponent_next[2]);
    for (int j = 0; j < 3; j++) begin
      normal[j] = term_kind_next[j] == NORMAL;
    end
    term_top_next[0] = normal[0] & (~normal[1] | order[0]) & (~normal[2] | order[1]);
    term_top_next[1] = normal[1] & ~term_top_next[0] & (~normal[2] | order[2]);
    term_top_next[2] = ~term_top_next[0] & ~term_top_next[1];
  end

  always_ff @(posedge row_clk[S_TERM]) begin
    term_kind <= term_kind_next;
    term_sign <= term_sign_next;
    term_exponent <= term_exponent_next;
    term_top <= term_top_next;
  end

  for (genvar j = 0; j < 3; j++) begin : dot_multipliers
    itd_mul24 #(
      .KEEP (32)
    ) term (
      .clk          (clk),
      .rst          (decoder_reset),
      .scan_en      (scan_en),
      .load         (row_load[S_TERM]),
      .multiplicand (entry_significand[j]),
      .multiplier   (move_significand[j]),
      .product      (term_product[j]),
      .sticky       ()
    );
  end

  // window shifts and special cases
  logic [2:0]        term_normal;
  logic [2:0]        window_sign_next;
  logic [2:0][5:0]   window_shift_next;
  logic [9:0]        top_exponent;
  logic [1:0]        sum_kind;
  logic              sum_infinite_sign;
  logic [2:0]        window_normal;
  logic [2:0]        window_sign;
  logic [2:0][5:0]   window_shift;
  logic [9:0]        window_exponent;
  logic [1:0]        window_kind;
  logic              window_infinite_sign;

  always_comb begin
    logic       any_nan;
    logic       positive_infinite;
    logic       negative_infinite;

    for (int j = 0; j < 3; j++) begin
      term_normal[j] = term_kind[j] == NORMAL;
    end
    top_exponent = ({10{term_top[0]}} & term_exponent[0]) | ({10{term_top[1]}} & term_exponent[1])
                 | ({10{term_top[2]}} & term_exponent[2]);
    for (int j = 0; j < 3; j++) begin
      logic [9:0] distance;
      distance = top_exponent - term_exponent[j];
      window_shift_next[j] = (distance[9:5] != 5'd0) ? 6'd32 : {1'b0, distance[4:0]};
      window_sign_next[j] = term_sign[j] & term_normal[j];
    end

    any_nan = 1'b0;
    positive_infinite = 1'b0;
    negative_infinite = 1'b0;
    for (int j = 0; j < 3; j++) begin
      any_nan = any_nan | (term_kind[j] == NAN);
      positive_infinite = positive_infinite | (term_kind[j] == INFINITE && !term_sign[j]);
      negative_infinite = negative_infinite | (term_kind[j] == INFINITE && term_sign[j]);
    end
    if (any_nan || (positive_infinite && negative_infinite)) begin
      sum_kind = NAN;
    end else if (positive_infinite || negative_infinite) begin
      sum_kind = INFINITE;
    end else if (|term_normal) begin
      sum_kind = NORMAL;
    end else begin
      sum_kind = ZERO;
    end
    sum_infinite_sign = negative_infinite;
  end

  always_ff @(posedge row_clk[S_WINDOW]) begin
    term_window <= term_product;
    window_normal <= term_normal;
    window_sign <= window_sign_next;
    window_shift <= window_shift_next;
    window_exponent <= top_exponent;
    window_kind <= sum_kind;
    window_infinite_sign <= sum_infinite_sign;
  end

  // align, negate and reduce to carry-save form; the pair is one short of the
  // sum so that the sum and its negation each need only a carry-in of one
  logic [3:0][34:0]  align_rows;
  logic [34:0]       align_sum_next;
  logic [34:0]       align_carry_next;
  logic [34:0]       align_sum;
  logic [34:0]       align_carry;
  logic [9:0]        align_exponent;
  logic [1:0]        align_kind;
  logic              align_infinite_sign;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [31:0] window;
      window = window_normal[j] ? term_window[j] : 32'd0;
      align_rows[j] = 35'(window >> window_shift[j]) ^ {35{window_sign[j]}};
    end
    align_rows[3] = 35'(window_sign[0]) + 35'(window_sign[1]) + 35'(window_sign[2]) - 35'd1;
  end

  itd_compress #(
    .ROWS  (4),
    .WIDTH (35)
  ) align_tree (
    .rows  (align_rows),
    .sum   (align_sum_next),
    .carry (align_carry_next)
  );

  always_ff @(posedge row_clk[S_ALIGN]) begin
    align_sum <= align_sum_next;
    align_carry <= align_carry_next;
    align_exponent <= window_exponent;
    align_kind <= window_kind;
    align_infinite_sign <= window_infinite_sign;
  end

  // sum and its negation
  logic [34:0]       sum_positive;
  logic [34:0]       sum_negative;
  logic [35:0]       total_positive;
  logic [35:0]       total_negative;
  logic [33:0]       dot_magnitude;
  logic              dot_negative;
  logic [9:0]        magnitude_exponent;
  logic [1:0]        magnitude_kind;
  logic              magnitude_infinite_sign;

  // the carry-in enters through an extra low bit
  assign total_positive = {align_sum, 1'b1} + {align_carry, 1'b1};
  assign total_negative = {~align_sum, 1'b1} + {~align_carry, 1'b1};
  assign sum_positive = total_positive[35:1];
  assign sum_negative = total_negative[35:1];

  always_ff @(posedge row_clk[S_SUM]) begin
    dot_negative <= sum_positive[34];
    dot_magnitude <= sum_positive[34] ? sum_negative[33:0] : sum_positive[33:0];
    magnitude_exponent <= align_exponent;
    magnitude_kind <= align_kind;
    magnitude_infinite_sign <= align_infinite_sign;
  end

  // dot product, truncated to 24 bits; its exponent includes the 23 that the
  // translation word adds
  logic [1:0]  dot_kind;
  logic        dot_sign;
  logic [9:0]  dot_exponent;
  logic [23:0] dot_significand;

  always_comb begin
    logic [6:0]  lead;
    logic [63:0] shifted;
    lead = leading_zeros({dot_magnitude, 30'd0});
    shifted = shift_up({dot_magnitude, 30'd0}, lead);
    dot_significand = shifted[63:40];
    dot_exponent = magnitude_exponent + 10'd33 - 10'(lead[5:0]);
    if (magnitude_kind == NORMAL && dot_magnitude == 34'd0) begin
      dot_kind = ZERO;
    end else begin
      dot_kind = magnitude_kind;
    end
    if (magnitude_kind == INFINITE) begin
      dot_sign = magnitude_infinite_sign;
    end else if (magnitude_kind == NORMAL) begin
      dot_sign = dot_negative;
    end else begin
      dot_sign = 1'b0;
    end
  end

  // rows 0 and 1 wait for the translation words
  logic [36:0] dot_row [2];
  logic [34:0] saved_row [2];

  for (genvar r = 0; r < 2; r++) begin : row_registers
    logic [36:0] dot_value;
    logic [34:0] saved_value;

    always_ff @(posedge group_clk[G_DOT+r]) begin
      dot_value <= {dot_kind, dot_sign, dot_exponent, dot_significand};
    end

    always_ff @(posedge group_clk[G_SAVED+r]) begin
      saved_value <= {inverse_kind, inverse_sign, inverse_exponent, inverse_significand};
    end

    assign dot_row[r] = dot_value;
    assign saved_row[r] = saved_value;
  end

  // output multipliers: rotation words of rows 0 to 2, then the translation
  // words; operands are loaded a cycle ahead so that no multiplexer precedes a
  // multiplier
  logic             loading_translation;
  logic [2:0]       carried_zero;
  logic [2:0]       carried_negative;
  logic [2:0][5:0]  carried_lead;
  logic [2:0][23:0] carried_significand;
  logic [2:0][36:0] operand_next;
  logic [2:0][34:0] factor_next;
  logic [2:0][1:0]  operand_kind;
  logic [2:0]       operand_sign;
  logic [2:0][9:0]  operand_exponent;
  logic [2:0][23:0] operand_significand;
  logic [2:0][1:0]  factor_kind;
  logic [2:0]       factor_sign;
  logic [2:0][7:0]  factor_exponent;
  logic [2:0][23:0] factor_significand;

  assign loading_translation = at[AT_INPUTS+3];
  assign {carried_zero, carried_negative, carried_lead, carried_significand} = ~carried[3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (!loading_translation) begin
        operand_next[k] = {carried_zero[k] ? ZERO : NORMAL, carried_negative[k],
                           10'd2 - 10'(carried_lead[k]), carried_significand[k]};
        factor_next[k] = {inverse_kind, inverse_sign, inverse_exponent, inverse_significand};
      end else if (k < 2) begin
        operand_next[k] = {dot_row[k][36:35], ~dot_row[k][34], dot_row[k][33:0]};
        factor_next[k] = saved_row[k];
      end else begin
        operand_next[k] = {dot_kind, ~dot_sign, dot_exponent, dot_significand};
        factor_next[k] = {inverse_kind, inverse_sign, inverse_exponent, inverse_significand};
      end
    end
  end

  always_ff @(posedge group_clk[G_INPUTS]) begin
    for (int k = 0; k < 3; k++) begin
      {operand_kind[k], operand_sign[k], operand_exponent[k], operand_significand[k]} <= operand_next[k];
      {factor_kind[k], factor_sign[k], factor_exponent[k], factor_significand[k]} <= factor_next[k];
    end
  end

  logic [2:0][1:0]  word_kind;
  logic [2:0]       word_sign;
  logic [2:0][9:0]  word_base;
  logic [2:0][25:0] word_high;
  logic [2:0]       word_sticky;
  logic [2:0][31:0] word;

  always_ff @(posedge group_clk[G_WORD]) begin
    for (int k = 0; k < 3; k++) begin
      word_kind[k] <= product_kind(operand_kind[k], factor_kind[k]);
      word_sign[k] <= operand_sign[k] ^ factor_sign[k];
      word_base[k] <= operand_exponent[k] + 10'(factor_exponent[k]);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : word_multipliers
    itd_mul24 #(
      .KEEP (26)
    ) scaling (
      .clk          (clk),
      .rst          (decoder_reset),
      .scan_en      (scan_en),
      .load         (group_load[G_WORD]),
      .multiplicand (operand_significand[k]),
      .multiplier   (factor_significand[k]),
      .product      (word_high[k]),
      .sticky       (word_sticky[k])
    );

    itd_round rounding (
      .clk            (clk),
      .rst            (decoder_reset),
      .scan_en        (scan_en),
      .load           (advance & (|at[AT_WORD+4:AT_WORD+1])),
      .product_kind   (word_kind[k]),
      .product_sign   (word_sign[k]),
      .product_base   (word_base[k]),
      .product_high   (word_high[k]),
      .product_sticky (word_sticky[k]),
      .word           (word[k])
    );
  end

  // output steps
  // row 0 is rounded a cycle before it may be written, so it waits in its own register
  logic [95:0]              hold_row;
  logic [63:0]              new_attributes;
  logic [ID_W-1:0]          new_id;
  logic [MQ_ENTRY_BITS-1:0] new_entry;
  logic [2:0]               step_load;
  logic [2:0]               spare_load;
  logic [2:0]               spare_clk;
  logic [95:0]              spare_row0;
  logic [95:0]              spare_row1;
  logic [95:0]              spare_row2;
  logic [2:0][31:0]         spare_translation;
  logic [63:0]              spare_attributes;
  logic [ID_W-1:0]          spare_id;
  logic [MQ_ENTRY_BITS-1:0] spare_entry;

  always_ff @(posedge group_clk[G_HOLD]) begin
    hold_row <= word;
  end

  assign {new_attributes, new_entry, new_id} = ~info_d;
  assign step_load = {3{advance}} & at[OUT_LAST:OUT_FIRST];
  assign spare_load[0] = first_step & ~go_direct;
  assign spare_load[2:1] = step_load[2:1] & {2{~to_out}};

  for (genvar step = 0; step < 3; step++) begin : spare_gates
    itd_clock_gate gate (
      .clk     (clk),
      .enable  (gate_reset | spare_load[step]),
      .scan_en (scan_en),
      .gclk    (spare_clk[step])
    );
  end

  always_ff @(posedge spare_clk[0]) begin
    spare_row0 <= hold_row;
    spare_row1 <= word;
    spare_attributes <= new_attributes;
    spare_id <= new_id;
    spare_entry <= new_entry;
  end

  always_ff @(posedge spare_clk[1]) begin
    spare_row2 <= word;
  end

  always_ff @(posedge spare_clk[2]) begin
    spare_translation <= word;
  end

  // write register, loaded from the pipeline or the spare buffer and stored inverted so that the flop
  // outputs drive the ports
  logic [3:0]               out_load;
  logic [3:0]               out_clk;
  logic [95:0]              out_row0;
  logic [95:0]              out_row1;
  logic [95:0]              out_row2;
  logic [2:0][31:0]         out_translation;
  logic [63:0]              out_attributes;
  logic [ID_W-1:0]          out_id;
  logic [MQ_ENTRY_BITS-1:0] out_entry;

  assign out_load[0] = (first_step & go_direct) | move_id;
  assign out_load[1] = (first_step & go_direct) | copy;
  assign out_load[2] = (step_load[1] & to_out) | copy;
  assign out_load[3] = (step_load[2] & to_out) | copy;

  for (genvar group = 0; group < 4; group++) begin : out_gates
    itd_clock_gate gate (
      .clk     (clk),
      .enable  (gate_reset | out_load[group]),
      .scan_en (scan_en),
      .gclk    (out_clk[group])
    );
  end

  always_ff @(posedge out_clk[0]) begin
    out_id <= ~(spare_busy ? spare_id : new_id);
    out_entry <= ~(spare_busy ? spare_entry : new_entry);
  end

  always_ff @(posedge out_clk[1]) begin
    out_row0 <= ~(spare_busy ? spare_row0 : hold_row);
    out_row1 <= ~(spare_busy ? spare_row1 : word);
    out_attributes <= ~(spare_busy ? spare_attributes : new_attributes);
  end

  always_ff @(posedge out_clk[2]) begin
    out_row2 <= ~(spare_busy ? spare_row2 : word);
  end

  always_ff @(posedge out_clk[3]) begin
    out_translation <= ~(spare_busy ? spare_translation : word);
  end

  assign wr_id = ~out_id;
  assign wr_entry = ~out_entry;
  assign wr_data = ~{out_attributes, out_translation[2], out_row2, out_translation[1], out_row1, out_translation[0],
                     out_row0};

endmodule
