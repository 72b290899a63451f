// Hypothesis table of the occasion in progress, with a shadow set and the records of all 32 contexts.
// Each search event is compared with the sixteen active entries while it is registered, and in the next
// cycle the lowest match is picked from flops and updated, with only the entry that the previous detection
// changed decided again. The shadow set is loaded with the next occasion's table in the background and
// swaps with the active set in one cycle at the boundary, after which it is scanned and written back.
module hyp_table (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        occ_valid,
  output logic        occ_ready,
  input  logic [4:0]  occ_context,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic        ev_end,
  input  logic [5:0]  ev_preamble,
  input  logic [7:0]  ev_ta,
  input  logic [1:0]  ev_level,
  input  logic [6:0]  ev_beam,
  input  logic [6:0]  ev_parent,
  input  logic [31:0] ev_power,
  input  logic [7:0]  ev_dropped_profiles,

  input  logic [7:0]  cfg_ta_window,
  input  logic [2:0]  cfg_miss_limit,

  output logic        bnd_taken,
  output logic [4:0]  bnd_context,
  output logic [7:0]  bnd_dropped_detections,
  output logic [7:0]  bnd_dropped_profiles,

  output logic        scan_has_list,
  output logic [15:0] scan_narrow_hits,
  input  logic        scan_allow,
  output logic        scan_valid,
  output logic [3:0]  scan_index,
  output logic        scan_entry_valid,
  output logic [5:0]  scan_preamble,
  output logic [1:0]  scan_level,
  output logic [7:0]  scan_ta,
  output logic [6:0]  scan_best,
  output logic [6:0]  scan_parent,
  output logic [31:0] scan_power,
  output logic        scan_hit,
  output logic [2:0]  scan_miss,
  input  logic        settled_valid,
  input  logic [1:0]  settled_level,
  input  logic [6:0]  settled_parent,
  input  logic [2:0]  settled_miss,

  output logic        table_busy
);

  localparam logic [1:0] SHADOW_IDLE = 2'd0;
  localparam logic [1:0] SHADOW_LOAD = 2'd1;
  localparam logic [1:0] SHADOW_READY = 2'd2;
  localparam logic [1:0] SHADOW_JOB = 2'd3;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // Occasion-start FIFO
  logic [3:0][4:0] occ_fifo;
  logic [1:0]      occ_read;
  logic [1:0]      occ_write;
  logic [2:0]      occ_count;
  logic            occ_push;
  logic            occ_clk;
  logic            have_head;
  logic            have_second;
  logic [4:0]      head_context;
  logic [4:0]      second_context;

  assign occ_ready = (occ_count != 3'd4) & ~rst;
  assign occ_push = occ_valid & occ_ready;

  clock_gate u_occ_gate (
    .clk         (clk),
    .enable      (occ_push),
    .test_enable (scan_en),
    .gated_clk   (occ_clk)
  );

  always_ff @(posedge occ_clk) begin
    occ_fifo[occ_write] <= occ_context;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occ_read <= 2'd0;
      occ_write <= 2'd0;
      occ_count <= 3'd0;
    end else begin
      if (occ_push) begin
        occ_write <= occ_write + 2'd1;
      end
      if (bnd_taken) begin
        occ_read <= occ_read + 2'd1;
      end
      occ_count <= occ_count + {2'd0, occ_push} - {2'd0, bnd_taken};
    end
  end

  assign have_head = occ_count != 3'd0;
  assign have_second = occ_count > 3'd1;
  assign head_context = occ_fifo[occ_read];
  assign second_context = occ_fifo[occ_read + 2'd1];

  // Event acceptance
  logic [4:0] active_context;
  logic       det_valid;
  logic       det_end;
  logic       end_waiting;
  logic       in_place;
  logic       ev_take;

  assign in_place = have_head & (head_context == active_context);
  assign end_waiting = det_valid & det_end;
  assign ev_ready = in_place & ~end_waiting & ~rst;
  assign ev_take = ev_valid & ev_ready;

  // Event bounds
  logic [8:0] ta_sum;
  logic [7:0] ev_ta_low;
  logic [7:0] ev_ta_high;
  logic [6:0] ev_beam_below;
  logic [6:0] ev_beam_above;
  logic       ev_has_below;
  logic       ev_has_above;

  assign ta_sum = {1'b0, ev_ta} + {1'b0, cfg_ta_window};
  assign ev_ta_low = (ev_ta > cfg_ta_window) ? ev_ta - cfg_ta_window : 8'd0;
  assign ev_ta_high = ta_sum[8] ? 8'hff : ta_sum[7:0];
  assign ev_beam_below = ev_beam - 7'd1;
  assign ev_beam_above = ev_beam + 7'd1;
  assign ev_has_below = ev_beam != 7'd0;
  assign ev_has_above = ev_beam != 7'h7f;

  // Active set
  logic [15:0]       match_plain;
  logic [15:0]       match_after_hit;
  logic [15:0]       weaker;
  logic [15:0]       win;
  logic [15:0]       take;
  logic [15:0]       allocate;
  logic              swap_all;
  logic              settle_all;
  logic [15:0]       entry_lists;
  logic [15:0]       active_valid;
  logic [15:0][5:0]  active_preamble;
  logic [15:0][1:0]  active_level;
  logic [15:0][7:0]  active_ta;
  logic [15:0][6:0]  active_best;
  logic [15:0][6:0]  active_parent;
  logic [15:0][31:0] active_power;
  logic [15:0]       active_hit;
  logic [15:0][2:0]  active_miss;

  logic [15:0]       shadow_valid;
  logic [15:0][5:0]  shadow_preamble;
  logic [15:0][1:0]  shadow_level;
  logic [15:0][7:0]  shadow_ta;
  logic [15:0][6:0]  shadow_best;
  logic [15:0][6:0]  shadow_parent;
  logic [15:0][31:0] shadow_power;
  logic [15:0]       shadow_hit;
  logic [15:0][2:0]  shadow_miss;

  // Detection stage
  logic        det_clk;
  logic [5:0]  det_preamble;
  logic [1:0]  det_level;
  logic [7:0]  det_ta;
  logic [6:0]  det_beam;
  logic [6:0]  det_parent;
  logic [31:0] det_power;
  logic [7:0]  det_dropped_profiles;
  logic [15:0] det_match_plain;
  logic [15:0] det_match_after_hit;
  logic [15:0] det_weaker;
  logic        follows;
  logic        det_follows;
  logic        det_weaker_than_last;
  logic        det_go;

  // The entry that the detection now in the loop updates is compared again, as the detection left it.
  assign follows = (det_preamble == ev_preamble) & (det_level == ev_level) & (det_ta >= ev_ta_low) & (det_ta <= ev_ta_high) &
                   ((det_beam == ev_beam) | (ev_has_below & (det_beam == ev_beam_below)) | (ev_has_above & (det_beam == ev_beam_above)));

  clock_gate u_det_gate (
    .clk         (clk),
    .enable      (ev_take),
    .test_enable (scan_en),
    .gated_clk   (det_clk)
  );

  always_ff @(posedge det_clk) begin
    det_end <= ev_end;
    det_preamble <= ev_preamble;
    det_level <= ev_level;
    det_ta <= ev_ta;
    det_beam <= ev_beam;
    det_parent <= ev_parent;
    det_power <= ev_power;
    det_dropped_profiles <= ev_dropped_profiles;
    det_match_plain <= match_plain;
    det_match_after_hit <= match_after_hit;
    det_weaker <= weaker;
    det_follows <= follows;
    det_weaker_than_last <= ev_power > det_power;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= ev_take | (end_waiting & ~bnd_taken);
    end
  end

  assign det_go = det_valid & ~det_end;

  // Loop
  //
  // Each entry's match comes from one of three registered comparisons, chosen by what the
  // previous detection did to the entry. It did nothing, it hit, or it hit and left its own
  // power, beam and TA there (as an allocation does). In the last case those fields reach
  // the entry a cycle late.
  logic [15:0] use_plain;
  logic [15:0] use_after_hit;
  logic [15:0] took;
  logic [15:0] match;
  logic [15:0] stronger;
  logic [3:0]  group_match;
  logic        any_match;

  always_ff @(posedge clk) begin
    use_plain <= ~(win | allocate);
    use_after_hit <= win & ~take;
    took <= take | allocate;
  end

  for (genvar e = 0; e < 16; e++) begin : g_match
    assign match[e] = (use_plain[e] & det_match_plain[e]) | (use_after_hit[e] & det_match_after_hit[e]) | (took[e] & det_follows);
    assign stronger[e] = took[e] ? det_weaker_than_last : det_weaker[e];
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_match[g] = |match[4 * g +: 4];
  end

  assign any_match = |group_match;

  // Free entries, found a cycle ahead from the valid bits. An allocation in the
  // previous cycle used the first free entry, so the second one is next.
  logic [15:0] free;
  logic [15:0] first_free;
  logic [15:0] second_free;
  logic [15:0] first_free_q;
  logic [15:0] second_free_q;
  logic        allocated_q;
  logic [15:0] next_free;
  logic        any_free;

  assign free = ~active_valid;

  for (genvar e = 0; e < 16; e++) begin : g_free
    localparam logic [15:0] BELOW = (16'd1 << e) - 16'd1;
    assign first_free[e] = free[e] & ~|(free & BELOW);
    assign second_free[e] = free[e] & ~first_free[e] & ~|(free & ~first_free & BELOW);
  end

  always_ff @(posedge clk) begin
    first_free_q <= first_free;
    second_free_q <= second_free;
    allocated_q <= |allocate;
  end

  assign next_free = allocated_q ? second_free_q : first_free_q;
  assign any_free = |next_free;

  // Lowest index wins, in groups of four
  for (genvar e = 0; e < 16; e++) begin : g_pick
    localparam int GROUP = e / 4;
    localparam logic [3:0] BELOW_IN_GROUP = (4'd1 << (e % 4)) - 4'd1;
    localparam logic [3:0] GROUPS_BELOW = (4'd1 << GROUP) - 4'd1;
    assign win[e] = det_go & match[e] & ~|(match[4 * GROUP +: 4] & BELOW_IN_GROUP) & ~|(group_match & GROUPS_BELOW);
    assign allocate[e] = det_go & ~any_match & next_free[e];
    assign take[e] = win[e] & stronger[e];
  end

  // Power, beam and TA of the loop's winner, stored a cycle later
  logic        store_clk;
  logic [7:0]  store_ta;
  logic [6:0]  store_beam;
  logic [31:0] store_power;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (det_go),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_ta <= det_ta;
    store_beam <= det_beam;
    store_power <= det_power;
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    hyp_entry u_entry (
      .clk             (clk),
      .rst             (rst),
      .ev_preamble     (ev_preamble),
      .ev_level        (ev_level),
      .ev_ta_low       (ev_ta_low),
      .ev_ta_high      (ev_ta_high),
      .ev_beam         (ev_beam),
      .ev_beam_below   (ev_beam_below),
      .ev_has_below    (ev_has_below),
      .ev_beam_above   (ev_beam_above),
      .ev_has_above    (ev_has_above),
      .ev_parent       (ev_parent),
      .ev_power        (ev_power),
      .match_plain     (match_plain[e]),
      .match_after_hit (match_after_hit[e]),
      .weaker          (weaker[e]),
      .det_preamble    (det_preamble),
      .det_level       (det_level),
      .det_parent      (det_parent),
      .win             (win[e]),
      .allocate        (allocate[e]),
      .store           (took[e]),
      .store_ta        (store_ta),
      .store_beam      (store_beam),
      .store_power     (store_power),
      .swap            (swap_all),
      .swap_valid      (shadow_valid[e]),
      .swap_preamble   (shadow_preamble[e]),
      .swap_level      (shadow_level[e]),
      .swap_ta         (shadow_ta[e]),
      .swap_best       (shadow_best[e]),
      .swap_parent     (shadow_parent[e]),
      .swap_miss       (shadow_miss[e]),
      .settle          (settle_all),
      .miss_limit      (cfg_miss_limit),
      .lists           (entry_lists[e]),
      .valid           (active_valid[e]),
      .preamble        (active_preamble[e]),
      .level           (active_level[e]),
      .ta              (active_ta[e]),
      .best            (active_best[e]),
      .parent          (active_parent[e]),
      .power           (active_power[e]),
      .hit             (active_hit[e]),
      .miss            (active_miss[e])
    );
  end

  // Dropped detections
  logic       drop;
  logic       dropped_clk;
  logic [7:0] dropped_detections;

  assign drop = det_go & ~any_match & ~any_free;

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (drop | bnd_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (rst | bnd_taken) begin
      dropped_detections <= 8'd0;
    end else if (dropped_detections != 8'hff) begin
      dropped_detections <= dropped_detections + 8'd1;
    end
  end

  // Boundary and occasion-start swaps
  //
  // The choice is registered a cycle before it takes effect, so that the swap and settle
  // selects, which reach every entry flop, start at a flop.
  logic [1:0] shadow_state;
  logic [4:0] load_context;
  logic       next_differs;
  logic       head_differs;
  logic       chosen;
  logic       choose_swap;
  logic       choose_settle;
  logic       choose_start;
  logic       boundary_swap;
  logic       boundary_settle;
  logic       start_swap;
  logic       snapshot;
  logic       context_clk;

  assign head_differs = have_head & (head_context != active_context);
  assign next_differs = have_second & (second_context != active_context);
  assign chosen = boundary_swap | boundary_settle | start_swap;
  assign choose_swap = end_waiting & next_differs & (shadow_state == SHADOW_READY) & (load_context == second_context) & ~chosen;
  assign choose_settle = end_waiting & ~next_differs & (shadow_state == SHADOW_IDLE) & ~chosen;
  assign choose_start = ~det_valid & head_differs & (shadow_state == SHADOW_READY) & (load_context == head_context) & ~chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary_swap <= 1'b0;
      boundary_settle <= 1'b0;
      start_swap <= 1'b0;
    end else begin
      boundary_swap <= choose_swap;
      boundary_settle <= choose_settle;
      start_swap <= choose_start;
    end
  end

  assign bnd_taken = boundary_swap | boundary_settle;
  assign swap_all = boundary_swap | start_swap;
  assign settle_all = boundary_settle;
  assign snapshot = bnd_taken | start_swap;

  assign bnd_context = active_context;
  assign bnd_dropped_detections = dropped_detections;
  assign bnd_dropped_profiles = det_dropped_profiles;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (swap_all | rst),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (rst) begin
      active_context <= 5'd0;
    end else begin
      active_context <= load_context;
    end
  end

  // Shadow sequencing
  logic       target_valid;
  logic [4:0] target_context;
  logic       load_start;
  logic       load_clk;
  logic [3:0] load_count;
  logic       load_empty;
  logic       load_read;
  logic       capture;
  logic [2:0] capture_pair;
  logic       load_done;
  logic       job_report;
  logic       job_write;
  logic       job_list;
  logic       job_running;
  logic [3:0] job_index;
  logic [4:0] job_context;
  logic       job_done;
  logic       job_clk;
  logic       scan_request;
  logic [31:0] record_valid;
  logic        record_clk;

  assign target_valid = head_differs | next_differs;
  assign target_context = head_differs ? head_context : second_context;
  assign load_start = (shadow_state == SHADOW_IDLE) & ~snapshot & target_valid;
  assign load_empty = (shadow_state == SHADOW_LOAD) & ~record_valid[load_context];
  assign load_read = (shadow_state == SHADOW_LOAD) & record_valid[load_context] & ~load_count[3];
  assign capture = (shadow_state == SHADOW_LOAD) & record_valid[load_context] & (load_count != 4'd0);
  assign capture_pair = load_count[2:0] - 3'd1;
  assign load_done = load_empty | (capture & load_count[3]);
  assign job_done = (shadow_state == SHADOW_JOB) & job_running & (job_index == 4'hf);

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_start),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_context <= target_context;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_state <= SHADOW_IDLE;
    end else begin
      case (shadow_state)
        SHADOW_IDLE: begin
          if (snapshot) begin
            shadow_state <= SHADOW_JOB;
          end else if (target_valid) begin
            shadow_state <= SHADOW_LOAD;
          end
        end
        SHADOW_LOAD: begin
          if (load_done) begin
            shadow_state <= SHADOW_READY;
          end
        end
        SHADOW_READY: begin
          if (snapshot) begin
            shadow_state <= SHADOW_JOB;
          end else if (~target_valid | (target_context != load_context)) begin
            shadow_state <= SHADOW_IDLE;
          end
        end
        default: begin
          if (job_done) begin
            shadow_state <= SHADOW_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_state == SHADOW_LOAD) begin
      load_count <= load_count + 4'd1;
    end else begin
      load_count <= 4'd0;
    end
  end

  // Job on the shadow set
  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_report <= bnd_taken;
    job_write <= swap_all;
    job_list <= bnd_taken & (|entry_lists);
    job_context <= active_context;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_running <= 1'b0;
      job_index <= 4'd0;
    end else if (snapshot) begin
      job_running <= start_swap;
      job_index <= 4'd0;
    end else if (scan_request & scan_allow) begin
      job_running <= 1'b1;
    end else if (job_done) begin
      job_running <= 1'b0;
    end else if (job_running) begin
      job_index <= job_index + 4'd1;
    end
  end

  assign scan_request = (shadow_state == SHADOW_JOB) & ~job_running;
  assign scan_has_list = job_list;
  assign scan_valid = (shadow_state == SHADOW_JOB) & job_running & job_report;
  assign scan_index = job_index;

  for (genvar e = 0; e < 16; e++) begin : g_narrow
    assign scan_narrow_hits[e] = shadow_valid[e] & shadow_hit[e] & shadow_level[e][1];
  end

  assign scan_entry_valid = shadow_valid[job_index];
  assign scan_preamble = shadow_preamble[job_index];
  assign scan_level = shadow_level[job_index];
  assign scan_ta = shadow_ta[job_index];
  assign scan_best = shadow_best[job_index];
  assign scan_parent = shadow_parent[job_index];
  assign scan_power = shadow_power[job_index];
  assign scan_hit = shadow_hit[job_index];
  assign scan_miss = shadow_miss[job_index];

  // Context record valid bits
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((job_done & job_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      record_valid <= 32'd0;
    end else begin
      record_valid[job_context] <= 1'b1;
    end
  end

  // Record macros, even entries in A and odd entries in B
  logic        write_a;
  logic        write_b;
  logic [7:0]  record_address;
  logic [33:0] record_word;
  logic [63:0] record_a_data;
  logic [63:0] record_b_data;

  assign write_a = (shadow_state == SHADOW_JOB) & job_running & job_write & ~job_index[0];
  assign write_b = (shadow_state == SHADOW_JOB) & job_running & job_write & job_index[0];
  assign record_address = load_read ? {load_context, load_count[2:0]} : {job_context, job_index[3:1]};

  always_comb begin
    if (job_report) begin
      record_word = {settled_miss, settled_parent, scan_best, scan_ta, settled_level, scan_preamble, settled_valid};
    end else begin
      record_word = {scan_miss, scan_parent, scan_best, scan_ta, scan_level, scan_preamble, scan_entry_valid};
    end
  end

  sram_256x64 rec_a (
    .clk     (clk),
    .ce      (load_read | write_a),
    .we      (write_a),
    .addr    (record_address),
    .wdata   ({30'd0, record_word}),
    .rdata   (record_a_data),
    .scan_en (scan_en)
  );

  sram_256x64 rec_b (
    .clk     (clk),
    .ce      (load_read | write_b),
    .we      (write_b),
    .addr    (record_address),
    .wdata   ({30'd0, record_word}),
    .rdata   (record_b_data),
    .scan_en (scan_en)
  );

  // Shadow set, one clock gate per pair of entries
  for (genvar p = 0; p < 8; p++) begin : g_shadow
    localparam int EVEN = 2 * p;
    localparam int ODD = 2 * p + 1;

    logic             pair_clk;
    logic [1:0]       pair_valid;
    logic [1:0][5:0]  pair_preamble;
    logic [1:0][1:0]  pair_level;
    logic [1:0][7:0]  pair_ta;
    logic [1:0][6:0]  pair_best;
    logic [1:0][6:0]  pair_parent;
    logic [1:0][31:0] pair_power;
    logic [1:0]       pair_hit;
    logic [1:0][2:0]  pair_miss;

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (snapshot | load_empty | (capture & (capture_pair == p))),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (snapshot) begin
        pair_valid <= {active_valid[ODD], active_valid[EVEN]};
        pair_preamble <= {active_preamble[ODD], active_preamble[EVEN]};
        pair_level <= {active_level[ODD], active_level[EVEN]};
        pair_ta <= {active_ta[ODD], active_ta[EVEN]};
        pair_best <= {active_best[ODD], active_best[EVEN]};
        pair_parent <= {active_parent[ODD], active_parent[EVEN]};
        pair_power <= {active_power[ODD], active_power[EVEN]};
        pair_hit <= {active_hit[ODD], active_hit[EVEN]};
        pair_miss <= {active_miss[ODD], active_miss[EVEN]};
      end else if (load_empty) begin
        pair_valid <= 2'b00;
      end else begin
        pair_valid <= {record_b_data[0], record_a_data[0]};
        pair_preamble <= {record_b_data[6:1], record_a_data[6:1]};
        pair_level <= {record_b_data[8:7], record_a_data[8:7]};
        pair_ta <= {record_b_data[16:9], record_a_data[16:9]};
        pair_best <= {record_b_data[23:17], record_a_data[23:17]};
        pair_parent <= {record_b_data[30:24], record_a_data[30:24]};
        pair_miss <= {record_b_data[33:31], record_a_data[33:31]};
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_half
      assign shadow_valid[EVEN + k] = pair_valid[k];
      assign shadow_preamble[EVEN + k] = pair_preamble[k];
      assign shadow_level[EVEN + k] = pair_level[k];
      assign shadow_ta[EVEN + k] = pair_ta[k];
      assign shadow_best[EVEN + k] = pair_best[k];
      assign shadow_parent[EVEN + k] = pair_parent[k];
      assign shadow_power[EVEN + k] = pair_power[k];
      assign shadow_hit[EVEN + k] = pair_hit[k];
      assign shadow_miss[EVEN + k] = pair_miss[k];
    end
  end

  // A boundary is pending or in its scan
  assign table_busy = det_valid | ((shadow_state == SHADOW_JOB) & job_report);

endmodule
