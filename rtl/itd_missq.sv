module itd_missq
  import itd_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // bank results
  input  logic [NUM_LANES-1:0]                     res_valid,
  input  logic [NUM_LANES-1:0]                     res_hit,
  input  logic [NUM_LANES-1:0][1:0]                res_kind,
  input  logic [NUM_LANES-1:0][ID_W-1:0]           res_id,
  input  logic [NUM_LANES-1:0][TAG_W-1:0]          res_tag,
  input  logic [NUM_LANES-1:0][SLOT_BITS-1:0]      res_slot,
  input  logic [NUM_LANES-1:0][MQ_WAITER_BITS-1:0] res_waiter,
  input  logic [NUM_LANES-1:0][BANK_BITS-1:0]      res_bank,

  // miss answers
  output logic [NUM_LANES-1:0]                     mq_accept,
  output logic [NUM_LANES-1:0]                     mq_reject,
  output logic [NUM_LANES-1:0][SLOT_BITS-1:0]      mq_slot,
  input  logic [NUM_LANES-1:0]                     reissue_pending,

  // replay candidates
  output logic [NUM_LANES-1:0]                     rp_valid,
  output logic [NUM_LANES-1:0][ID_W-1:0]           rp_id,
  output logic [NUM_LANES-1:0][TAG_W-1:0]          rp_tag,
  output logic [NUM_LANES-1:0][BANK_BITS-1:0]      rp_bank,
  output logic [NUM_LANES-1:0][MQ_WAITER_BITS-1:0] rp_waiter,
  input  logic [NUM_LANES-1:0]                     rp_grant,

  // fill write
  input  logic                                     wr_valid,
  input  logic [MQ_ENTRY_BITS-1:0]                 wr_entry,
  input  logic                                     wr_grant,
  output logic                                     wr_hold,

  // decoder
  output logic                                     mq_fill_valid,
  output logic [ID_W-1:0]                          mq_fill_id,
  output logic [MQ_ENTRY_BITS-1:0]                 mq_fill_entry,
  input  logic                                     dec_fill_take,

  // fill requests
  output logic                                     fill_req_valid,
  output logic [ID_W-1:0]                          fill_req_id,
  input  logic                                     fill_req_ready,

  output logic                                     mq_idle
);

  // clock-gate reset
  // The gates take the reset from a local register one cycle behind, which keeps the core reset tree off their
  // enable timing. The registers behind them have no reset of their own.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  localparam int FIFO_DEPTH = 2;
  localparam int POSITIONS = NUM_LANES * INFLIGHT;
  localparam int POSITION_BITS = LANE_BITS + SLOT_BITS;
  localparam int QUEUE_BITS = MQ_ENTRY_BITS + 1;

  typedef enum logic [2:0] {
    W_FREE,
    W_WAIT,
    W_PENDING,
    W_FLIGHT,
    W_MISSED
  } waiter_state_t;

  localparam int GROUP = 8;
  localparam int GROUPS = MQ_WAITERS / GROUP;

  function automatic logic [GROUP-1:0] lowest_of_group(input logic [GROUP-1:0] bits);
    logic [GROUP-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < GROUP; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  // lowest set bit, one-hot, found as the lowest group of eight and the lowest bit in every group side by side
  function automatic logic [MQ_WAITERS-1:0] lowest_waiter(input logic [MQ_WAITERS-1:0] bits);
    logic [GROUPS-1:0]     group_any;
    logic [GROUPS-1:0]     group_first;
    logic [MQ_WAITERS-1:0] first;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*GROUP +: GROUP];
    end
    group_first = lowest_of_group(group_any);
    for (int g = 0; g < GROUPS; g++) begin
      first[g*GROUP +: GROUP] = lowest_of_group(bits[g*GROUP +: GROUP]) & {GROUP{group_first[g]}};
    end
    return first;
  endfunction

  function automatic logic [MQ_ENTRIES-1:0] lowest_entry(input logic [MQ_ENTRIES-1:0] bits);
    logic [MQ_ENTRIES-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < MQ_ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [MQ_WAITER_BITS-1:0] waiter_index(input logic [MQ_WAITERS-1:0] onehot);
    logic [MQ_WAITER_BITS-1:0] index;
    index = '0;
    for (int w = 0; w < MQ_WAITERS; w++) begin
      if (onehot[w]) begin
        index = index | MQ_WAITER_BITS'(w);
      end
    end
    return index;
  endfunction

  function automatic logic [MQ_ENTRY_BITS-1:0] entry_index(input logic [MQ_ENTRIES-1:0] onehot);
    logic [MQ_ENTRY_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | MQ_ENTRY_BITS'(e);
      end
    end
    return index;
  endfunction

  // first request at or after the pointer, one-hot
  function automatic logic [NUM_LANES-1:0] rotate_lanes(input logic [NUM_LANES-1:0] request,
                                                         input logic [LANE_BITS-1:0] pointer);
    logic [2*NUM_LANES-1:0] doubled;
    logic [2*NUM_LANES-1:0] masked;
    logic [2*NUM_LANES-1:0] first;
    logic [2*NUM_LANES-1:0] below;
    doubled = {request, request};
    masked = doubled & ({2*NUM_LANES{1'b1}} << pointer);
    below = masked << 1;
    for (int shift = 1; shift < 2 * NUM_LANES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    first = masked & ~below;
    return first[NUM_LANES-1:0] | first[2*NUM_LANES-1:NUM_LANES];
  endfunction

  function automatic logic [POSITIONS-1:0] rotate_positions(input logic [POSITIONS-1:0] request,
                                                             input logic [POSITION_BITS-1:0] pointer);
    logic [2*POSITIONS-1:0] doubled;
    logic [2*POSITIONS-1:0] masked;
    logic [2*POSITIONS-1:0] first;
    logic [2*POSITIONS-1:0] below;
    doubled = {request, request};
    masked = doubled & ({2*POSITIONS{1'b1}} << pointer);
    below = masked << 1;
    for (int shift = 1; shift < 2 * POSITIONS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    first = masked & ~below;
    return first[POSITIONS-1:0] | first[2*POSITIONS-1:POSITIONS];
  endfunction

  // waiter table
  waiter_state_t [MQ_WAITERS-1:0]               waiter_state;
  logic [MQ_WAITERS-1:0][MQ_ENTRY_BITS-1:0]     waiter_entry;
  logic [MQ_WAITERS-1:0][LANE_BITS-1:0]         waiter_lane;
  logic [MQ_WAITERS-1:0][TAG_W-1:0]             waiter_tag;
  logic [MQ_WAITERS-1:0][ID_W-1:0]              waiter_id;
  logic [MQ_WAITERS-1:0][BANK_BITS-1:0]         waiter_bank;

  // entries and fill order
  logic [MQ_ENTRIES-1:0]                        entry_valid;
  logic [MQ_ENTRIES-1:0][ID_W-1:0]              entry_id;
  logic [MQ_ENTRIES-1:0][MQ_ENTRY_BITS-1:0]     fill_queue;
  logic [QUEUE_BITS-1:0]                        queue_tail;
  logic [QUEUE_BITS-1:0]                        queue_request;
  logic [QUEUE_BITS-1:0]                        queue_sent;
  logic [QUEUE_BITS-1:0]                        queue_response;

  // lane input fifos
  logic [NUM_LANES-1:0][1:0]                    fifo_count;
  logic [NUM_LANES-1:0]                         fifo_read;
  logic [NUM_LANES-1:0]                         fifo_write;
  logic [NUM_LANES-1:0][FIFO_DEPTH-1:0]         fifo_reissue;
  logic [NUM_LANES-1:0][FIFO_DEPTH-1:0][SLOT_BITS-1:0] fifo_slot;
  logic [NUM_LANES-1:0][FIFO_DEPTH-1:0][TAG_W-1:0]     fifo_tag;
  logic [NUM_LANES-1:0][FIFO_DEPTH-1:0][ID_W-1:0]      fifo_id;
  logic [NUM_LANES-1:0][FIFO_DEPTH-1:0][BANK_BITS-1:0] fifo_bank;

  // control registers
  logic [LANE_BITS-1:0]                         process_turn;
  logic [LANE_BITS-1:0]                         load_turn;
  logic [MQ_WAITERS-1:0]                        free_waiter;
  logic [POSITIONS-1:0]                         recorded;
  logic                                         reserved;
  logic [POSITION_BITS-1:0]                     reserved_position;
  logic [POSITION_BITS-1:0]                     reserve_next;
  logic                                         named_waiting;
  logic                                         named_go;
  logic                                         hold;
  logic                                         hold_checked;
  logic [MQ_ENTRY_BITS-1:0]                     write_entry;
  logic [MQ_ENTRIES-1:0]                        write_onehot;

  // waiter state decode
  logic [MQ_WAITERS-1:0] is_free;
  logic [MQ_WAITERS-1:0] is_pending;
  logic [MQ_WAITERS-1:0] is_missed;
  logic [NUM_LANES-1:0][MQ_WAITERS-1:0] pending_of_lane;
  logic [NUM_LANES-1:0] has_pending;
  logic any_missed;

  always_comb begin
    for (int w = 0; w < MQ_WAITERS; w++) begin
      is_free[w] = waiter_state[w] == W_FREE;
      is_pending[w] = waiter_state[w] == W_PENDING;
      is_missed[w] = waiter_state[w] == W_MISSED;
    end
    any_missed = |is_missed;
  end

  // A registered flag of three free waiter slots leaves two in the next cycle after at most one allocation.
  // It keeps the 64-slot search off the decision path and costs one slot of reach.
  logic                  waiter_spare;
  logic [MQ_WAITERS-1:0] free_after_one;
  logic [MQ_WAITERS-1:0] free_after_two;

  assign free_after_one = is_free & ~lowest_waiter(is_free);
  assign free_after_two = free_after_one & ~lowest_waiter(free_after_one);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiter_spare <= 1'b0;
    end else begin
      waiter_spare <= |free_after_two;
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane_pending
    for (genvar w = 0; w < MQ_WAITERS; w++) begin : waiter
      assign pending_of_lane[l][w] = is_pending[w] && waiter_lane[w] == LANE_BITS'(l);
    end
  end

  // a lane with a replay-pending waiter, one cycle old, so a search may find none
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (rst) begin
        has_pending[l] <= 1'b0;
      end else begin
        has_pending[l] <= |pending_of_lane[l];
      end
    end
  end

  // arriving misses and fifo heads
  logic [NUM_LANES-1:0]                 arrive;
  logic [NUM_LANES-1:0]                 head_valid;
  logic [NUM_LANES-1:0]                 head_reissue;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]  head_slot;
  logic [NUM_LANES-1:0][TAG_W-1:0]      head_tag;
  logic [NUM_LANES-1:0][ID_W-1:0]       head_id;
  logic [NUM_LANES-1:0][BANK_BITS-1:0]  head_bank;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      arrive[l] = res_valid[l] && !res_hit[l] && res_kind[l] != KIND_REPLAY;
      head_valid[l] = fifo_count[l] != 2'd0;
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane_head
    assign head_reissue[l] = fifo_read[l] ? fifo_reissue[l][1] : fifo_reissue[l][0];
    assign head_slot[l] = fifo_read[l] ? fifo_slot[l][1] : fifo_slot[l][0];
    assign head_tag[l] = fifo_read[l] ? fifo_tag[l][1] : fifo_tag[l][0];
    assign head_id[l] = fifo_read[l] ? fifo_id[l][1] : fifo_id[l][0];
    assign head_bank[l] = fifo_read[l] ? fifo_bank[l][1] : fifo_bank[l][0];
  end

  // named reissue arriving, at a fifo head or behind it
  logic [NUM_LANES-1:0][FIFO_DEPTH-1:0] named_slot;
  logic [NUM_LANES-1:0]                 named_lane;
  logic [NUM_LANES-1:0]                 named_arrival;
  logic [NUM_LANES-1:0]                 named_head;
  logic [NUM_LANES-1:0]                 named_behind;
  logic                                 named_take;

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane_named
    assign named_lane[l] = reserved && reserved_position[POSITION_BITS-1:SLOT_BITS] == LANE_BITS'(l);
    for (genvar s = 0; s < FIFO_DEPTH; s++) begin : slot
      assign named_slot[l][s] = named_lane[l] && fifo_reissue[l][s]
        && fifo_slot[l][s] == reserved_position[SLOT_BITS-1:0];
    end
    assign named_arrival[l] = arrive[l] && named_lane[l] && res_kind[l] == KIND_REISSUE
      && res_slot[l] == reserved_position[SLOT_BITS-1:0];
    assign named_head[l] = head_valid[l] && (fifo_read[l] ? named_slot[l][1] : named_slot[l][0]);
    assign named_behind[l] = fifo_count[l] == 2'd2 && (fifo_read[l] ? named_slot[l][0] : named_slot[l][1]);
  end

  assign named_take = named_go && |named_head;

  // pick stage: one miss a cycle into the pick register, a replay-missed waiter first
  logic [NUM_LANES-1:0]      lane_open;
  logic                      pick_open;
  logic                      load_missed;
  logic [NUM_LANES-1:0]      lane_first;
  logic [NUM_LANES-1:0]      lane_pick;
  logic                      head_picked;
  logic                      head_reissue_sel;
  logic [LANE_BITS-1:0]      head_lane_sel;
  logic [SLOT_BITS-1:0]      head_slot_sel;
  logic [TAG_W-1:0]          head_tag_sel;
  logic [ID_W-1:0]           head_id_sel;
  logic [BANK_BITS-1:0]      head_bank_sel;
  logic [ID_W-1:0]           load_id;
  logic                      load_pending;
  logic                      load_to_missed;
  logic [NUM_LANES-1:0]      load_to_lane;
  logic [MQ_WAITERS-1:0]     load_select;

  logic                      picked_valid;
  logic                      picked_missed;
  logic [MQ_WAITERS-1:0]     picked_waiter;
  logic                      picked_reissue;
  logic [LANE_BITS-1:0]      picked_lane;
  logic [SLOT_BITS-1:0]      picked_slot;
  logic [TAG_W-1:0]          picked_tag;
  logic [ID_W-1:0]           picked_id;
  logic [BANK_BITS-1:0]      picked_bank;
  logic                      missed_go;
  logic [MQ_ENTRIES-1:0]     picked_match;
  logic                      picked_fresh;
  logic                      picked_same;
  logic [MQ_ENTRIES-1:0]     allocated;
  logic [NUM_LANES-1:0][MQ_ENTRIES-1:0] head_match;
  logic [NUM_LANES-1:0]      head_same;
  logic [MQ_ENTRIES-1:0]     head_match_sel;
  logic                      head_same_sel;
  logic [MQ_ENTRIES-1:0]     held_match;
  logic [MQ_ENTRIES-1:0]     allocate_onehot;

  always_comb begin
    pick_open = !picked_valid || !picked_missed;
    load_missed = load_pending && load_to_missed;
    lane_open = named_take ? named_head : head_valid & ~named_head;
    lane_first = rotate_lanes(lane_open, process_turn);
    lane_pick = lane_first & {NUM_LANES{pick_open && !load_missed}};
    head_picked = |lane_pick;
    head_reissue_sel = 1'b0;
    head_lane_sel = '0;
    head_slot_sel = '0;
    head_tag_sel = '0;
    head_id_sel = '0;
    head_bank_sel = '0;
    head_match_sel = '0;
    head_same_sel = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (lane_first[l]) begin
        head_reissue_sel = head_reissue_sel | head_reissue[l];
        head_lane_sel = head_lane_sel | LANE_BITS'(l);
        head_slot_sel = head_slot_sel | head_slot[l];
        head_tag_sel = head_tag_sel | head_tag[l];
        head_id_sel = head_id_sel | head_id[l];
        head_bank_sel = head_bank_sel | head_bank[l];
        head_match_sel = head_match_sel | head_match[l];
        head_same_sel = head_same_sel | head_same[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_valid <= 1'b0;
      picked_missed <= 1'b0;
      picked_waiter <= '0;
      picked_match <= '0;
      picked_fresh <= 1'b0;
    end else if (pick_open) begin
      picked_fresh <= load_missed;
      picked_valid <= load_missed || head_picked;
      picked_missed <= load_missed;
      picked_waiter <= load_select;
      picked_match <= head_match_sel;
    end else begin
      picked_valid <= !missed_go;
      picked_missed <= !missed_go;
      picked_match <= held_match;
      picked_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_same <= 1'b0;
      allocated <= '0;
    end else begin
      picked_same <= picked_valid && (!pick_open || head_same_sel);
      allocated <= allocate_onehot;
    end
  end

  // The entry match is found one cycle early for every fifo head, and an entry that the decision stage opens in
  // that cycle for the same ID is added in the next. A replay-missed waiter gets its match from picked_id one
  // cycle after it is loaded, so it waits that cycle.
  for (genvar l = 0; l < NUM_LANES; l++) begin : lane_match
    for (genvar e = 0; e < MQ_ENTRIES; e++) begin : entry
      assign head_match[l][e] = entry_valid[e] && entry_id[e] == head_id[l];
    end
    assign head_same[l] = head_id[l] == picked_id;
  end

  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      held_match[e] = entry_valid[e] && entry_id[e] == picked_id;
    end
  end

  logic pick_gclk;

  itd_clock_gate pick_gate (
    .clk     (clk),
    .enable  (load_missed || head_picked || gate_reset),
    .scan_en (scan_en),
    .gclk    (pick_gclk)
  );

  always_ff @(posedge pick_gclk) begin
    picked_reissue <= head_reissue_sel;
    picked_lane <= head_lane_sel;
    picked_slot <= head_slot_sel;
    picked_tag <= head_tag_sel;
    picked_id <= load_missed ? load_id : head_id_sel;
    picked_bank <= head_bank_sel;
  end

  // merge or allocate
  logic [MQ_ENTRIES-1:0]     entry_match;
  logic                      merge;
  logic [MQ_ENTRY_BITS-1:0]  merge_entry;
  logic [MQ_ENTRIES-1:0]     entry_free;
  logic                      entry_available;
  logic [POSITION_BITS-1:0]  picked_position;
  logic                      picked_named;
  logic                      entry_spare;
  logic                      head_decided;
  logic                      head_decidable;
  logic                      admit_quiet;
  logic                      admit_granted;
  logic                      head_admit;
  logic                      head_reject;
  logic                      allocate;
  logic [MQ_ENTRY_BITS-1:0]  target_entry;
  logic                      merge_due;
  logic                      target_due;
  logic [MQ_WAITERS-1:0]     waiter_allocate;

  // An entry allocated in the last cycle may have been reused in its write-grant cycle for another ID, so its
  // match bit from the pick stage is stale and picked_same decides instead.
  always_comb begin
    entry_match = (picked_match & ~allocated | allocated & {MQ_ENTRIES{picked_same}}) & entry_valid;
    merge = |entry_match;
    merge_entry = entry_index(entry_match);
    entry_free = lowest_entry(~entry_valid);
    entry_available = |entry_free;

    picked_position = {picked_lane, picked_slot};
    picked_named = reserved && picked_reissue && picked_position == reserved_position;
    entry_spare = |(~entry_valid & ~entry_free);
    head_decided = picked_valid && !picked_missed;
    head_decidable = head_decided && |free_waiter;

    // The decision is formed for both values of wr_grant, which arrives late and only selects at the end. With
    // every entry in use, a miss takes over the entry whose write is granted in this cycle, which gains a cycle on
    // every entry's turn, and the tail slot of the fill order queue already holds that entry. Under the guard an
    // entry whose write is granted counts as free for the named reissue, so another miss may take the last entry
    // that is already free. Without this a lane missing alone loses a miss for a reissue round trip at the end of
    // a burst.
    admit_quiet = head_decidable && (merge || entry_available && !any_missed)
      && (!named_waiting || picked_named || waiter_spare && (merge || entry_spare));
    admit_granted = head_decidable && (merge || !any_missed)
      && (!named_waiting || picked_named || waiter_spare && (merge || entry_spare || entry_available));
    head_admit = wr_grant ? admit_granted : admit_quiet;
    head_reject = head_decided && !head_admit;
    missed_go = picked_valid && picked_missed && !picked_fresh && (merge || entry_available);

    allocate = (head_admit || missed_go) && !merge;
    allocate_onehot = (entry_available ? entry_free : write_onehot) & {MQ_ENTRIES{allocate}};
    target_entry = merge ? merge_entry : entry_available ? entry_index(entry_free) : write_entry;
    waiter_allocate = free_waiter & {MQ_WAITERS{head_admit}};
  end

  // a waiter merged in its entry's write-grant cycle starts replay-pending, or it would never be replayed
  assign merge_due = merge && |(entry_match & write_onehot);
  assign target_due = merge ? merge_due : entry_available && |(entry_free & write_onehot);

  // misses rejected on arrival wait in a short queue per lane and leave in cycles without a decision for that lane
  localparam int REJECT_DEPTH = 4;

  logic [NUM_LANES-1:0]                                   full_reject;
  logic [NUM_LANES-1:0]                                   late_reject;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]                    late_slot;
  logic [NUM_LANES-1:0][2:0]                              reject_count;
  logic [NUM_LANES-1:0]                                   fifo_pop;
  logic [NUM_LANES-1:0]                fifo_push;

  // Another miss of the named lookup's lane may not take the last place in its fifo, so the named reissue always
  // finds room there once the misses ahead of it have been decided. Both limits are formed ahead of lane_pick,
  // which only selects between them.
  logic [NUM_LANES-1:0] arrival_limited;
  logic [NUM_LANES-1:0] reject_if_picked;
  logic [NUM_LANES-1:0] reject_if_kept;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      arrival_limited[l] = named_lane[l] && !named_arrival[l];
      reject_if_picked[l] = arrival_limited[l] && fifo_count[l] == 2'd2;
      reject_if_kept[l] = fifo_count[l] == 2'd2 || arrival_limited[l] && fifo_count[l] != 2'd0;
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      fifo_pop[l] = lane_pick[l];
      full_reject[l] = arrive[l] && (lane_pick[l] ? reject_if_picked[l] : reject_if_kept[l]);
      fifo_push[l] = arrive[l] && !full_reject[l];
    end
  end

  // answers to the lanes
  logic [NUM_LANES-1:0] decided_lane;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      decided_lane[l] = picked_valid && !picked_missed && picked_lane == LANE_BITS'(l);
      late_reject[l] = reject_count[l] != 3'd0 && !decided_lane[l];
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane_reject
    logic [REJECT_DEPTH-1:0][SLOT_BITS-1:0] queue;
    logic [2:0]                             count;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count - 3'(late_reject[l]) + 3'(full_reject[l]);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < REJECT_DEPTH; i++) begin
        if (full_reject[l] && 3'(i) == count - 3'(late_reject[l])) begin
          queue[i] <= res_slot[l];
        end else if (late_reject[l] && i < REJECT_DEPTH - 1) begin
          queue[i] <= queue[i + 1];
        end
      end
    end

    assign reject_count[l] = count;
    assign late_slot[l] = queue[0];

    // simulation check: no reject is pushed into a full queue
    always @(posedge clk) begin
      if (!rst) begin
        reject_queue_room: assert (!full_reject[l] || count - 3'(late_reject[l]) < 3'(REJECT_DEPTH));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (rst) begin
        mq_accept[l] <= 1'b0;
        mq_reject[l] <= 1'b0;
        mq_slot[l] <= '0;
      end else begin
        mq_accept[l] <= decided_lane[l] && head_admit;
        mq_reject[l] <= decided_lane[l] && head_reject || late_reject[l];
        mq_slot[l] <= late_reject[l] ? late_slot[l] : picked_slot;
      end
    end
  end

  // fifo control
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (rst) begin
        fifo_count[l] <= '0;
        fifo_read[l] <= 1'b0;
        fifo_write[l] <= 1'b0;
      end else begin
        fifo_count[l] <= fifo_count[l] - {1'b0, fifo_pop[l]} + {1'b0, fifo_push[l]};
        fifo_read[l] <= fifo_read[l] ^ fifo_pop[l];
        fifo_write[l] <= fifo_write[l] ^ fifo_push[l];
      end
    end
  end

  // fifo data
  for (genvar l = 0; l < NUM_LANES; l++) begin : lane_fifo
    for (genvar s = 0; s < FIFO_DEPTH; s++) begin : slot
      logic load;
      logic gclk;

      assign load = fifo_push[l] && fifo_write[l] == 1'(s);

      itd_clock_gate gate (
        .clk     (clk),
        .enable  (load || gate_reset),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      logic                 reissue_q;
      logic [SLOT_BITS-1:0] slot_q;
      logic [TAG_W-1:0]     tag_q;
      logic [ID_W-1:0]      id_q;
      logic [BANK_BITS-1:0] bank_q;

      always_ff @(posedge gclk) begin
        reissue_q <= res_kind[l] == KIND_REISSUE;
        slot_q <= res_slot[l];
        tag_q <= res_tag[l];
        id_q <= res_id[l];
        bank_q <= res_bank[l];
      end

      assign fifo_reissue[l][s] = reissue_q;
      assign fifo_slot[l][s] = slot_q;
      assign fifo_tag[l][s] = tag_q;
      assign fifo_id[l][s] = id_q;
      assign fifo_bank[l][s] = bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      process_turn <= '0;
    end else if (head_picked) begin
      process_turn <= head_lane_sel + 1'b1;
    end
  end

  // rejected lookups stay recorded until admitted or answered by a reissue hit
  // The decision of the picked miss is applied last, because head_admit arrives late.
  logic [POSITIONS-1:0] record_set;
  logic [POSITIONS-1:0] record_clear;
  logic [POSITIONS-1:0] recorded_quiet;
  logic [POSITIONS-1:0] recorded_next;
  logic                 named_quiet;
  logic                 named_decided;
  logic                 named_kept;

  always_comb begin
    record_set = '0;
    record_clear = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (late_reject[l]) begin
        record_set[{LANE_BITS'(l), late_slot[l]}] = 1'b1;
      end
      if (res_valid[l] && res_hit[l] && res_kind[l] == KIND_REISSUE) begin
        record_clear[{LANE_BITS'(l), res_slot[l]}] = 1'b1;
      end
    end
    recorded_quiet = recorded & ~record_clear | record_set;

    recorded_next = recorded_quiet;
    if (head_decided) begin
      recorded_next[picked_position] = !head_admit || record_set[picked_position];
    end

    named_quiet = recorded_quiet[reserved_position];
    named_decided = head_decided && picked_position == reserved_position;
    named_kept = named_decided ? !head_admit || record_set[reserved_position] : named_quiet;
  end

  // reservation names one recorded lookup, chosen by a pointer rotating over lanes and slots
  logic [POSITIONS-1:0]     reserve_pick;
  logic [POSITION_BITS-1:0] reserve_pick_position;

  always_comb begin
    reserve_pick = rotate_positions(recorded, reserve_next);
    reserve_pick_position = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      if (reserve_pick[p]) begin
        reserve_pick_position = reserve_pick_position | POSITION_BITS'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recorded <= '0;
      reserved <= 1'b0;
      reserved_position <= '0;
      reserve_next <= '0;
    end else begin
      recorded <= recorded_next;
      if (reserved) begin
        reserved <= named_kept;
      end else if (|recorded) begin
        reserved <= 1'b1;
        reserved_position <= reserve_pick_position;
        reserve_next <= reserve_pick_position + 1'b1;
      end
    end
  end

  // The named reissue is not rejected for want of an entry or waiter slot. From the cycle after its bank result
  // until it is picked, no other miss may take the last free entry or the last spare waiter slot. It is picked one
  // cycle after both are seen free under that guard, or after a write grant frees an entry, so the decision in the
  // next cycle finds them still free.
  always_ff @(posedge clk) begin
    if (rst) begin
      named_waiting <= 1'b0;
      named_go <= 1'b0;
    end else begin
      named_waiting <= |named_head || |named_behind || |named_arrival;
      named_go <= |named_head && named_waiting && (entry_available || wr_grant) && |free_waiter && !any_missed;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (allocate_onehot[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (wr_grant && write_onehot[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < MQ_ENTRIES; e++) begin : entry_store
    logic gclk;

    itd_clock_gate gate (
      .clk     (clk),
      .enable  (allocate_onehot[e] || gate_reset),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [ID_W-1:0] id_q;

    always_ff @(posedge gclk) begin
      id_q <= picked_id;
    end

    assign entry_id[e] = id_q;
  end

  // fill order queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail <= '0;
      queue_response <= '0;
    end else begin
      if (allocate) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (dec_fill_take) begin
        queue_response <= queue_response + 1'b1;
      end
    end
  end

  // the tail slot is unused while an entry is free, so it is written in every such cycle to keep the decision
  // off its enable
  always_ff @(posedge clk) begin
    if (entry_available) begin
      fill_queue[queue_tail[MQ_ENTRY_BITS-1:0]] <= entry_index(entry_free);
    end
  end

  // the entry due for the next fill response, registered for the decoder
  logic [MQ_ENTRY_BITS-1:0] response_next;
  logic [MQ_ENTRY_BITS-1:0] response_entry;

  assign response_next = queue_response[MQ_ENTRY_BITS-1:0] + MQ_ENTRY_BITS'(dec_fill_take);
  assign response_entry = fill_queue[response_next];
  assign mq_fill_valid = queue_sent != queue_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      mq_fill_entry <= '0;
      mq_fill_id <= '0;
    end else begin
      mq_fill_entry <= response_entry;
      mq_fill_id <= entry_id[response_entry];
    end
  end

  // fill request register
  logic request_load;
  logic request_gclk;

  assign request_load = queue_request != queue_tail && (!fill_req_valid || fill_req_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req_valid <= 1'b0;
      queue_request <= '0;
      queue_sent <= '0;
    end else begin
      if (request_load) begin
        fill_req_valid <= 1'b1;
        queue_request <= queue_request + 1'b1;
      end else if (fill_req_ready) begin
        fill_req_valid <= 1'b0;
      end
      if (fill_req_valid && fill_req_ready) begin
        queue_sent <= queue_sent + 1'b1;
      end
    end
  end

  itd_clock_gate request_gate (
    .clk     (clk),
    .enable  (request_load || gate_reset),
    .scan_en (scan_en),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    fill_req_id <= entry_id[fill_queue[queue_request[MQ_ENTRY_BITS-1:0]]];
  end

  // free waiter slot, searched one cycle ahead without the slot offered now
  logic [MQ_WAITERS-1:0] free_search;

  assign free_search = lowest_waiter(is_free & ~free_waiter);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_waiter <= '0;
    end else if (!(|free_waiter) || head_admit) begin
      free_waiter <= free_search;
    end
  end

  // the waiter offered to each lane now
  logic [NUM_LANES-1:0][MQ_WAITERS-1:0] offered_lane;

  for (genvar l = 0; l < NUM_LANES; l++) begin : lane_offer
    for (genvar w = 0; w < MQ_WAITERS; w++) begin : waiter
      assign offered_lane[l][w] = rp_valid[l] && rp_waiter[l] == MQ_WAITER_BITS'(w);
    end
  end

  // waiter search over three cycles: choose and mask, find the lowest, read out
  // A lane is searched again while its replay is offered, without the offered waiter. One search every four cycles
  // only matches one record per four cycles with one waiter each, and a lane missing alone then builds a backlog
  // of replays that holds later writes to their sets. An offered replay that a new candidate replaces before its
  // grant stays pending and is found again.
  logic                    search_missed;
  logic [NUM_LANES-1:0]    search_lane;
  logic [MQ_WAITERS-1:0]   search_pending;
  logic                    vector_valid;
  logic                    vector_missed;
  logic [NUM_LANES-1:0]    vector_lane;
  logic [MQ_WAITERS-1:0]   vector_bits;
  logic [NUM_LANES-1:0]    lane_busy;
  logic [TAG_W-1:0]        load_tag;
  logic [BANK_BITS-1:0]    load_bank;

  always_comb begin
    lane_busy = (vector_lane & {NUM_LANES{vector_valid}}) | (load_to_lane & {NUM_LANES{load_pending}});
    search_missed = any_missed && !(picked_valid && picked_missed) && !load_missed
      && !(vector_valid && vector_missed);
    search_lane = rotate_lanes(~lane_busy & has_pending, load_turn) & {NUM_LANES{!search_missed}};
    search_pending = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (search_lane[l]) begin
        search_pending = search_pending | pending_of_lane[l] & ~offered_lane[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_valid <= 1'b0;
      vector_missed <= 1'b0;
      vector_lane <= '0;
      vector_bits <= '0;
      load_pending <= 1'b0;
      load_to_missed <= 1'b0;
      load_to_lane <= '0;
      load_select <= '0;
    end else begin
      vector_valid <= search_missed || |search_lane;
      vector_missed <= search_missed;
      vector_lane <= search_lane;
      vector_bits <= search_missed ? is_missed : search_pending;
      load_pending <= vector_valid;
      load_to_missed <= vector_missed;
      load_to_lane <= vector_lane;
      load_select <= lowest_waiter(vector_bits);
    end
  end

  // read the selected waiter bit by bit, so each bit is one balanced OR tree
  logic [ID_W-1:0][MQ_WAITERS-1:0]      id_column;
  logic [TAG_W-1:0][MQ_WAITERS-1:0]     tag_column;
  logic [BANK_BITS-1:0][MQ_WAITERS-1:0] bank_column;

  for (genvar w = 0; w < MQ_WAITERS; w++) begin : waiter_column
    for (genvar b = 0; b < ID_W; b++) begin : id_bit
      assign id_column[b][w] = waiter_id[w][b];
    end
    for (genvar b = 0; b < TAG_W; b++) begin : tag_bit
      assign tag_column[b][w] = waiter_tag[w][b];
    end
    for (genvar b = 0; b < BANK_BITS; b++) begin : bank_bit
      assign bank_column[b][w] = waiter_bank[w][b];
    end
  end

  always_comb begin
    for (int b = 0; b < ID_W; b++) begin
      load_id[b] = |(id_column[b] & load_select);
    end
    for (int b = 0; b < TAG_W; b++) begin
      load_tag[b] = |(tag_column[b] & load_select);
    end
    for (int b = 0; b < BANK_BITS; b++) begin
      load_bank[b] = |(bank_column[b] & load_select);
    end
  end

  logic [LANE_BITS-1:0] searched_lane;

  always_comb begin
    searched_lane = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (search_lane[l]) begin
        searched_lane = searched_lane | LANE_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_turn <= '0;
    end else if (|search_lane) begin
      load_turn <= searched_lane + 1'b1;
    end
  end

  // replay candidate registers
  for (genvar l = 0; l < NUM_LANES; l++) begin : replay_candidate
    logic gclk;

    always_ff @(posedge clk) begin
      if (rst) begin
        rp_valid[l] <= 1'b0;
        rp_waiter[l] <= '0;
      end else if (load_pending && load_to_lane[l]) begin
        rp_valid[l] <= |load_select;
        rp_waiter[l] <= waiter_index(load_select);
      end else if (rp_grant[l]) begin
        rp_valid[l] <= 1'b0;
      end
    end

    itd_clock_gate gate (
      .clk     (clk),
      .enable  (load_pending && load_to_lane[l] || gate_reset),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [ID_W-1:0]      id_q;
    logic [TAG_W-1:0]     tag_q;
    logic [BANK_BITS-1:0] bank_q;

    always_ff @(posedge gclk) begin
      id_q <= load_id;
      tag_q <= load_tag;
      bank_q <= load_bank;
    end

    assign rp_id[l] = id_q;
    assign rp_tag[l] = tag_q;
    assign rp_bank[l] = bank_q;
  end

  // waiter states
  // The conditions of each waiter are formed without the scheduler's grants, which arrive late and only select the
  // next state at the end. wr_grant also reaches a free waiter's load through the last select of head_admit.
  logic [MQ_WAITERS-1:0][NUM_LANES-1:0] offered;
  logic [MQ_WAITERS-1:0]                 granted_replay;
  logic [MQ_WAITERS-1:0]                 replay_hit;
  logic [MQ_WAITERS-1:0]                 replay_miss;
  logic [MQ_WAITERS-1:0]                 waiter_load;
  logic [MQ_WAITERS-1:0]                 waiter_due;
  logic [MQ_WAITERS-1:0]                 promote;
  waiter_state_t [MQ_WAITERS-1:0]        state_quiet;

  for (genvar w = 0; w < MQ_WAITERS; w++) begin : waiter_offer
    for (genvar l = 0; l < NUM_LANES; l++) begin : lane
      assign offered[w][l] = rp_valid[l] && rp_waiter[l] == MQ_WAITER_BITS'(w);
    end
    assign granted_replay[w] = |(offered[w] & rp_grant);
  end

  always_comb begin
    replay_hit = '0;
    replay_miss = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int w = 0; w < MQ_WAITERS; w++) begin
        if (res_valid[l] && res_kind[l] == KIND_REPLAY && res_waiter[l] == MQ_WAITER_BITS'(w)) begin
          replay_hit[w] = replay_hit[w] | res_hit[l];
          replay_miss[w] = replay_miss[w] | !res_hit[l];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < MQ_WAITERS; w++) begin
      waiter_load[w] = is_free[w] && waiter_allocate[w] || is_missed[w] && missed_go && picked_waiter[w];
      promote[w] = waiter_load[w] && merge_due || waiter_state[w] == W_WAIT && waiter_due[w];
      case (waiter_state[w])
        W_FREE: begin
          state_quiet[w] = waiter_load[w] ? W_WAIT : W_FREE;
        end
        W_WAIT: begin
          state_quiet[w] = W_WAIT;
        end
        W_PENDING: begin
          state_quiet[w] = W_PENDING;
        end
        W_FLIGHT: begin
          state_quiet[w] = replay_hit[w] ? W_FREE : replay_miss[w] ? W_MISSED : W_FLIGHT;
        end
        W_MISSED: begin
          state_quiet[w] = waiter_load[w] ? W_WAIT : W_MISSED;
        end
        default: begin
          state_quiet[w] = W_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < MQ_WAITERS; w++) begin
      if (rst) begin
        waiter_state[w] <= W_FREE;
      end else if (wr_grant && promote[w]) begin
        waiter_state[w] <= W_PENDING;
      end else if (is_pending[w] && granted_replay[w]) begin
        waiter_state[w] <= W_FLIGHT;
      end else begin
        waiter_state[w] <= state_quiet[w];
      end
    end
  end

  // Simulation check: no replay misses. The write hold keeps every replay ahead of the next write to its set, so
  // the replay-missed path is a safeguard that only a fault can reach.
  always @(posedge clk) begin
    if (!rst) begin
      replay_never_misses: assert (replay_miss == '0);
    end
  end

  // waiters of the next write
  // A waiter loaded in this cycle is compared through its target entry, which its entry register does not hold yet.
  always_ff @(posedge clk) begin
    for (int w = 0; w < MQ_WAITERS; w++) begin
      if (rst) begin
        waiter_due[w] <= 1'b0;
      end else if (waiter_load[w]) begin
        waiter_due[w] <= target_due;
      end else begin
        waiter_due[w] <= waiter_entry[w] == write_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < MQ_WAITERS; w++) begin
      if (waiter_allocate[w] || missed_go && picked_waiter[w]) begin
        waiter_entry[w] <= target_entry;
      end
    end
  end

  for (genvar w = 0; w < MQ_WAITERS; w++) begin : waiter_store
    logic gclk;

    itd_clock_gate gate (
      .clk     (clk),
      .enable  (waiter_allocate[w] || gate_reset),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [LANE_BITS-1:0] lane_q;
    logic [TAG_W-1:0]     tag_q;
    logic [ID_W-1:0]      id_q;
    logic [BANK_BITS-1:0] bank_q;

    always_ff @(posedge gclk) begin
      lane_q <= picked_lane;
      tag_q <= picked_tag;
      id_q <= picked_id;
      bank_q <= picked_bank;
    end

    assign waiter_lane[w] = lane_q;
    assign waiter_tag[w] = tag_q;
    assign waiter_id[w] = id_q;
    assign waiter_bank[w] = bank_q;
  end

  // Writes come in fill order, so the next written ID and entry are read from the fill order queue ahead of
  // wr_valid. The hold and the due flags of the waiters are formed from them one cycle later and are trusted from
  // the third cycle after a grant, when both registers have seen the new write. Waiters turn pending only at a
  // write grant, which is never granted in the two cycles before, so the hold is never late. For the same reason
  // write_entry equals wr_entry at every grant, and wr_entry, which arrives late, is not used.
  // A replay stops holding the write once it is granted. A bank serves its accesses in grant order, so the
  // replay reads both rows of the set before a later write reaches them.
  logic [QUEUE_BITS-1:0] queue_written;
  logic [1:0]            grant_age;
  logic [ID_W-1:0]       write_id;
  logic [MQ_WAITERS-1:0] same_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_written <= '0;
      grant_age <= '0;
      write_id <= '0;
      write_entry <= '0;
    end else begin
      if (wr_grant) begin
        queue_written <= queue_written + 1'b1;
        grant_age <= '0;
      end else if (grant_age != 2'd2) begin
        grant_age <= grant_age + 1'b1;
      end
      write_id <= entry_id[fill_queue[queue_written[MQ_ENTRY_BITS-1:0]]];
      write_entry <= fill_queue[queue_written[MQ_ENTRY_BITS-1:0]];
    end
  end

  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      write_onehot[e] = write_entry == MQ_ENTRY_BITS'(e);
    end
  end

  always_comb begin
    for (int w = 0; w < MQ_WAITERS; w++) begin
      same_set[w] = is_pending[w] && waiter_bank[w] == bank_of(write_id)
        && set_of(waiter_id[w]) == set_of(write_id);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= |same_set;
    end
  end

  assign hold_checked = grant_age == 2'd2;
  assign wr_hold = hold || !hold_checked;

  // idle for invalidate-all
  always_ff @(posedge clk) begin
    if (rst) begin
      mq_idle <= 1'b0;
    end else begin
      mq_idle <= !(|entry_valid) && &is_free && !(|fifo_count) && !(|arrive)
        && !picked_valid && !(|reject_count) && !fill_req_valid && queue_request == queue_tail
        && !(|mq_accept) && !(|mq_reject) && !(|recorded);
    end
  end

endmodule
