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

endmodule
