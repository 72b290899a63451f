// Register set written by configuration packets

module cfg_regs (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        scan_en,

  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [63:0] cfg_data,

  output logic [3:0]  window_log2,
  output logic [7:0]  thresh_factor,
  output logic [7:0]  ta_window,
  output logic [2:0]  miss_limit,
  output logic        merge_parent,

  output logic        cb_we,
  output logic [5:0]  cb_addr,
  output logic [27:0] cb_wdata
);

  localparam logic [5:0] ADDR_WINDOW_LOG2   = 6'h00;
  localparam logic [5:0] ADDR_THRESH_FACTOR = 6'h01;
  localparam logic [5:0] ADDR_TA_WINDOW     = 6'h02;
  localparam logic [5:0] ADDR_TABLE_CTRL    = 6'h03;
  localparam logic [5:0] ADDR_CODEBOOK      = 6'h10;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // write decode
  logic write_window;
  logic write_thresh;
  logic write_ta;
  logic write_table;
  logic write_codebook;

  assign write_window = cfg_write & (cfg_addr == ADDR_WINDOW_LOG2);
  assign write_thresh = cfg_write & (cfg_addr == ADDR_THRESH_FACTOR);
  assign write_ta = cfg_write & (cfg_addr == ADDR_TA_WINDOW);
  assign write_table = cfg_write & (cfg_addr == ADDR_TABLE_CTRL);
  assign write_codebook = cfg_write & (cfg_addr == ADDR_CODEBOOK);

  // WINDOW_LOG2, stored already clamped to 3..8
  logic       window_clk;
  logic [3:0] window_value;

  logic [3:0] window_data;

  assign window_data = cfg_data[3:0];
  assign window_value = (window_data < 4'd3) ? 4'd3 : (window_data > 4'd8) ? 4'd8 : window_data;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (rst | write_window),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst)
      window_log2 <= 4'd5;
    else
      window_log2 <= window_value;
  end

  // THRESH_FACTOR
  logic thresh_clk;

  clock_gate u_thresh_gate (
    .clk         (clk),
    .enable      (rst | write_thresh),
    .test_enable (scan_en),
    .gated_clk   (thresh_clk)
  );

  always_ff @(posedge thresh_clk) begin
    if (rst)
      thresh_factor <= 8'h40;
    else
      thresh_factor <= cfg_data[7:0];
  end

  // TA_WINDOW
  logic ta_clk;

  clock_gate u_ta_gate (
    .clk         (clk),
    .enable      (rst | write_ta),
    .test_enable (scan_en),
    .gated_clk   (ta_clk)
  );

  always_ff @(posedge ta_clk) begin
    if (rst)
      ta_window <= 8'd2;
    else
      ta_window <= cfg_data[7:0];
  end

  // TABLE_CTRL, with its own gate for the later merge_parent flop
  logic table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (rst | write_table),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst)
      miss_limit <= 3'd2;
    else if (cfg_data[2:0] == 3'd0)
      miss_limit <= 3'd1;
    else
      miss_limit <= cfg_data[2:0];
  end

  assign merge_parent = 1'b0;

  // codebook write strobe
  logic codebook_clk;

  always_ff @(posedge clk) begin
    if (rst)
      cb_we <= 1'b0;
    else
      cb_we <= write_codebook;
  end

  clock_gate u_codebook_gate (
    .clk         (clk),
    .enable      (rst | write_codebook),
    .test_enable (scan_en),
    .gated_clk   (codebook_clk)
  );

  always_ff @(posedge codebook_clk) begin
    if (rst) begin
      cb_addr <= '0;
      cb_wdata <= '0;
    end else begin
      cb_addr <= cfg_data[5:0];
      cb_wdata <= cfg_data[35:8];
    end
  end

endmodule
