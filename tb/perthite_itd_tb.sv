`timescale 1ns/1ps

module perthite_itd_tb;

  localparam int LANES = 4;
  localparam int TAGS = 256;
  localparam int RECORD_MAX = 4096;
  localparam int HISTORY = 40000;
  localparam int CYCLE_LIMIT = 36000;
  localparam int FAIL_LIMIT = 20;

  // Every accepted lookup must be answered within this many cycles, in every run. A rejected lookup is admitted after
  // at most 31 other rejected lookups and the 16 open entries, so fewer than 50 records are ahead of it. The slowest
  // fill responder here delivers a record about every 10 cycles, which gives 500 cycles and leaves a factor of four.
  localparam int WAIT_BOUND = 2000;

  // A lookup reaches its first bank read, where it is counted, within this many cycles of its acceptance while the
  // miss queue rejects nothing. Counter pairs read under traffic are checked against this window.
  localparam int COUNT_DELAY = 40;

  localparam int ENABLE_DELAY = 5;
  localparam int HIT_LATENCY = 7;
  localparam int RATED_FILL_LATENCY = 32;
  localparam int SNAPSHOT_WAITS = 8;
  localparam int AHB_BOUND = 200;

  // A HITS read answered OKAY waits at least four hclk cycles: the request toggle's register, the core's acknowledge,
  // which reaches the fabric at the next hclk edge at the earliest, and the two stages of its synchronizer.
  localparam int SNAPSHOT_WAITS_MIN = 4;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_INVAL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HITS = 12'h010;
  localparam logic [11:0] ADDR_MISSES = 12'h014;
  localparam logic [11:0] ADDR_UNUSED = 12'h3f0;

  localparam logic [1:0] CLASS_UNKNOWN = 2'd0;
  localparam logic [1:0] CLASS_HIT = 2'd1;
  localparam logic [1:0] CLASS_MISS = 2'd2;

  typedef enum int {PHASE_NONE, PHASE_WARM, PHASE_HIT, PHASE_FILL, PHASE_MIXED} phase_t;

  typedef struct packed {
    logic [23:0] id;
    logic [1:0]  cls;
  } request_t;

  typedef struct {
    logic [23:0] id;
    int          due;
  } fill_t;

  // clocks
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  // hclk starts off the clk grid
  initial begin
    #0.317;
    forever #1.0 hclk = ~hclk;
  end

  // dut
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         req_valid [LANES];
  logic [23:0]  req_id    [LANES];
  logic [7:0]   req_tag   [LANES];
  logic         req_ready [LANES];
  logic         rsp_valid [LANES];
  logic [7:0]   rsp_tag   [LANES];
  logic [447:0] rsp_data  [LANES];

  logic         fill_req_valid;
  logic [23:0]  fill_req_id;
  logic         fill_req_ready = 1'b0;
  logic         fill_rsp_valid = 1'b0;
  logic         fill_rsp_format = 1'b0;
  logic [255:0] fill_rsp_data = '0;
  logic         fill_rsp_ready;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      req_valid[k] = 1'b0;
      req_id[k] = '0;
      req_tag[k] = '0;
    end
  end

  perthite_itd dut (
    .lane0_req_valid (req_valid[0]),
    .lane0_req_id    (req_id[0]),
    .lane0_req_tag   (req_tag[0]),
    .lane0_req_ready (req_ready[0]),
    .lane0_rsp_valid (rsp_valid[0]),
    .lane0_rsp_tag   (rsp_tag[0]),
    .lane0_rsp_data  (rsp_data[0]),
    .lane1_req_valid (req_valid[1]),
    .lane1_req_id    (req_id[1]),
    .lane1_req_tag   (req_tag[1]),
    .lane1_req_ready (req_ready[1]),
    .lane1_rsp_valid (rsp_valid[1]),
    .lane1_rsp_tag   (rsp_tag[1]),
    .lane1_rsp_data  (rsp_data[1]),
    .lane2_req_valid (req_valid[2]),
    .lane2_req_id    (req_id[2]),
    .lane2_req_tag   (req_tag[2]),
    .lane2_req_ready (req_ready[2]),
    .lane2_rsp_valid (rsp_valid[2]),
    .lane2_rsp_tag   (rsp_tag[2]),
    .lane2_rsp_data  (rsp_data[2]),
    .lane3_req_valid (req_valid[3]),
    .lane3_req_id    (req_id[3]),
    .lane3_req_tag   (req_tag[3]),
    .lane3_req_ready (req_ready[3]),
    .lane3_rsp_valid (rsp_valid[3]),
    .lane3_rsp_tag   (rsp_tag[3]),
    .lane3_rsp_data  (rsp_data[3]),
    .fill_req_valid  (fill_req_valid),
    .fill_req_id     (fill_req_id),
    .fill_req_ready  (fill_req_ready),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_format (fill_rsp_format),
    .fill_rsp_data   (fill_rsp_data),
    .fill_rsp_ready  (fill_rsp_ready),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // failures
  int errors = 0;
  int cycle = 0;

  task automatic report_end();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d lookups accepted, %0d answered, %0d fill requests, %0d records", accepted_total, answered_total,
             fill_requests_total, fill_records_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    if (errors >= FAIL_LIMIT) begin
      report_end();
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: the run did not end");
      report_end();
    end
  end

  // random numbers, own generator so every simulator draws the same sequence
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  // records and instance mapping
  logic [963:0] records [RECORD_MAX];
  int record_count = 0;
  int edge_start = 0;

  function automatic logic [2:0] bank_of(input logic [23:0] id);
    logic [2:0] folded;
    folded = '0;
    for (int group = 0; group < 8; group++) begin
      folded ^= id[3*group +: 3];
    end
    return folded;
  endfunction

  function automatic logic [4:0] set_of(input logic [23:0] id);
    return id[7:3];
  endfunction

  // neighbouring IDs share low bits, so the record index is taken from a multiplicative hash
  function automatic int record_of(input logic [23:0] id);
    logic [31:0] product;
    product = {8'h00, id} * 32'h9e3779b1;
    return int'(product[31:8] % record_count);
  endfunction

  function automatic logic [447:0] expected_of(input logic [23:0] id);
    return records[record_of(id)][447:0];
  endfunction

  function automatic int format_of(input logic [23:0] id);
    return int'(records[record_of(id)][963:960]);
  endfunction

  int id_serial = 0;

  // Loop bounds read these variables so that Verilator does not unroll the loops, because the unrolled calls make the
  // bench take minutes to compile.
  int retry_limit = 64;
  int unroll_guard = 0;

  // fresh ID on a given bank and set, of either format for -1
  function automatic logic [23:0] fresh_id(input int bank, input int set, input int format);
    logic [23:0] id;
    for (int tries = 0; tries < retry_limit; tries++) begin
      id_serial++;
      id[23:8] = 16'(id_serial * 40503);
      id[7:3] = 5'(set);
      id[2:0] = 3'b000;
      id[2:0] = 3'(bank) ^ bank_of(id);
      if (format < 0 || format_of(id) == format) begin
        return id;
      end
    end
    fail($sformatf("no record of format %0d in the record table", format));
    return id;
  endfunction

  // fresh ID on a given bank and set whose record is the given one
  int record_search_limit = 16384;

  function automatic logic [23:0] record_id(input int index, input int bank, input int set);
    logic [23:0] id;
    for (int tries = 0; tries < record_search_limit; tries++) begin
      id = fresh_id(bank, set, -1);
      if (record_of(id) == index) begin
        return id;
      end
    end
    fail($sformatf("no fresh id maps to record %0d", index));
    return id;
  endfunction

  // second ID on the same bank and set whose record differs
  function automatic logic [23:0] rival_id(input logic [23:0] first, input int format);
    logic [23:0] id;
    for (int tries = 0; tries < retry_limit; tries++) begin
      id = fresh_id(int'(bank_of(first)), int'(set_of(first)), format);
      if (expected_of(id) != expected_of(first)) begin
        return id;
      end
    end
    fail("record table has too few distinct records");
    return id;
  endfunction

  // lane sources
  request_t lane_queue [LANES][$];
  bit       presented      [LANES];
  request_t presented_req  [LANES];
  logic [7:0] presented_tag [LANES];
  logic [7:0] next_tag     [LANES];
  int       lane_gap_pct   [LANES];

  // scoreboard
  bit          outstanding   [LANES][TAGS];
  logic [23:0] out_id        [LANES][TAGS];
  int          out_cycle     [LANES][TAGS];
  phase_t      out_phase     [LANES][TAGS];
  int          outstanding_count = 0;
  int          id_waiting [int];
  int          accepted_total = 0;
  int          answered_total = 0;
  int          lane_accepts [LANES];
  int          first_accept_after_reset [LANES];

  // counts since the last core reset, one entry per cycle
  int count_total = 0;
  int count_hits = 0;
  int count_misses = 0;
  int count_unknown = 0;
  int epoch_start = 0;
  int history_total  [HISTORY];
  int history_hits   [HISTORY];
  int history_misses [HISTORY];

  // phase figures
  phase_t phase = PHASE_NONE;
  int phase_accepts = 0;
  int phase_first_accept = -1;
  int phase_last_accept = -1;
  int hit_latency_max = 0;
  int hit_latency_count = 0;
  int record_starts [$];
  int formats_seen [2];

  // reset models, exactly the two-stage synchronizers of the pins
  logic [1:0] core_sync = 2'b00;
  logic [1:0] fabric_sync = 2'b00;
  bit core_in_reset = 1'b1;
  bit decoder_in_reset = 1'b1;
  int core_reset_edges = 0;
  bit fabric_in_reset = 1'b1;
  int fabric_reset_edges = 0;
  int core_reset_end_cycle = -1;
  bit checks_on = 1'b0;
  bit lanes_must_stop = 1'b0;
  int hold_cutoff = -1;
  int hold_last_answer = -1;
  int hold_first_ready = -1;

  // fill responder
  fill_t fill_queue [$];
  int fill_latency_min = 8;
  int fill_latency_max = 32;
  int fill_req_stall_pct = 0;
  int fill_rsp_gap_pct = 0;
  bit fill_active = 1'b0;
  bit fill_second_beat = 1'b0;
  int fill_requests_total = 0;
  int fill_records_total = 0;
  int fill_count [int];
  int fill_serial [int];
  bit fill_hold = 1'b0;
  bit fill_req_pending = 1'b0;
  logic [23:0] fill_req_pending_id;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      presented[k] = 1'b0;
      next_tag[k] = '0;
      lane_gap_pct[k] = 0;
      lane_accepts[k] = 0;
      first_accept_after_reset[k] = -1;
      for (int tag = 0; tag < TAGS; tag++) begin
        outstanding[k][tag] = 1'b0;
      end
    end
    formats_seen[0] = 0;
    formats_seen[1] = 0;
  end

  function automatic int count_at(input int which, input int at);
    if (at < epoch_start || at < 0) begin
      return 0;
    end
    if (at >= HISTORY) begin
      at = HISTORY - 1;
    end
    case (which)
      0: return history_total[at];
      1: return history_hits[at];
      default: return history_misses[at];
    endcase
  endfunction

  function automatic void clear_scoreboard();
    for (int k = 0; k < LANES; k++) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        outstanding[k][tag] = 1'b0;
      end
    end
    outstanding_count = 0;
    id_waiting.delete();
    count_total = 0;
    count_hits = 0;
    count_misses = 0;
    count_unknown = 0;
    epoch_start = cycle;
  endfunction

  function automatic int allocate_tag(input int lane);
    for (int tries = 0; tries < TAGS; tries++) begin
      logic [7:0] tag;
      tag = next_tag[lane];
      next_tag[lane] = next_tag[lane] + 8'd1;
      if (!outstanding[lane][tag]) begin
        return int'(tag);
      end
    end
    return -1;
  endfunction

  function automatic void check_response(input int lane, input logic [7:0] tag, input logic [447:0] data);
    logic [23:0] id;
    logic [447:0] expected;
    int latency;
    int word;
    if (!outstanding[lane][tag]) begin
      fail($sformatf("lane %0d answered tag %0d with no lookup of that tag outstanding", lane, tag));
      return;
    end
    id = out_id[lane][tag];
    expected = expected_of(id);
    if (data !== expected) begin
      word = 0;
      while (word < 13 && data[32*word +: 32] === expected[32*word +: 32]) begin
        word++;
      end
      fail($sformatf("lane %0d tag %0d id %06h: word %0d is %08h, expected %08h", lane, tag, id, word,
                     data[32*word +: 32], expected[32*word +: 32]));
    end
    latency = cycle - out_cycle[lane][tag];
    if (out_cycle[lane][tag] <= hold_cutoff) begin
      hold_last_answer = cycle;
    end
    if (out_phase[lane][tag] == PHASE_HIT) begin
      hit_latency_count++;
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
      if (latency > HIT_LATENCY) begin
        fail($sformatf("lane %0d tag %0d id %06h: hit latency %0d in the hit phase", lane, tag, id, latency));
      end
    end
    outstanding[lane][tag] = 1'b0;
    outstanding_count--;
    answered_total++;
    id_waiting[int'(id)] = id_waiting[int'(id)] - 1;
    if (id_waiting[int'(id)] == 0) begin
      id_waiting.delete(int'(id));
    end
  endfunction

  function automatic void accept_request(input int lane);
    request_t request;
    logic [7:0] tag;
    request = presented_req[lane];
    tag = presented_tag[lane];
    if (outstanding[lane][tag]) begin
      fail($sformatf("bench reused tag %0d on lane %0d", tag, lane));
    end
    outstanding[lane][tag] = 1'b1;
    out_id[lane][tag] = request.id;
    out_cycle[lane][tag] = cycle;
    out_phase[lane][tag] = phase;
    outstanding_count++;
    accepted_total++;
    lane_accepts[lane]++;
    if (id_waiting.exists(int'(request.id))) begin
      id_waiting[int'(request.id)] = id_waiting[int'(request.id)] + 1;
    end else begin
      id_waiting[int'(request.id)] = 1;
    end
    count_total++;
    case (request.cls)
      CLASS_HIT: count_hits++;
      CLASS_MISS: count_misses++;
      default: count_unknown++;
    endcase
    if (first_accept_after_reset[lane] < 0) begin
      first_accept_after_reset[lane] = cycle;
    end
    if (phase != PHASE_NONE) begin
      phase_accepts++;
      if (phase_first_accept < 0) begin
        phase_first_accept = cycle;
      end
      phase_last_accept = cycle;
    end
  endfunction

  function automatic bit fill_queued(input logic [23:0] id);
    foreach (fill_queue[index]) begin
      if (fill_queue[index].id == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // core clock side: scoreboard, lane sources and fill responder
  always @(posedge clk) begin
    cycle++;

    // reset model
    core_in_reset = !core_sync[1];
    core_sync = {core_sync[0], rst_n};
    if (core_in_reset) begin
      core_reset_edges++;
    end else begin
      if (core_reset_edges > 0) begin
        core_reset_end_cycle = cycle;
        for (int k = 0; k < LANES; k++) begin
          first_accept_after_reset[k] = -1;
        end
      end
      core_reset_edges = 0;
    end

    // responses
    for (int k = 0; k < LANES; k++) begin
      if (rsp_valid[k] === 1'b1 && checks_on) begin
        if (core_reset_edges > 1) begin
          fail($sformatf("lane %0d response valid during a core reset", k));
        end else begin
          check_response(k, rsp_tag[k], rsp_data[k]);
        end
      end
    end

    // ports in reset
    if (checks_on && core_in_reset) begin
      for (int k = 0; k < LANES; k++) begin
        if (req_ready[k] !== 1'b0) begin
          fail($sformatf("lane %0d ready during a core reset", k));
        end
      end
      if (core_reset_edges > 1 && fill_req_valid !== 1'b0) begin
        fail("fill_req_valid during a core reset");
      end
    end

    // the decoder is reset one cycle after the rest of the core, and fill_rsp_ready is low from its first cycle
    if (checks_on && decoder_in_reset && fill_rsp_ready !== 1'b0) begin
      fail("fill_rsp_ready while the decoder is in reset");
    end
    decoder_in_reset = core_in_reset;

    if (checks_on && lanes_must_stop) begin
      for (int k = 0; k < LANES; k++) begin
        if (req_ready[k] !== 1'b0) begin
          fail($sformatf("lane %0d ready while lookups must be stopped", k));
        end
      end
    end

    if (hold_cutoff >= 0 && hold_first_ready < 0 && cycle > hold_cutoff + ENABLE_DELAY) begin
      for (int k = 0; k < LANES; k++) begin
        if (req_ready[k] === 1'b1 && hold_first_ready < 0) begin
          hold_first_ready = cycle;
        end
      end
    end

    // accepted lookups
    for (int k = 0; k < LANES; k++) begin
      if (req_valid[k] && req_ready[k] === 1'b1) begin
        accept_request(k);
        presented[k] = 1'b0;
      end
    end

    // a core reset drops every lookup in flight
    if (core_in_reset) begin
      clear_scoreboard();
    end

    // fill requests
    if (checks_on && rst_n && fill_rsp_ready === 1'b1 && fill_queue.size() == 0) begin
      fail("fill_rsp_ready high with no fill request outstanding");
    end
    if (checks_on && fill_req_pending && !core_in_reset) begin
      if (fill_req_valid !== 1'b1 || fill_req_id !== fill_req_pending_id) begin
        fail("fill request withdrawn or changed before its transfer");
      end
    end
    fill_req_pending = 1'b0;
    if (!rst_n) begin
      fill_queue.delete();
      fill_active = 1'b0;
      fill_second_beat = 1'b0;
      fill_req_ready <= 1'b0;
      fill_rsp_valid <= 1'b0;
    end else begin
      if (fill_req_valid === 1'b1 && fill_req_ready) begin
        fill_t entry;
        if (!id_waiting.exists(int'(fill_req_id))) begin
          fail($sformatf("fill request for id %06h with no lookup of it outstanding", fill_req_id));
        end
        if (fill_queued(fill_req_id)) begin
          fail($sformatf("second fill request for id %06h while its first is outstanding", fill_req_id));
        end
        entry.id = fill_req_id;
        entry.due = cycle + random_range(fill_latency_min, fill_latency_max);
        fill_queue.push_back(entry);
        if (fill_queue.size() > 16) begin
          fail($sformatf("%0d fill requests outstanding", fill_queue.size()));
        end
        fill_requests_total++;
        if (fill_count.exists(int'(fill_req_id))) begin
          fill_count[int'(fill_req_id)] = fill_count[int'(fill_req_id)] + 1;
        end else begin
          fill_count[int'(fill_req_id)] = 1;
        end
        fill_serial[int'(fill_req_id)] = fill_requests_total;
        if (phase == PHASE_HIT) begin
          fail($sformatf("id %06h missed in the hit phase", fill_req_id));
        end
      end else if (fill_req_valid === 1'b1 && !core_in_reset) begin
        fill_req_pending = 1'b1;
        fill_req_pending_id = fill_req_id;
      end
      fill_req_ready <= !chance(fill_req_stall_pct);

      // record beats
      if (fill_active && fill_rsp_valid && fill_rsp_ready === 1'b1) begin
        logic [963:0] record;
        record = records[record_of(fill_queue[0].id)];
        if (!fill_second_beat) begin
          if (phase == PHASE_FILL) begin
            record_starts.push_back(cycle);
          end
          formats_seen[record[960]]++;
        end
        if (!fill_second_beat && record[963:960] == 4'd0) begin
          fill_second_beat = 1'b1;
          fill_rsp_data <= record[959:704];
        end else begin
          void'(fill_queue.pop_front());
          fill_records_total++;
          fill_active = 1'b0;
          fill_second_beat = 1'b0;
          fill_rsp_valid <= 1'b0;
        end
      end
      if (!fill_active && !fill_hold && fill_queue.size() > 0 && fill_queue[0].due <= cycle &&
          !chance(fill_rsp_gap_pct)) begin
        logic [963:0] record;
        record = records[record_of(fill_queue[0].id)];
        fill_active = 1'b1;
        fill_rsp_valid <= 1'b1;
        fill_rsp_format <= record[960];
        fill_rsp_data <= record[703:448];
      end
    end

    // lane sources
    for (int k = 0; k < LANES; k++) begin
      if (!presented[k] && lane_queue[k].size() > 0 && !chance(lane_gap_pct[k])) begin
        int tag;
        tag = allocate_tag(k);
        if (tag >= 0) begin
          presented_req[k] = lane_queue[k].pop_front();
          presented_tag[k] = 8'(tag);
          presented[k] = 1'b1;
          req_id[k] <= presented_req[k].id;
          req_tag[k] <= 8'(tag);
        end
      end
      req_valid[k] <= presented[k];
    end

    // lookup age
    if (cycle % 64 == 0) begin
      for (int k = 0; k < LANES; k++) begin
        for (int tag = 0; tag < TAGS; tag++) begin
          if (outstanding[k][tag] && cycle - out_cycle[k][tag] > WAIT_BOUND) begin
            fail($sformatf("lane %0d tag %0d id %06h unanswered after %0d cycles", k, tag, out_id[k][tag],
                           cycle - out_cycle[k][tag]));
            outstanding[k][tag] = 1'b0;
            outstanding_count--;
          end
        end
      end
    end

    // history
    if (cycle < HISTORY) begin
      history_total[cycle] = count_total;
      history_hits[cycle] = count_hits;
      history_misses[cycle] = count_misses;
    end
  end

  // fabric clock side
  always @(posedge hclk) begin
    fabric_in_reset = !fabric_sync[1];
    fabric_sync = {fabric_sync[0], hresetn};
    if (fabric_in_reset) begin
      fabric_reset_edges++;
    end else begin
      fabric_reset_edges = 0;
    end
    if (checks_on && !hresetn && fabric_reset_edges > 1) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("hreadyout low or hresp high during a fabric reset");
      end
    end
  end

  // AHB manager, one process so that the access sequence exists once
  bit ahb_busy = 1'b0;
  bit ahb_request = 1'b0;
  bit ahb_data_phase = 1'b0;
  bit ahb_request_write;
  logic [11:0] ahb_request_addr;
  logic [31:0] ahb_request_wdata;
  int ahb_request_limit;
  logic [31:0] ahb_response_rdata;
  bit ahb_response_error;
  int ahb_start_cycle = 0;
  int ahb_end_cycle = 0;

  initial begin
    int waits;
    bit error_first;
    forever begin
      wait (ahb_request);
      ahb_start_cycle = cycle;

      // address phase, driven while hclk is low because a process in an initial block drives at once
      if (hclk) begin
        @(negedge hclk);
      end
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = ahb_request_addr;
      hwrite = ahb_request_write;
      hsize = 3'b010;
      waits = 0;
      do begin
        @(posedge hclk);
        waits++;
      end while (hreadyout !== 1'b1 && waits < AHB_BOUND);
      if (waits >= AHB_BOUND) begin
        fail($sformatf("AHB address phase at %03h never completed", ahb_request_addr));
      end
      ahb_data_phase = 1'b1;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = ahb_request_write ? ahb_request_wdata : 32'h0;

      // data phase
      error_first = 1'b0;
      waits = 0;
      forever begin
        @(posedge hclk);
        if (hreadyout === 1'b1) begin
          break;
        end
        if (error_first) begin
          fail($sformatf("AHB access at %03h: error response longer than two cycles", ahb_request_addr));
        end
        if (hresp === 1'b1) begin
          error_first = 1'b1;
        end else begin
          waits++;
        end
        if (waits > AHB_BOUND) begin
          fail($sformatf("AHB access at %03h never completed", ahb_request_addr));
          break;
        end
      end
      ahb_response_error = (hresp === 1'b1);
      if (ahb_response_error && !error_first) begin
        fail($sformatf("AHB access at %03h: error response without its first cycle", ahb_request_addr));
      end
      if (!ahb_response_error && error_first) begin
        fail($sformatf("AHB access at %03h: error response ended OKAY", ahb_request_addr));
      end
      if (waits > ahb_request_limit) begin
        fail($sformatf("AHB access at %03h took %0d wait states, at most %0d allowed", ahb_request_addr, waits,
                       ahb_request_limit));
      end
      if (ahb_request_addr == ADDR_HITS && !ahb_request_write && !ahb_response_error &&
          waits < SNAPSHOT_WAITS_MIN) begin
        fail($sformatf("HITS read answered after %0d wait states, at least %0d expected", waits, SNAPSHOT_WAITS_MIN));
      end
      ahb_response_rdata = hrdata;
      ahb_end_cycle = cycle;
      ahb_data_phase = 1'b0;
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input int wait_limit = -1);
    while (ahb_busy) begin
      @(posedge hclk);
    end
    ahb_busy = 1'b1;
    ahb_request_write = write;
    ahb_request_addr = addr;
    ahb_request_wdata = wdata;
    ahb_request_limit = wait_limit;
    if (wait_limit < 0) begin
      ahb_request_limit = (addr == ADDR_HITS && !write) ? SNAPSHOT_WAITS : 0;
    end
    ahb_request = 1'b1;
    wait (!ahb_request);
    rdata = ahb_response_rdata;
    error = ahb_response_error;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, addr, data, unused, error);
    if (error) begin
      fail($sformatf("AHB write of %08h to %03h answered ERROR", data, addr));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 32'h0, data, error);
    if (error) begin
      fail($sformatf("AHB read of %03h answered ERROR", addr));
    end
  endtask

  // counters
  task automatic check_counter_pair(input int hits, input int misses, input int window_start, input int window_end,
                                    input string where);
    bit classified;
    classified = (count_unknown == 0);
    for (int at = window_start; at <= window_end; at++) begin
      if (count_at(0, at - COUNT_DELAY) <= hits + misses && hits + misses <= count_at(0, at)) begin
        if (!classified) begin
          return;
        end
        if (count_at(1, at - COUNT_DELAY) <= hits && hits <= count_at(1, at) &&
            count_at(2, at - COUNT_DELAY) <= misses && misses <= count_at(2, at)) begin
          return;
        end
      end
    end
    fail($sformatf("%s: counters %0d hits and %0d misses fit no instant of cycles %0d to %0d (%0d hits, %0d misses, %0d lookups by then)",
                   where, hits, misses, window_start, window_end, count_at(1, window_end), count_at(2, window_end),
                   count_at(0, window_end)));
  endtask

  task automatic read_counters(output int hits, output int misses, output int window_start, output int window_end);
    logic [31:0] value;
    ahb_read(ADDR_HITS, value);
    window_start = ahb_start_cycle;
    window_end = ahb_end_cycle;
    hits = int'(value);
    ahb_read(ADDR_MISSES, value);
    misses = int'(value);
  endtask

  // counters when nothing is in flight
  task automatic check_counters_exact(input string where);
    int hits;
    int misses;
    int window_start;
    int window_end;
    read_counters(hits, misses, window_start, window_end);
    if (hits + misses != count_total) begin
      fail($sformatf("%s: counters %0d hits and %0d misses, %0d lookups accepted", where, hits, misses, count_total));
    end else if (count_unknown == 0 && (hits != count_hits || misses != count_misses)) begin
      fail($sformatf("%s: counters %0d hits and %0d misses, expected %0d and %0d", where, hits, misses, count_hits,
                     count_misses));
    end
  endtask

  // sequencing
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit lanes_empty();
    for (int k = 0; k < LANES; k++) begin
      if (lane_queue[k].size() > 0 || presented[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report_outstanding();
    int shown;
    shown = 0;
    for (int k = 0; k < LANES; k++) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (outstanding[k][tag] && shown < 8) begin
          fail($sformatf("lane %0d tag %0d id %06h accepted in cycle %0d is unanswered", k, tag, out_id[k][tag],
                         out_cycle[k][tag]));
          shown++;
        end
      end
    end
  endtask

  // waits while traffic makes progress, and fails once nothing is accepted or answered for WAIT_BOUND cycles
  task automatic wait_idle(input string where);
    int still;
    int progress;
    $display("cycle %0d: %s", cycle, where);
    still = 0;
    progress = accepted_total + answered_total;
    while ((!lanes_empty() || outstanding_count > 0 || fill_queue.size() > 0) && still < WAIT_BOUND) begin
      wait_cycles(1);
      still++;
      if (accepted_total + answered_total != progress) begin
        progress = accepted_total + answered_total;
        still = 0;
      end
    end
    if (still >= WAIT_BOUND) begin
      fail($sformatf("%s: traffic stopped (%0d lookups outstanding, %0d fills queued, fill_rsp_valid %0b, fill_rsp_ready %0b)",
                     where, outstanding_count, fill_queue.size(), fill_rsp_valid, fill_rsp_ready));
      report_outstanding();
    end
    wait_cycles(4);
  endtask

  task automatic wait_answered(input string where);
    int waited;
    waited = 0;
    while (outstanding_count > 0 && waited < WAIT_BOUND) begin
      wait_cycles(1);
      waited++;
    end
    if (outstanding_count > 0) begin
      fail($sformatf("%s: %0d lookups unanswered", where, outstanding_count));
      report_outstanding();
    end
  endtask

  task automatic push(input int lane, input logic [23:0] id, input logic [1:0] cls);
    request_t request;
    request.id = id;
    request.cls = cls;
    lane_queue[lane].push_back(request);
  endtask

  task automatic set_gaps(input int percent);
    for (int k = 0; k < LANES; k++) begin
      lane_gap_pct[k] = percent;
    end
  endtask

  task automatic set_responder(input int latency_min, input int latency_max, input int req_stall, input int rsp_gap);
    fill_latency_min = latency_min;
    fill_latency_max = latency_max;
    fill_req_stall_pct = req_stall;
    fill_rsp_gap_pct = rsp_gap;
  endtask

  task automatic wait_link(input string where);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      tries++;
    end while ((status[2] !== 1'b1 || status[1] !== 1'b0) && tries < 50);
    if (tries >= 50) begin
      fail($sformatf("%s: link not up, STATUS %08h", where, status));
    end
  endtask

  task automatic wait_invalidate(input string where);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      tries++;
    end while (status[0] !== 1'b0 && tries < 400);
    if (tries >= 400) begin
      fail($sformatf("%s: invalidate never finished, STATUS %08h", where, status));
    end
  endtask

  // the hclk edge that wrote CTRL counts as the start of the enable delay
  task automatic wait_enable_delay();
    @(posedge clk);
    repeat (ENABLE_DELAY - 1) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic set_enable(input bit value);
    ahb_write(ADDR_CTRL, {31'h0, value});
    wait_enable_delay();
  endtask

  task automatic check_lanes_ready(input string where);
    for (int k = 0; k < LANES; k++) begin
      if (req_ready[k] !== 1'b1) begin
        fail($sformatf("%s: lane %0d not ready", where, k));
      end
    end
  endtask

  task automatic reset_both();
    checks_on = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge hclk);
    checks_on = 1'b1;
    #0.23;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.61;
    hresetn = 1'b1;
  endtask

  task automatic init();
    logic [31:0] value;
    reset_both();
    repeat (4) @(posedge hclk);
    wait_link("init");

    // registers after reset
    ahb_read(ADDR_CTRL, value);
    if (value !== 32'h0) begin
      fail($sformatf("CTRL reads %08h after reset", value));
    end
    ahb_read(ADDR_UNUSED, value);
    if (value !== 32'h0) begin
      fail($sformatf("unused address reads %08h", value));
    end
    ahb_write(ADDR_STATUS, 32'hffff_ffff);
    ahb_read(ADDR_STATUS, value);
    if (value !== 32'h4) begin
      fail($sformatf("STATUS reads %08h after reset", value));
    end
    check_counters_exact("after reset");
    for (int k = 0; k < LANES; k++) begin
      if (req_ready[k] !== 1'b0) begin
        fail($sformatf("lane %0d ready before ENABLE is set", k));
      end
    end

    set_enable(1'b1);
    check_lanes_ready("after enable");
    ahb_read(ADDR_CTRL, value);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL reads %08h after enable", value));
    end
  endtask

  // one lookup at a time, and each must be a hit of latency 7
  task automatic expect_hits(input logic [23:0] ids [$], input string where);
    int accepts_before;
    for (int index = 0; index < ids.size(); index++) begin
      int lane;
      int accepted_at;
      int requests_before;
      lane = index % LANES;
      requests_before = fill_count.exists(int'(ids[index])) ? fill_count[int'(ids[index])] : 0;
      accepts_before = lane_accepts[lane];
      push(lane, ids[index], CLASS_HIT);
      while (lane_accepts[lane] == accepts_before) begin
        wait_cycles(1);
      end
      accepted_at = cycle;
      wait_answered(where);
      if (cycle - accepted_at > HIT_LATENCY + 1) begin
        fail($sformatf("%s: id %06h answered after %0d cycles, not as a hit", where, ids[index], cycle - accepted_at));
      end
      if ((fill_count.exists(int'(ids[index])) ? fill_count[int'(ids[index])] : 0) != requests_before) begin
        fail($sformatf("%s: id %06h missed", where, ids[index]));
      end
    end
  endtask

  // each ID must be requested again from memory
  task automatic expect_misses(input logic [23:0] ids [$], input string where);
    int requests_before [$];
    foreach (ids[index]) begin
      requests_before.push_back(fill_count.exists(int'(ids[index])) ? fill_count[int'(ids[index])] : 0);
      push(index % LANES, ids[index], CLASS_MISS);
    end
    wait_idle(where);
    foreach (ids[index]) begin
      int requests;
      requests = (fill_count.exists(int'(ids[index])) ? fill_count[int'(ids[index])] : 0) - requests_before[index];
      if (requests != 1) begin
        fail($sformatf("%s: id %06h was requested %0d times, once expected", where, ids[index], requests));
      end
    end
  endtask

  // cached set: sets 0 to 3 of every bank
  logic [23:0] warm_ids [8][4];

  task automatic warm_up();
    logic [23:0] list [$];
    for (int bank = 0; bank < 8 + unroll_guard; bank++) begin
      for (int set = 0; set < 4 + unroll_guard; set++) begin
        warm_ids[bank][set] = fresh_id(bank, set, (bank + set) % 2);
        list.push_back(warm_ids[bank][set]);
      end
    end
    expect_misses(list, "warm-up");
  endtask

  function automatic logic [23:0] warm_random();
    return warm_ids[random_range(0, 7)][random_range(0, 3)];
  endfunction

  // fresh misses stay in sets 8 to 31, so the cached set is never evicted
  function automatic logic [23:0] cold_random();
    return fresh_id(random_range(0, 7), random_range(8, 31), -1);
  endfunction

  function automatic void begin_phase(input phase_t next);
    phase = next;
    phase_accepts = 0;
    phase_first_accept = -1;
    phase_last_accept = -1;
  endfunction

  // both formats, four waiters on some records, runs on one bank
  task automatic fill_phase(input int latency_min, input int latency_max, output real records_per_cycle);
    int records;
    begin_phase(PHASE_FILL);
    record_starts.delete();
    formats_seen[0] = 0;
    formats_seen[1] = 0;
    set_responder(latency_min, latency_max, 0, 0);
    for (int group = 0; group < 24 + unroll_guard; group++) begin
      int bank;
      bank = group % 8;
      case (group % 3)
        0: begin
          logic [23:0] shared;
          shared = fresh_id(bank, 8 + group, group % 2);
          for (int k = 0; k < LANES; k++) begin
            push(k, shared, CLASS_MISS);
          end
        end
        1: begin
          for (int k = 0; k < LANES; k++) begin
            push(k, fresh_id(bank, 8 + k + group % 4 * 4, (k + group) % 2), CLASS_MISS);
          end
        end
        default: begin
          for (int k = 0; k < LANES; k++) begin
            push(k, fresh_id((bank + k) % 8, 8 + group, k % 2), CLASS_MISS);
          end
        end
      endcase
    end
    wait_idle("fill phase");
    records = record_starts.size();
    if (records < 2) begin
      fail("fill phase delivered no records");
      records_per_cycle = 0.0;
    end else begin
      records_per_cycle = real'(records - 1) / real'(record_starts[records - 1] - record_starts[0]);
    end
    if (formats_seen[0] == 0 || formats_seen[1] == 0) begin
      fail($sformatf("fill phase delivered %0d full and %0d quantized records", formats_seen[0], formats_seen[1]));
    end
  endtask

  // Lane 0 alone sends a new ID every cycle, on the banks in turn, so its misses meet a full miss queue. From the
  // 193rd ID on, bank and set pairs repeat, and a write can wait for a replay of its set. The rate is taken over the
  // first records while the lane still has new IDs to send. After its last new ID the lane's last rejected lookups
  // come back only after a reissue round trip, so that drain is printed but not judged.
  localparam int ONE_LANE_TRAIL = 16;

  task automatic one_lane_phase(input int count, output real records_per_cycle, output real drained_per_cycle);
    int records;
    begin_phase(PHASE_FILL);
    record_starts.delete();
    set_responder(RATED_FILL_LATENCY, RATED_FILL_LATENCY, 0, 0);
    set_gaps(0);
    for (int step = 0; step < count + ONE_LANE_TRAIL + unroll_guard; step++) begin
      push(0, fresh_id(step % 8, 8 + (step / 8) % 24, -1), CLASS_MISS);
    end
    wait_idle("one-lane fill phase");
    records = record_starts.size();
    records_per_cycle = 0.0;
    drained_per_cycle = 0.0;
    if (records != count + ONE_LANE_TRAIL) begin
      fail($sformatf("one-lane fill phase delivered %0d records for %0d IDs", records, count + ONE_LANE_TRAIL));
    end else begin
      records_per_cycle = real'(count - 1) / real'(record_starts[count - 1] - record_starts[0]);
      drained_per_cycle = real'(records - 1) / real'(record_starts[records - 1] - record_starts[0]);
    end
  endtask

  // sustained workload
  task automatic run_workload();
    int hit_cycles;
    real lookups_per_cycle;
    real records_per_cycle;
    init();

    begin_phase(PHASE_WARM);
    warm_up();

    // hit phase: lanes on banks 0 to 3 in even cycles and 4 to 7 in odd cycles
    hit_cycles = 400;
    begin_phase(PHASE_HIT);
    for (int step = 0; step < hit_cycles; step++) begin
      for (int k = 0; k < LANES; k++) begin
        push(k, warm_ids[(step % 2) * 4 + k][(step / 2 + k) % 4], CLASS_HIT);
      end
    end
    wait_idle("hit phase");
    lookups_per_cycle = real'(phase_accepts) / real'(phase_last_accept - phase_first_accept + 1);
    $display("FIGURE lookups_per_cycle %0.3f", lookups_per_cycle);
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    if (phase_accepts != LANES * hit_cycles || lookups_per_cycle < 4.0) begin
      fail($sformatf("hit phase took %0d lookups at %0.3f per cycle, 4.0 required", phase_accepts,
                     lookups_per_cycle));
    end
    if (hit_latency_count != LANES * hit_cycles) begin
      fail($sformatf("hit phase answered %0d of %0d lookups", hit_latency_count, LANES * hit_cycles));
    end

    // fill phase
    fill_phase(RATED_FILL_LATENCY, RATED_FILL_LATENCY, records_per_cycle);
    $display("FIGURE records_per_cycle %0.3f", records_per_cycle);
    if (records_per_cycle < 0.25) begin
      fail($sformatf("fill phase decoded %0.3f records per cycle, 0.25 required", records_per_cycle));
    end

    // not judged: drawn latencies leave gaps between records, and the rate is defined on back-to-back responses
    fill_phase(8, RATED_FILL_LATENCY, records_per_cycle);
    $display("NOTE records_per_cycle_random_latency %0.3f", records_per_cycle);

    // mixed phase for activity
    begin_phase(PHASE_MIXED);
    set_responder(8, 32, 10, 10);
    set_gaps(30);
    for (int step = 0; step < 150 + unroll_guard; step++) begin
      for (int k = 0; k < LANES; k++) begin
        push(k, chance(75) ? warm_random() : cold_random(), CLASS_UNKNOWN);
      end
    end
    wait_idle("mixed phase");

    // one lane missing alone, then for long enough that sets are reused
    for (int round = 0; round < 2 + unroll_guard; round++) begin
      int count;
      real drained_per_cycle;
      count = round == 0 ? 96 : 320;
      one_lane_phase(count, records_per_cycle, drained_per_cycle);
      $display("NOTE records_per_cycle_one_lane_%0d %0.3f", count, records_per_cycle);
      $display("NOTE records_per_cycle_one_lane_%0d_drained %0.3f", count + ONE_LANE_TRAIL, drained_per_cycle);
      if (records_per_cycle < 0.25) begin
        fail($sformatf("one-lane fill phase decoded %0.3f records per cycle over its first %0d records, 0.25 required",
                       records_per_cycle, count));
      end
    end
    begin_phase(PHASE_NONE);
    check_counters_exact("end of workload");
  endtask

  // background traffic with known outcomes: lanes 0 and 1 hit the cached set, lanes 2 and 3 miss in other sets
  task automatic push_known_traffic(input int steps, input int miss_period);
    for (int step = 0; step < steps; step++) begin
      push(0, warm_random(), CLASS_HIT);
      push(1, warm_random(), CLASS_HIT);
      if (step % miss_period == 0) begin
        push(2, cold_random(), CLASS_MISS);
        push(3, cold_random(), CLASS_MISS);
      end
    end
  endtask

  task automatic clear_lanes();
    for (int k = 0; k < LANES; k++) begin
      lane_queue[k].delete();
    end
  endtask

  function automatic logic [23:0] warm_list_entry(input int index);
    return warm_ids[index % 8][index / 8];
  endfunction

  task automatic warm_list(output logic [23:0] list [$]);
    list.delete();
    for (int index = 0; index < 32 + unroll_guard; index++) begin
      list.push_back(warm_list_entry(index));
    end
  endtask

  // core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [23:0] list [$];
    logic [23:0] held [$];
    logic [31:0] value;
    logic [31:0] pending_value;
    bit pending_error;
    bit pending_done;
    bit inval_done;
    bit error;
    int hits_low;
    int hits_high;
    init();
    warm_up();

    // traffic, then an invalidate and a counter read pending as the reset arrives
    set_responder(8, 32, 0, 0);
    set_gaps(20);
    push_known_traffic(300, 6);
    wait_cycles(80);
    inval_done = 1'b0;
    pending_done = 1'b0;
    fork
      begin
        ahb_write(ADDR_INVAL, 32'h1);
        inval_done = 1'b1;
        ahb_access(1'b0, ADDR_HITS, 32'h0, pending_value, pending_error);
        pending_done = 1'b1;
      end
    join_none
    while (!inval_done) begin
      @(posedge hclk);
    end
    hits_low = count_at(1, cycle - COUNT_DELAY);
    while (!ahb_data_phase) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    #0.37;
    rst_n = 1'b0;
    hits_high = count_hits;
    for (int step = 0; step < 4; step++) begin
      @(posedge clk);
      if (count_hits > hits_high) begin
        hits_high = count_hits;
      end
    end

    // accesses during the reset
    while (!pending_done) begin
      @(posedge hclk);
    end
    // the core may copy the counters in the two cycles before its synchronized reset acts
    if (!pending_error && (pending_value < hits_low || pending_value > hits_high)) begin
      fail($sformatf("HITS read waiting when the core entered reset returned %0d OKAY (%0d to %0d hits by then)",
                     pending_value, hits_low, hits_high));
    end
    repeat (4) @(posedge hclk);
    ahb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1 || value[2] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h during a core reset", value));
    end
    ahb_access(1'b0, ADDR_HITS, 32'h0, value, error);
    if (!error) begin
      fail("HITS read during a core reset answered OKAY");
    end
    ahb_access(1'b1, ADDR_INVAL, 32'h1, value, error);
    if (!error) begin
      fail("INVAL write during a core reset answered OKAY");
    end
    ahb_read(ADDR_CTRL, value);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL reads %08h during a core reset", value));
    end
    ahb_read(ADDR_MISSES, value);
    repeat (4) @(posedge hclk);

    // every lane holds a lookup across the reset, and each misses once the reset ends
    clear_lanes();
    for (int k = 0; k < LANES; k++) begin
      if (!presented[k]) begin
        fail($sformatf("lane %0d holds no lookup across the core reset", k));
      end
      presented_req[k].cls = CLASS_MISS;
      held.push_back(presented_req[k].id);
      push(k, cold_random(), CLASS_MISS);
    end

    // release, with a HITS read in the first cycle
    @(negedge hclk);
    #0.41;
    rst_n = 1'b1;
    ahb_access(1'b0, ADDR_HITS, 32'h0, value, error);
    if (!error && int'(value) > count_hits) begin
      fail($sformatf("HITS read right after the core reset returned %0d", value));
    end
    wait_idle("first lookups after the core reset");
    for (int k = 0; k < LANES; k++) begin
      if (first_accept_after_reset[k] < 0 || first_accept_after_reset[k] > core_reset_end_cycle + 2) begin
        fail($sformatf("lane %0d took its first lookup in cycle %0d, the core reset ended in cycle %0d", k,
                       first_accept_after_reset[k], core_reset_end_cycle));
      end
    end

    // invalidate dropped, cache cleared, and no spurious invalidate later
    wait_link("after the core reset");
    ahb_read(ADDR_STATUS, value);
    if (value !== 32'h4) begin
      fail($sformatf("STATUS reads %08h after the core reset", value));
    end
    for (int index = 0; index < 32 + unroll_guard; index++) begin
      bit found;
      found = 1'b0;
      foreach (held[other]) begin
        if (held[other] == warm_list_entry(index)) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        list.push_back(warm_list_entry(index));
      end
    end
    expect_misses(list, "after the core reset");
    wait_cycles(200);
    warm_list(list);
    expect_hits(list, "after the core reset");
    set_gaps(20);
    push_known_traffic(100, 6);
    wait_idle("traffic after the core reset");
    check_counters_exact("after the core reset");

    // a HITS read whose address phase completes just after rst_n falls
    pending_done = 1'b0;
    hits_high = count_hits;
    fork
      begin
        ahb_access(1'b0, ADDR_HITS, 32'h0, pending_value, pending_error);
        pending_done = 1'b1;
      end
    join_none
    while (hsel !== 1'b1) begin
      @(negedge hclk);
    end
    #0.5;
    rst_n = 1'b0;
    while (!pending_done) begin
      @(posedge hclk);
    end
    if (!pending_error && pending_value != 32'(hits_high)) begin
      fail($sformatf("HITS read started as the core entered reset returned %0d OKAY, %0d hits before it",
                     pending_value, hits_high));
    end
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    rst_n = 1'b1;
    wait_link("after the second core reset");
    check_counters_exact("after the second core reset");
  endtask

  // fabric reset alone in mid-traffic
  task automatic run_fabric_reset();
    logic [23:0] list [$];
    logic [31:0] value;
    bit error;
    int hits;
    int misses;
    int window_start;
    int window_end;
    int stop_cycle;
    int accepted_before;
    init();

    // an invalidate first, so the invalidate toggle sits at 1 when the fabric reset comes
    ahb_write(ADDR_INVAL, 32'h1);
    wait_invalidate("first invalidate");
    warm_up();
    warm_list(list);
    expect_hits(list, "before the fabric reset");

    set_responder(8, 32, 0, 0);
    set_gaps(20);
    push_known_traffic(300, 6);
    wait_cycles(60);
    @(negedge hclk);
    #0.29;
    hresetn = 1'b0;

    // enable falls and the lanes stop once it reaches the core
    while (fabric_reset_edges < 1) begin
      @(posedge hclk);
    end
    wait_enable_delay();
    lanes_must_stop = 1'b1;
    stop_cycle = cycle;
    wait_answered("in flight during the fabric reset");
    if (fill_queue.size() > 0) begin
      fail("fills in flight did not complete during the fabric reset");
    end
    while (cycle < stop_cycle + 20) begin
      wait_cycles(1);
    end
    if (lanes_empty()) begin
      fail("no lookups left waiting across the fabric reset");
    end

    // a write of ENABLE in the first cycle after hresetn rises
    @(negedge hclk);
    #0.43;
    hresetn = 1'b1;
    lanes_must_stop = 1'b0;
    accepted_before = accepted_total;
    ahb_access(1'b1, ADDR_CTRL, 32'h1, value, error, AHB_BOUND);
    if (!error) begin
      wait_enable_delay();
      wait_cycles(2);
      if (accepted_total == accepted_before) begin
        fail("ENABLE written in the first cycle after the fabric reset did not restart the lanes");
      end
      ahb_read(ADDR_CTRL, value);
      if (value !== 32'h1) begin
        fail($sformatf("ENABLE written right after the fabric reset was lost, CTRL reads %08h", value));
      end
    end else begin
      if (accepted_total != accepted_before) begin
        fail("lanes restarted after an ENABLE write answered ERROR");
      end
      ahb_read(ADDR_CTRL, value);
      if (value !== 32'h0) begin
        fail($sformatf("ENABLE write answered ERROR but CTRL reads %08h", value));
      end
      set_enable(1'b1);
    end

    // a counter read right after: ERROR until the link is up, else one snapshot
    ahb_access(1'b0, ADDR_HITS, 32'h0, value, error);
    window_start = ahb_start_cycle;
    window_end = ahb_end_cycle;
    if (!error) begin
      hits = int'(value);
      ahb_read(ADDR_MISSES, value);
      misses = int'(value);
      check_counter_pair(hits, misses, window_start, window_end, "counter read right after the fabric reset");
    end
    wait_link("after the fabric reset");
    wait_idle("traffic after the fabric reset");

    // cache kept and no spurious invalidate
    foreach (list[index]) begin
      if (fill_count[int'(list[index])] != 1) begin
        fail($sformatf("cached id %06h was requested again across the fabric reset", list[index]));
      end
    end
    expect_hits(list, "after the fabric reset");
    check_counters_exact("after the fabric reset");
  endtask

  // merged misses from several lanes on one ID
  task automatic run_merge();
    logic [23:0] ids [$];
    init();
    set_responder(24, 32, 0, 0);
    for (int round = 0; round < 8 + unroll_guard; round++) begin
      logic [23:0] first;
      logic [23:0] second;
      first = fresh_id(round, 2 * round, round % 2);
      second = fresh_id(round, 2 * round + 1, (round + 1) % 2);
      ids.push_back(first);
      ids.push_back(second);
      for (int k = 0; k < LANES; k++) begin
        push(k, first, CLASS_MISS);
      end
      push(0, first, CLASS_MISS);
      push(1, second, CLASS_MISS);
      push(3, second, CLASS_MISS);
      wait_cycles(6);
      push(2, first, CLASS_MISS);
      push(2, second, CLASS_MISS);
      push(1, first, CLASS_MISS);
      wait_idle("merged misses");
    end
    expect_hits(ids, "after merged misses");

    // every lane misses on one ID per bank at once
    ids.delete();
    for (int bank = 0; bank < 8 + unroll_guard; bank++) begin
      ids.push_back(fresh_id(bank, 20, bank % 2));
    end
    for (int step = 0; step < 8 + unroll_guard; step++) begin
      for (int k = 0; k < LANES; k++) begin
        push(k, ids[(step + k) % 8], CLASS_MISS);
      end
    end
    wait_idle("eight merged misses");

    // every waiter slot in use: sixteen IDs with four lookups each while the responder is held, so each lookup
    // joins its ID's entry and each ID is requested once. One lookup is sent every two cycles, slower than the miss
    // queue decides them, so that none is rejected and all 64 wait together. The second pass releases the records
    // one at a time, so that each entry stays the next one to be written for a while.
    for (int pass = 0; pass < 2 + unroll_guard; pass++) begin
      fill_hold = 1'b1;
      ids.delete();
      for (int index = 0; index < 16 + unroll_guard; index++) begin
        ids.push_back(fresh_id(index % 8, 24 + index / 8, index % 2));
      end
      for (int step = 0; step < 16 + unroll_guard; step++) begin
        for (int k = 0; k < LANES; k++) begin
          push(k, ids[(step + 4 * k) % 16], CLASS_MISS);
          wait_cycles(2);
        end
      end
      wait_cycles(300);
      while (pass > 0 && fill_queue.size() > 0) begin
        fill_hold = 1'b0;
        while (!fill_active) begin
          wait_cycles(1);
        end
        fill_hold = 1'b1;
        wait_cycles(40);
      end
      fill_hold = 1'b0;
      wait_idle("every waiter slot in use");
      foreach (ids[index]) begin
        if (fill_count[int'(ids[index])] != 1) begin
          fail($sformatf("id %06h was requested %0d times with all its lookups waiting", ids[index],
                         fill_count[int'(ids[index])]));
        end
      end
    end

    // every record of the edge table once, in sets that the rounds above left alone
    ids.delete();
    set_responder(8, 16, 0, 0);
    for (int index = edge_start; index < record_count; index++) begin
      ids.push_back(record_id(index, index % 8, 26 + (index / 8) % 6));
    end
    expect_misses(ids, "edge records");
    check_counters_exact("after merged misses");
  endtask

  // back-to-back fills to one bank and set with late misses of the first ID
  task automatic run_late_merge();
    init();
    for (int round = 0; round < 12 + unroll_guard; round++) begin
      logic [23:0] first;
      logic [23:0] second;
      set_responder(8 + round % 3, 8 + round % 3, 0, 0);
      first = fresh_id(round % 8, 4 + round, round % 2);
      second = rival_id(first, (round / 2) % 2);
      push(0, first, CLASS_UNKNOWN);
      push(1, second, CLASS_UNKNOWN);
      wait_cycles(round % 4);
      for (int step = 0; step < 60 + unroll_guard; step++) begin
        push(2, first, CLASS_UNKNOWN);
        push(3, (step % 3 == 0) ? second : first, CLASS_UNKNOWN);
        if (step % 5 == round % 5) begin
          push(0, first, CLASS_UNKNOWN);
          push(1, second, CLASS_UNKNOWN);
        end
      end
      wait_idle("late merge");
    end
    check_counters_exact("after late merges");
  endtask

  // counters against the scoreboard
  task automatic run_counters();
    int hits;
    int misses;
    int window_start;
    int window_end;
    logic [31:0] value;
    init();
    warm_up();
    set_responder(8, 32, 0, 0);

    // a known mix, read when idle
    for (int step = 0; step < 40 + unroll_guard; step++) begin
      push(step % LANES, warm_random(), CLASS_HIT);
      if (step % 3 == 0) begin
        push((step + 1) % LANES, cold_random(), CLASS_MISS);
      end
    end
    wait_idle("known mix");
    check_counters_exact("known mix");

    // HITS and MISSES read apart, with traffic in between
    set_gaps(40);
    push_known_traffic(400, 12);
    for (int round = 0; round < 3 + unroll_guard; round++) begin
      wait_cycles(60);
      ahb_read(ADDR_HITS, value);
      window_start = ahb_start_cycle;
      window_end = ahb_end_cycle;
      hits = int'(value);
      wait_cycles(150);
      ahb_read(ADDR_MISSES, value);
      misses = int'(value);
      check_counter_pair(hits, misses, window_start, window_end, "counters read under traffic");
    end
    wait_idle("traffic");
    check_counters_exact("after traffic");

    // a MISSES read alone gives the last snapshot
    ahb_read(ADDR_MISSES, value);
    if (int'(value) != count_misses) begin
      fail($sformatf("MISSES reads %0d, the last snapshot held %0d", value, count_misses));
    end
  endtask

  // invalidate-all and enable changes under traffic
  task automatic run_invalidate();
    logic [23:0] list [$];
    logic [31:0] value;
    init();
    warm_up();
    warm_list(list);
    set_responder(8, 32, 0, 0);

    // invalidate under traffic that stays off the cached sets
    set_gaps(20);
    for (int step = 0; step < 200 + unroll_guard; step++) begin
      for (int k = 0; k < LANES; k++) begin
        push(k, cold_random(), CLASS_MISS);
      end
    end
    wait_cycles(50);
    ahb_write(ADDR_INVAL, 32'h1);
    ahb_write(ADDR_INVAL, 32'h1);
    wait_invalidate("invalidate under traffic");
    ahb_read(ADDR_INVAL, value);
    if (value !== 32'h0) begin
      fail($sformatf("INVAL reads %08h after the invalidate", value));
    end
    wait_idle("traffic around the invalidate");
    expect_misses(list, "after invalidate-all");
    expect_hits(list, "refilled after invalidate-all");

    // ENABLE cleared under traffic: the lanes stop and lookups in flight complete
    set_gaps(10);
    for (int step = 0; step < 100 + unroll_guard; step++) begin
      for (int k = 0; k < LANES; k++) begin
        push(k, cold_random(), CLASS_MISS);
      end
    end
    wait_cycles(40);
    set_enable(1'b0);
    lanes_must_stop = 1'b1;
    if (outstanding_count == 0) begin
      fail("nothing in flight when ENABLE was cleared");
    end

    // ENABLE set again while an invalidate is pending: the lanes wait until everything accepted is answered
    clear_lanes();
    hold_cutoff = cycle;
    hold_last_answer = -1;
    hold_first_ready = -1;
    ahb_write(ADDR_INVAL, 32'h1);
    lanes_must_stop = 1'b0;
    ahb_write(ADDR_CTRL, 32'h1);
    wait_invalidate("invalidate with ENABLE clear");
    wait_idle("traffic after ENABLE set");
    if (hold_first_ready < 0 || hold_last_answer < 0) begin
      fail("invalidate with ENABLE clear: the lanes never stopped or resumed");
    end else if (hold_first_ready < hold_last_answer - 2) begin
      fail($sformatf("lanes ready again in cycle %0d, lookups from before the invalidate answered until cycle %0d",
                     hold_first_ready, hold_last_answer));
    end
    hold_cutoff = -1;
    expect_misses(list, "after the second invalidate");

    // ENABLE cleared and set again with the cache kept
    set_enable(1'b0);
    lanes_must_stop = 1'b1;
    wait_cycles(20);
    lanes_must_stop = 1'b0;
    set_enable(1'b1);
    check_lanes_ready("ENABLE set again");
    expect_hits(list, "ENABLE set again");
    check_counters_exact("after invalidates");
  endtask

  // full miss queue with rejects under a slow responder
  task automatic run_missq_full();
    init();
    set_responder(8, 32, 50, 60);
    for (int step = 0; step < 50 + unroll_guard; step++) begin
      for (int k = 0; k < LANES; k++) begin
        push(k, fresh_id(random_range(0, 7), random_range(0, 31), -1), CLASS_MISS);
      end
    end
    wait_idle("full miss queue");

    // a waiter joins as its fill write is granted, a rival overwrites the set and the replay misses while the
    // miss queue is full
    for (int round = 0; round < 8 + unroll_guard; round++) begin
      logic [23:0] first;
      logic [23:0] second;
      set_responder(8, 8, 0, 0);
      first = fresh_id(round, 6 + round, round % 2);
      second = rival_id(first, (round + 1) % 2);
      push(0, first, CLASS_UNKNOWN);
      push(1, second, CLASS_UNKNOWN);
      for (int step = 0; step < 24 + unroll_guard; step++) begin
        push(2, fresh_id((round + 1 + step) % 8, 16 + step % 16, -1), CLASS_MISS);
        push(3, fresh_id((round + 3 + step) % 8, 16 + (step + 5) % 16, -1), CLASS_MISS);
      end
      for (int step = 0; step < 70 + unroll_guard; step++) begin
        push(0, first, CLASS_UNKNOWN);
        push(1, (step % 7 == round % 7) ? second : first, CLASS_UNKNOWN);
      end
      wait_cycles(12);
      set_responder(16, 32, 40, 50);
      wait_idle("replay that misses");
    end
    check_counters_exact("after the full miss queue");
  endtask

  // random traffic with stalls, invalidates and enable changes
  task automatic run_random();
    logic [23:0] pool [$];
    logic [31:0] value;
    int seed;
    int hits;
    int misses;
    int window_start;
    int window_end;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    init();
    for (int index = 0; index < 48 + unroll_guard; index++) begin
      pool.push_back(fresh_id(random_range(0, 3), random_range(0, 3), -1));
    end
    set_responder(8, 32, 30, 30);
    for (int k = 0; k < LANES; k++) begin
      lane_gap_pct[k] = random_range(0, 50);
    end
    for (int step = 0; step < 350 + unroll_guard; step++) begin
      for (int k = 0; k < LANES; k++) begin
        push(k, chance(85) ? pool[random_range(0, pool.size() - 1)] : cold_random(), CLASS_UNKNOWN);
      end
    end
    for (int round = 0; round < 6 + unroll_guard; round++) begin
      wait_cycles(random_range(40, 120));
      case (random_range(0, 2))
        0: begin
          ahb_write(ADDR_INVAL, 32'h1);
        end
        1: begin
          set_enable(1'b0);
          lanes_must_stop = 1'b1;
          wait_cycles(random_range(5, 40));
          lanes_must_stop = 1'b0;
          set_enable(1'b1);
        end
        default: begin
          read_counters(hits, misses, window_start, window_end);
          if (hits + misses > count_at(0, window_end)) begin
            fail($sformatf("counters %0d hits and %0d misses exceed the %0d lookups accepted", hits, misses,
                           count_at(0, window_end)));
          end
        end
      endcase
    end
    wait_invalidate("random");
    wait_idle("random traffic");
    check_counters_exact("after random traffic");
  endtask

  // a second lookup of an ID swept across the grant of its fill write, alone and with a rival on its set
  task automatic run_write_grant();
    init();
    set_responder(1, 1, 0, 0);
    for (int offset = 8; offset < 40 + unroll_guard; offset++) begin
      logic [23:0] first;
      logic [23:0] second;
      int delivered;
      first = fresh_id(offset % 8, 8 + offset % 24, offset % 2);
      second = rival_id(first, (offset / 2) % 2);
      delivered = fill_records_total + 1;
      push(1, first, CLASS_MISS);
      if (offset % 3 == 0) begin
        wait_cycles(1);
        push(3, second, CLASS_MISS);
      end
      while (fill_records_total < delivered) begin
        wait_cycles(1);
      end
      wait_cycles(offset);
      push(2, first, CLASS_UNKNOWN);
      if (offset % 3 == 0) begin
        push(0, first, CLASS_UNKNOWN);
      end
      wait_idle("lookup across a fill write");
      if (fill_count[int'(first)] > 2) begin
        fail($sformatf("id %06h was requested %0d times", first, fill_count[int'(first)]));
      end
    end
    check_counters_exact("after the write-grant sweep");
  endtask

  // a rejected lookup among lanes that miss every cycle is admitted within a bound
  task automatic run_starvation();
    logic [23:0] lone;
    int accepted_serial;
    int waited;
    init();
    set_responder(1, 1, 0, 0);

    // Misses of two lanes that reach the miss queue in one cycle are taken round robin, from the lane after the last
    // one taken. After a miss of lane 1, lane 3's miss must therefore be requested before lane 0's.
    for (int round = 0; round < 4 + unroll_guard; round++) begin
      logic [23:0] earlier;
      logic [23:0] low;
      logic [23:0] high;
      int low_accepts;
      int high_accepts;
      int low_cycle;
      int high_cycle;
      earlier = fresh_id(round, 2, -1);
      push(1, earlier, CLASS_MISS);
      wait_idle("a miss of lane 1");

      low = fresh_id(round, 3, -1);
      high = fresh_id((round + 4) % 8, 3, -1);
      low_accepts = lane_accepts[0];
      high_accepts = lane_accepts[3];
      low_cycle = -1;
      high_cycle = -1;
      push(0, low, CLASS_MISS);
      push(3, high, CLASS_MISS);
      while (low_cycle < 0 || high_cycle < 0) begin
        wait_cycles(1);
        if (low_cycle < 0 && lane_accepts[0] != low_accepts) begin
          low_cycle = cycle;
        end
        if (high_cycle < 0 && lane_accepts[3] != high_accepts) begin
          high_cycle = cycle;
        end
      end
      wait_idle("misses of lanes 0 and 3 in one cycle");
      if (low_cycle != high_cycle) begin
        fail($sformatf("lanes 0 and 3 took their lookups in cycles %0d and %0d, not together", low_cycle,
                       high_cycle));
      end else if (fill_serial[int'(high)] > fill_serial[int'(low)]) begin
        fail($sformatf("after a miss of lane 1, lane 0's id %06h was requested before lane 3's id %06h", low,
                       high));
      end
    end

    fill_hold = 1'b1;
    for (int step = 0; step < 120 + unroll_guard; step++) begin
      for (int k = 1; k < LANES; k++) begin
        push(k, fresh_id((step + 3 * k) % 8, 8 + (step + k) % 24, -1), CLASS_MISS);
      end
    end
    waited = 0;
    while (fill_queue.size() < 16 && waited < WAIT_BOUND) begin
      wait_cycles(1);
      waited++;
    end
    if (fill_queue.size() < 16) begin
      fail($sformatf("only %0d fill requests outstanding with the responder held", fill_queue.size()));
    end
    lone = cold_random();
    push(0, lone, CLASS_MISS);
    while (lane_accepts[0] == 0) begin
      wait_cycles(1);
    end
    accepted_serial = fill_requests_total;
    fill_hold = 1'b0;
    wait_idle("lanes missing every cycle");

    // 31 rejected lookups of other positions, and two entries freed before the rejection
    if (!fill_serial.exists(int'(lone))) begin
      fail($sformatf("id %06h was never requested", lone));
    end else if (fill_serial[int'(lone)] - accepted_serial - 1 > 33) begin
      fail($sformatf("id %06h was requested after %0d fill requests of other IDs, at most 33 allowed", lone,
                     fill_serial[int'(lone)] - accepted_serial - 1));
    end

    // every lane misses on its own bank in every cycle, so lane FIFOs fill
    for (int step = 0; step < 60 + unroll_guard; step++) begin
      for (int k = 0; k < LANES; k++) begin
        push(k, fresh_id((step + 2 * k) % 8, 8 + (step + 5 * k) % 24, -1), CLASS_MISS);
      end
    end
    wait_idle("full miss FIFOs");
    check_counters_exact("after lanes missing every cycle");
  endtask

  function automatic void count_records();
    while (record_count < RECORD_MAX && records[record_count][963:960] != 4'hf) begin
      if (records[record_count][963:960] > 4'd1) begin
        fail($sformatf("record %0d has format %0d", record_count, records[record_count][963:960]));
      end
      record_count++;
    end
  endfunction

  // run selection
  initial begin
    string test;
    string path;
    for (int index = 0; index < RECORD_MAX; index++) begin
      records[index] = {4'hf, 960'h0};
    end
    if (!$value$plusargs("records=%s", path)) begin
      path = "tests/cases/records.hex";
    end
    $readmemh(path, records);
    count_records();
    if (record_count < 2) begin
      fail($sformatf("record table %s holds %0d records", path, record_count));
      report_end();
    end
    if (!$value$plusargs("edge_records=%s", path)) begin
      path = "tests/cases/records_edge.hex";
    end
    edge_start = record_count;
    $readmemh(path, records, edge_start);
    count_records();
    if (record_count == edge_start) begin
      fail($sformatf("record table %s holds no records", path));
      report_end();
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    case (test)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "merge": run_merge();
      "late_merge": run_late_merge();
      "counters": run_counters();
      "invalidate": run_invalidate();
      "missq_full": run_missq_full();
      "random": run_random();
      "write_grant": run_write_grant();
      "starvation": run_starvation();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_idle("end of run");
    report_end();
  end

endmodule
