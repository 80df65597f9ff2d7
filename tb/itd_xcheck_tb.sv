`timescale 1ps/1ps

module itd_xcheck_tb;
  import itd_pkg::*;

  localparam int CLK_PERIOD = 909;
  localparam int HCLK_PERIOD = 2000;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int SETTLE_CYCLES = 2;
  localparam int RUN_CLK_CYCLES = 600;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // idle inputs
  logic [NUM_LANES-1:0] req_valid = '0;
  logic [ID_W-1:0] req_id = '0;
  logic [TAG_W-1:0] req_tag = '0;
  logic fill_req_ready = 1'b1;
  logic fill_rsp_valid = 1'b0;
  logic fill_rsp_format = 1'b0;
  logic [FILL_W-1:0] fill_rsp_data = '0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  logic [NUM_LANES-1:0] req_ready;
  logic [NUM_LANES-1:0] rsp_valid;
  logic [NUM_LANES-1:0][TAG_W-1:0] rsp_tag;
  logic [NUM_LANES-1:0][RSP_W-1:0] rsp_data;
  logic fill_req_valid;
  logic [ID_W-1:0] fill_req_id;
  logic fill_rsp_ready;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [7:0] scan_out;

  // hready follows this slave only in its own data phase
  logic data_phase_ours;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase_ours <= 1'b0;
    end else if (hready) begin
      data_phase_ours <= hsel && htrans[1];
    end
  end

  assign hready = data_phase_ours ? hreadyout : 1'b1;

  perthite_itd dut (
    .lane0_req_valid (req_valid[0]),
    .lane0_req_id    (req_id),
    .lane0_req_tag   (req_tag),
    .lane0_req_ready (req_ready[0]),
    .lane0_rsp_valid (rsp_valid[0]),
    .lane0_rsp_tag   (rsp_tag[0]),
    .lane0_rsp_data  (rsp_data[0]),
    .lane1_req_valid (req_valid[1]),
    .lane1_req_id    (req_id),
    .lane1_req_tag   (req_tag),
    .lane1_req_ready (req_ready[1]),
    .lane1_rsp_valid (rsp_valid[1]),
    .lane1_rsp_tag   (rsp_tag[1]),
    .lane1_rsp_data  (rsp_data[1]),
    .lane2_req_valid (req_valid[2]),
    .lane2_req_id    (req_id),
    .lane2_req_tag   (req_tag),
    .lane2_req_ready (req_ready[2]),
    .lane2_rsp_valid (rsp_valid[2]),
    .lane2_rsp_tag   (rsp_tag[2]),
    .lane2_rsp_data  (rsp_data[2]),
    .lane3_req_valid (req_valid[3]),
    .lane3_req_id    (req_id),
    .lane3_req_tag   (req_tag),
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
    .hsize           (3'd2),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // checking
  // checks begin after the third rising edge of each clock, while both resets are still held. Two edges fill the
  // reset synchronizer and the third applies the reset.
  int unknown_count = 0;
  int clk_edges = 0;
  int hclk_edges = 0;
  int checked_cycles = 0;
  logic checking_done = 1'b0;

  always @(negedge clk) begin
    clk_edges++;
    if (clk_edges > SETTLE_CYCLES && !checking_done) begin
      checked_cycles++;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if ($isunknown(req_ready[lane]) || $isunknown(rsp_valid[lane])) begin
          unknown_count++;
          $display("%0t lane %0d: req_ready %b rsp_valid %b", $time, lane, req_ready[lane], rsp_valid[lane]);
        end
      end
      if ($isunknown(fill_req_valid) || $isunknown(fill_rsp_ready)) begin
        unknown_count++;
        $display("%0t fill: fill_req_valid %b fill_rsp_ready %b", $time, fill_req_valid, fill_rsp_ready);
      end
    end
  end

  always @(negedge hclk) begin
    hclk_edges++;
    if (hclk_edges > SETTLE_CYCLES && !checking_done) begin
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        unknown_count++;
        $display("%0t ahb: hreadyout %b hresp %b", $time, hreadyout, hresp);
      end
    end
  end

  // bus access
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge hclk);
    #100;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(posedge hclk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    while (hready !== 1'b1 && waits < 50) begin
      @(posedge hclk);
      #100;
      waits++;
    end
    @(posedge hclk);
    #100;
  endtask

  // stimulus
  initial begin
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #300;
    rst_n = 1'b1;
    hresetn = 1'b1;

    repeat (20) @(posedge hclk);
    access(1'b1, 12'h000, 32'h1);
    access(1'b0, 12'h008, 32'h0);
    access(1'b0, 12'h010, 32'h0);
    access(1'b1, 12'h004, 32'h1);
    access(1'b0, 12'h014, 32'h0);

    while (clk_edges < RUN_CLK_CYCLES) begin
      @(posedge clk);
    end
    checking_done = 1'b1;

    if (unknown_count == 0 && checked_cycles > 0) begin
      $display("PASS four-state check: no unknown control output in %0d core cycles", checked_cycles);
    end else begin
      $display("FAIL four-state check: %0d unknown samples in %0d core cycles", unknown_count, checked_cycles);
    end
    $finish;
  end

endmodule
