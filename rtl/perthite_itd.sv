module perthite_itd
  import itd_pkg::*;
(
  // lane 0
  input  logic              lane0_req_valid,
  input  logic [ID_W-1:0]   lane0_req_id,
  input  logic [TAG_W-1:0]  lane0_req_tag,
  output logic              lane0_req_ready,
  output logic              lane0_rsp_valid,
  output logic [TAG_W-1:0]  lane0_rsp_tag,
  output logic [RSP_W-1:0]  lane0_rsp_data,

  // lane 1
  input  logic              lane1_req_valid,
  input  logic [ID_W-1:0]   lane1_req_id,
  input  logic [TAG_W-1:0]  lane1_req_tag,
  output logic              lane1_req_ready,
  output logic              lane1_rsp_valid,
  output logic [TAG_W-1:0]  lane1_rsp_tag,
  output logic [RSP_W-1:0]  lane1_rsp_data,

  // lane 2
  input  logic              lane2_req_valid,
  input  logic [ID_W-1:0]   lane2_req_id,
  input  logic [TAG_W-1:0]  lane2_req_tag,
  output logic              lane2_req_ready,
  output logic              lane2_rsp_valid,
  output logic [TAG_W-1:0]  lane2_rsp_tag,
  output logic [RSP_W-1:0]  lane2_rsp_data,

  // lane 3
  input  logic              lane3_req_valid,
  input  logic [ID_W-1:0]   lane3_req_id,
  input  logic [TAG_W-1:0]  lane3_req_tag,
  output logic              lane3_req_ready,
  output logic              lane3_rsp_valid,
  output logic [TAG_W-1:0]  lane3_rsp_tag,
  output logic [RSP_W-1:0]  lane3_rsp_data,

  // fill interface
  output logic              fill_req_valid,
  output logic [ID_W-1:0]   fill_req_id,
  input  logic              fill_req_ready,
  input  logic              fill_rsp_valid,
  input  logic              fill_rsp_format,
  input  logic [FILL_W-1:0] fill_rsp_data,
  output logic              fill_rsp_ready,

  // AHB-Lite slave
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  // clocks and resets
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              hresetn,

  // scan
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  logic                                     core_rst;
  logic                                     fab_rst;
  logic                                     result_gate_reset;
  logic                                     rst_n_sync;
  logic                                     hresetn_sync;
  logic                                     core_enable;
  logic                                     core_inv_start;
  logic                                     core_inv_done;
  logic [2:0]                               core_hit_inc;
  logic [2:0]                               core_miss_inc;
  logic                                     inv_stop;
  logic                                     inv_clear;
  logic                                     lane_enable;

  logic [NUM_LANES-1:0]                     port_req_valid;
  logic [NUM_LANES-1:0][ID_W-1:0]           port_req_id;
  logic [NUM_LANES-1:0][TAG_W-1:0]          port_req_tag;
  logic [NUM_LANES-1:0]                     port_req_ready;
  logic [NUM_LANES-1:0]                     port_rsp_valid;
  logic [NUM_LANES-1:0][TAG_W-1:0]          port_rsp_tag;
  logic [NUM_LANES-1:0][RSP_W-1:0]          port_rsp_data;

  logic [NUM_LANES-1:0]                     lane_req_valid;
  logic [NUM_LANES-1:0][ID_W-1:0]           lane_req_id;
  logic [NUM_LANES-1:0][TAG_W-1:0]          lane_req_tag;
  logic [NUM_LANES-1:0][BANK_BITS-1:0]      lane_req_bank;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]      lane_req_slot;
  logic [NUM_LANES-1:0]                     lane_req_reissue;
  logic [NUM_LANES-1:0]                     lane_grant;
  logic [NUM_LANES-1:0]                     lane_idle;
  logic [NUM_LANES-1:0]                     reissue_pending;

  logic [NUM_LANES-1:0]                     rp_valid;
  logic [NUM_LANES-1:0][ID_W-1:0]           rp_id;
  logic [NUM_LANES-1:0][TAG_W-1:0]          rp_tag;
  logic [NUM_LANES-1:0][BANK_BITS-1:0]      rp_bank;
  logic [NUM_LANES-1:0][MQ_WAITER_BITS-1:0] rp_waiter;
  logic [NUM_LANES-1:0]                     rp_grant;

  logic [NUM_LANES-1:0]                     mq_accept;
  logic [NUM_LANES-1:0]                     mq_reject;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]      mq_slot;
  logic                                     mq_idle;
  logic                                     mq_fill_valid;
  logic [ID_W-1:0]                          mq_fill_id;
  logic [MQ_ENTRY_BITS-1:0]                 mq_fill_entry;
  logic                                     dec_fill_take;
  logic                                     dec_idle;

  logic                                     wr_valid;
  logic [ID_W-1:0]                          wr_id;
  logic [MQ_ENTRY_BITS-1:0]                 wr_entry;
  logic [RSP_W-1:0]                         wr_data;
  logic                                     wr_hold;
  logic                                     wr_grant;

  logic [NUM_BANKS-1:0]                     grant_valid;
  logic [NUM_BANKS-1:0]                     grant_write;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]      grant_select;
  logic [NUM_LANES-1:0][1:0]                issue_kind;
  logic [NUM_LANES-1:0][ID_W-1:0]           issue_id;
  logic [NUM_LANES-1:0][TAG_W-1:0]          issue_tag;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]      issue_slot;
  logic [NUM_LANES-1:0][MQ_WAITER_BITS-1:0] issue_waiter;
  logic [ID_W-1:0]                          write_id;
  logic [BEAT_W-1:0]                        write_row;

  logic [NUM_BANKS-1:0][BEAT_W-1:0]         beat_data;
  logic [NUM_BANKS-1:0][TAG_W-1:0]          beat_tag;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]      beat0_select;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]      beat1_select;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]      result_select;
  logic [NUM_BANKS-1:0]                     result_hit;
  logic [NUM_BANKS-1:0][1:0]                result_kind;
  logic [NUM_BANKS-1:0][ID_W-1:0]           result_id;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]      result_slot;
  logic [NUM_BANKS-1:0][MQ_WAITER_BITS-1:0] result_waiter;
  logic [NUM_BANKS-1:0]                     bank_idle;

  logic [NUM_LANES-1:0]                     lane_beat0_valid;
  logic [NUM_LANES-1:0][BEAT_W-1:0]         lane_beat0_data;
  logic [NUM_LANES-1:0]                     lane_beat1_valid;
  logic [NUM_LANES-1:0][BEAT_W-1:0]         lane_beat1_data;
  logic [NUM_LANES-1:0][TAG_W-1:0]          lane_beat1_tag;

  logic [NUM_LANES-1:0]                     res_valid;
  logic [NUM_LANES-1:0]                     res_hit;
  logic [NUM_LANES-1:0][1:0]                res_kind;
  logic [NUM_LANES-1:0][ID_W-1:0]           res_id;
  logic [NUM_LANES-1:0][TAG_W-1:0]          res_tag;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]      res_slot;
  logic [NUM_LANES-1:0][MQ_WAITER_BITS-1:0] res_waiter;
  logic [NUM_LANES-1:0][BANK_BITS-1:0]      res_bank;

  // resets
  itd_sync core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign core_rst = ~rst_n_sync;

  itd_sync fabric_reset_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  assign fab_rst = ~hresetn_sync;

  // result gate reset
  // The result gates take the reset from a register one cycle behind, which keeps the core reset tree off their
  // enable timing. The registers behind them have no reset of their own.
  always_ff @(posedge clk) begin
    result_gate_reset <= core_rst;
  end

  // lane ports
  assign port_req_valid = {lane3_req_valid, lane2_req_valid, lane1_req_valid, lane0_req_valid};
  assign port_req_id = {lane3_req_id, lane2_req_id, lane1_req_id, lane0_req_id};
  assign port_req_tag = {lane3_req_tag, lane2_req_tag, lane1_req_tag, lane0_req_tag};

  assign lane0_req_ready = port_req_ready[0];
  assign lane1_req_ready = port_req_ready[1];
  assign lane2_req_ready = port_req_ready[2];
  assign lane3_req_ready = port_req_ready[3];
  assign lane0_rsp_valid = port_rsp_valid[0];
  assign lane1_rsp_valid = port_rsp_valid[1];
  assign lane2_rsp_valid = port_rsp_valid[2];
  assign lane3_rsp_valid = port_rsp_valid[3];
  assign lane0_rsp_tag = port_rsp_tag[0];
  assign lane1_rsp_tag = port_rsp_tag[1];
  assign lane2_rsp_tag = port_rsp_tag[2];
  assign lane3_rsp_tag = port_rsp_tag[3];
  assign lane0_rsp_data = port_rsp_data[0];
  assign lane1_rsp_data = port_rsp_data[1];
  assign lane2_rsp_data = port_rsp_data[2];
  assign lane3_rsp_data = port_rsp_data[3];

  // lanes
  assign lane_enable = core_enable & ~inv_stop;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    itd_lane lane_front (
      .clk              (clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .enable           (lane_enable),
      .req_valid        (port_req_valid[lane]),
      .req_id           (port_req_id[lane]),
      .req_tag          (port_req_tag[lane]),
      .req_ready        (port_req_ready[lane]),
      .rsp_valid        (port_rsp_valid[lane]),
      .rsp_tag          (port_rsp_tag[lane]),
      .rsp_data         (port_rsp_data[lane]),
      .lane_req_valid   (lane_req_valid[lane]),
      .lane_req_id      (lane_req_id[lane]),
      .lane_req_tag     (lane_req_tag[lane]),
      .lane_req_bank    (lane_req_bank[lane]),
      .lane_req_slot    (lane_req_slot[lane]),
      .lane_req_reissue (lane_req_reissue[lane]),
      .lane_grant       (lane_grant[lane]),
      .res_valid        (res_valid[lane]),
      .res_hit          (res_hit[lane]),
      .res_kind         (res_kind[lane]),
      .res_slot         (res_slot[lane]),
      .mq_accept        (mq_accept[lane]),
      .mq_reject        (mq_reject[lane]),
      .mq_slot          (mq_slot[lane]),
      .reissue_pending  (reissue_pending[lane]),
      .beat0_valid      (lane_beat0_valid[lane]),
      .beat0_data       (lane_beat0_data[lane]),
      .beat1_valid      (lane_beat1_valid[lane]),
      .beat1_data       (lane_beat1_data[lane]),
      .beat1_tag        (lane_beat1_tag[lane]),
      .lane_idle        (lane_idle[lane])
    );
  end

  // scheduler
  itd_sched sched (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .lane_req_valid   (lane_req_valid),
    .lane_req_id      (lane_req_id),
    .lane_req_tag     (lane_req_tag),
    .lane_req_bank    (lane_req_bank),
    .lane_req_slot    (lane_req_slot),
    .lane_req_reissue (lane_req_reissue),
    .lane_grant       (lane_grant),
    .rp_valid         (rp_valid),
    .rp_id            (rp_id),
    .rp_tag           (rp_tag),
    .rp_bank          (rp_bank),
    .rp_waiter        (rp_waiter),
    .rp_grant         (rp_grant),
    .wr_valid         (wr_valid),
    .wr_id            (wr_id),
    .wr_data          (wr_data),
    .wr_hold          (wr_hold),
    .wr_grant         (wr_grant),
    .grant_valid      (grant_valid),
    .grant_write      (grant_write),
    .grant_select     (grant_select),
    .issue_kind       (issue_kind),
    .issue_id         (issue_id),
    .issue_tag        (issue_tag),
    .issue_slot       (issue_slot),
    .issue_waiter     (issue_waiter),
    .write_id         (write_id),
    .write_row        (write_row),
    .core_inv_start   (core_inv_start),
    .core_inv_done    (core_inv_done),
    .inv_stop         (inv_stop),
    .inv_clear        (inv_clear),
    .lane_idle        (lane_idle),
    .bank_idle        (bank_idle),
    .mq_idle          (mq_idle),
    .dec_idle         (dec_idle)
  );

  // banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    itd_bank bank (
      .clk           (clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .grant_valid   (grant_valid[b]),
      .grant_write   (grant_write[b]),
      .grant_select  (grant_select[b]),
      .issue_kind    (issue_kind),
      .issue_id      (issue_id),
      .issue_tag     (issue_tag),
      .issue_slot    (issue_slot),
      .issue_waiter  (issue_waiter),
      .write_id      (write_id),
      .write_row     (write_row),
      .inv_clear     (inv_clear),
      .beat_data     (beat_data[b]),
      .beat_tag      (beat_tag[b]),
      .beat0_select  (beat0_select[b]),
      .beat1_select  (beat1_select[b]),
      .result_select (result_select[b]),
      .result_hit    (result_hit[b]),
      .result_kind   (result_kind[b]),
      .result_id     (result_id[b]),
      .result_slot   (result_slot[b]),
      .result_waiter (result_waiter[b]),
      .bank_idle     (bank_idle[b])
    );
  end

  // return crossbar
  itd_xbar_ret xbar_ret (
    .beat_data        (beat_data),
    .beat_tag         (beat_tag),
    .beat0_select     (beat0_select),
    .beat1_select     (beat1_select),
    .lane_beat0_valid (lane_beat0_valid),
    .lane_beat0_data  (lane_beat0_data),
    .lane_beat1_valid (lane_beat1_valid),
    .lane_beat1_data  (lane_beat1_data),
    .lane_beat1_tag   (lane_beat1_tag)
  );

  // bank results per lane
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_result
    logic [NUM_BANKS-1:0]      lane_select;
    logic                      any_select;
    logic                      select_hit;
    logic [1:0]                select_kind;
    logic [ID_W-1:0]           select_id;
    logic [TAG_W-1:0]          select_tag;
    logic [SLOT_BITS-1:0]      select_slot;
    logic [MQ_WAITER_BITS-1:0] select_waiter;
    logic [BANK_BITS-1:0]      select_bank;
    logic                      result_enable;
    logic                      result_clk;
    logic                      stored_hit;
    logic [1:0]                stored_kind;
    logic [ID_W-1:0]           stored_id;
    logic [TAG_W-1:0]          stored_tag;
    logic [SLOT_BITS-1:0]      stored_slot;
    logic [MQ_WAITER_BITS-1:0] stored_waiter;
    logic [BANK_BITS-1:0]      stored_bank;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : select_bit
      assign lane_select[b] = result_select[b][lane];
    end

    always_comb begin
      any_select = 1'b0;
      select_hit = 1'b0;
      select_kind = '0;
      select_id = '0;
      select_tag = '0;
      select_slot = '0;
      select_waiter = '0;
      select_bank = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        logic chosen;
        chosen = lane_select[bank];
        any_select = any_select | chosen;
        select_hit = select_hit | (chosen & result_hit[bank]);
        select_kind = select_kind | ({2{chosen}} & result_kind[bank]);
        select_id = select_id | ({ID_W{chosen}} & result_id[bank]);
        select_tag = select_tag | ({TAG_W{chosen}} & beat_tag[bank]);
        select_slot = select_slot | ({SLOT_BITS{chosen}} & result_slot[bank]);
        select_waiter = select_waiter | ({MQ_WAITER_BITS{chosen}} & result_waiter[bank]);
        select_bank = select_bank | ({BANK_BITS{chosen}} & BANK_BITS'(bank));
      end
    end

    assign result_enable = any_select | result_gate_reset;

    itd_clock_gate result_gate (
      .clk     (clk),
      .enable  (result_enable),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      stored_hit <= select_hit;
      stored_kind <= select_kind;
      stored_id <= select_id;
      stored_tag <= select_tag;
      stored_slot <= select_slot;
      stored_waiter <= select_waiter;
      stored_bank <= select_bank;
    end

    assign res_hit[lane] = stored_hit;
    assign res_kind[lane] = stored_kind;
    assign res_id[lane] = stored_id;
    assign res_tag[lane] = stored_tag;
    assign res_slot[lane] = stored_slot;
    assign res_waiter[lane] = stored_waiter;
    assign res_bank[lane] = stored_bank;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        res_valid[lane] <= 1'b0;
      end else begin
        res_valid[lane] <= any_select;
      end
    end
  end

  // lookup counts, first bank read only
  always_comb begin
    core_hit_inc = '0;
    core_miss_inc = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (res_valid[lane] && res_kind[lane] == KIND_NEW) begin
        if (res_hit[lane]) begin
          core_hit_inc = core_hit_inc + 1'b1;
        end else begin
          core_miss_inc = core_miss_inc + 1'b1;
        end
      end
    end
  end

  // miss queue
  itd_missq missq (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_kind        (res_kind),
    .res_id          (res_id),
    .res_tag         (res_tag),
    .res_slot        (res_slot),
    .res_waiter      (res_waiter),
    .res_bank        (res_bank),
    .mq_accept       (mq_accept),
    .mq_reject       (mq_reject),
    .mq_slot         (mq_slot),
    .reissue_pending (reissue_pending),
    .rp_valid        (rp_valid),
    .rp_id           (rp_id),
    .rp_tag          (rp_tag),
    .rp_bank         (rp_bank),
    .rp_waiter       (rp_waiter),
    .rp_grant        (rp_grant),
    .wr_valid        (wr_valid),
    .wr_entry        (wr_entry),
    .wr_grant        (wr_grant),
    .wr_hold         (wr_hold),
    .mq_fill_valid   (mq_fill_valid),
    .mq_fill_id      (mq_fill_id),
    .mq_fill_entry   (mq_fill_entry),
    .dec_fill_take   (dec_fill_take),
    .fill_req_valid  (fill_req_valid),
    .fill_req_id     (fill_req_id),
    .fill_req_ready  (fill_req_ready),
    .mq_idle         (mq_idle)
  );

  // decoder
  itd_decode decode (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_format (fill_rsp_format),
    .fill_rsp_data   (fill_rsp_data),
    .fill_rsp_ready  (fill_rsp_ready),
    .mq_fill_valid   (mq_fill_valid),
    .mq_fill_id      (mq_fill_id),
    .mq_fill_entry   (mq_fill_entry),
    .dec_fill_take   (dec_fill_take),
    .wr_valid        (wr_valid),
    .wr_id           (wr_id),
    .wr_entry        (wr_entry),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .dec_idle        (dec_idle)
  );

  // registers and crossings
  itd_ahb ahb (
    .hclk           (hclk),
    .clk            (clk),
    .fab_rst        (fab_rst),
    .core_rst       (core_rst),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .scan_en        (scan_en),
    .core_enable    (core_enable),
    .core_inv_start (core_inv_start),
    .core_inv_done  (core_inv_done),
    .core_hit_inc   (core_hit_inc),
    .core_miss_inc  (core_miss_inc)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
