module itd_sched
  import itd_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // lane candidates
  input  logic [NUM_LANES-1:0]                      lane_req_valid,
  input  logic [NUM_LANES-1:0][ID_W-1:0]            lane_req_id,
  input  logic [NUM_LANES-1:0][TAG_W-1:0]           lane_req_tag,
  input  logic [NUM_LANES-1:0][BANK_BITS-1:0]       lane_req_bank,
  input  logic [NUM_LANES-1:0][SLOT_BITS-1:0]       lane_req_slot,
  input  logic [NUM_LANES-1:0]                      lane_req_reissue,
  output logic [NUM_LANES-1:0]                      lane_grant,

  // replay candidates
  input  logic [NUM_LANES-1:0]                      rp_valid,
  input  logic [NUM_LANES-1:0][ID_W-1:0]            rp_id,
  input  logic [NUM_LANES-1:0][TAG_W-1:0]           rp_tag,
  input  logic [NUM_LANES-1:0][BANK_BITS-1:0]       rp_bank,
  input  logic [NUM_LANES-1:0][MQ_WAITER_BITS-1:0]  rp_waiter,
  output logic [NUM_LANES-1:0]                      rp_grant,

  // fill write
  input  logic                                      wr_valid,
  input  logic [ID_W-1:0]                           wr_id,
  input  logic [RSP_W-1:0]                          wr_data,
  input  logic                                      wr_hold,
  output logic                                      wr_grant,

  // grant register, one per bank
  output logic [NUM_BANKS-1:0]                      grant_valid,
  output logic [NUM_BANKS-1:0]                      grant_write,
  output logic [NUM_BANKS-1:0][NUM_LANES-1:0]       grant_select,

  // issue register, one per lane slot
  output logic [NUM_LANES-1:0][1:0]                 issue_kind,
  output logic [NUM_LANES-1:0][ID_W-1:0]            issue_id,
  output logic [NUM_LANES-1:0][TAG_W-1:0]           issue_tag,
  output logic [NUM_LANES-1:0][SLOT_BITS-1:0]       issue_slot,
  output logic [NUM_LANES-1:0][MQ_WAITER_BITS-1:0]  issue_waiter,

  // write broadcast
  output logic [ID_W-1:0]                           write_id,
  output logic [BEAT_W-1:0]                         write_row,

  // invalidate-all
  input  logic                                      core_inv_start,
  output logic                                      core_inv_done,
  output logic                                      inv_stop,
  output logic                                      inv_clear,
  input  logic [NUM_LANES-1:0]                      lane_idle,
  input  logic [NUM_BANKS-1:0]                      bank_idle,
  input  logic                                      mq_idle,
  input  logic                                      dec_idle
);

  // clock-gate reset
  // The gates take the reset from a local register one cycle behind, which keeps the core reset tree off their
  // enable timing. The registers behind them have no reset of their own.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  typedef enum logic [1:0] {
    INV_IDLE,
    INV_DRAIN,
    INV_CLEAR
  } inv_state_t;

  logic [NUM_BANKS-1:0]                     bank_busy;
  logic                                     write_second_row;
  logic [BANK_BITS-1:0]                     write_bank;
  logic                                     write_request;
  logic [NUM_BANKS-1:0]                     write_take;
  logic [NUM_LANES-1:0]                     candidate_valid;
  logic [NUM_LANES-1:0][BANK_BITS-1:0]      candidate_bank;
  logic [NUM_LANES-1:0][1:0]                candidate_kind;
  logic [NUM_LANES-1:0][ID_W-1:0]           candidate_id;
  logic [NUM_LANES-1:0][TAG_W-1:0]          candidate_tag;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]      candidate_slot;
  logic [NUM_LANES-1:0][MQ_WAITER_BITS-1:0] candidate_waiter;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]      bank_winner;
  logic [NUM_LANES-1:0]                     lane_before [NUM_LANES];
  logic [NUM_LANES-1:0]                     slot_grant;
  logic [NUM_BANKS-1:0]                     bank_take;
  logic [NUM_LANES-1:0]                     issue_enable;
  logic [NUM_LANES-1:0]                     issue_clk;
  logic [BEAT_W-1:0]                        second_row;
  logic                                     row_enable;
  logic                                     row_clk;
  logic                                     second_enable;
  logic                                     second_clk;
  logic                                     all_idle;
  logic [5:0]                               idle_flags;
  logic [1:0]                               drain_age;
  inv_state_t                               inv_state;

  // one candidate per lane slot, replay first
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      candidate_valid[lane] = rp_valid[lane] | lane_req_valid[lane];
      if (rp_valid[lane]) begin
        candidate_bank[lane] = rp_bank[lane];
        candidate_kind[lane] = KIND_REPLAY;
        candidate_id[lane] = rp_id[lane];
        candidate_tag[lane] = rp_tag[lane];
        candidate_slot[lane] = '0;
        candidate_waiter[lane] = rp_waiter[lane];
      end else begin
        candidate_bank[lane] = lane_req_bank[lane];
        candidate_kind[lane] = lane_req_reissue[lane] ? KIND_REISSUE : KIND_NEW;
        candidate_id[lane] = lane_req_id[lane];
        candidate_tag[lane] = lane_req_tag[lane];
        candidate_slot[lane] = lane_req_slot[lane];
        candidate_waiter[lane] = '0;
      end
    end
  end

  // fill write first
  // The write bank is folded from wr_id into a register to keep the fold off the grant path. This is safe
  // because the decoder changes wr_id only while wr_valid is low or in the cycle after a grant, when
  // write_second_row blocks the request.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= '0;
    end else begin
      write_bank <= bank_of(wr_id);
    end
  end

  assign write_request = wr_valid & ~wr_hold & ~write_second_row;

  always_comb begin
    write_take = '0;
    write_take[write_bank] = write_request & ~bank_busy[write_bank];
  end

  assign wr_grant = |write_take;

  // replays, then lanes, least recently granted lane first
  // lane slots are compared pairwise to keep a bank-indexed arbiter off the grant path
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < NUM_LANES; other++) begin
        logic same_bank;
        logic other_first;
        same_bank = candidate_bank[other] == candidate_bank[lane];
        other_first = (rp_valid[other] & ~rp_valid[lane]) | ((rp_valid[other] ~^ rp_valid[lane]) & lane_before[other][lane]);
        if (other != lane && candidate_valid[other] && same_bank && other_first) begin
          blocked = 1'b1;
        end
      end
      slot_grant[lane] = candidate_valid[lane] & ~bank_busy[candidate_bank[lane]] & ~write_take[candidate_bank[lane]] & ~blocked;
    end
  end

  assign lane_grant = slot_grant & ~rp_valid;
  assign rp_grant = slot_grant & rp_valid;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [NUM_LANES-1:0] granted;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        granted[lane] = slot_grant[lane] & (candidate_bank[lane] == BANK_BITS'(bank));
      end
      bank_winner[bank] = granted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int other = 0; other < NUM_LANES; other++) begin
          lane_before[other][lane] <= other < lane;
        end
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int other = 0; other < NUM_LANES; other++) begin
          if (slot_grant[lane] && !slot_grant[other]) begin
            lane_before[other][lane] <= 1'b1;
          end
          if (slot_grant[other] && !slot_grant[lane]) begin
            lane_before[other][lane] <= 1'b0;
          end
        end
      end
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= '0;
      grant_write <= '0;
      grant_select <= '0;
      bank_busy <= '0;
    end else begin
      grant_valid <= bank_take;
      grant_write <= write_take;
      grant_select <= bank_winner;
      bank_busy <= bank_take;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : bank_grant
    assign bank_take[bank] = write_take[bank] | (|bank_winner[bank]);
  end

  // the issue register loads every candidate to keep the grant off its clock enable
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lane_issue
    logic [1:0]                stored_kind;
    logic [ID_W-1:0]           stored_id;
    logic [TAG_W-1:0]          stored_tag;
    logic [SLOT_BITS-1:0]      stored_slot;
    logic [MQ_WAITER_BITS-1:0] stored_waiter;

    assign issue_enable[lane] = candidate_valid[lane] | gate_reset;

    itd_clock_gate gate (
      .clk     (clk),
      .enable  (issue_enable[lane]),
      .scan_en (scan_en),
      .gclk    (issue_clk[lane])
    );

    always_ff @(posedge issue_clk[lane]) begin
      stored_kind <= candidate_kind[lane];
      stored_id <= candidate_id[lane];
      stored_tag <= candidate_tag[lane];
      stored_slot <= candidate_slot[lane];
      stored_waiter <= candidate_waiter[lane];
    end

    assign issue_kind[lane] = stored_kind;
    assign issue_id[lane] = stored_id;
    assign issue_tag[lane] = stored_tag;
    assign issue_slot[lane] = stored_slot;
    assign issue_waiter[lane] = stored_waiter;
  end

  // write rows, row 0 the cycle after the grant and row 1 the cycle after that
  always_ff @(posedge clk) begin
    if (rst) begin
      write_second_row <= 1'b0;
    end else begin
      write_second_row <= wr_grant;
    end
  end

  assign row_enable = wr_grant | write_second_row | gate_reset;
  assign second_enable = wr_grant | gate_reset;

  itd_clock_gate row_gate (
    .clk     (clk),
    .enable  (row_enable),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  itd_clock_gate second_gate (
    .clk     (clk),
    .enable  (second_enable),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge row_clk) begin
    write_row <= write_second_row ? second_row : wr_data[BEAT_W-1:0];
  end

  always_ff @(posedge second_clk) begin
    second_row <= wr_data[RSP_W-1:BEAT_W];
    write_id <= wr_id;
  end

  // invalidate-all
  // The idle flags come from every corner of the die, so they are registered here first. Once the lanes have
  // stopped nothing can leave the idle state again, and the flags are only read from the third drain cycle on,
  // when they no longer show a lookup taken just before the stop.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_flags <= '0;
      drain_age <= '0;
    end else begin
      idle_flags <= {&lane_idle, &bank_idle, mq_idle, dec_idle, ~(|grant_valid), ~write_second_row};
      if (inv_state != INV_DRAIN) begin
        drain_age <= '0;
      end else if (drain_age != 2'd2) begin
        drain_age <= drain_age + 2'd1;
      end
    end
  end

  assign all_idle = (&idle_flags) & (drain_age == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_state <= INV_IDLE;
      inv_clear <= 1'b0;
      core_inv_done <= 1'b0;
    end else begin
      inv_clear <= 1'b0;
      core_inv_done <= 1'b0;
      case (inv_state)
        INV_IDLE: begin
          if (core_inv_start) begin
            inv_state <= INV_DRAIN;
          end
        end
        INV_DRAIN: begin
          if (all_idle) begin
            inv_state <= INV_CLEAR;
            inv_clear <= 1'b1;
          end
        end
        default: begin
          inv_state <= INV_IDLE;
          core_inv_done <= 1'b1;
        end
      endcase
    end
  end

  assign inv_stop = inv_state != INV_IDLE;

endmodule
