// Self-checking top-level testbench of prach_engine
`timescale 1ns/1ps

module prach_engine_tb;
  import prach_model::*;

  localparam real BEAM_PERIOD = 3.2;
  localparam real BEAM_PHASE = 0.731;
  localparam real MIN_RESET = 16 * BEAM_PERIOD;
  localparam int RELEASE_CYCLES = 32;
  localparam int MAX_FAILURES = 20;

  // A pre-reset command may still start this long after a core reset, while the reset crosses to beam_clk.
  localparam real CORE_RESET_REACH = 8 * BEAM_PERIOD;

  // Lists made up to this long after a beam reset ends may have been abandoned with it.
  localparam real BEAM_RESET_REACH = 16 * BEAM_PERIOD;

  // Both outcomes are allowed within this reach, and a list has no start latency, so the bench cannot see
  // the core side leave the beam reset a few cycles early (one more list goes out whole) or a request
  // synchronizer that the reset does not clear (a list handed over in the last reset cycles starts earlier).

  // Ports

  logic core_clk = 0;
  logic beam_clk = 0;
  logic core_rst_n = 0;
  logic beam_rst_n = 0;
  logic [383:0] prof_tdata = '0;
  logic [31:0] prof_tuser = '0;
  logic prof_tlast = 0;
  logic prof_tvalid = 0;
  logic prof_tready;
  logic [127:0] rpt_tdata;
  logic rpt_tlast;
  logic rpt_tvalid;
  logic rpt_tready = 1;
  logic [63:0] bcmd_data;
  logic bcmd_valid;
  logic bcmd_ready = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  prach_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .beam_clk(beam_clk),
    .beam_rst_n(beam_rst_n),
    .prof_tdata(prof_tdata),
    .prof_tuser(prof_tuser),
    .prof_tlast(prof_tlast),
    .prof_tvalid(prof_tvalid),
    .prof_tready(prof_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .bcmd_data(bcmd_data),
    .bcmd_valid(bcmd_valid),
    .bcmd_ready(bcmd_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.0;
  bit trace = 0;

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(BEAM_PHASE);
    forever #(BEAM_PERIOD / 2.0) beam_clk = ~beam_clk;
  end

  // Shared state

  engine_model model = new();
  random_source rng = new(1);
  random_source ready_rng = new(2);

  bit checking = 0;
  bit trace_on = 0;
  int failures = 0;
  longint core_cycle = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Profile source

  typedef struct {
    logic [383:0] data;
    logic [31:0] user;
    logic last;
    int idle;
  } source_beat_t;

  source_beat_t source_queue[$];
  source_beat_t source_current;
  bit source_holding = 0;
  int source_idle = 0;

  // The source is the correlator, which no engine reset reaches, so a presented beat stays until taken.
  always @(posedge core_clk) begin
    if (prof_tvalid && prof_tready) source_holding = 0;
    if (!source_holding && source_queue.size() != 0) begin
      source_current = source_queue.pop_front();
      source_holding = 1;
      source_idle = source_current.idle;
    end
    if (source_holding && source_idle == 0) begin
      prof_tvalid <= 1;
      prof_tdata <= source_current.data;
      prof_tuser <= source_current.user;
      prof_tlast <= source_current.last;
    end else begin
      prof_tvalid <= 0;
      if (source_holding) source_idle--;
    end
  end

  function automatic bit source_busy();
    return source_holding || source_queue.size() != 0 || prof_tvalid;
  endfunction

  function automatic void push_beat(logic [383:0] data, logic [31:0] user, logic last, int idle);
    source_beat_t item;
    item.data = data;
    item.user = user;
    item.last = last;
    item.idle = idle;
    source_queue.push_back(item);
  endfunction

  function automatic void send_profile(profile item, int idle = 0);
    for (int k = 0; k < BEATS; k++)
      push_beat(item.beat_data(k), item.beat_user(k), k == BEATS - 1, (k == 0) ? idle : 0);
  endfunction

  function automatic void send_config(config_packet item, int idle = 0);
    logic [383:0] data;
    data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(),
            rng.next(), 32'h0, 64'h0};
    data[63:0] = item.data;
    push_beat(data, item.beat_user(), 1'b1, idle);
  endfunction

  function automatic void send_register(int address, logic [63:0] data, int idle = 0);
    config_packet item;
    item = new(address, data);
    send_config(item, idle);
  endfunction

  function automatic void send_reserved_beat(int idle = 0);
    logic [31:0] user;
    user = rng.next();
    user[1:0] = KIND_RESERVED;
    push_beat({12{rng.next()}}, user, 1'b1, idle);
  endfunction

  // Sink readiness

  int report_ready_percent = 100;
  int command_ready_percent = 100;

  always @(posedge core_clk)
    rpt_tready <= (report_ready_percent >= 100) ? 1'b1 :
                  (report_ready_percent <= 0) ? 1'b0 : ready_rng.chance(report_ready_percent);

  always @(posedge beam_clk)
    bcmd_ready <= (command_ready_percent >= 100) ? 1'b1 :
                  (command_ready_percent <= 0) ? 1'b0 : ready_rng.chance(command_ready_percent);

  // Expected outputs

  class expected_list;
    beam_list list;
    int sent;
    bit cuttable;
    bit has_deadline;
    real start_deadline;
  endclass

  report_t expected_reports[$];
  expected_list expected_lists[$];
  bit beam_reset_reach = 0;
  real beam_reset_reach_end = 0;
  int reports_lost = 0;
  int lists_cut = 0;

  // observed detection reports, for the tests' own checks
  logic [127:0] observed_detections[$];
  beam_list observed_lists[$];

  function automatic void collect_model_outputs();
    while (model.reports.size() != 0) expected_reports.push_back(model.reports.pop_front());
    while (model.lists.size() != 0) begin
      expected_list item;
      item = new();
      item.list = model.lists.pop_front();
      item.sent = 0;
      item.cuttable = beam_reset_reach || !beam_rst_n;
      item.has_deadline = 0;
      item.start_deadline = 0;
      expected_lists.push_back(item);
    end
    while (model.errors.size() != 0) fail({"testbench setup: ", model.errors.pop_front()});
  endfunction

  // Accepted beats

  int accepted_beats = 0;
  int accepted_profiles = 0;
  int accepted_last_beats = 0;
  real last_beat_time = 0;
  bit measuring = 0;
  int measured_profiles = 0;
  longint measure_first_cycle = 0;
  longint measure_last_cycle = 0;
  longint profile_first_cycle = 0;
  real shortest_beat_interval = 1.0e9;

  always @(posedge core_clk) begin
    if (checking && prof_tvalid && prof_tready) begin
      model.beat(prof_tdata, prof_tuser, prof_tlast);
      collect_model_outputs();
      accepted_beats++;
      if (prof_tuser[1:0] == KIND_FIRST) begin
        accepted_profiles++;
        profile_first_cycle = core_cycle;
        if (measuring && measured_profiles == 0) measure_first_cycle = core_cycle;
      end
      if (prof_tlast && prof_tuser[1:0] == KIND_BODY) begin
        accepted_last_beats++;
        last_beat_time = $realtime;
        if (measuring) begin
          real interval;
          measured_profiles++;
          measure_last_cycle = core_cycle;
          interval = real'(core_cycle - profile_first_cycle) / real'(BEATS - 1);
          if (interval < shortest_beat_interval) shortest_beat_interval = interval;
        end
      end
    end
  end

  // Reset events

  bit core_reset_since_edge = 0;
  bit beam_reset_since_edge = 0;
  real last_reset_time = -1.0e9;
  int core_resets = 0;
  int beam_resets = 0;

  always @(negedge core_rst_n) begin
    core_reset_since_edge = 1;
    last_reset_time = $realtime;
    if (checking) begin
      core_resets++;
      model.core_reset();
      reports_lost += expected_reports.size();
      expected_reports.delete();
      foreach (expected_lists[i]) begin
        if (!expected_lists[i].has_deadline) begin
          expected_lists[i].has_deadline = 1;
          expected_lists[i].start_deadline = $realtime + CORE_RESET_REACH;
        end
        expected_lists[i].cuttable = 1;
      end
    end
  end

  always @(negedge beam_rst_n) begin
    beam_reset_since_edge = 1;
    last_reset_time = $realtime;
    if (checking) begin
      beam_resets++;
      beam_reset_reach = 1;
      foreach (expected_lists[i]) expected_lists[i].cuttable = 1;
    end
  end

  always @(posedge beam_rst_n) begin
    beam_reset_reach_end = $realtime + BEAM_RESET_REACH;
  end

  always @(posedge beam_clk)
    if (beam_reset_reach && beam_rst_n && $realtime > beam_reset_reach_end) beam_reset_reach = 0;

  // Core-domain port rules

  bit report_waiting = 0;
  logic [127:0] report_held_data;
  logic report_held_last;
  int release_edges = -1;
  bit occasion_open = 0;
  logic [15:0] occasion_current = '0;
  logic [15:0] occasion_next = '0;

  always @(posedge core_clk) begin
    if (checking) begin
      bit in_reset;
      in_reset = core_reset_since_edge || !core_rst_n;

      // handshake outputs held low in reset
      if (in_reset && prof_tready) fail("prof_tready high while core_rst_n is asserted");
      if (in_reset && rpt_tvalid) fail("rpt_tvalid high while core_rst_n is asserted");

      // report held until taken
      if (report_waiting && !in_reset) begin
        if (!rpt_tvalid) fail("rpt_tvalid withdrawn without a transfer");
        else if (rpt_tdata != report_held_data || rpt_tlast != report_held_last)
          fail("rpt_tdata or rpt_tlast changed while waiting for rpt_tready");
      end
      report_waiting = rpt_tvalid && !rpt_tready;
      report_held_data = rpt_tdata;
      report_held_last = rpt_tlast;

      // first access after a core reset
      if (in_reset) release_edges = -1;
      else if (release_edges >= 0) begin
        if (!prof_tvalid) release_edges = -1;
        else if (prof_tready) release_edges = -1;
        else begin
          release_edges++;
          if (release_edges >= RELEASE_CYCLES) begin
            fail($sformatf("no beat accepted within %0d core_clk cycles after core reset", RELEASE_CYCLES));
            release_edges = -1;
          end
        end
      end

      if (rpt_tvalid && rpt_tready && !in_reset) check_report(rpt_tdata, rpt_tlast);
    end
    core_reset_since_edge = 0;
  end

  always @(posedge core_rst_n) release_edges = 0;

  always @(negedge core_rst_n) begin
    occasion_open = 0;
    occasion_next = '0;
  end

  function automatic void check_report(logic [127:0] data, logic last);
    report_t expected;

    // one rpt_tlast per occasion, occasions in order
    if (occasion_open && data[79:64] != occasion_current)
      fail($sformatf("report of occasion %0d before rpt_tlast of occasion %0d", data[79:64], occasion_current));
    if (!occasion_open && data[79:64] != occasion_next)
      fail($sformatf("report of occasion %0d where occasion %0d was next", data[79:64], occasion_next));
    if (data[1:0] == 2'd1 && !last) fail("status report without rpt_tlast");
    occasion_current = data[79:64];
    occasion_open = !last;
    if (last) occasion_next = data[79:64] + 16'd1;

    if (data[1:0] == 2'd0) observed_detections.push_back(data);

    if (expected_reports.size() == 0) begin
      fail({"unexpected report: ", describe_report(data, last)});
      return;
    end
    expected = expected_reports.pop_front();
    if (expected.data != data || expected.last != last)
      fail({"report mismatch\n    seen     ", describe_report(data, last),
            "\n    expected ", describe_report(expected.data, expected.last)});
  endfunction

  // Beam-domain port rules

  bit command_waiting = 0;
  logic [63:0] command_held;
  bit command_previous_valid = 0;
  bit command_previous_transfer = 0;
  real command_start = 0;
  beam_list command_open = null;
  real command_open_start = 0;
  int parent_counts [logic [8:0]];

  always @(posedge beam_clk) begin
    if (checking) begin
      bit in_reset;
      in_reset = beam_reset_since_edge || !beam_rst_n;

      if (in_reset && bcmd_valid) fail("bcmd_valid high while beam_rst_n is asserted");

      // command held until taken
      if (command_waiting && !in_reset) begin
        if (!bcmd_valid) fail("bcmd_valid withdrawn without a transfer");
        else if (bcmd_data != command_held) fail("bcmd_data changed while waiting for bcmd_ready");
      end
      command_waiting = bcmd_valid && !bcmd_ready;
      command_held = bcmd_data;

      if (bcmd_valid && (!command_previous_valid || command_previous_transfer)) command_start = $realtime;
      command_previous_valid = bcmd_valid;
      command_previous_transfer = bcmd_valid && bcmd_ready;

      if (bcmd_valid && bcmd_ready && !in_reset) check_command(bcmd_data);
    end
    beam_reset_since_edge = 0;
  end

  // With scan_en low, list words reach bcmd_data only in the cycle after the read that fetched them, so a
  // list buffer whose read enable stays high sends the same commands.
  function automatic void check_command(logic [63:0] data);
    logic [8:0] parent_key;

    // list framing, each parent once in a list
    if (data[63]) begin
      // a list cut by a reset, or started just before one, ends without list_end
      if (command_open != null && last_reset_time < command_open_start - CORE_RESET_REACH)
        fail("list start before the end of the previous list");
      command_open_start = command_start;
      command_open = new();
      command_open.occasion = data[36:21];
      command_open.context_index = data[20:16];
      observed_lists.push_back(command_open);
      parent_counts.delete();
    end else if (command_open == null) begin
      fail({"command outside a list: ", describe_command(data)});
    end else if (data[36:21] != command_open.occasion || data[20:16] != command_open.context_index) begin
      fail({"command of another occasion inside a list: ", describe_command(data)});
    end
    if (command_open != null) command_open.commands.push_back(data);
    parent_key = {data[8:7], data[15:9]};
    if (parent_counts.exists(parent_key)) parent_counts[parent_key]++;
    else parent_counts[parent_key] = 1;
    if (parent_counts[parent_key] > 4)
      fail($sformatf("children of parent %0d listed twice in one list", data[15:9]));
    if (data[62]) command_open = null;

    match_command(data);
  endfunction

  function automatic void match_command(logic [63:0] data);
    forever begin
      expected_list head;
      if (expected_lists.size() == 0) begin
        fail({"unexpected beam command: ", describe_command(data)});
        return;
      end
      head = expected_lists[0];

      // no command of a list from before a core reset may start once that reset has reached the beam side
      if (head.has_deadline && command_start > head.start_deadline) begin
        lists_cut++;
        void'(expected_lists.pop_front());
        continue;
      end

      if (head.list.commands[head.sent] == data) begin
        head.sent++;
        if (head.sent == head.list.commands.size()) void'(expected_lists.pop_front());
        return;
      end
      if (!head.cuttable) begin
        fail({"beam command mismatch\n    seen     ", describe_command(data),
              "\n    expected ", describe_command(head.list.commands[head.sent])});
        void'(expected_lists.pop_front());
        return;
      end
      lists_cut++;
      void'(expected_lists.pop_front());
    end
  endfunction

  // Port trace for comparing RTL revisions

  always @(posedge core_clk)
    if (trace_on)
      $display("TRACE %0d %b%b %b%b%b %h %h %b%b %h %b%b%b %h %b%b %h %h", core_cycle, core_rst_n, beam_rst_n,
               prof_tvalid, prof_tready, prof_tlast, prof_tuser, prof_tdata, rpt_tvalid, rpt_tready, rpt_tdata,
               rpt_tlast, bcmd_valid, bcmd_ready, bcmd_data, scan_en, test_mode, scan_in, scan_out);

  // Waiting

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_source_empty(int limit = 200000);
    int waited;
    waited = 0;
    while (source_busy()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("profile source stalled");
        return;
      end
    end
  endtask

  function automatic bit lists_owed();
    foreach (expected_lists[i]) if (!expected_lists[i].cuttable) return 1;
    return 0;
  endfunction

  // All beats taken, every report and every list that cannot have been abandoned seen.
  task automatic drain(int limit = 100000);
    int waited;
    int quiet;
    wait_source_empty(limit);
    waited = 0;
    while (expected_reports.size() != 0 || lists_owed()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("outputs owed after %0d cycles: %0d reports, %0d lists", limit, expected_reports.size(),
                       expected_lists.size()));
        expected_reports.delete();
        expected_lists.delete();
        return;
      end
    end

    // abandoned lists may still be finishing
    if (expected_lists.size() != 0) begin
      quiet = 0;
      while (quiet < 64 && expected_lists.size() != 0) begin
        @(posedge beam_clk);
        quiet = bcmd_valid ? 0 : quiet + 1;
      end
      lists_cut += expected_lists.size();
      expected_lists.delete();
    end
  endtask

  function automatic real edge_distance(real half_period, real phase);
    real position;
    position = $realtime - phase;
    position = position - $floor(position / half_period) * half_period;
    return (position < half_period - position) ? position : half_period - position;
  endfunction

  // A reset edge is never placed on a clock edge, so that the checks above see it on one side.
  task automatic clear_of_edges();
    while (edge_distance(BEAM_PERIOD / 2.0, BEAM_PHASE) < 0.05 || edge_distance(core_period / 2.0, 0.0) < 0.05)
      #(0.07);
  endtask

  task automatic core_reset_pulse(real length = MIN_RESET);
    clear_of_edges();
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  task automatic beam_reset_pulse(real length = MIN_RESET);
    clear_of_edges();
    beam_rst_n = 0;
    #(length);
    beam_rst_n = 1;
  endtask

  task automatic both_reset_pulse(real length = MIN_RESET);
    clear_of_edges();
    core_rst_n = 0;
    beam_rst_n = 0;
    #(length);
    core_rst_n = 1;
    beam_rst_n = 1;
  endtask

  // a point between core_clk edges
  task automatic off_edge();
    @(posedge core_clk);
    #(core_period * 0.29);
  endtask

  task automatic wait_accepted_beats(int count, int limit = 200000);
    int waited;
    waited = 0;
    while (accepted_beats < count) begin
      @(posedge core_clk);
      #(0.001);
      waited++;
      if (waited > limit) begin
        fail($sformatf("beat %0d never accepted", count));
        return;
      end
    end
  endtask

  // Scenes

  typedef struct {
    int window;
    int ta;
    int narrow;
    int amplitude;
  } user_t;

  user_t nobody[$];
  int window_width = 32;
  int noise_amplitude = 48;
  int next_slot = 0;

  function automatic user_t make_user(int window, int ta, int narrow, int amplitude = 1000);
    user_t user;
    user.window = window;
    user.ta = ta;
    user.narrow = narrow;
    user.amplitude = amplitude;
    return user;
  endfunction

  // Beams cover four children each, and a beam next to the user's sees 40% of its amplitude.
  function automatic int user_amplitude(user_t user, int level, int beam);
    int own;
    own = user.narrow >> (2 * (LEVEL_NARROW - level));
    if (beam == own) return user.amplitude;
    if (beam == own - 1 || beam == own + 1) return user.amplitude * 2 / 5;
    return 0;
  endfunction

  function automatic int take_slot();
    int slot;
    slot = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    return slot;
  endfunction

  function automatic profile make_profile(int slot, bit first, bit last, int context_index, int level, int beam,
                                          int parent, int root, bit ends_occasion, user_t users[$]);
    profile item;
    item = new(slot, first, last, context_index, level, beam, parent, root, ends_occasion);
    item.add_noise(rng, noise_amplitude);
    foreach (users[i]) begin
      int amplitude;
      amplitude = user_amplitude(users[i], level, beam);
      if (amplitude != 0) item.set_peak((users[i].window * window_width + users[i].ta) % BINS, amplitude);
    end
    return item;
  endfunction

  typedef struct {
    int level;
    int beam;
    int parent;
  } beam_t;

  function automatic beam_t make_beam(int level, int beam, int parent);
    beam_t item;
    item.level = level;
    item.beam = beam;
    item.parent = parent;
    return item;
  endfunction

  // One occasion over the given beams, with every repetition of a beam in its own slot.
  function automatic int send_occasion(int context_index, int root, beam_t beams[$], int repetitions,
                                       user_t users[$], int idle = 0, bit ends_occasion = 1);
    int slots[$];
    foreach (beams[i]) slots.push_back(take_slot());
    for (int r = 0; r < repetitions; r++)
      foreach (beams[i]) begin
        profile item;
        item = make_profile(slots[i], r == 0, r == repetitions - 1, context_index, beams[i].level, beams[i].beam,
                            beams[i].parent, root, ends_occasion && r == repetitions - 1 && i == beams.size() - 1,
                            users);
        send_profile(item, (r == 0 && i == 0) ? idle : 0);
      end
    return beams.size() * repetitions;
  endfunction

  function automatic void add_wide_beams(ref beam_t beams[$], input int first, input int count);
    for (int b = first; b < first + count; b++) beams.push_back(make_beam(LEVEL_WIDE, b, 0));
  endfunction

  // the beams that the last boundary of a context listed
  function automatic void add_listed_beams(ref beam_t beams[$], input int context_index);
    beam_list list;
    list = model.last_list[context_index];
    if (list == null) return;
    foreach (list.commands[i])
      beams.push_back(make_beam(list.commands[i][8:7], list.commands[i][6:0], list.commands[i][15:9]));
  endfunction

  // Codebook of the regular tree: parent b has children 4b to 4b+3 at the level below.
  function automatic void load_codebook();
    for (int address = 0; address < CODEBOOK_WORDS; address++) begin
      int parent;
      parent = address % 32;
      send_config(config_packet::codebook(address, (4 * parent) % 128, (4 * parent + 1) % 128,
                                          (4 * parent + 2) % 128, (4 * parent + 3) % 128));
    end
  endfunction

  function automatic int count_detections(int preamble);
    int count;
    count = 0;
    foreach (observed_detections[i]) count += (observed_detections[i][7:2] == preamble);
    return count;
  endfunction

  function automatic beam_list observed_list_of(int occasion, int context_index);
    for (int i = observed_lists.size() - 1; i >= 0; i--)
      if (observed_lists[i].occasion == occasion && observed_lists[i].context_index == context_index)
        return observed_lists[i];
    return null;
  endfunction

  // a test's claim about its own scene
  function automatic void expect_scene(bit condition, string message);
    if (!condition) fail({"scene: ", message});
  endfunction

  // Sustained workload

  task automatic test_workload();
    user_t users [3][$];
    int roots [3];
    int occasion;
    int profiles_sent;
    int target;
    real profile_cycles;
    int lanes;

    users[0] = '{make_user(1, 5, 37), make_user(4, 20, 90, 800)};
    users[1] = '{make_user(2, 11, 70), make_user(6, 3, 75, 700)};
    users[2] = '{make_user(0, 2, 5), make_user(7, 30, 120, 1200)};
    roots = '{3, 17, 41};
    target = 420;
    occasion = 0;
    profiles_sent = 0;

    wait_source_empty();
    measuring = 1;
    while (profiles_sent < target) begin
      if (source_queue.size() < 96) begin
        beam_t beams[$];
        int context_index;
        int repetitions;
        context_index = occasion % 3;
        repetitions = ((occasion / 3) % 2) + 1;
        if (repetitions == 1) add_wide_beams(beams, 0, 8);
        else add_wide_beams(beams, 4 * ((occasion / 6) % 2), 4);
        add_listed_beams(beams, context_index);
        profiles_sent += send_occasion(context_index, roots[context_index], beams, repetitions, users[context_index]);
        occasion++;
      end else begin
        @(posedge core_clk);
      end
    end
    wait_source_empty();
    measuring = 0;

    expect_scene(model.detection_reports_total >= 10, "users were not refined to narrow beams");
    expect_scene(measured_profiles >= target, "too few profiles in the sustained part");
    profile_cycles = real'(measure_last_cycle + 1 - measure_first_cycle) / real'(measured_profiles);
    lanes = int'(8.0 / shortest_beat_interval);
    $display("FIGURE profile_cycles %0.2f", profile_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // Tree descent

  // Narrow entries on preambles 40 to 55 fill the rest of a table and leave it again at the boundary, so a
  // user that holds a second entry shows up as a dropped detection.
  function automatic void send_probe(int context_index, int count, bit ends_occasion);
    for (int part = 0; part < 2; part++) begin
      user_t probes[$];
      int in_part;
      in_part = (part == 0) ? ((count > 8) ? 8 : count) : count - 8;
      if (in_part <= 0) continue;
      for (int w = 0; w < in_part; w++) probes.push_back(make_user(w, 1, 100));
      send_profile(make_profile(take_slot(), 1, 1, context_index, LEVEL_NARROW, 100, 25, 40 + 8 * part,
                                ends_occasion && (part == 1 || count <= 8), probes));
    end
  endfunction

  task automatic test_descent();
    beam_t beams[$];
    user_t users[$];
    user_t impostor[$];
    int occasion;
    beam_list list;

    // one user refined wide, medium, narrow keeps one entry and gives one report
    users = '{make_user(2, 5, 37)};
    for (int step = 0; step < 3; step++) begin
      beams.delete();
      if (step == 0) add_wide_beams(beams, 0, 8);
      else add_listed_beams(beams, 1);
      expect_scene(beams.size() != 0, "no beams listed for the user");
      void'(send_occasion(1, 10, beams, 1, users, 0, 0));
      send_probe(1, 15, 1);
      drain();
      expect_scene(model.entries_in_use(1) == ((step < 2) ? 1 : 0), "user does not hold exactly one entry");
    end
    send_probe(1, 16, 1);
    drain();
    expect_scene(model.detections_dropped_total == 0, "probe dropped detections in the model");
    if (count_detections(12) != 1) fail($sformatf("user on preamble 12 reported %0d times", count_detections(12)));
    foreach (observed_detections[i])
      if (observed_detections[i][7:2] == 12 && (observed_detections[i][22:16] != 37 || observed_detections[i][31:25] != 9))
        fail("user on preamble 12 reported on the wrong beam");

    // two users in one wide beam list its children once
    observed_detections.delete();
    users = '{make_user(1, 3, 50), make_user(4, 9, 61)};
    for (int step = 0; step < 3; step++) begin
      beams.delete();
      if (step == 0) add_wide_beams(beams, 0, 8);
      else add_listed_beams(beams, 2);
      occasion = model.occasion_index;
      void'(send_occasion(2, 20, beams, 1, users));
      drain();
      list = observed_list_of(occasion, 2);
      if (step < 2) begin
        if (list == null) fail("no beam list for the two users");
        else if (list.commands.size() != 4 * (step + 1))
          fail($sformatf("two users listed %0d commands after step %0d", list.commands.size(), step));
      end
    end
    if (count_detections(21) != 1 || count_detections(24) != 1) fail("the two users were not reported once each");

    // a kept entry lists its parent's children again, a freed one does not
    observed_detections.delete();
    users = '{make_user(6, 12, 90), make_user(3, 6, 100)};
    for (int step = 0; step < 4; step++) begin
      user_t present[$];
      beams.delete();
      if (step == 0) add_wide_beams(beams, 0, 8);
      else add_listed_beams(beams, 3);
      if (step == 0) present = users;
      if (step >= 2) present = '{users[0]};
      occasion = model.occasion_index;
      void'(send_occasion(3, 30, beams, 1, present, 0, step != 3));
      if (step == 3) send_probe(3, 15, 1);
      drain();
      list = observed_list_of(occasion, 3);
      if (step == 1 && (list == null || list.commands.size() != 8))
        fail("missed entries did not list their parents' children again");
      if (step == 2 && (list == null || list.commands.size() != 4)) fail("entry freed at miss_limit still listed");
    end
    if (count_detections(36) != 1) fail("user kept over a miss was not reported once");

    // a wide best beam next to a medium beam index must not match before the first hit
    users = '{make_user(3, 7, 40)};
    impostor = '{make_user(3, 7, 12)};
    beams.delete();
    add_wide_beams(beams, 0, 8);
    void'(send_occasion(4, 50, beams, 1, users));
    drain();
    send_profile(make_profile(take_slot(), 1, 1, 4, LEVEL_MEDIUM, 3, 0, 50, 0, impostor));
    beams.delete();
    add_listed_beams(beams, 4);
    occasion = model.occasion_index;
    void'(send_occasion(4, 50, beams, 1, users));
    drain();
    expect_scene(model.entries_in_use(4) == 2, "impostor did not take its own entry in the model");
    list = observed_list_of(occasion, 4);
    if (list == null || list.commands.size() != 8)
      fail("medium detection next to a wide index merged before the first hit");

    // The last entry of a full table descends in place, then is kept over one miss. The two rounds differ
    // by one idle cycle between the occasions, so that the boundaries fall on both cycle parities.
    for (int gap = 0; gap < 2; gap++) begin
      send_probe(6 + gap, 15, 0);
      send_profile(make_profile(take_slot(), 1, 1, 6 + gap, LEVEL_WIDE, 5, 0, 60, 1, '{make_user(2, 9, 83)}));
      occasion = model.occasion_index + 1;
      send_profile(make_profile(take_slot(), 1, 1, 6 + gap, LEVEL_WIDE, 5, 0, 60, 1, nobody), 300 + gap);
      drain();
      expect_scene(model.entries_in_use(6 + gap) == 1 && model.tables[6 + gap][15].level == LEVEL_MEDIUM &&
                   model.tables[6 + gap][15].misses == 1, "the wide user did not descend from the last entry");
      list = observed_list_of(occasion, 6 + gap);
      if (list == null || list.commands.size() != 4) fail("entry 15 was not kept at the medium level over a miss");
    end
  endtask

  // Occasion boundaries

  task automatic test_occasions();
    beam_t beams[$];
    user_t users[$];
    user_t chain_a[$];
    user_t chain_b[$];
    int dropped_before;
    int saturated;

    // no detection gives one status report
    beams.delete();
    add_wide_beams(beams, 0, 4);
    void'(send_occasion(5, 0, beams, 1, users));
    drain();

    // a full table drops and counts
    send_register(REG_WINDOW_LOG2, 64'h3);
    window_width = 8;
    users.delete();
    for (int w = 0; w < 20; w++) users.push_back(make_user(w, 2, 20));
    beams.delete();
    add_wide_beams(beams, 0, 4);
    dropped_before = model.detections_dropped_total;
    void'(send_occasion(6, 2, beams, 1, users));
    beams.delete();
    add_wide_beams(beams, 4, 4);
    void'(send_occasion(6, 2, beams, 1, nobody));
    drain();
    expect_scene(model.detections_dropped_total > dropped_before, "full table dropped nothing");

    // the drop count saturates at 255
    dropped_before = model.detections_dropped_total;
    for (int p = 0; p < 10; p++) begin
      users.delete();
      for (int w = 0; w < 32; w++) users.push_back(make_user(w, 3 * (p % 3), 60));
      send_profile(make_profile(take_slot(), 1, 1, 7, LEVEL_NARROW, 60, 15, 5, p == 9, users));
    end
    drain();
    expect_scene(model.detections_dropped_total - dropped_before > 255, "drop count did not reach saturation");
    send_register(REG_WINDOW_LOG2, 64'h5);
    window_width = 32;

    // detections in the first search cycle of back-to-back occasions, two contexts taking turns
    observed_detections.delete();
    chain_a = '{make_user(0, 2, 21)};
    chain_b = '{make_user(0, 0, 100)};
    for (int step = 0; step < 3; step++) begin
      for (int chain = 0; chain < 2; chain++) begin
        int narrow;
        int own;
        int context_index;
        narrow = (chain == 0) ? 21 : 100;
        context_index = (chain == 0) ? 8 : 10;
        own = narrow >> (2 * (LEVEL_NARROW - step));
        beams.delete();
        beams.push_back(make_beam(step, own, (step == 0) ? 0 : (narrow >> (2 * (LEVEL_NARROW - step + 1)))));
        for (int c = 0; c < 4; c++) begin
          int beam;
          beam = (own & ~3) + c;
          if (beam != own) beams.push_back(make_beam(step, beam, beams[0].parent));
        end
        void'(send_occasion(context_index, (chain == 0) ? 9 : 33, beams, 1, (chain == 0) ? chain_a : chain_b));
      end
    end
    drain();
    if (count_detections(9) != 1 || count_detections(33) != 1)
      fail("hypotheses of back-to-back occasions were not continued");

    // a context continues across a configuration packet, another context and an idle gap
    observed_detections.delete();
    users = '{make_user(5, 4, 64)};
    beams.delete();
    add_wide_beams(beams, 2, 4);
    void'(send_occasion(11, 20, beams, 1, users));
    send_register(REG_TA_WINDOW, 64'h2);
    beams.delete();
    add_wide_beams(beams, 0, 4);
    void'(send_occasion(12, 44, beams, 2, nobody));
    drain();
    beams.delete();
    add_listed_beams(beams, 11);
    void'(send_occasion(11, 20, beams, 2, users, 150));
    drain();
    send_register(REG_TA_WINDOW, 64'h2);
    beams.delete();
    add_listed_beams(beams, 11);
    void'(send_occasion(11, 20, beams, 1, users));
    drain();
    if (count_detections(25) != 1) fail("hypothesis was not continued across another context");

    // accumulation saturates at 2**32 - 1
    users = '{make_user(3, 4, 77, 2047)};
    begin
      int slot;
      slot = take_slot();
      for (int r = 0; r < 257; r++)
        send_profile(make_profile(slot, r == 0, r == 256, 13, LEVEL_NARROW, 77, 19, 1, r == 256, users));
    end
    drain();
    saturated = 0;
    foreach (observed_detections[i])
      if (observed_detections[i][7:2] == 4 && observed_detections[i][63:32] == 32'hffff_ffff) saturated++;
    if (saturated != 1) fail("saturated bin was not reported at 2**32 - 1");

    // sixteen detections on each of sixteen entries, one more than a hit count holds
    send_register(REG_WINDOW_LOG2, 64'h4);
    window_width = 16;
    observed_detections.delete();
    for (int p = 0; p < 16; p++) begin
      users.delete();
      for (int w = 0; w < 16; w++) users.push_back(make_user(w, 5, 60, 700 + 20 * p));
      send_profile(make_profile(take_slot(), 1, 1, 9, LEVEL_NARROW, 60, 15, 0, p == 15, users));
    end
    drain();
    saturated = 0;
    foreach (observed_detections[i]) saturated += (observed_detections[i][84:80] == 9);
    if (saturated != 16) fail($sformatf("%0d of 16 entries with 16 detections each were reported", saturated));
    send_register(REG_WINDOW_LOG2, 64'h5);
    window_width = 32;

    // A profile for the slot still being searched follows right behind it. The low five bits of the first
    // profile's root name an idle slot, because the root field of a last beat overlaps the slot field.
    for (int trial = 0; trial < 6; trial++) begin
      int slot;
      slot = take_slot();
      send_profile(make_profile(slot, 1, 1, 3, LEVEL_NARROW, 44, 11, (slot + 16) % 32, 0,
                                '{make_user(0, trial, 44), make_user(7, 31 - trial, 44)}));
      send_profile(make_profile(slot, 1, 1, 3, LEVEL_NARROW, 44, 11, 48, trial == 5, '{make_user(3, 6, 44, 1500)}));
    end
    drain();

    // prof_tlast on an inner beat neither ends the profile nor brings its tags into use
    begin
      profile item;
      item = make_profile(take_slot(), 1, 1, 12, LEVEL_WIDE, 1, 0, 44, 1, '{make_user(2, 7, 20)});
      for (int k = 0; k < BEATS; k++) begin
        logic [31:0] user;
        bit inner;
        inner = (k == 1 || k == 9 || k == 30);
        user = item.beat_user(k);
        if (inner) begin
          user = rng.next();
          user[1:0] = KIND_BODY;
          user[8] = 1'b1;
        end
        push_beat(item.beat_data(k), user, inner || k == BEATS - 1, 0);
      end
    end
    drain();
  endtask

  // Configuration

  task automatic test_config();
    beam_t beams[$];
    user_t users[$];
    int occasion;
    beam_list list;
    int widths [9];

    // Packets wait for an idle search. Its idle term for beats still in the compare stages is redundant,
    // because the last beat of their job follows them and holds an event credit until its event is taken.
    // packets between profiles change later profiles only
    users = '{make_user(2, 4, 80), make_user(5, 10, 80, 200)};
    send_profile(make_profile(take_slot(), 1, 1, 14, LEVEL_NARROW, 80, 20, 12, 1, users));
    send_register(REG_THRESH_FACTOR, 64'hf0);
    send_profile(make_profile(take_slot(), 1, 1, 14, LEVEL_NARROW, 80, 20, 12, 1, users));
    send_register(REG_THRESH_FACTOR, 64'h40);
    send_profile(make_profile(take_slot(), 1, 1, 14, LEVEL_NARROW, 80, 20, 12, 1, users));
    drain();
    if (count_detections(17) != 2) fail("threshold factor did not apply from the next profile");

    // window sizes, clamped at 8 and 256 bins, and unused data bits
    widths = '{0, 2, 3, 4, 6, 7, 8, 9, 15};
    foreach (widths[i]) begin
      profile item;
      send_register(REG_WINDOW_LOG2, {56'hffff_ffff_ffff_ff, 4'h0, 4'(widths[i])});
      item = new(take_slot(), 1, 1, 15, LEVEL_NARROW, 81, 20, 3 + i, 1);
      item.add_noise(rng, noise_amplitude);
      item.set_peak(5, 900);
      item.set_peak(70, 1100);
      item.set_peak(130, 700);
      item.set_peak(201, 1000);
      item.set_peak(255, 800);
      send_profile(item);
    end
    send_register(REG_WINDOW_LOG2, 64'h5);
    drain();

    // timing-advance window
    send_profile(make_profile(take_slot(), 1, 1, 16, LEVEL_WIDE, 3, 0, 6, 0, '{make_user(1, 10, 50)}));
    send_register(REG_TA_WINDOW, 64'h3);
    send_profile(make_profile(take_slot(), 1, 1, 16, LEVEL_WIDE, 3, 0, 6, 0, '{make_user(1, 13, 50, 500)}));
    send_register(REG_TA_WINDOW, 64'hffff_ffff_ffff_ff02);
    occasion = model.occasion_index;
    send_profile(make_profile(take_slot(), 1, 1, 16, LEVEL_WIDE, 4, 0, 6, 1, '{make_user(1, 13, 66)}));
    drain();
    list = observed_list_of(occasion, 16);
    if (list == null || list.commands.size() != 8) fail("timing-advance window did not split the detections");
    expect_scene(model.entries_in_use(16) == 2, "timing-advance window scene does not hold two entries");

    // miss limit of 0 acts as 1, 3 keeps an entry over two misses, merge_parent writes change nothing
    for (int round = 0; round < 2; round++) begin
      send_register(REG_TABLE_CTRL, (round == 0) ? 64'h0 : 64'h103);
      beams.delete();
      add_wide_beams(beams, 0, 4);
      void'(send_occasion(17 + round, 7, beams, 1, '{make_user(2, 2, 40)}));
      drain();
      for (int miss = 0; miss < 4; miss++) begin
        beams.delete();
        add_wide_beams(beams, 4, 4);
        occasion = model.occasion_index;
        void'(send_occasion(17 + round, 7, beams, 1, nobody));
        drain();
        list = observed_list_of(occasion, 17 + round);
        if ((list != null) != (round == 1 && miss < 2))
          fail($sformatf("miss limit %0d: list after miss %0d is %s", (round == 0) ? 0 : 3, miss + 1,
                         (list == null) ? "missing" : "present"));
      end
    end

    // two matches with merge_parent written: the lowest index still wins
    send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_WIDE, 1, 0, 22, 0, '{make_user(1, 10, 16)}));
    send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_WIDE, 2, 0, 22, 0, '{make_user(1, 14, 32)}));
    send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_WIDE, 0, 0, 22, 0, nobody));
    send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_WIDE, 3, 0, 22, 1, nobody));
    drain();
    send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_MEDIUM, 7, 1, 22, 0, '{make_user(1, 10, 28, 800)}));
    send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_MEDIUM, 8, 2, 22, 0, '{make_user(1, 14, 32, 800)}));
    send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_MEDIUM, 8, 2, 22, 0, '{make_user(1, 12, 32, 1200)}));
    occasion = model.occasion_index;
    send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_MEDIUM, 9, 2, 22, 1, nobody));
    drain();
    list = observed_list_of(occasion, 19);
    if (list == null || list.commands.size() != 4) fail("a detection matching two entries did not go to the lower index");
    expect_scene(model.entries_in_use(19) == 2, "two-match scene does not hold two entries");
    send_register(REG_TABLE_CTRL, 64'h2);

    // unlisted addresses and reserved beats change nothing
    send_register(6'h04, 64'h3);
    send_register(6'h11, 64'h0000_000f_ffff_ff02);
    send_register(6'h20, 64'h1);
    send_register(6'h3f, 64'hffff_ffff_ffff_ffff);
    send_reserved_beat();
    send_reserved_beat(3);

    // a codebook packet in each cycle of a scheduler pass
    for (int delay = 0; delay < 72; delay++) begin
      int turn;
      turn = delay % 4;
      send_profile(make_profile(take_slot(), 1, 1, 20, LEVEL_WIDE, 2, 0, 14, 1, '{make_user(delay % 8, delay % 32, 40)}));
      send_config(config_packet::codebook(2, 8 + turn, 8 + (turn + 1) % 4, 8 + (turn + 2) % 4, 8 + (turn + 3) % 4), delay);
    end
    drain();
    send_config(config_packet::codebook(2, 8, 9, 10, 11));
    drain();
  endtask

  // Core reset at every beat of a profile

  task automatic test_core_reset();
    user_t users[$];
    users = '{make_user(2, 9, 80), make_user(5, 10, 80, 200)};
    for (int phase = 0; phase < 34; phase++) begin
      int slot;
      int base;
      slot = take_slot();
      send_register(REG_WINDOW_LOG2, 64'h4);
      send_profile(make_profile(slot, 1, 0, 21, LEVEL_WIDE, 1, 0, 7, 0, '{make_user(3, 6, 20)}));
      send_profile(make_profile(slot, 0, 1, 21, LEVEL_WIDE, 1, 0, 7, 1, '{make_user(3, 6, 20)}));
      if (phase == 33) send_register(REG_TA_WINDOW, 64'h4);
      base = accepted_beats;
      if (phase == 33) begin
        // the packet is held behind the search
        wait_accepted_beats(base + 65);
        wait_core_cycles(3);
      end else begin
        wait_accepted_beats(base + 33 + phase);
      end
      #(core_period * 0.29);
      core_reset_pulse();

      // The rest of the interrupted profile is discarded. The packet that follows is kept, so the weak
      // user is not reported, and the window size is back at its reset value.
      send_register(REG_THRESH_FACTOR, 64'hf0);
      send_profile(make_profile(take_slot(), 1, 1, 22, LEVEL_NARROW, 80, 20, 11, 0, users));
      send_profile(make_profile(take_slot(), 0, 1, 22, LEVEL_WIDE, 6, 0, 11, 1, users));
      send_register(REG_THRESH_FACTOR, 64'h40);
      drain();
    end
    expect_scene(model.profiles_dropped_total >= 34, "dropped profiles were not exercised");
    expect_scene(model.detection_reports_total == 34, "the profile after each reset was not reported once");

    // an accepted codebook packet survives a core reset that follows it
    for (int delay = 0; delay < 48; delay += 3) begin
      int turn;
      int base;
      turn = 1 + (delay / 3) % 3;
      base = accepted_beats;
      send_profile(make_profile(take_slot(), 1, 1, 24, LEVEL_WIDE, 2, 0, 13, 1, '{make_user(4, 7, 40)}));
      send_config(config_packet::codebook(2, 8 + turn, 8 + (turn + 1) % 4, 8 + (turn + 2) % 4, 8 + (turn + 3) % 4));
      wait_accepted_beats(base + BEATS + 1);
      wait_core_cycles(delay);
      #(core_period * 0.29);
      core_reset_pulse();
      send_profile(make_profile(take_slot(), 1, 1, 24, LEVEL_WIDE, 2, 0, 13, 1, '{make_user(4, 7, 40)}));
      drain();
    end
    send_config(config_packet::codebook(2, 8, 9, 10, 11));
    drain();
  endtask

  // Resets swept across one boundary's list

  real list_start_time = 0;
  real list_end_time = 0;

  always @(posedge beam_clk)
    if (checking && bcmd_valid && bcmd_ready) begin
      if (bcmd_data[63]) list_start_time = $realtime;
      list_end_time = $realtime;
    end

  function automatic void send_list_occasion(int context_index);
    send_profile(make_profile(take_slot(), 1, 1, context_index, LEVEL_WIDE, 2, 0, 18, 0, '{make_user(1, 8, 40)}));
    send_profile(make_profile(take_slot(), 1, 1, context_index, LEVEL_WIDE, 5, 0, 18, 1, '{make_user(6, 20, 88)}));
  endfunction

  // Offsets count from the first beat of the occasion. kind: 0 beam reset, 1 core reset, 2 both
  task automatic sweep_resets(int kind, real step);
    real reference;
    real list_start;
    real first_offset;
    real last_offset;
    int trials;
    int strict;

    // one list without reset to find its timing
    wait_source_empty();
    send_list_occasion(23);
    wait_accepted_beats(accepted_beats + 1);
    reference = $realtime;
    drain();
    list_start = list_start_time - reference;
    first_offset = list_start - 40.0 - MIN_RESET - BEAM_RESET_REACH;
    last_offset = list_end_time - reference + 4.0;
    if (first_offset < 0) first_offset = 0;
    expect_scene(list_end_time > reference, "no list seen in the calibration occasion");

    trials = 0;
    strict = 0;
    while (first_offset + trials * step <= last_offset) begin
      real offset;
      int occasion;
      offset = first_offset + trials * step;
      command_ready_percent = (trials % 2 == 0) ? 100 : 50;
      occasion = model.occasion_index;
      send_list_occasion(23);
      wait_accepted_beats(accepted_beats + 1);
      #(offset);
      case (kind)
        0: beam_reset_pulse();
        1: core_reset_pulse();
        default: both_reset_pulse();
      endcase

      // A list that the boundary makes well after a beam reset has ended must go out whole.
      if (kind == 0 && offset + MIN_RESET + BEAM_RESET_REACH < list_start - 10.0) begin
        foreach (expected_lists[i])
          if (expected_lists[i].list.occasion == occasion) expected_lists[i].cuttable = 0;
        strict++;
      end
      drain();
      trials++;
    end
    command_ready_percent = 100;

    // the list after the sweep goes out whole
    send_list_occasion(23);
    drain();
    $display("INFO %s: %0d reset trials from %0.1f to %0.1f ns, %0d of them ending well before the list", test_name,
             trials, first_offset, last_offset, strict);
  endtask

  task automatic test_beam_reset();
    sweep_resets(0, 1.3);
  endtask

  // Random traffic

  user_t random_users [32][$];

  function automatic user_t random_user();
    return make_user(rng.range(0, 256 / window_width - 1), rng.range(0, window_width - 1), rng.range(0, 127),
                     rng.range(300, 2000));
  endfunction

  task automatic random_occasion(int contexts, int reset_percent);
    beam_t beams[$];
    user_t users[$];
    int context_index;
    int repetitions;
    int root;

    context_index = rng.range(0, contexts - 1);
    root = 5 * context_index;
    repetitions = rng.range(1, 3);

    // users mostly stay, so that some are refined down to narrow beams
    if (random_users[context_index].size() == 0 || rng.chance(5)) begin
      random_users[context_index].delete();
      for (int u = rng.range(1, 3); u > 0; u--)
        random_users[context_index].push_back(random_user());
    end
    if (rng.chance(85)) users = random_users[context_index];
    else for (int u = rng.range(0, 3); u > 0; u--) users.push_back(random_user());
    if (rng.chance(60)) add_listed_beams(beams, context_index);
    for (int b = rng.range(1, 4); b > 0; b--) beams.push_back(make_beam(LEVEL_WIDE, rng.range(0, 7), 0));
    while (beams.size() > 8) void'(beams.pop_front());

    // configuration between occasions
    if (rng.chance(15)) begin
      case (rng.range(0, 6))
        0: begin
          int value;
          value = rng.range(0, 15);
          send_register(REG_WINDOW_LOG2, value);
          window_width = 1 << ((value < 3) ? 3 : (value > 8) ? 8 : value);
        end
        1: send_register(REG_THRESH_FACTOR, rng.range(24, 255));
        2: send_register(REG_TA_WINDOW, rng.chance(80) ? rng.range(0, 6) : rng.range(0, 255));
        3: send_register(REG_TABLE_CTRL, rng.range(0, 511));
        4: begin
          int parent;
          parent = rng.range(0, 7);
          send_config(config_packet::codebook(parent, 4 * parent + rng.range(0, 3), 4 * parent + rng.range(0, 3),
                                              4 * parent + rng.range(0, 3), 4 * parent + rng.range(0, 3)));
        end
        5: begin
          int address;
          address = rng.range(4, 63);
          send_register((address == 16) ? 17 : address, {rng.next(), rng.next()});
        end
        default: send_reserved_beat(rng.range(0, 3));
      endcase
    end

    // reusing the slots just searched makes the ingress hold first beats
    if (rng.chance(20)) next_slot = rng.range(0, 2);
    void'(send_occasion(context_index, root, beams, repetitions, users, rng.chance(20) ? rng.range(1, 40) : 0));

    // a crowded narrow profile that may fill the table
    if (rng.chance(8)) begin
      user_t crowd[$];
      for (int u = rng.range(8, 32); u > 0; u--) crowd.push_back(make_user(rng.range(0, 31), rng.range(0, 7), 40));
      send_profile(make_profile(take_slot(), 1, 1, context_index, LEVEL_NARROW, 40, 10, rng.range(0, 63), 1, crowd));
    end

    // a profile for a slot that may not be started
    if (rng.chance(10))
      send_profile(make_profile(rng.range(0, 31), 0, 1, context_index, LEVEL_WIDE, rng.range(0, 7), 0, root,
                                rng.chance(30), users));

    if (rng.chance(10)) report_ready_percent = rng.chance(50) ? 100 : rng.range(10, 90);
    if (rng.chance(10)) command_ready_percent = rng.chance(50) ? 100 : rng.range(10, 90);

    // let the source run down a little, then maybe reset
    while (source_queue.size() > 160) @(posedge core_clk);
    if (rng.chance(reset_percent)) begin
      wait_core_cycles(rng.range(0, 200));
      #(core_period * 0.37);
      case (rng.range(0, 2))
        0: core_reset_pulse();
        1: beam_reset_pulse();
        default: both_reset_pulse();
      endcase
    end
  endtask

  task automatic test_random();
    int occasions;
    occasions = 60;
    for (int i = 0; i < occasions; i++) random_occasion(4, 8);
    report_ready_percent = 100;
    command_ready_percent = 100;
  endtask

  task automatic test_resets();
    // random traffic, then each kind of reset at the minimum length
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 6; i++) random_occasion(3, 0);
      wait_core_cycles(rng.range(20, 300));
      #(core_period * 0.41);
      case (round)
        0: core_reset_pulse();
        1: beam_reset_pulse();
        default: both_reset_pulse();
      endcase
      report_ready_percent = 100;
      command_ready_percent = 100;
      drain();
    end

    // core reset and both resets across the crossing of a list
    sweep_resets(1, 2.1);
    sweep_resets(2, 2.9);
  endtask

  // Sinks held back

  task automatic test_backpressure();
    int stalled;
    user_t users[$];
    beam_t beams[$];

    // report buffer full
    report_ready_percent = 0;
    for (int occasion = 0; occasion < 12; occasion++)
      for (int p = 0; p < 4; p++) begin
        users.delete();
        for (int w = 0; w < 4; w++) users.push_back(make_user(w, rng.range(0, 31), 90));
        send_profile(make_profile(take_slot(), 1, 1, 24 + occasion % 2, LEVEL_NARROW, 90, 22, 16 * p, p == 3, users));
      end
    stalled = 0;
    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(posedge core_clk);
      if (prof_tvalid && !prof_tready) stalled++;
    end
    expect_scene(stalled > 2000, "a full report buffer did not stall the profile stream");
    report_ready_percent = 100;
    drain();

    // both beam lists waiting
    command_ready_percent = 0;
    for (int occasion = 0; occasion < 12; occasion++) begin
      beams.delete();
      add_wide_beams(beams, 0, 4);
      void'(send_occasion(26, 8 * occasion, beams, 1, '{make_user(occasion % 8, 3, (16 * occasion + 5) % 128)}));
    end
    stalled = 0;
    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(posedge core_clk);
      if (prof_tvalid && !prof_tready) stalled++;
    end
    expect_scene(stalled > 2000, "waiting beam lists did not stall the profile stream");
    command_ready_percent = 100;
    drain();

    // Two lists wait on the beam side and a third for a buffer. A boundary without a list is not held.
    command_ready_percent = 0;
    for (int occasion = 0; occasion < 3; occasion++)
      send_profile(make_profile(take_slot(), 1, 1, 27 + occasion, LEVEL_WIDE, 2 + occasion, 0, 9, 1,
                                '{make_user(1, 4, 16 * (2 + occasion) + 5)}));
    send_profile(make_profile(take_slot(), 1, 1, 30, LEVEL_WIDE, 6, 0, 9, 1, nobody));
    wait_source_empty();
    for (int cycle = 0; cycle < 3000 && expected_reports.size() != 0; cycle++) @(posedge core_clk);
    expect_scene(lists_owed() && expected_lists.size() == 3, "the three lists are not all waiting");
    if (expected_reports.size() != 0) fail("a boundary without a list waited for the beam side");
    command_ready_percent = 100;
    drain();

    // both sinks at random
    report_ready_percent = 30;
    command_ready_percent = 40;
    for (int i = 0; i < 20; i++) random_occasion(4, 0);
    drain();
    report_ready_percent = 100;
    command_ready_percent = 100;
  endtask

  // Main sequence

  real watchdog_ns = 400000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    rng = new(seed);
    ready_rng = new(seed + 7919);

    // both resets from time zero, held past the minimum
    core_rst_n = 0;
    beam_rst_n = 0;
    #(4 * BEAM_PERIOD);
    checking = 1;
    #(MIN_RESET);
    off_edge();
    core_rst_n = 1;
    beam_rst_n = 1;
    trace_on = trace;
    wait_core_cycles(8);

    load_codebook();
    case (test_name)
      "workload": test_workload();
      "descent": test_descent();
      "occasions": test_occasions();
      "config": test_config();
      "core_reset": test_core_reset();
      "beam_reset": test_beam_reset();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    drain();

    // nothing more may come out
    wait_core_cycles(200);
    if (expected_reports.size() != 0 || expected_lists.size() != 0) fail("outputs still expected at the end");

    $display("INFO %s: %0d profiles, %0d boundaries, %0d detections (%0d dropped), %0d detection reports", test_name,
             accepted_profiles, model.boundaries_total, model.detections_total, model.detections_dropped_total,
             model.detection_reports_total);
    $display("INFO %s: %0d reports lost and %0d lists cut by %0d core and %0d beam resets", test_name, reports_lost,
             lists_cut, core_resets, beam_resets);
    trace_on = 0;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

  initial begin
    #(1.0);
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, $realtime);
    $finish;
  end

endmodule
