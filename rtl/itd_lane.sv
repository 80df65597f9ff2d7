module itd_lane
  import itd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 enable,

  // lookup port
  input  logic                 req_valid,
  input  logic [ID_W-1:0]      req_id,
  input  logic [TAG_W-1:0]     req_tag,
  output logic                 req_ready,
  output logic                 rsp_valid,
  output logic [TAG_W-1:0]     rsp_tag,
  output logic [RSP_W-1:0]     rsp_data,

  // scheduler
  output logic                 lane_req_valid,
  output logic [ID_W-1:0]      lane_req_id,
  output logic [TAG_W-1:0]     lane_req_tag,
  output logic [BANK_BITS-1:0] lane_req_bank,
  output logic [SLOT_BITS-1:0] lane_req_slot,
  output logic                 lane_req_reissue,
  input  logic                 lane_grant,

  // bank result
  input  logic                 res_valid,
  input  logic                 res_hit,
  input  logic [1:0]           res_kind,
  input  logic [SLOT_BITS-1:0] res_slot,

  // miss queue
  input  logic                 mq_accept,
  input  logic                 mq_reject,
  input  logic [SLOT_BITS-1:0] mq_slot,
  output logic                 reissue_pending,

  // return beats
  input  logic                 beat0_valid,
  input  logic [BEAT_W-1:0]    beat0_data,
  input  logic                 beat1_valid,
  input  logic [BEAT_W-1:0]    beat1_data,
  input  logic [TAG_W-1:0]     beat1_tag,

  output logic                 lane_idle
);

  logic                                 ready_flop;
  logic                                 accept;
  logic [1:0]                           skid_valid;
  logic [1:0][ID_W-1:0]                 skid_id;
  logic [1:0][TAG_W-1:0]                skid_tag;
  logic [1:0][BANK_BITS-1:0]            skid_bank;
  logic                                 skid_write_pointer;
  logic                                 skid_read_pointer;
  logic [1:0]                           skid_enable;
  logic [1:0]                           skid_clk;
  logic                                 head_valid;
  logic [ID_W-1:0]                      head_id;
  logic [TAG_W-1:0]                     head_tag;
  logic [BANK_BITS-1:0]                 head_bank;
  logic                                 new_granted;
  logic                                 reissue_granted;
  logic [INFLIGHT-1:0]                  slot_busy;
  logic [INFLIGHT-1:0][ID_W-1:0]        slot_id;
  logic [INFLIGHT-1:0][TAG_W-1:0]       slot_tag;
  logic [INFLIGHT-1:0]                  slot_enable;
  logic [INFLIGHT-1:0]                  slot_clk;
  logic                                 free_any;
  logic [SLOT_BITS-1:0]                 free_slot;
  logic                                 hit_done;
  logic [INFLIGHT-1:0]                  reject_used;
  logic [INFLIGHT-1:0]                  reject_used_next;
  logic [INFLIGHT-1:0][SLOT_BITS-1:0]   reject_slot;
  logic [INFLIGHT-1:0][SLOT_BITS-1:0]   reject_slot_next;
  logic [INFLIGHT-1:0][BANK_BITS-1:0]   reject_bank;
  logic [INFLIGHT-1:0][BANK_BITS-1:0]   reject_bank_next;
  logic [BANK_BITS-1:0]                 push_bank;
  logic [SLOT_BITS-1:0]                 reissue_slot;
  logic [BEAT_W-1:0]                    beat0_hold;
  logic                                 hold_enable;
  logic                                 hold_clk;
  logic                                 output_enable;
  logic                                 output_clk;
  logic                                 gate_reset;

  // The clock-gate enables take a local copy of the reset, one cycle late, because the core reset reaches the
  // lanes late and an enable has a longer setup than a flop. No register behind these gates has a reset.
  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  // input skid
  assign req_ready = ready_flop & ~rst & enable;
  assign accept = req_valid & req_ready;
  assign head_valid = skid_valid[skid_read_pointer];
  assign head_id = skid_id[skid_read_pointer];
  assign head_tag = skid_tag[skid_read_pointer];
  assign head_bank = skid_bank[skid_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_flop <= 1'b0;
      skid_valid <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      ready_flop <= ~(((&skid_valid) | ((^skid_valid) & accept)) & ~new_granted);
      if (accept) begin
        skid_valid[skid_write_pointer] <= 1'b1;
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (new_granted) begin
        skid_valid[skid_read_pointer] <= 1'b0;
        skid_read_pointer <= ~skid_read_pointer;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : skid_entry
    logic [ID_W-1:0]      stored_id;
    logic [TAG_W-1:0]     stored_tag;
    logic [BANK_BITS-1:0] stored_bank;

    assign skid_enable[entry] = (accept & (skid_write_pointer == entry)) | gate_reset;

    itd_clock_gate gate (
      .clk     (clk),
      .enable  (skid_enable[entry]),
      .scan_en (scan_en),
      .gclk    (skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      stored_id <= req_id;
      stored_tag <= req_tag;
      stored_bank <= bank_of(req_id);
    end

    assign skid_id[entry] = stored_id;
    assign skid_tag[entry] = stored_tag;
    assign skid_bank[entry] = stored_bank;
  end

  // issue, rejected lookups first
  assign reissue_pending = reject_used[0];
  assign reissue_slot = reject_slot[0];

  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    for (int slot = INFLIGHT - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_any = 1'b1;
        free_slot = SLOT_BITS'(slot);
      end
    end
  end

  assign lane_req_reissue = reissue_pending;
  assign lane_req_valid = reissue_pending | (head_valid & free_any);
  assign lane_req_id = reissue_pending ? slot_id[reissue_slot] : head_id;
  assign lane_req_tag = reissue_pending ? slot_tag[reissue_slot] : head_tag;
  assign lane_req_bank = reissue_pending ? reject_bank[0] : head_bank;
  assign lane_req_slot = reissue_pending ? reissue_slot : free_slot;
  assign new_granted = lane_grant & ~reissue_pending;
  assign reissue_granted = lane_grant & reissue_pending;

  // in-flight slots
  assign hit_done = res_valid & res_hit & (res_kind != KIND_REPLAY);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < INFLIGHT; slot++) begin
        if (new_granted && free_slot == SLOT_BITS'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end
        if (hit_done && res_slot == SLOT_BITS'(slot)) begin
          slot_busy[slot] <= 1'b0;
        end
        if (mq_accept && mq_slot == SLOT_BITS'(slot)) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  // the first free slot loads the head in every cycle to keep the grant off its clock enable
  for (genvar slot = 0; slot < INFLIGHT; slot++) begin : slot_store
    logic [ID_W-1:0]  stored_id;
    logic [TAG_W-1:0] stored_tag;

    assign slot_enable[slot] = (head_valid & free_any & (free_slot == slot)) | gate_reset;

    itd_clock_gate gate (
      .clk     (clk),
      .enable  (slot_enable[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      stored_id <= head_id;
      stored_tag <= head_tag;
    end

    assign slot_id[slot] = stored_id;
    assign slot_tag[slot] = stored_tag;
  end

  // rejected lookups, oldest at the front
  // each entry keeps its bank, and a thermometer marks the used entries, which leaves the grant one mux to steer
  assign push_bank = bank_of(slot_id[mq_slot]);

  always_comb begin
    for (int entry = 0; entry < INFLIGHT; entry++) begin
      logic above_used;
      logic below_used;
      logic push_here_hold;
      logic push_here_shift;
      above_used = (entry < INFLIGHT - 1) ? reject_used[(entry+1)%INFLIGHT] : 1'b0;
      below_used = (entry > 0) ? reject_used[(entry+INFLIGHT-1)%INFLIGHT] : 1'b1;
      push_here_hold = mq_reject & ~reject_used[entry] & below_used;
      push_here_shift = mq_reject & reject_used[entry] & ~above_used;
      if (reissue_granted) begin
        reject_used_next[entry] = mq_reject ? reject_used[entry] : above_used;
        reject_slot_next[entry] = push_here_shift ? mq_slot : reject_slot[(entry+1)%INFLIGHT];
        reject_bank_next[entry] = push_here_shift ? push_bank : reject_bank[(entry+1)%INFLIGHT];
      end else begin
        reject_used_next[entry] = mq_reject ? below_used : reject_used[entry];
        reject_slot_next[entry] = push_here_hold ? mq_slot : reject_slot[entry];
        reject_bank_next[entry] = push_here_hold ? push_bank : reject_bank[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_used <= '0;
      reject_slot <= '0;
      reject_bank <= '0;
    end else begin
      reject_used <= reject_used_next;
      reject_slot <= reject_slot_next;
      reject_bank <= reject_bank_next;
    end
  end

  // beat 0 hold
  assign hold_enable = beat0_valid | gate_reset;

  itd_clock_gate hold_gate (
    .clk     (clk),
    .enable  (hold_enable),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    beat0_hold <= beat0_data;
  end

  // response register
  assign output_enable = beat1_valid | gate_reset;

  itd_clock_gate output_gate (
    .clk     (clk),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_tag <= beat1_tag;
    rsp_data <= {beat1_data, beat0_hold};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= beat1_valid;
    end
  end

  assign lane_idle = ~(|skid_valid) & ~(|slot_busy);

endmodule
