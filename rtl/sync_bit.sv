// Three-flop synchronizer for a level or a toggle
module sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], d};
    end
  end

  assign q = stage[2];

endmodule
