// Hypothesis tracking, tree descent, reports and beam lists
module refine_core (
  input  logic         core_clk,
  input  logic         beam_clk,
  input  logic         core_rst,
  input  logic         beam_rst_core,
  input  logic         beam_rst,
  input  logic         core_rst_beam,
  input  logic         scan_en,

  input  logic         occ_valid,
  output logic         occ_ready,
  input  logic [4:0]   occ_context,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic         ev_end,
  input  logic [5:0]   ev_preamble,
  input  logic [7:0]   ev_ta,
  input  logic [1:0]   ev_level,
  input  logic [6:0]   ev_beam,
  input  logic [6:0]   ev_parent,
  input  logic [31:0]  ev_power,
  input  logic [7:0]   ev_dropped_profiles,

  output logic         back_idle,

  input  logic [7:0]   cfg_ta_window,
  input  logic [2:0]   cfg_miss_limit,
  // Reserved for the later merge rule and not used in this revision
  input  logic         cfg_merge_parent,
  input  logic         cb_we,
  input  logic [5:0]   cb_addr,
  input  logic [27:0]  cb_wdata,

  output logic [127:0] rpt_tdata,
  output logic         rpt_tlast,
  output logic         rpt_valid_int,
  input  logic         rpt_tready,

  output logic [63:0]  bcmd_data,
  output logic         bcmd_valid_int,
  input  logic         bcmd_ready
);

  // Boundary hand-over
  logic        bnd_taken;
  logic [4:0]  bnd_context;
  logic [7:0]  bnd_dropped_detections;
  logic [7:0]  bnd_dropped_profiles;
  logic        scan_has_list;
  logic [15:0] scan_narrow_hits;
  logic        scan_allow;
  logic        scan_valid;
  logic [3:0]  scan_index;
  logic        scan_entry_valid;
  logic [5:0]  scan_preamble;
  logic [1:0]  scan_level;
  logic [7:0]  scan_ta;
  logic [6:0]  scan_best;
  logic [6:0]  scan_parent;
  logic [31:0] scan_power;
  logic        scan_hit;
  logic [2:0]  scan_miss;
  logic        settled_valid;
  logic [1:0]  settled_level;
  logic [6:0]  settled_parent;
  logic [2:0]  settled_miss;
  logic        table_busy;

  // Reports
  logic        report_push;
  logic        report_status;
  logic        report_last;
  logic [5:0]  report_preamble;
  logic [7:0]  report_ta;
  logic [6:0]  report_beam;
  logic [6:0]  report_parent;
  logic [31:0] report_power;
  logic [15:0] report_occasion;
  logic [4:0]  report_context;
  logic [7:0]  report_dropped_detections;
  logic [7:0]  report_dropped_profiles;
  logic [4:0]  report_free;

  // Beam lists
  logic             parent_push;
  logic [5:0]       parent_address;
  logic             pass_start;
  logic [4:0]       pass_context;
  logic [15:0]      pass_occasion;
  logic             sched_busy;
  logic             bnd_busy;
  logic [1:0]       list_request;
  logic [5:0]       list_last_0;
  logic [5:0]       list_last_1;
  logic [1:0]       list_done;
  logic [1:0]       list_read;
  logic [5:0]       list_read_address;
  logic [63:0]      list_read_data_0;
  logic [63:0]      list_read_data_1;

  hyp_table u_hyp_table (
    .clk                    (core_clk),
    .core_rst               (core_rst),
    .scan_en                (scan_en),
    .occ_valid              (occ_valid),
    .occ_ready              (occ_ready),
    .occ_context            (occ_context),
    .ev_valid               (ev_valid),
    .ev_ready               (ev_ready),
    .ev_end                 (ev_end),
    .ev_preamble            (ev_preamble),
    .ev_ta                  (ev_ta),
    .ev_level               (ev_level),
    .ev_beam                (ev_beam),
    .ev_parent              (ev_parent),
    .ev_power               (ev_power),
    .ev_dropped_profiles    (ev_dropped_profiles),
    .cfg_ta_window          (cfg_ta_window),
    .cfg_miss_limit         (cfg_miss_limit),
    .bnd_taken              (bnd_taken),
    .bnd_context            (bnd_context),
    .bnd_dropped_detections (bnd_dropped_detections),
    .bnd_dropped_profiles   (bnd_dropped_profiles),
    .scan_has_list          (scan_has_list),
    .scan_narrow_hits       (scan_narrow_hits),
    .scan_allow             (scan_allow),
    .scan_valid             (scan_valid),
    .scan_index             (scan_index),
    .scan_entry_valid       (scan_entry_valid),
    .scan_preamble          (scan_preamble),
    .scan_level             (scan_level),
    .scan_ta                (scan_ta),
    .scan_best              (scan_best),
    .scan_parent            (scan_parent),
    .scan_power             (scan_power),
    .scan_hit               (scan_hit),
    .scan_miss              (scan_miss),
    .settled_valid          (settled_valid),
    .settled_level          (settled_level),
    .settled_parent         (settled_parent),
    .settled_miss           (settled_miss),
    .table_busy             (table_busy)
  );

  descent_ctrl u_descent_ctrl (
    .clk                       (core_clk),
    .core_rst                  (core_rst),
    .scan_en                   (scan_en),
    .cfg_miss_limit            (cfg_miss_limit),
    .bnd_taken                 (bnd_taken),
    .bnd_context               (bnd_context),
    .bnd_dropped_detections    (bnd_dropped_detections),
    .bnd_dropped_profiles      (bnd_dropped_profiles),
    .scan_has_list             (scan_has_list),
    .scan_narrow_hits          (scan_narrow_hits),
    .scan_allow                (scan_allow),
    .scan_valid                (scan_valid),
    .scan_index                (scan_index),
    .scan_entry_valid          (scan_entry_valid),
    .scan_preamble             (scan_preamble),
    .scan_level                (scan_level),
    .scan_ta                   (scan_ta),
    .scan_best                 (scan_best),
    .scan_parent               (scan_parent),
    .scan_power                (scan_power),
    .scan_hit                  (scan_hit),
    .scan_miss                 (scan_miss),
    .settled_valid             (settled_valid),
    .settled_level             (settled_level),
    .settled_parent            (settled_parent),
    .settled_miss              (settled_miss),
    .report_free               (report_free),
    .report_push               (report_push),
    .report_status             (report_status),
    .report_last               (report_last),
    .report_preamble           (report_preamble),
    .report_ta                 (report_ta),
    .report_beam               (report_beam),
    .report_parent             (report_parent),
    .report_power              (report_power),
    .report_occasion           (report_occasion),
    .report_context            (report_context),
    .report_dropped_detections (report_dropped_detections),
    .report_dropped_profiles   (report_dropped_profiles),
    .sched_busy                (sched_busy),
    .parent_push               (parent_push),
    .parent_address            (parent_address),
    .pass_start                (pass_start),
    .pass_context              (pass_context),
    .pass_occasion             (pass_occasion),
    .bnd_busy                  (bnd_busy)
  );

  report_unit u_report_unit (
    .clk                (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .push               (report_push),
    .status             (report_status),
    .last               (report_last),
    .preamble           (report_preamble),
    .ta                 (report_ta),
    .beam               (report_beam),
    .parent             (report_parent),
    .power              (report_power),
    .occasion           (report_occasion),
    .occasion_context   (report_context),
    .dropped_detections (report_dropped_detections),
    .dropped_profiles   (report_dropped_profiles),
    .free               (report_free),
    .rpt_tdata          (rpt_tdata),
    .rpt_tlast          (rpt_tlast),
    .rpt_valid_int      (rpt_valid_int),
    .rpt_tready         (rpt_tready)
  );

  child_sched u_child_sched (
    .clk               (core_clk),
    .core_rst          (core_rst),
    .beam_rst_core     (beam_rst_core),
    .scan_en           (scan_en),
    .cb_we             (cb_we),
    .cb_addr           (cb_addr),
    .cb_wdata          (cb_wdata),
    .parent_push       (parent_push),
    .parent_address    (parent_address),
    .pass_start        (pass_start),
    .pass_context      (pass_context),
    .pass_occasion     (pass_occasion),
    .sched_busy        (sched_busy),
    .list_request      (list_request),
    .list_last_0       (list_last_0),
    .list_last_1       (list_last_1),
    .list_done         (list_done),
    .beam_clk          (beam_clk),
    .list_read         (list_read),
    .list_read_address (list_read_address),
    .list_read_data_0  (list_read_data_0),
    .list_read_data_1  (list_read_data_1)
  );

  beam_cmd u_beam_cmd (
    .beam_clk          (beam_clk),
    .beam_rst          (beam_rst),
    .core_rst_beam     (core_rst_beam),
    .scan_en           (scan_en),
    .list_request      (list_request),
    .list_last_0       (list_last_0),
    .list_last_1       (list_last_1),
    .list_done         (list_done),
    .list_read         (list_read),
    .list_read_address (list_read_address),
    .list_read_data_0  (list_read_data_0),
    .list_read_data_1  (list_read_data_1),
    .bcmd_data         (bcmd_data),
    .bcmd_valid_int    (bcmd_valid_int),
    .bcmd_ready        (bcmd_ready)
  );

  assign back_idle = ~table_busy & ~bnd_busy & ~sched_busy;

endmodule
