// Report buffer of sixteen entries in front of the rpt_* output register
module report_unit (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic         status,
  input  logic         last,
  input  logic [5:0]   preamble,
  input  logic [7:0]   ta,
  input  logic [6:0]   beam,
  input  logic [6:0]   parent,
  input  logic [31:0]  power,
  input  logic [15:0]  occasion,
  input  logic [4:0]   occasion_context,
  input  logic [7:0]   dropped_detections,
  input  logic [7:0]   dropped_profiles,
  output logic [4:0]   free,

  output logic [127:0] rpt_tdata,
  output logic         rpt_tlast,
  output logic         rpt_valid_int,
  input  logic         rpt_tready
);

  localparam int WIDTH = 98;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // Buffer
  logic [WIDTH-1:0]       push_word;
  logic [15:0][WIDTH-1:0] buffer;
  logic [15:0]            buffer_last;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             count;
  logic [4:0]             count_kept;
  logic [4:0]             count_taken;
  logic                   load_out;

  assign push_word = {status, preamble, ta, beam, parent, power, occasion, occasion_context, dropped_detections, dropped_profiles};

  // Input register
  // The push is decided at the end of a long descent-scan path, and a slot's
  // clock gate samples its enable early, so the push and its word are
  // registered before they reach the slots. A report is one cycle later.
  logic             push_q;
  logic             last_q;
  logic [WIDTH-1:0] word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
    word_q <= push_word;
    last_q <= last;
  end

  for (genvar i = 0; i < 16; i++) begin : g_slot
    localparam logic [3:0] SLOT = i;

    logic             slot_clk;
    logic [WIDTH-1:0] slot_word;
    logic             slot_last;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push_q & (write_pointer == SLOT)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= word_q;
      slot_last <= last_q;
    end

    assign buffer[SLOT] = slot_word;
    assign buffer_last[SLOT] = slot_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push_q) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load_out) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= load_out ? count_taken : count_kept;
    end
  end

  // rpt_tready comes late, so it only selects between the two counts.
  assign count_kept = count + {4'd0, push_q};
  assign count_taken = count_kept - 5'd1;

  assign free = 5'd16 - count - {4'd0, push_q};

  // Output register
  logic             out_clk;
  logic             out_valid;
  logic             out_last;
  logic [WIDTH-1:0] out_word;

  assign load_out = (~out_valid | rpt_tready) & (count != 5'd0);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else begin
      out_last <= buffer_last[read_pointer];
      out_word <= buffer[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= 1'b1;
    end else if (rpt_tready) begin
      out_valid <= 1'b0;
    end
  end

  // Report format
  logic        out_status;
  logic [5:0]  out_preamble;
  logic [7:0]  out_ta;
  logic [6:0]  out_beam;
  logic [6:0]  out_parent;
  logic [31:0] out_power;
  logic [15:0] out_occasion;
  logic [4:0]  out_context;
  logic [7:0]  out_dropped_detections;
  logic [7:0]  out_dropped_profiles;

  assign {out_status, out_preamble, out_ta, out_beam, out_parent, out_power, out_occasion, out_context, out_dropped_detections, out_dropped_profiles} = out_word;

  assign rpt_tdata = {27'd0, out_dropped_profiles, out_dropped_detections, out_context, out_occasion, out_power,
                      out_parent, out_status ? 2'd0 : 2'd2, out_beam, out_ta, out_preamble, 1'b0, out_status};
  assign rpt_tlast = out_last;
  assign rpt_valid_int = out_valid;

endmodule
