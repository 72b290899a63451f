// Boundary scan of the old table, one entry a cycle in index order, once the table has moved to the shadow set.
// Each entry gives at most one report and one parent to list, and its state after the boundary goes back to
// the table for the record write. The scan waits for room for all of its reports and, if it lists anything,
// for the scheduler to finish the previous pass.
module descent_ctrl (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [2:0]  cfg_miss_limit,

  input  logic        bnd_taken,
  input  logic [4:0]  bnd_context,
  input  logic [7:0]  bnd_dropped_detections,
  input  logic [7:0]  bnd_dropped_profiles,

  input  logic        scan_has_list,
  input  logic [15:0] scan_narrow_hits,
  output logic        scan_allow,
  input  logic        scan_valid,
  input  logic [3:0]  scan_index,
  input  logic        scan_entry_valid,
  input  logic [5:0]  scan_preamble,
  input  logic [1:0]  scan_level,
  input  logic [7:0]  scan_ta,
  input  logic [6:0]  scan_best,
  input  logic [6:0]  scan_parent,
  input  logic [31:0] scan_power,
  input  logic        scan_hit,
  input  logic [2:0]  scan_miss,
  output logic        settled_valid,
  output logic [1:0]  settled_level,
  output logic [6:0]  settled_parent,
  output logic [2:0]  settled_miss,

  input  logic [4:0]  report_free,
  output logic        report_push,
  output logic        report_status,
  output logic        report_last,
  output logic [5:0]  report_preamble,
  output logic [7:0]  report_ta,
  output logic [6:0]  report_beam,
  output logic [6:0]  report_parent,
  output logic [31:0] report_power,
  output logic [15:0] report_occasion,
  output logic [4:0]  report_context,
  output logic [7:0]  report_dropped_detections,
  output logic [7:0]  report_dropped_profiles,

  input  logic        sched_busy,
  output logic        parent_push,
  output logic [5:0]  parent_address,
  output logic        pass_start,
  output logic [4:0]  pass_context,
  output logic [15:0] pass_occasion,

  output logic        bnd_busy
);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // Occasion index and the boundary's own figures
  logic        occasion_clk;
  logic [15:0] occasion;
  logic        job_clk;
  logic [15:0] job_occasion;
  logic [4:0]  job_context;
  logic [7:0]  job_dropped_detections;
  logic [7:0]  job_dropped_profiles;

  clock_gate u_occasion_gate (
    .clk         (clk),
    .enable      (bnd_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (occasion_clk)
  );

  always_ff @(posedge occasion_clk) begin
    if (rst) begin
      occasion <= 16'd0;
    end else begin
      occasion <= occasion + 16'd1;
    end
  end

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (bnd_taken),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_occasion <= occasion;
    job_context <= bnd_context;
    job_dropped_detections <= bnd_dropped_detections;
    job_dropped_profiles <= bnd_dropped_profiles;
  end

  // Room for every report of the boundary
  logic [4:0] narrow_count;
  logic [4:0] reports_needed;
  logic       pass_pending;

  always_comb begin
    narrow_count = 5'd0;
    for (int e = 0; e < 16; e++) begin
      narrow_count = narrow_count + {4'd0, scan_narrow_hits[e]};
    end
  end

  assign reports_needed = (narrow_count == 5'd0) ? 5'd1 : narrow_count;
  assign scan_allow = (report_free >= reports_needed) & ~pass_pending & (~scan_has_list | ~sched_busy);

  // Entry outcome
  logic       entry_report;
  logic       entry_lists;
  logic [5:0] entry_list_address;
  logic       last_entry;
  logic       detection_last;

  hyp_boundary u_rule (
    .valid        (scan_entry_valid),
    .level        (scan_level),
    .hit          (scan_hit),
    .best         (scan_best),
    .parent       (scan_parent),
    .miss         (scan_miss),
    .miss_limit   (cfg_miss_limit),
    .report       (entry_report),
    .lists        (entry_lists),
    .list_address (entry_list_address),
    .next_valid   (settled_valid),
    .next_level   (settled_level),
    .next_parent  (settled_parent),
    .next_miss    (settled_miss)
  );

  assign last_entry = scan_index == 4'hf;
  assign detection_last = ((scan_narrow_hits >> scan_index) >> 1) == 16'd0;

  // Reports in entry order, or one status report
  assign report_push = scan_valid & (entry_report | (last_entry & (narrow_count == 5'd0)));
  assign report_status = ~entry_report;
  assign report_last = report_status | detection_last;
  assign report_preamble = entry_report ? scan_preamble : 6'd0;
  assign report_ta = entry_report ? scan_ta : 8'd0;
  assign report_beam = entry_report ? scan_best : 7'd0;
  assign report_parent = entry_report ? scan_parent : 7'd0;
  assign report_power = entry_report ? scan_power : 32'd0;
  assign report_occasion = job_occasion;
  assign report_context = job_context;
  assign report_dropped_detections = report_last ? job_dropped_detections : 8'd0;
  assign report_dropped_profiles = report_last ? job_dropped_profiles : 8'd0;

  // Parents listed once per boundary
  logic        mask_clk;
  logic [63:0] listed;

  assign parent_push = scan_valid & entry_lists & ~listed[entry_list_address];
  assign parent_address = entry_list_address;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (parent_push | (scan_valid & last_entry) | rst),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst | (scan_valid & last_entry)) begin
      listed <= 64'd0;
    end else begin
      listed[entry_list_address] <= 1'b1;
    end
  end

  // Scheduler pass after the scan
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_pending <= 1'b0;
    end else begin
      pass_pending <= scan_valid & last_entry;
    end
  end

  assign pass_start = pass_pending;
  assign pass_context = job_context;
  assign pass_occasion = job_occasion;
  assign bnd_busy = pass_pending;

endmodule
