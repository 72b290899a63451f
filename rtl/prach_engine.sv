// PRACH beam-refinement engine, top level

module prach_engine #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         beam_clk,
  input  logic         beam_rst_n,

  input  logic [383:0] prof_tdata,
  input  logic [31:0]  prof_tuser,
  input  logic         prof_tlast,
  input  logic         prof_tvalid,
  output logic         prof_tready,

  output logic [127:0] rpt_tdata,
  output logic         rpt_tlast,
  output logic         rpt_tvalid,
  input  logic         rpt_tready,

  output logic [63:0]  bcmd_data,
  output logic         bcmd_valid,
  input  logic         bcmd_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic core_rst;
  logic core_rst_beam;
  logic beam_rst;
  logic beam_rst_core;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_core_rst_beam_sync (
    .clk       (beam_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_beam)
  );

  reset_sync u_beam_rst_sync (
    .clk       (beam_clk),
    .rst_n_in  (beam_rst_n),
    .test_mode (test_mode),
    .rst       (beam_rst)
  );

  reset_sync u_beam_rst_core_sync (
    .clk       (core_clk),
    .rst_n_in  (beam_rst_n),
    .test_mode (test_mode),
    .rst       (beam_rst_core)
  );

  // ingress
  logic         ready_int;
  logic [383:0] beat_data;
  logic         lane_valid;
  logic         lane_phase;
  logic [LANES-1:0] lane_select;
  logic         rmw_valid;
  logic [4:0]   rmw_slot;
  logic [4:0]   rmw_beat;
  logic         rmw_first;
  logic         rmw_sum;
  logic         job_push;
  logic         job_searched;
  logic [4:0]   job_slot;
  logic [5:0]   job_root;
  logic [1:0]   job_level;
  logic [6:0]   job_beam;
  logic [6:0]   job_parent;
  logic         job_end;
  logic [7:0]   job_dropped;
  logic         job_full;
  logic         job_almost_full;
  logic         release_valid;
  logic [4:0]   release_slot;
  logic         occ_valid;
  logic         occ_ready;
  logic [4:0]   occ_context;
  logic         front_idle;
  logic         back_idle;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [63:0]  cfg_data;

  prof_ingress #(
    .LANES (LANES)
  ) u_prof_ingress (
    .clk             (core_clk),
    .rst_in          (core_rst),
    .scan_en         (scan_en),
    .prof_tdata      (prof_tdata),
    .prof_tuser      (prof_tuser),
    .prof_tlast      (prof_tlast),
    .prof_tvalid     (prof_tvalid),
    .ready_int       (ready_int),
    .beat_data       (beat_data),
    .lane_valid      (lane_valid),
    .lane_phase      (lane_phase),
    .lane_select     (lane_select),
    .rmw_valid       (rmw_valid),
    .rmw_slot        (rmw_slot),
    .rmw_beat        (rmw_beat),
    .rmw_first       (rmw_first),
    .rmw_sum         (rmw_sum),
    .job_push        (job_push),
    .job_searched    (job_searched),
    .job_slot        (job_slot),
    .job_root        (job_root),
    .job_level       (job_level),
    .job_beam        (job_beam),
    .job_parent      (job_parent),
    .job_end         (job_end),
    .job_dropped     (job_dropped),
    .job_full        (job_full),
    .job_almost_full (job_almost_full),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .occ_valid       (occ_valid),
    .occ_ready       (occ_ready),
    .occ_context     (occ_context),
    .front_idle      (front_idle),
    .back_idle       (back_idle),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  // The handshake falls in the cycle the reset is asserted, ahead of the registered unit resets.
  assign prof_tready = ready_int & ~core_rst;

  // register set
  logic [3:0]  window_log2;
  logic [7:0]  thresh_factor;
  logic [7:0]  ta_window;
  logic [2:0]  miss_limit;
  logic        merge_parent;
  logic        cb_we;
  logic [5:0]  cb_addr;
  logic [27:0] cb_wdata;

  cfg_regs u_cfg_regs (
    .clk           (core_clk),
    .rst_in        (core_rst),
    .scan_en       (scan_en),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .window_log2   (window_log2),
    .thresh_factor (thresh_factor),
    .ta_window     (ta_window),
    .miss_limit    (miss_limit),
    .merge_parent  (merge_parent),
    .cb_we         (cb_we),
    .cb_addr       (cb_addr),
    .cb_wdata      (cb_wdata)
  );

  // power lanes
  logic [LANES*25-1:0] lane_power;
  logic                lane_stage2_enable;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    power_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_power_lane (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .beat          (beat_data),
      .phase         (lane_select[l]),
      .stage1_enable (lane_valid),
      .stage2_enable (lane_stage2_enable),
      .power         (lane_power[25*l +: 25])
    );
  end

  // banks
  logic         search_req;
  logic [4:0]   search_slot;
  logic [4:0]   search_beat;
  logic         search_grant;
  logic [255:0] search_data;
  logic         written_valid;
  logic         written_first;
  logic         written_last;
  logic [255:0] written_bins;
  logic         bank_idle;

  bank_ctrl #(
    .LANES (LANES)
  ) u_bank_ctrl (
    .clk                (core_clk),
    .rst_in             (core_rst),
    .scan_en            (scan_en),
    .lane_valid         (lane_valid),
    .lane_phase         (lane_phase),
    .lane_power         (lane_power),
    .lane_stage2_enable (lane_stage2_enable),
    .rmw_valid          (rmw_valid),
    .rmw_slot           (rmw_slot),
    .rmw_beat           (rmw_beat),
    .rmw_first          (rmw_first),
    .rmw_sum            (rmw_sum),
    .search_req         (search_req),
    .search_slot        (search_slot),
    .search_beat        (search_beat),
    .search_grant       (search_grant),
    .search_data        (search_data),
    .written_valid      (written_valid),
    .written_first      (written_first),
    .written_last       (written_last),
    .written_bins       (written_bins),
    .idle               (bank_idle)
  );

  // noise floor
  logic        threshold_valid;
  logic [31:0] threshold;
  logic        noise_idle;

  noise_floor u_noise_floor (
    .clk             (core_clk),
    .rst_in          (core_rst),
    .scan_en         (scan_en),
    .thresh_factor   (thresh_factor),
    .written_valid   (written_valid),
    .written_first   (written_first),
    .written_last    (written_last),
    .written_bins    (written_bins),
    .threshold_valid (threshold_valid),
    .threshold       (threshold),
    .idle            (noise_idle)
  );

  // peak search
  logic        ev_valid;
  logic        ev_ready;
  logic        ev_end;
  logic [5:0]  ev_preamble;
  logic [7:0]  ev_ta;
  logic [1:0]  ev_level;
  logic [6:0]  ev_beam;
  logic [6:0]  ev_parent;
  logic [31:0] ev_power;
  logic [7:0]  ev_dropped_profiles;
  logic        search_idle;

  peak_search u_peak_search (
    .clk                 (core_clk),
    .rst_in              (core_rst),
    .scan_en             (scan_en),
    .window_log2         (window_log2),
    .job_push            (job_push),
    .job_searched        (job_searched),
    .job_slot            (job_slot),
    .job_root            (job_root),
    .job_level           (job_level),
    .job_beam            (job_beam),
    .job_parent          (job_parent),
    .job_end             (job_end),
    .job_dropped         (job_dropped),
    .job_full            (job_full),
    .job_almost_full     (job_almost_full),
    .threshold_valid     (threshold_valid),
    .threshold           (threshold),
    .search_req          (search_req),
    .search_slot         (search_slot),
    .search_beat         (search_beat),
    .search_grant        (search_grant),
    .search_data         (search_data),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .ev_valid            (ev_valid),
    .ev_ready            (ev_ready),
    .ev_end              (ev_end),
    .ev_preamble         (ev_preamble),
    .ev_ta               (ev_ta),
    .ev_level            (ev_level),
    .ev_beam             (ev_beam),
    .ev_parent           (ev_parent),
    .ev_power            (ev_power),
    .ev_dropped_profiles (ev_dropped_profiles),
    .idle                (search_idle)
  );

  assign front_idle = bank_idle & noise_idle & search_idle;

  // hypothesis tracking, reports and beam commands
  logic rpt_valid_int;
  logic bcmd_valid_int;

  refine_core u_refine_core (
    .core_clk            (core_clk),
    .beam_clk            (beam_clk),
    .core_rst            (core_rst),
    .beam_rst_core       (beam_rst_core),
    .beam_rst            (beam_rst),
    .core_rst_beam       (core_rst_beam),
    .scan_en             (scan_en),
    .occ_valid           (occ_valid),
    .occ_ready           (occ_ready),
    .occ_context         (occ_context),
    .ev_valid            (ev_valid),
    .ev_ready            (ev_ready),
    .ev_end              (ev_end),
    .ev_preamble         (ev_preamble),
    .ev_ta               (ev_ta),
    .ev_level            (ev_level),
    .ev_beam             (ev_beam),
    .ev_parent           (ev_parent),
    .ev_power            (ev_power),
    .ev_dropped_profiles (ev_dropped_profiles),
    .back_idle           (back_idle),
    .cfg_ta_window       (ta_window),
    .cfg_miss_limit      (miss_limit),
    .cfg_merge_parent    (merge_parent),
    .cb_we               (cb_we),
    .cb_addr             (cb_addr),
    .cb_wdata            (cb_wdata),
    .rpt_tdata           (rpt_tdata),
    .rpt_tlast           (rpt_tlast),
    .rpt_valid_int       (rpt_valid_int),
    .rpt_tready          (rpt_tready),
    .bcmd_data           (bcmd_data),
    .bcmd_valid_int      (bcmd_valid_int),
    .bcmd_ready          (bcmd_ready)
  );

  assign rpt_tvalid = rpt_valid_int & ~core_rst;
  assign bcmd_valid = bcmd_valid_int & ~beam_rst;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
