module itd_cdc (
  input  logic        hclk,
  input  logic        clk,
  input  logic        fab_rst,
  input  logic        core_rst,
  input  logic        scan_en,

  // fabric side
  input  logic        enable,
  input  logic        inv_request,
  input  logic        snap_request,
  output logic        inv_pending,
  output logic        snap_done,
  output logic [31:0] snap_hits,
  output logic [31:0] snap_misses,
  output logic        link_reset,
  output logic        link_up,
  output logic        core_in_reset,

  // core side
  output logic        core_enable,
  output logic        core_inv_start,
  input  logic        core_inv_done,
  input  logic [2:0]  core_hit_inc,
  input  logic [2:0]  core_miss_inc
);

  localparam int FLUSH_CYCLES = 6;

  logic       core_flag;
  logic       core_link;
  logic       core_flag_seen;
  logic       core_link_seen;
  logic       fab_link;
  logic [2:0] flush_count;
  logic       fab_link_core;
  logic       enable_core;

  logic       inv_req;
  logic       inv_ack_fab;
  logic       inv_req_core;
  logic       inv_seen;
  logic       inv_busy;
  logic       inv_ack;
  logic       inv_start;

  logic       snap_req;
  logic       snap_busy;
  logic       auto_started;
  logic       snap_ack_fab;
  logic       snap_req_core;
  logic       snap_ack;
  logic       snap_take;
  logic       snap_complete;
  logic       snap_capture;

  logic [2:0]  hit_inc;
  logic [2:0]  miss_inc;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] hold_hits;
  logic [31:0] hold_misses;
  logic        count_gclk;
  logic        hold_gclk;
  logic        capture_gclk;

  // crossings into the fabric
  itd_sync core_flag_sync (.clk(hclk), .d(core_flag), .q(core_flag_seen));
  itd_sync core_link_sync (.clk(hclk), .d(core_link), .q(core_link_seen));
  itd_sync inv_ack_sync (.clk(hclk), .d(inv_ack), .q(inv_ack_fab));
  itd_sync snap_ack_sync (.clk(hclk), .d(snap_ack), .q(snap_ack_fab));

  // crossings into the core
  itd_sync fab_link_sync (.clk(clk), .d(fab_link), .q(fab_link_core));
  itd_sync enable_sync (.clk(clk), .d(enable), .q(enable_core));
  itd_sync inv_req_sync (.clk(clk), .d(inv_req), .q(inv_req_core));
  itd_sync snap_req_sync (.clk(clk), .d(snap_req), .q(snap_req_core));

  // fabric link reset
  // hold the fabric half in reset until the core half reports reset, and then FLUSH_CYCLES more, so no toggle from
  // before the reset is left in a synchronizer. Six cycles also cover a reset that follows the previous one so
  // closely that core_link_seen has not yet fallen.
  always_ff @(posedge hclk) begin
    if (fab_rst || core_flag_seen || !core_link_seen) begin
      flush_count <= '0;
    end else if (fab_link && flush_count != 3'(FLUSH_CYCLES)) begin
      flush_count <= flush_count + 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (fab_rst || core_flag_seen) begin
      fab_link <= 1'b1;
    end else if (flush_count == 3'(FLUSH_CYCLES)) begin
      fab_link <= 1'b0;
    end
  end

  assign link_reset = fab_link;
  assign core_in_reset = core_flag_seen;

  // core link reset
  // the core half is reset only through the fabric link reset, never by core_rst directly, so no acknowledge can
  // change while the fabric still waits for it. core_flag holds a core reset until the fabric has answered it.
  always_ff @(posedge clk) begin
    core_flag <= core_rst || (core_flag && !fab_link_core);
    core_link <= fab_link_core;
  end

  // invalidate, fabric half
  always_ff @(posedge hclk) begin
    if (fab_link) begin
      inv_req <= 1'b0;
    end else if (inv_request && !inv_pending) begin
      inv_req <= !inv_req;
    end
  end

  assign inv_pending = inv_req != inv_ack_fab;

  // invalidate, core half
  assign inv_start = inv_req_core != inv_seen && !inv_busy && !core_rst;

  always_ff @(posedge clk) begin
    if (fab_link_core) begin
      inv_seen <= 1'b0;
      inv_busy <= 1'b0;
      inv_ack <= 1'b0;
      core_inv_start <= 1'b0;
    end else begin
      core_inv_start <= inv_start;
      if (inv_start) begin
        inv_seen <= inv_req_core;
        inv_busy <= 1'b1;
      end else if (inv_busy && core_inv_done) begin
        inv_busy <= 1'b0;
        inv_ack <= inv_seen;
      end
    end
  end

  // enable level
  assign core_enable = enable_core && !core_rst;

  // snapshot request and automatic first handshake
  assign snap_complete = snap_busy && snap_req == snap_ack_fab && !fab_link;
  assign snap_done = snap_complete;

  always_ff @(posedge hclk) begin
    if (fab_link) begin
      snap_req <= 1'b0;
      snap_busy <= 1'b0;
      auto_started <= 1'b0;
      link_up <= 1'b0;
    end else begin
      if (!auto_started || (snap_request && !snap_busy)) begin
        snap_req <= !snap_req;
        snap_busy <= 1'b1;
        auto_started <= 1'b1;
      end else if (snap_complete) begin
        snap_busy <= 1'b0;
        link_up <= 1'b1;
      end
    end
  end

  // hit and miss counters
  // the per-cycle counts are registered first, so the core's count logic and the 32-bit adders fall in separate
  // cycles. Both counts are delayed alike and a snapshot still pairs them.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      hit_inc <= '0;
      miss_inc <= '0;
    end else begin
      hit_inc <= core_hit_inc;
      miss_inc <= core_miss_inc;
    end
  end

  itd_clock_gate count_gate (
    .clk     (clk),
    .enable  (core_rst || hit_inc != 3'd0 || miss_inc != 3'd0),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (core_rst) begin
      hit_count <= '0;
      miss_count <= '0;
    end else begin
      hit_count <= hit_count + 32'(hit_inc);
      miss_count <= miss_count + 32'(miss_inc);
    end
  end

  // snapshot take, core half
  // the holding register has no reset and changes only on a take, so a core reset cannot alter it while the fabric
  // may be sampling it. The fabric reads it only after a completed handshake.
  assign snap_take = snap_req_core != snap_ack && !core_rst && !fab_link_core;

  always_ff @(posedge clk) begin
    if (fab_link_core) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= snap_req_core;
    end
  end

  itd_clock_gate hold_gate (
    .clk     (clk),
    .enable  (snap_take),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_hits <= hit_count;
    hold_misses <= miss_count;
  end

  // snapshot capture, fabric half
  // only requested snapshots are captured and only a fabric reset clears them, so MISSES keeps the partner of the
  // last HITS value across a core reset.
  assign snap_capture = snap_complete && link_up;

  itd_clock_gate capture_gate (
    .clk     (hclk),
    .enable  (fab_rst || snap_capture),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    if (fab_rst) begin
      snap_hits <= '0;
      snap_misses <= '0;
    end else begin
      snap_hits <= hold_hits;
      snap_misses <= hold_misses;
    end
  end

endmodule
