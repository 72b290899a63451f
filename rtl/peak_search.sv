// Peak search over finished slots, one beat of eight bins per granted read. Profiles wait here in
// order for their threshold, then their beats are read back, reduced to the largest bin in three
// compare stages and merged into the maximum of the cyclic-shift window. A window above threshold
// gives one detection, and a read is issued only while each event it might produce has a place in
// the event queue, so a stalled back end stops the search without losing data.

module peak_search (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         scan_en,
  input  logic [3:0]   window_log2,

  input  logic         job_push,
  input  logic         job_searched,
  input  logic [4:0]   job_slot,
  input  logic [5:0]   job_root,
  input  logic [1:0]   job_level,
  input  logic [6:0]   job_beam,
  input  logic [6:0]   job_parent,
  input  logic         job_end,
  input  logic [7:0]   job_dropped,
  output logic         job_full,
  output logic         job_almost_full,

  input  logic         threshold_valid,
  input  logic [31:0]  threshold,

  output logic         search_req,
  output logic [4:0]   search_slot,
  output logic [4:0]   search_beat,
  input  logic         search_grant,
  input  logic [255:0] search_data,

  output logic         release_valid,
  output logic [4:0]   release_slot,

  output logic         ev_valid,
  input  logic         ev_ready,
  output logic         ev_end,
  output logic [5:0]   ev_preamble,
  output logic [7:0]   ev_ta,
  output logic [1:0]   ev_level,
  output logic [6:0]   ev_beam,
  output logic [6:0]   ev_parent,
  output logic [31:0]  ev_power,
  output logic [7:0]   ev_dropped_profiles,

  output logic         idle
);

  localparam int JOB_DEPTH   = 4;
  localparam int EVENT_DEPTH = 11;
  localparam int STORE_DEPTH = EVENT_DEPTH - 1;

  typedef struct packed {
    logic       searched;
    logic [4:0] slot;
    logic [5:0] root;
    logic [1:0] level;
    logic [6:0] beam;
    logic [6:0] parent;
    logic       occasion_end;
    logic [7:0] dropped;
  } job_t;

  typedef struct packed {
    logic [31:0] threshold;
    logic [5:0]  root;
    logic [1:0]  level;
    logic [6:0]  beam;
    logic [6:0]  parent;
    logic        occasion_end;
    logic [7:0]  dropped;
  } info_t;

  typedef struct packed {
    logic       valid;
    logic       end_only;
    logic [4:0] beat;
    logic       sel;
    logic       job_last;
    logic       pusher;
  } token_t;

  typedef struct packed {
    logic [31:0] value;
    logic [2:0]  bin;
    logic        above;
  } candidate_t;

  typedef struct packed {
    logic        detection;
    logic        occasion_end;
    logic [5:0]  preamble;
    logic [7:0]  ta;
    logic [1:0]  level;
    logic [6:0]  beam;
    logic [6:0]  parent;
    logic [31:0] power;
    logic [7:0]  dropped;
  } event_t;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // window geometry
  logic [2:0] shift;
  logic [4:0] beat_mask;

  assign shift = 3'(window_log2 - 4'd3);
  assign beat_mask = 5'((6'd1 << shift) - 6'd1);

  // job queue
  job_t       job_q [JOB_DEPTH];
  job_t       job_in;
  job_t       head;
  logic [1:0] job_wr;
  logic [1:0] job_rd;
  logic [2:0] job_count;
  logic       job_pop;

  assign job_in = {job_searched, job_slot, job_root, job_level, job_beam, job_parent, job_end, job_dropped};
  assign head = job_q[job_rd];

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (job_push & (job_wr == 2'(i)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    job_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= job_in;
    end

    assign job_q[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_wr <= '0;
      job_rd <= '0;
      job_count <= '0;
    end else begin
      job_wr <= job_wr + 2'(job_push);
      job_rd <= job_rd + 2'(job_pop);
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
    end
  end

  assign job_full = job_count == 3'(JOB_DEPTH);
  assign job_almost_full = job_count >= 3'(JOB_DEPTH - 1);

  // threshold queue
  logic [31:0] threshold_q [JOB_DEPTH];
  logic [1:0]  threshold_wr;
  logic [1:0]  threshold_rd;
  logic [2:0]  threshold_count;
  logic        threshold_pop;

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_threshold
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (threshold_valid & (threshold_wr == 2'(i)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= threshold;
    end

    assign threshold_q[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_wr <= '0;
      threshold_rd <= '0;
      threshold_count <= '0;
    end else begin
      threshold_wr <= threshold_wr + 2'(threshold_valid);
      threshold_rd <= threshold_rd + 2'(threshold_pop);
      threshold_count <= threshold_count + 3'(threshold_valid) - 3'(threshold_pop);
    end
  end

  // issue
  logic       active;
  logic       active_end_only;
  logic       active_end;
  logic [4:0] active_slot;
  logic [4:0] active_beat;
  logic       active_sel;
  logic [1:0] in_use;
  logic [3:0] reserved;
  logic       credit;
  logic       issue;
  logic       issue_last;
  logic       issue_pusher;
  logic       finish;
  logic       head_ready;
  logic       start;

  assign credit = reserved < 4'(EVENT_DEPTH);
  assign search_req = active & ~active_end_only & credit;
  assign search_slot = active_slot;
  assign search_beat = active_beat;

  assign issue = active & credit & (active_end_only | search_grant);
  assign issue_last = active_end_only | (active_beat == 5'd31);
  assign issue_pusher = active_end_only | ((active_beat & beat_mask) == beat_mask)
                      | (issue_last & active_end);
  assign finish = issue & issue_last;

  assign head_ready = (job_count != 3'd0) & (~head.searched | (threshold_count != 3'd0));
  assign start = head_ready & ~in_use[~active_sel] & (~active | finish);
  assign job_pop = start;
  assign threshold_pop = start & head.searched;

  assign release_valid = issue & ~active_end_only & (active_beat == 5'd31);
  assign release_slot = active_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      active_sel <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      active_sel <= ~active_sel;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (rst | start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (rst) begin
      active_end_only <= 1'b0;
      active_end <= 1'b0;
      active_slot <= '0;
    end else begin
      active_end_only <= ~head.searched;
      active_end <= head.occasion_end;
      active_slot <= head.slot;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst | start | issue),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst | start)
      active_beat <= '0;
    else
      active_beat <= active_beat + 5'd1;
  end

  // job information
  // Two entries alternate, one for the job being issued and one for the job still in the
  // compare stages.
  info_t info_q [2];

  for (genvar s = 0; s < 2; s++) begin : g_info
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (start & (active_sel != 1'(s)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    info_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= {threshold_q[threshold_rd], head.root, head.level, head.beam, head.parent,
                    head.occasion_end, head.dropped};
    end

    assign info_q[s] = entry;
  end

  // tokens of issued beats and ends
  token_t [7:1] token;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 7; k++)
        token[k] <= '0;
    end else begin
      token[1] <= {issue, active_end_only, active_beat, active_sel, issue_last, issue_pusher};
      for (int k = 2; k <= 7; k++)
        token[k] <= token[k-1];
    end
  end

  // beat capture
  logic [7:0][31:0] bins_q;
  logic        bins_clk;

  clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (rst | (token[3].valid & ~token[3].end_only)),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    bins_q <= search_data;
  end

  // compare tree, lowest bin wins a tie
  candidate_t pair   [4];
  candidate_t pair_q [4];
  candidate_t quad   [2];
  candidate_t quad_q [2];
  candidate_t best;
  candidate_t best_q;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic upper;

    assign upper = bins_q[2*i+1] > bins_q[2*i];
    assign pair[i] = upper ? {bins_q[2*i+1], 2'(i), 1'b1, 1'b0} : {bins_q[2*i], 2'(i), 1'b0, 1'b0};
  end

  // The threshold is compared here, beside the second compare level, to keep it out of the merge.
  info_t       pair_info;
  logic [31:0] pair_threshold;

  assign pair_info = info_q[token[5].sel];
  assign pair_threshold = pair_info.threshold;

  for (genvar i = 0; i < 2; i++) begin : g_quad
    logic upper;
    logic upper_above;
    logic lower_above;

    candidate_t lower_in;
    candidate_t upper_in;

    assign lower_in = pair_q[2*i];
    assign upper_in = pair_q[2*i+1];
    assign upper = upper_in.value > lower_in.value;
    assign upper_above = upper_in.value > pair_threshold;
    assign lower_above = lower_in.value > pair_threshold;
    assign quad[i] = upper ? {upper_in.value, upper_in.bin, upper_above}
                           : {lower_in.value, lower_in.bin, lower_above};
  end

  candidate_t quad_low;
  candidate_t quad_high;

  assign quad_low = quad_q[0];
  assign quad_high = quad_q[1];
  assign best = (quad_high.value > quad_low.value) ? quad_high : quad_low;

  logic pair_clk;
  logic quad_clk;
  logic best_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (rst | (token[4].valid & ~token[4].end_only)),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (rst | (token[5].valid & ~token[5].end_only)),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (rst | (token[6].valid & ~token[6].end_only)),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int i = 0; i < 4; i++)
      pair_q[i] <= pair[i];
  end

  always_ff @(posedge quad_clk) begin
    for (int i = 0; i < 2; i++)
      quad_q[i] <= quad[i];
  end

  always_ff @(posedge best_clk) begin
    best_q <= best;
  end

  // window merge
  token_t      tail;
  info_t       tail_info;
  logic [4:0]  tail_position;
  logic [4:0]  tail_window;
  logic        tail_data;
  logic        tail_window_last;
  logic        run_wins;
  logic [31:0] run_value;
  logic [7:0]  run_ta;
  logic        run_above;
  logic [31:0] merged_value;
  logic [7:0]  merged_ta;
  logic        merged_above;
  logic        detect;
  logic        tail_end;
  logic        merge_push;
  event_t      merge_event;

  assign tail = token[7];
  assign tail_info = info_q[tail.sel];
  assign tail_position = tail.beat & beat_mask;
  assign tail_window = tail.beat >> shift;
  assign tail_data = tail.valid & ~tail.end_only;
  assign tail_window_last = tail_position == beat_mask;

  assign run_wins = (tail_position != 5'd0) & (run_value >= best_q.value);
  assign merged_value = run_wins ? run_value : best_q.value;
  assign merged_ta = run_wins ? run_ta : {tail_position, best_q.bin};
  assign merged_above = run_wins ? run_above : best_q.above;

  assign detect = tail_data & tail_window_last & merged_above;
  assign tail_end = tail.valid & tail.job_last & tail_info.occasion_end;
  assign merge_push = detect | tail_end;

  assign merge_event = {detect, tail_end, tail_info.root + 6'(tail_window), merged_ta, tail_info.level,
                     tail_info.beam, tail_info.parent, merged_value, tail_info.dropped};

  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (rst | (tail_data & ~tail_window_last)),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_value <= merged_value;
    run_ta <= merged_ta;
    run_above <= merged_above;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start & (active_sel != 1'(s)))
          in_use[s] <= 1'b1;
        else if (tail.valid & tail.job_last & (tail.sel == 1'(s)))
          in_use[s] <= 1'b0;
      end
    end
  end

  // event register
  logic   push;
  logic   push_unused;
  event_t event_in;
  logic   event_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
      push_unused <= 1'b0;
    end else begin
      push <= merge_push;
      push_unused <= tail.valid & tail.pusher & ~merge_push;
    end
  end

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (rst | merge_push),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_in <= merge_event;
  end

  // event queue
  event_t     out_q;
  logic       out_valid;
  event_t     store_q [STORE_DEPTH];
  logic [3:0] store_wr;
  logic [3:0] store_rd;
  logic [3:0] store_count;
  logic       transfer;
  logic       out_split;
  logic       out_done;
  logic       out_free;
  logic       store_pop;
  logic       push_direct;
  logic       store_push;
  event_t     out_next;

  assign transfer = out_valid & ev_ready;
  assign out_split = out_q.detection & out_q.occasion_end;
  assign out_done = transfer & ~out_split;
  assign out_free = ~out_valid | out_done;
  assign store_pop = out_free & (store_count != 4'd0);
  assign push_direct = push & out_free & (store_count == 4'd0);
  assign store_push = push & ~push_direct;

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (store_push & (store_wr == 4'(i)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    event_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= event_in;
    end

    assign store_q[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_wr <= '0;
      store_rd <= '0;
      store_count <= '0;
    end else begin
      if (store_push)
        store_wr <= (store_wr == 4'(STORE_DEPTH - 1)) ? 4'd0 : store_wr + 4'd1;
      if (store_pop)
        store_rd <= (store_rd == 4'(STORE_DEPTH - 1)) ? 4'd0 : store_rd + 4'd1;
      store_count <= store_count + 4'(store_push) - 4'(store_pop);
    end
  end

  always_comb begin
    out_next = out_q;
    if (store_pop)
      out_next = store_q[store_rd];
    else if (push_direct)
      out_next = event_in;
    else
      out_next.detection = 1'b0;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rst | store_pop | push_direct | (transfer & out_split)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst)
      out_q <= '0;
    else
      out_q <= out_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= store_pop | push_direct;
  end

  assign ev_valid = out_valid;
  assign ev_end = out_q.occasion_end & ~out_q.detection;
  assign ev_preamble = out_q.preamble;
  assign ev_ta = out_q.ta;
  assign ev_level = out_q.level;
  assign ev_beam = out_q.beam;
  assign ev_parent = out_q.parent;
  assign ev_power = out_q.power;
  assign ev_dropped_profiles = out_q.dropped;

  // event credit
  logic credit_take;

  assign credit_take = issue & issue_pusher;

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= '0;
    else
      reserved <= reserved + 4'(credit_take) - 4'(push_unused) - 4'(out_done);
  end

  // idle
  // Idle waits two cycles after the last event transfer, so that back_idle has seen the event.
  logic [1:0] recent_transfer;

  always_ff @(posedge clk) begin
    if (rst)
      recent_transfer <= '0;
    else
      recent_transfer <= {recent_transfer[0], transfer};
  end

  logic tokens_idle;

  always_comb begin
    tokens_idle = 1'b1;
    for (int k = 1; k <= 7; k++)
      tokens_idle = tokens_idle & ~token[k].valid;
  end

  assign idle = ~active & (job_count == 3'd0) & (threshold_count == 3'd0) & (reserved == 4'd0)
              & tokens_idle & ~push_unused & (recent_transfer == 2'b00);

endmodule
