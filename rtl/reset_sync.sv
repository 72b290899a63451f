// Reset synchronizer: asserted asynchronously, released after three clock edges

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic [2:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stages <= 3'b111;
    else
      stages <= {stages[1:0], 1'b0};
  end

  // In test mode the pin drives the reset directly, so that it is controllable during scan.
  assign rst = test_mode ? ~rst_n_in : stages[2];

endmodule
