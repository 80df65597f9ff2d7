`timescale 1ns/1ps

module itd_decode_tb;
  import itd_pkg::*;

  localparam int MAX_RECORDS = 1024;
  localparam int RECORD_W = 964;

  logic                     clk;
  logic                     rst;
  logic                     scan_en;
  logic                     fill_rsp_valid;
  logic                     fill_rsp_format;
  logic [FILL_W-1:0]        fill_rsp_data;
  logic                     fill_rsp_ready;
  logic                     mq_fill_valid;
  logic [ID_W-1:0]          mq_fill_id;
  logic [MQ_ENTRY_BITS-1:0] mq_fill_entry;
  logic                     dec_fill_take;
  logic                     first_taken = 1'b0;
  logic                     wr_valid;
  logic [ID_W-1:0]          wr_id;
  logic [MQ_ENTRY_BITS-1:0] wr_entry;
  logic [RSP_W-1:0]         wr_data;
  logic                     wr_grant;
  logic                     dec_idle;

  itd_decode dut (
    .clk             (clk),
    .rst             (rst),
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

  logic [RECORD_W-1:0] records [MAX_RECORDS];
  int          count;
  int          seed;
  int          max_gap;
  int          max_hold;
  int          passes;
  real         period_ns;
  string       record_file;

  // sender state
  int          send_index;
  int          send_beat;
  int          send_wait;
  int          sent_total;

  // receiver state
  int          receive_index;
  int          hold_wait;
  int          errors;
  longint      cycle;
  longint      take_cycle [MAX_RECORDS];
  longint      valid_cycle [MAX_RECORDS];
  logic        seen_valid;
  logic [RSP_W-1:0] held_data;
  logic [ID_W-1:0]  held_id;
  logic        held_valid;
  int          latency_min;
  int          latency_max;
  longint      first_take;
  longint      last_grant;

  function automatic logic [ID_W-1:0] record_id(input int index);
    return ID_W'(32'h5A0000 + index * 37);
  endfunction

  function automatic int record_of(input int sequence_number);
    return sequence_number % count;
  endfunction

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = '1;
    end
    if (!$value$plusargs("records=%s", record_file)) begin
      record_file = "tests/cases/records.hex";
    end
    $readmemh(record_file, records);
    count = 0;
    while (count < MAX_RECORDS && records[count][963:960] != 4'hF) begin
      count++;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap=%d", max_gap)) begin
      max_gap = 6;
    end
    if (!$value$plusargs("hold=%d", max_hold)) begin
      max_hold = 8;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 1;
    end
    void'($urandom(seed));
  end

  // stimulus changes on the falling edge
  always @(negedge clk) begin
    if (rst) begin
      fill_rsp_valid <= 1'b0;
      wr_grant <= 1'b0;
    end else begin
      if (!fill_rsp_valid) begin
        if (send_index < count * passes) begin
          if (send_wait > 0) begin
            send_wait <= send_wait - 1;
          end else begin
            logic [RECORD_W-1:0] record;
            record = records[record_of(send_index)];
            fill_rsp_valid <= 1'b1;
            fill_rsp_format <= record[960];
            fill_rsp_data <= (send_beat == 0) ? record[703:448] : record[959:704];
          end
        end
      end
      mq_fill_valid <= send_index < count * passes && (send_beat == 0);
      mq_fill_id <= record_id(send_index);
      mq_fill_entry <= MQ_ENTRY_BITS'(send_index);

      wr_grant <= 1'b0;
      if (wr_valid && !wr_grant) begin
        if (hold_wait > 0) begin
          hold_wait <= hold_wait - 1;
        end else begin
          wr_grant <= 1'b1;
        end
      end
    end
  end

  // transfers and checks on the rising edge
  // dec_fill_take follows the first beat's transfer by one cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    first_taken <= !rst && fill_rsp_valid && fill_rsp_ready && send_beat == 0;
    if (!rst) begin
      if (dec_fill_take !== first_taken) begin
        $display("BENCH FAIL: dec_fill_take is %b one cycle after a first-beat transfer of %b", dec_fill_take,
                 first_taken);
        errors++;
      end
      if (fill_rsp_valid && fill_rsp_ready) begin
        logic [RECORD_W-1:0] record;
        record = records[record_of(send_index)];
        if (send_beat == 0) begin
          take_cycle[send_index % MAX_RECORDS] <= cycle;
          if (send_index == 0) begin
            first_take <= cycle;
          end
        end
        fill_rsp_valid <= 1'b0;
        if (record[960] == 1'b0 && send_beat == 0) begin
          send_beat <= 1;
          send_wait <= $urandom_range(max_gap / 2, 0);
        end else begin
          send_beat <= 0;
          send_index <= send_index + 1;
          send_wait <= $urandom_range(max_gap, 0);
        end
      end

      if (wr_valid && !seen_valid) begin
        int latency;
        latency = int'(cycle - take_cycle[receive_index % MAX_RECORDS]);
        if (latency < latency_min) begin
          latency_min <= latency;
        end
        if (latency > latency_max) begin
          latency_max <= latency;
        end
        seen_valid <= 1'b1;
      end

      if (held_valid && (wr_data !== held_data || wr_id !== held_id || !wr_valid)) begin
        $display("BENCH FAIL: output changed before wr_grant (record %0d)", receive_index);
        errors++;
      end
      held_valid <= wr_valid && !wr_grant;
      held_data <= wr_data;
      held_id <= wr_id;

      if (wr_grant) begin
        logic [RECORD_W-1:0] record;
        logic [RSP_W-1:0]    expected;
        record = records[record_of(receive_index)];
        expected = record[447:0];
        if (!wr_valid) begin
          $display("BENCH FAIL: wr_grant without wr_valid");
          errors++;
        end else if (wr_data !== expected || wr_id !== record_id(receive_index)
                     || wr_entry !== MQ_ENTRY_BITS'(receive_index)) begin
          errors++;
          if (errors <= 10) begin
            $display("BENCH FAIL: record %0d (line %0d) mismatch", receive_index, record_of(receive_index) + 2);
            for (int k = 0; k < 12; k++) begin
              if (wr_data[32*k +: 32] !== expected[32*k +: 32]) begin
                $display("  word %0d: got %08h expected %08h", k, wr_data[32*k +: 32], expected[32*k +: 32]);
              end
            end
            if (wr_data[447:384] !== expected[447:384]) begin
              $display("  attributes: got %016h expected %016h", wr_data[447:384], expected[447:384]);
            end
            if (wr_id !== record_id(receive_index) || wr_entry !== MQ_ENTRY_BITS'(receive_index)) begin
              $display("  id/entry: got %06h/%0d expected %06h/%0d", wr_id, wr_entry,
                       record_id(receive_index), MQ_ENTRY_BITS'(receive_index));
            end
          end
        end
        receive_index <= receive_index + 1;
        hold_wait <= $urandom_range(max_hold, 0);
        seen_valid <= 1'b0;
        last_grant <= cycle;
      end
    end
  end

  initial begin
    scan_en = 1'b0;
    rst = 1'b1;
    fill_rsp_valid = 1'b0;
    fill_rsp_format = 1'b0;
    fill_rsp_data = '0;
    mq_fill_valid = 1'b0;
    mq_fill_id = '0;
    mq_fill_entry = '0;
    wr_grant = 1'b0;
    send_index = 0;
    send_beat = 0;
    send_wait = 0;
    receive_index = 0;
    hold_wait = 0;
    errors = 0;
    cycle = 0;
    seen_valid = 1'b0;
    held_valid = 1'b0;
    latency_min = 1000;
    latency_max = 0;
    repeat (5) @(posedge clk);
    if (fill_rsp_ready !== 1'b0 || wr_valid !== 1'b0) begin
      $display("BENCH FAIL: ready or wr_valid high in reset");
      errors++;
    end
    @(negedge clk);
    rst = 1'b0;
    if (count < 1) begin
      $display("BENCH FAIL: no records read from %s", record_file);
      $finish;
    end

    fork
      begin
        wait (receive_index == count * passes);
      end
      begin
        repeat (200 * count * passes + 1000) @(posedge clk);
        $display("BENCH FAIL: watchdog, %0d of %0d records written", receive_index, count * passes);
        errors++;
      end
    join_any
    repeat (4) @(posedge clk);
    if (!dec_idle) begin
      $display("BENCH FAIL: dec_idle low after the last record");
      errors++;
    end
    $display("records %0d, latency first beat to wr_valid %0d..%0d cycles, %0d cycles from first take to last grant",
             receive_index, latency_min, latency_max, last_grant - first_take);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && receive_index == count * passes) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
