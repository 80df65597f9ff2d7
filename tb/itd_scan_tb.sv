`timescale 1ps/1ps

module itd_scan_tb;

  localparam int SHIFT_PERIOD = 10000;
  localparam int CLK_PERIOD = 909;
  localparam int HCLK_PERIOD = 2000;
  localparam int SRAM_COUNT = 8;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int LINK_BOUND = 64;
  localparam int READY_BOUND = 32;
  localparam int LOOKUP_BOUND = 2000;
  localparam int FAIL_LIMIT = 20;
  localparam int RECORD_MAX = 4096;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  localparam logic [23:0] LOOKUP_ID = 24'h5a3c17;
  localparam logic [7:0] LOOKUP_TAG = 8'h6b;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic lane0_req_valid = 1'b0;
  logic lane1_req_valid = 1'b0;
  logic lane2_req_valid = 1'b0;
  logic lane3_req_valid = 1'b0;
  logic [23:0] lane0_req_id = '0;
  logic [23:0] lane1_req_id = '0;
  logic [23:0] lane2_req_id = '0;
  logic [23:0] lane3_req_id = '0;
  logic [7:0] lane0_req_tag = '0;
  logic [7:0] lane1_req_tag = '0;
  logic [7:0] lane2_req_tag = '0;
  logic [7:0] lane3_req_tag = '0;
  logic lane0_req_ready;
  logic lane1_req_ready;
  logic lane2_req_ready;
  logic lane3_req_ready;
  logic lane0_rsp_valid;
  logic lane1_rsp_valid;
  logic lane2_rsp_valid;
  logic lane3_rsp_valid;
  logic [7:0] lane0_rsp_tag;
  logic [7:0] lane1_rsp_tag;
  logic [7:0] lane2_rsp_tag;
  logic [7:0] lane3_rsp_tag;
  logic [447:0] lane0_rsp_data;
  logic [447:0] lane1_rsp_data;
  logic [447:0] lane2_rsp_data;
  logic [447:0] lane3_rsp_data;

  logic fill_req_valid;
  logic [23:0] fill_req_id;
  logic fill_req_ready = 1'b0;
  logic fill_rsp_valid = 1'b0;
  logic fill_rsp_format = 1'b0;
  logic [255:0] fill_rsp_data = '0;
  logic fill_rsp_ready;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // hready follows this slave only in its own data phase
  logic data_phase_ours = 1'b0;

  always @(posedge hclk) begin
    if (hready) begin
      data_phase_ours <= hsel && htrans[1];
    end
  end

  assign hready = data_phase_ours ? hreadyout : 1'b1;

  perthite_itd dut (.*);

  // chain table and flop probes, written from the chain table by scripts/run_scan_sim.sh
  `include "scan_chains.svh"

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= FAIL_LIMIT) begin
      $display("FAIL %s", message);
    end
  endfunction

  // SRAM watch, called from the monitor bound into every macro
  int sram_count = 0;
  int sram_scan_enables = 0;

  function automatic void sram_present();
    sram_count++;
  endfunction

  function automatic void sram_enabled_in_shift(input string where, input logic ce, input logic we);
    sram_scan_enables++;
    if (sram_scan_enables <= 4) begin
      fail($sformatf("SRAM %s has ce_in %b, we_in %b while scan_en is high (%0t)", where, ce, we, $time));
    end
  endfunction

  // chain table
  task automatic check_table();
    int total;
    int shortest;
    int longest;
    total = 0;
    shortest = CHAIN_LENGTH[0];
    longest = CHAIN_LENGTH[0];
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      total += CHAIN_LENGTH[chain];
      shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    $display("chain table: %0d chains of %0d to %0d flops, %0d in all; the netlist has %0d scan flops", CHAIN_COUNT,
             shortest, longest, total, NETLIST_SCAN_FLOPS);
    if (CHAIN_COUNT != $bits(scan_in)) begin
      fail($sformatf("the chain table has %0d chains for %0d scan ports", CHAIN_COUNT, $bits(scan_in)));
    end
    if (shortest < 1 || longest - shortest > 1) begin
      fail($sformatf("chain lengths %0d to %0d are not equal within one flop", shortest, longest));
    end
    if (total != NETLIST_SCAN_FLOPS) begin
      fail($sformatf("the chains hold %0d flops and the netlist %0d", total, NETLIST_SCAN_FLOPS));
    end
  endtask

  // shift
  localparam int SHIFT_CYCLES = 2 * MAX_LENGTH + 32;

  bit sent [CHAIN_COUNT][SHIFT_CYCLES];
  bit seen [CHAIN_COUNT][SHIFT_CYCLES];
  bit position_wrong [CHAIN_COUNT][MAX_LENGTH + 1];

  // Flop p of a chain holds the bit sent p cycles before, inverted by the table's parity at p.
  task automatic check_positions(input int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
        if (chain_state[chain][position] !== (sent[chain][cycle - position] ^ chain_parity[chain][position])) begin
          position_wrong[chain][position] = 1'b1;
        end
      end
    end
  endtask

  task automatic shift(input int cycles);
    logic [31:0] pattern [CHAIN_COUNT];
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pattern[chain] = 32'h2545f491 * (chain + 1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        pattern[chain] ^= pattern[chain] << 13;
        pattern[chain] ^= pattern[chain] >> 17;
        pattern[chain] ^= pattern[chain] << 5;
        scan_in[chain] = pattern[chain][0];
        sent[chain][cycle] = pattern[chain][0];
      end
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      if (cycle >= MAX_LENGTH) begin
        check_positions(cycle);
      end
      #(SHIFT_PERIOD / 4);
      clk = 1'b1;
      hclk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
    end
  endtask

  // the first delay at which scan_out repeats scan_in over the rest of the run
  task automatic measure_delay(input int chain, input int cycles, output int delay, output bit inverted);
    delay = -1;
    inverted = 1'b0;
    for (int candidate = 1; candidate < cycles - 16 && delay < 0; candidate++) begin
      for (int parity = 0; parity < 2 && delay < 0; parity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = candidate; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] == (sent[chain][cycle - candidate] ^ parity[0]);
        end
        if (match) begin
          delay = candidate;
          inverted = parity[0];
        end
      end
    end
  endtask

  task automatic check_shift(input int cycles);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int delay;
      bit inverted;
      int wrong;
      int first;
      measure_delay(chain, cycles, delay, inverted);
      $display("chain %0d: table length %0d, parity %0d; scan_out follows scan_in after %0d cycles, inverted %0d",
               chain, CHAIN_LENGTH[chain], chain_parity[chain][CHAIN_LENGTH[chain]], delay, inverted);
      if (delay != CHAIN_LENGTH[chain] || inverted != chain_parity[chain][CHAIN_LENGTH[chain]]) begin
        fail($sformatf("scan_out[%0d] does not follow the chain table", chain));
      end
      wrong = 0;
      first = 0;
      for (int position = CHAIN_LENGTH[chain]; position >= 1; position--) begin
        if (position_wrong[chain][position]) begin
          wrong++;
          first = position;
        end
      end
      if (wrong > 0) begin
        fail($sformatf("chain %0d: %0d flops hold bits that the table does not place there, first at position %0d (%s)",
                       chain, wrong, first, chain_instance[chain][first]));
      end
    end
    if (sram_count != SRAM_COUNT) begin
      fail($sformatf("%0d SRAM macros watched, %0d expected", sram_count, SRAM_COUNT));
    end
    $display("SRAM enables seen while scan_en was high: %0d", sram_scan_enables);
  endtask

  // functional clocks
  bit run_clocks = 1'b0;

  always begin
    wait (run_clocks);
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  always begin
    wait (run_clocks);
    #(HCLK_PERIOD / 2) hclk = 1'b1;
    #(HCLK_PERIOD / 2) hclk = 1'b0;
  end

  // inputs change 1 ps after the edge and outputs are sampled at the falling edge
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit done;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    done = 1'b0;
    while (!done) begin
      @(negedge hclk);
      done = hready;
      @(posedge hclk);
    end
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < LINK_BOUND && !done; wait_cycle++) begin
      @(negedge hclk);
      done = hreadyout;
      read_data = hrdata;
      error = hresp;
      @(posedge hclk);
    end
    if (!done) begin
      fail($sformatf("AHB access to 0x%03h never completed", address));
      error = 1'b1;
    end
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    @(negedge clk);
    if (lane0_req_ready || lane1_req_ready || lane2_req_ready || lane3_req_ready || fill_rsp_ready) begin
      fail("a ready output is high while the core is in reset");
    end
    if (!hreadyout || hresp) begin
      fail("the AHB slave is not idle and OKAY while the fabric is in reset");
    end
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic bring_up();
    logic [31:0] data;
    bit error;
    bit up;
    up = 1'b0;
    for (int attempt = 0; attempt < LINK_BOUND && !up; attempt++) begin
      ahb_access(1'b0, ADDR_STATUS, '0, data, error);
      up = !error && data[2:1] == 2'b10;
    end
    $display("STATUS 0x%08h after the resets", data);
    if (!up) begin
      fail("link up never set, or the core stayed in reset");
    end
    ahb_access(1'b1, ADDR_CTRL, 32'h1, data, error);
    if (error) begin
      fail("CTRL write answered ERROR");
    end
  endtask

  // one lookup that misses, is filled and is answered
  logic [963:0] records [RECORD_MAX];

  task automatic lookup(input int index);
    logic [963:0] record;
    bit offered;
    bit accepted;
    bit requested;
    bit second_beat;
    bit beats_done;
    bit answered;
    bit ready_seen;
    int fill_requests;
    string format_name;
    record = records[index];
    if (record[963:960] > 4'd1) begin
      fail($sformatf("record %0d of the record table is missing or has format %0d", index, record[963:960]));
      return;
    end
    format_name = record[960] ? "quantized" : "full";
    $display("lookup of id %06h, tag %02h, record %0d (%s format)", LOOKUP_ID, LOOKUP_TAG, index, format_name);

    ready_seen = 1'b0;
    for (int cycle = 0; cycle < READY_BOUND && !ready_seen; cycle++) begin
      @(negedge clk);
      ready_seen = lane0_req_ready;
    end
    if (!ready_seen) begin
      fail("lane0_req_ready stayed low after ENABLE was set");
      return;
    end

    @(posedge clk);
    #1;
    lane0_req_valid = 1'b1;
    lane0_req_id = LOOKUP_ID;
    lane0_req_tag = LOOKUP_TAG;
    fill_req_ready = 1'b1;
    offered = 1'b1;
    accepted = 1'b0;
    requested = 1'b0;
    second_beat = 1'b0;
    beats_done = 1'b0;
    answered = 1'b0;
    fill_requests = 0;
    for (int cycle = 0; cycle < LOOKUP_BOUND && !answered; cycle++) begin
      bit request_taken;
      bit fill_taken;
      bit beat_taken;
      @(negedge clk);
      request_taken = lane0_req_valid && lane0_req_ready;
      fill_taken = fill_req_valid && fill_req_ready;
      beat_taken = fill_rsp_valid && fill_rsp_ready;
      if (lane1_rsp_valid || lane2_rsp_valid || lane3_rsp_valid) begin
        fail("a response appeared on a lane that was not asked");
      end
      if (lane0_rsp_valid) begin
        answered = 1'b1;
        if (!accepted) begin
          fail("lane 0 answered before it took the lookup");
        end
        if (!beats_done) begin
          fail("the lookup was answered before its record was filled, so it hit after scan and reset");
        end
        if (lane0_rsp_tag !== LOOKUP_TAG) begin
          fail($sformatf("response tag %02h, expected %02h", lane0_rsp_tag, LOOKUP_TAG));
        end
        if (lane0_rsp_data !== record[447:0]) begin
          fail($sformatf("response data %0112h, expected %0112h", lane0_rsp_data, record[447:0]));
        end
      end
      if (fill_taken) begin
        fill_requests++;
        if (fill_req_id !== LOOKUP_ID || fill_requests > 1) begin
          fail($sformatf("fill request %0d for id %06h", fill_requests, fill_req_id));
        end
      end
      @(posedge clk);
      #1;
      if (request_taken) begin
        accepted = 1'b1;
        lane0_req_valid = 1'b0;
      end
      if (fill_taken && !requested) begin
        requested = 1'b1;
        fill_rsp_valid = 1'b1;
        fill_rsp_format = record[960];
        fill_rsp_data = record[703:448];
      end else if (beat_taken && !second_beat && record[960] == 1'b0) begin
        second_beat = 1'b1;
        fill_rsp_data = record[959:704];
      end else if (beat_taken) begin
        beats_done = 1'b1;
        fill_rsp_valid = 1'b0;
        fill_rsp_data = '0;
      end
    end
    lane0_req_valid = 1'b0;
    $display("lookup: accepted %0d, fill requested %0d, record delivered %0d, answered %0d", accepted, requested,
             beats_done, answered);
    if (!answered) begin
      fail($sformatf("no response within %0d cycles", LOOKUP_BOUND));
    end
  endtask

  // sequence
  initial begin
    int index;
    string path;

    check_table();

    $display("shift: %0d cycles of 10 ns on both clocks", SHIFT_CYCLES);
    shift(SHIFT_CYCLES);
    check_shift(SHIFT_CYCLES);

    if ($test$plusargs("shift_only")) begin
      $display("lookup part not run");
    end else begin
      for (int entry = 0; entry < RECORD_MAX; entry++) begin
        records[entry] = {4'hf, 960'h0};
      end
      if (!$value$plusargs("records=%s", path)) begin
        path = "tests/cases/records.hex";
      end
      $readmemh(path, records);
      index = 1;
      void'($value$plusargs("record=%d", index));

      scan_en = 1'b0;
      scan_in = '0;
      run_clocks = 1'b1;
      reset_both();
      bring_up();
      lookup(index);
    end

    if (failures == 0 && $test$plusargs("shift_only")) begin
      $display("PASS shift only");
      $finish;
    end else if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d errors", failures);
      $fatal(1);
    end
  end

endmodule

// clock gate: the enable latch is open while CLK is low
module itd_scan_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// the sizes and thresholds that the synthesis and the clock tree use
`define ITD_SCAN_CLOCK_GATE(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    itd_scan_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  endmodule

`ITD_SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ITD_SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ITD_SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ITD_SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ITD_SCAN_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ITD_SCAN_CLOCK_GATE(ICGx5_ASAP7_75t_L)

module itd_scan_sram_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  initial begin
    itd_scan_tb.sram_present();
  end

  always @(posedge clk or negedge clk) begin
    if (itd_scan_tb.scan_en && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      itd_scan_tb.sram_enabled_in_shift($sformatf("%m"), ce_in, we_in);
    end
  end

endmodule

bind fakeram7_64x256 itd_scan_sram_watch watch (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
