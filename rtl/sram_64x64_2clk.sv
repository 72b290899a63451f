// Beam-list macro wrapper, written on one clock and read on another
module sram_64x64_2clk (
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  // No access during scan shift
  fakeregfile_64x64 u_ram (
    .wclk      (wclk),
    .wen_in    (we & ~scan_en),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (re & ~scan_en),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
