// Codebook macro wrapper
module sram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic        scan_en
);

  // No access during scan shift
  fakeram7_64x28 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & ~scan_en)
  );

endmodule
