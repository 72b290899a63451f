// Simulation model of fakeram7_64x28: read-first, registered read data
module fakeram7_64x28 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [27:0] rd_out;
  input      [5:0]  addr_in;
  input             we_in;
  input      [27:0] wd_in;
  input             clk;
  input             ce_in;

  reg [27:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
