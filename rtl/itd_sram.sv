module itd_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // hold the macro off during shift, because shifting toggles the flops that drive ce and we
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
