// Noise floor and threshold of a searched profile.
// The 256 bins of the last repetition are summed as they are written, four at a time in two halves
// and then into a 40-bit running sum. After beat 31 the mean M = S >> 8 is scaled by the threshold
// factor in two partial products, and T = min(2**32 - 1, (M * F) >> 4) is handed to the search.

module noise_floor (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         scan_en,
  input  logic [7:0]   thresh_factor,

  input  logic         written_valid,
  input  logic         written_first,
  input  logic         written_last,
  input  logic [255:0] written_bins,

  output logic         threshold_valid,
  output logic [31:0]  threshold,

  output logic         idle
);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // half sums
  logic        half_valid;
  logic        half_first;
  logic        half_last;
  logic [1:0][33:0] half_sum;
  logic [1:0][33:0] half_sum_q;
  logic        half_clk;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_sum[h] = 34'(written_bins[128*h +: 32])
                       + 34'(written_bins[128*h+32 +: 32])
                       + 34'(written_bins[128*h+64 +: 32])
                       + 34'(written_bins[128*h+96 +: 32]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_first <= 1'b0;
      half_last <= 1'b0;
    end else begin
      half_valid <= written_valid;
      half_first <= written_first;
      half_last <= written_last;
    end
  end

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (rst | written_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_sum_q <= half_sum;
  end

  // running sum
  logic [39:0] total;
  logic        total_done;
  logic        total_clk;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (rst | half_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (rst)
      total <= '0;
    else if (half_first)
      total <= 40'(half_sum_q[0]) + 40'(half_sum_q[1]);
    else
      total <= total + 40'(half_sum_q[0]) + 40'(half_sum_q[1]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      total_done <= 1'b0;
    else
      total_done <= half_valid & half_last;
  end

  // scaled mean
  logic [31:0] mean;
  logic [35:0] product_low;
  logic [35:0] product_high;
  logic        product_valid;
  logic        product_clk;

  assign mean = total[39:8];

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rst | total_done),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low <= mean * 36'(thresh_factor[3:0]);
    product_high <= mean * 36'(thresh_factor[7:4]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= total_done;
  end

  // threshold
  logic [39:0] scaled;
  logic        threshold_clk;

  assign scaled = 40'(product_low) + {product_high, 4'b0};

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (rst | product_valid),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (|scaled[39:36])
      threshold <= '1;
    else
      threshold <= scaled[35:4];
  end

  always_ff @(posedge clk) begin
    if (rst)
      threshold_valid <= 1'b0;
    else
      threshold_valid <= product_valid;
  end

  assign idle = ~(half_valid | total_done | product_valid | threshold_valid);

endmodule
