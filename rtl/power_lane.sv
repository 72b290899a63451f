// Power lane: squares the four fields of one bin and sums them into a 25-bit power.
// Each 12-bit field is split into a signed high half and an unsigned low half, and the first stage
// forms the three 6-bit products. The second stage adds them into the squares of each polarization,
// and the sum of the two polarizations leaves the lane unregistered for the collect register in the
// bank channel. With fewer than eight lanes a lane takes bin phase*LANES+LANE of the beat.

module power_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [383:0] beat,
  input  logic         phase,
  input  logic         stage1_enable,
  input  logic         stage2_enable,
  output logic [24:0]  power
);

  localparam int PHASES = (8 + LANES - 1) / LANES;

  // bin select
  logic [47:0] bin_fields;

  if (PHASES == 1) begin : g_one_phase
    assign bin_fields = beat[48*LANE +: 48];
  end else if (LANES + LANE < 8) begin : g_two_phases
    assign bin_fields = phase ? beat[48*(LANES+LANE) +: 48] : beat[48*LANE +: 48];
  end else begin : g_first_phase_only
    assign bin_fields = beat[48*LANE +: 48];
  end

  // half products
  logic [3:0][10:0] high_square;
  logic [3:0][11:0] high_low;
  logic [3:0][11:0] low_square;
  logic [3:0][10:0] high_square_q;
  logic [3:0][11:0] high_low_q;
  logic [3:0][11:0] low_square_q;

  for (genvar f = 0; f < 4; f++) begin : g_field
    logic signed [5:0]  high;
    logic [5:0]         low;
    logic signed [11:0] high_product;
    logic signed [11:0] mixed_product;

    assign high = bin_fields[12*f+6 +: 6];
    assign low = bin_fields[12*f +: 6];
    assign high_product = high * high;
    assign high_square[f] = high_product[10:0];
    assign mixed_product = high * $signed({1'b0, low});
    assign high_low[f] = mixed_product;
    assign low_square[f] = low * low;
  end

  logic stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_enable),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    high_square_q <= high_square;
    high_low_q <= high_low;
    low_square_q <= low_square;
  end

  // polarization sums
  logic [3:0][23:0] field_square;
  logic [1:0][23:0] polar_sum;
  logic [1:0][23:0] polar_sum_q;

  for (genvar f = 0; f < 4; f++) begin : g_square
    assign field_square[f] = {1'b0, high_square_q[f], 12'b0}
                           + {{5{high_low_q[f][11]}}, high_low_q[f], 7'b0}
                           + {12'b0, low_square_q[f]};
  end

  assign polar_sum[0] = field_square[0] + field_square[1];
  assign polar_sum[1] = field_square[2] + field_square[3];

  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_enable),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    polar_sum_q <= polar_sum;
  end

  assign power = {1'b0, polar_sum_q[0]} + {1'b0, polar_sum_q[1]};

endmodule
