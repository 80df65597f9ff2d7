module itd_bank
  import itd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // access from the grant and issue registers
  input  logic                                     grant_valid,
  input  logic                                     grant_write,
  input  logic [NUM_LANES-1:0]                     grant_select,
  input  logic [NUM_LANES-1:0][1:0]                issue_kind,
  input  logic [NUM_LANES-1:0][ID_W-1:0]           issue_id,
  input  logic [NUM_LANES-1:0][TAG_W-1:0]          issue_tag,
  input  logic [NUM_LANES-1:0][SLOT_BITS-1:0]      issue_slot,
  input  logic [NUM_LANES-1:0][MQ_WAITER_BITS-1:0] issue_waiter,

  // write broadcast and invalidate
  input  logic [ID_W-1:0]                          write_id,
  input  logic [BEAT_W-1:0]                        write_row,
  input  logic                                     inv_clear,

  // beat register
  output logic [BEAT_W-1:0]         beat_data,
  output logic [TAG_W-1:0]          beat_tag,
  output logic [NUM_LANES-1:0]      beat0_select,
  output logic [NUM_LANES-1:0]      beat1_select,

  // lookup result
  output logic [NUM_LANES-1:0]      result_select,
  output logic                      result_hit,
  output logic [1:0]                result_kind,
  output logic [ID_W-1:0]           result_id,
  output logic [SLOT_BITS-1:0]      result_slot,
  output logic [MQ_WAITER_BITS-1:0] result_waiter,

  output logic                      bank_idle
);

  // clock-gate reset
  // The gates take the reset from a local register one cycle behind, which keeps the core reset tree off their
  // enable timing. The registers behind them have no reset of their own.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= rst;
  end

  logic                      row0_access;
  logic                      row1_access;
  logic                      row1_data;
  logic                      request_write;
  logic [1:0]                request_kind;
  logic [NUM_LANES-1:0]      request_lane;
  logic [ID_W-1:0]           request_id;
  logic [TAG_W-1:0]          request_tag;
  logic [SLOT_BITS-1:0]      request_slot;
  logic [MQ_WAITER_BITS-1:0] request_waiter;
  logic [SET_BITS-1:0]       request_set;
  logic [NUM_SETS-1:0]       valid_bits;
  logic [BEAT_W-1:0]         write_data;
  logic                      sram_ce;
  logic                      sram_we;
  logic [5:0]                sram_addr;
  logic [ROW_W-1:0]          sram_wdata;
  logic [ROW_W-1:0]          sram_rdata;
  logic                      read_row0;
  logic                      id_match;
  logic                      hit;
  logic [1:0]                select_kind;
  logic [ID_W-1:0]           select_id;
  logic [TAG_W-1:0]          select_tag;
  logic [SLOT_BITS-1:0]      select_slot;
  logic [MQ_WAITER_BITS-1:0] select_waiter;
  logic                      request_enable;
  logic                      write_enable;
  logic                      beat_enable;
  logic                      result_enable;
  logic                      request_clk;
  logic                      write_clk;
  logic                      beat_clk;
  logic                      result_clk;

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      row0_access <= 1'b0;
      row1_access <= 1'b0;
      row1_data <= 1'b0;
    end else begin
      row0_access <= grant_valid;
      row1_access <= row0_access;
      row1_data <= row1_access & ~request_write;
    end
  end

  // request register, from the granted lane slot or the write
  always_comb begin
    select_kind = '0;
    select_id = grant_write ? write_id : '0;
    select_tag = '0;
    select_slot = '0;
    select_waiter = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      select_kind = select_kind | ({2{grant_select[lane]}} & issue_kind[lane]);
      select_id = select_id | ({ID_W{grant_select[lane]}} & issue_id[lane]);
      select_tag = select_tag | ({TAG_W{grant_select[lane]}} & issue_tag[lane]);
      select_slot = select_slot | ({SLOT_BITS{grant_select[lane]}} & issue_slot[lane]);
      select_waiter = select_waiter | ({MQ_WAITER_BITS{grant_select[lane]}} & issue_waiter[lane]);
    end
  end

  assign request_enable = grant_valid | gate_reset;

  itd_clock_gate request_gate (
    .clk     (clk),
    .enable  (request_enable),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= grant_write;
    request_kind <= select_kind;
    request_lane <= grant_select;
    request_id <= select_id;
    request_tag <= select_tag;
    request_slot <= select_slot;
    request_waiter <= select_waiter;
  end

  assign request_set = set_of(request_id);

  // write data, row 0 then row 1 off the broadcast
  assign write_enable = (grant_valid & grant_write) | (row0_access & request_write) | gate_reset;

  itd_clock_gate write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_row;
  end

  // sram
  assign sram_ce = row0_access | row1_access;
  assign sram_we = request_write & sram_ce;
  assign sram_addr = {request_set, row1_access};
  assign sram_wdata[BEAT_W-1:0] = write_data;
  assign sram_wdata[BEAT_W+ID_W-1:BEAT_W] = row1_access ? '0 : request_id;
  assign sram_wdata[ROW_W-1:BEAT_W+ID_W] = '0;

  itd_sram sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // valid bits, set at the row 0 write
  always_ff @(posedge clk) begin
    if (rst | inv_clear) begin
      valid_bits <= '0;
    end else if (row0_access & request_write) begin
      valid_bits[request_set] <= 1'b1;
    end
  end

  // id compare on row 0
  assign read_row0 = row1_access & ~request_write;
  assign id_match = sram_rdata[BEAT_W+ID_W-1:BEAT_W] == request_id;
  assign hit = valid_bits[request_set] & id_match;

  // beat register
  assign beat_enable = read_row0 | row1_data | gate_reset;

  itd_clock_gate beat_gate (
    .clk     (clk),
    .enable  (beat_enable),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= sram_rdata[BEAT_W-1:0];
  end

  assign result_enable = read_row0 | gate_reset;

  itd_clock_gate result_gate (
    .clk     (clk),
    .enable  (result_enable),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    beat_tag <= request_tag;
    result_hit <= hit;
    result_kind <= request_kind;
    result_id <= request_id;
    result_slot <= request_slot;
    result_waiter <= request_waiter;
  end

  // lane selects
  always_ff @(posedge clk) begin
    if (rst) begin
      result_select <= '0;
      beat0_select <= '0;
      beat1_select <= '0;
    end else begin
      result_select <= read_row0 ? request_lane : '0;
      beat0_select <= (read_row0 & hit) ? request_lane : '0;
      beat1_select <= beat0_select;
    end
  end

  assign bank_idle = ~(row0_access | row1_access | row1_data | (|result_select) | (|beat1_select));

endmodule
