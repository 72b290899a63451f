// Wrapper of one 256x64 single-port bank

module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  // The chip enable is held low in scan shift, so that shifting never writes the array.
  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & ~scan_en)
  );

endmodule
