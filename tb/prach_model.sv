// Reference model of the PRACH beam-refinement engine, at transaction level
package prach_model;

  localparam int BEATS = 32;
  localparam int BINS = 256;
  localparam int SLOTS = 32;
  localparam int CONTEXTS = 32;
  localparam int ENTRIES = 16;
  localparam int CODEBOOK_WORDS = 64;

  // beat kinds
  localparam logic [1:0] KIND_BODY = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // register addresses
  localparam logic [5:0] REG_WINDOW_LOG2 = 6'h00;
  localparam logic [5:0] REG_THRESH_FACTOR = 6'h01;
  localparam logic [5:0] REG_TA_WINDOW = 6'h02;
  localparam logic [5:0] REG_TABLE_CTRL = 6'h03;
  localparam logic [5:0] REG_CODEBOOK = 6'h10;

  // beam levels
  localparam int LEVEL_WIDE = 0;
  localparam int LEVEL_MEDIUM = 1;
  localparam int LEVEL_NARROW = 2;

  typedef struct packed {
    logic valid;
    logic [5:0] preamble;
    logic [1:0] level;
    logic [7:0] ta;
    logic [6:0] best_beam;
    logic [6:0] parent;
    logic [31:0] power;
    logic [3:0] hits;
    logic [2:0] misses;
  } entry_t;

  typedef struct packed {
    logic [5:0] preamble;
    logic [7:0] ta;
    logic [6:0] beam;
    logic [6:0] parent;
    logic [1:0] level;
    logic [31:0] power;
  } detection_t;

  typedef struct packed {
    logic [127:0] data;
    logic last;
  } report_t;

  // Field packing

  function automatic logic [127:0] detection_report(entry_t entry, logic [15:0] occasion, logic [4:0] context_index);
    logic [127:0] data;
    data = '0;
    data[1:0] = 2'd0;
    data[7:2] = entry.preamble;
    data[15:8] = entry.ta;
    data[22:16] = entry.best_beam;
    data[24:23] = 2'd2;
    data[31:25] = entry.parent;
    data[63:32] = entry.power;
    data[79:64] = occasion;
    data[84:80] = context_index;
    return data;
  endfunction

  function automatic logic [127:0] status_report(logic [15:0] occasion, logic [4:0] context_index);
    logic [127:0] data;
    data = '0;
    data[1:0] = 2'd1;
    data[79:64] = occasion;
    data[84:80] = context_index;
    return data;
  endfunction

  function automatic logic [63:0] beam_command(logic [6:0] beam, logic [1:0] level, logic [6:0] parent,
                                               logic [4:0] context_index, logic [15:0] occasion);
    logic [63:0] data;
    data = '0;
    data[6:0] = beam;
    data[8:7] = level;
    data[15:9] = parent;
    data[20:16] = context_index;
    data[36:21] = occasion;
    return data;
  endfunction

  function automatic string describe_report(logic [127:0] data, logic last);
    string fields;
    fields = $sformatf("type=%0d preamble=%0d ta=%0d beam=%0d level=%0d parent=%0d power=%0d", data[1:0], data[7:2],
                       data[15:8], data[22:16], data[24:23], data[31:25], data[63:32]);
    return {fields, $sformatf(" occasion=%0d context=%0d dropped_detections=%0d dropped_profiles=%0d reserved=%h last=%0d",
                              data[79:64], data[84:80], data[92:85], data[100:93], data[127:101], last)};
  endfunction

  function automatic string describe_command(logic [63:0] data);
    return $sformatf("beam=%0d level=%0d parent=%0d context=%0d occasion=%0d reserved=%h end=%0d start=%0d",
                     data[6:0], data[8:7], data[15:9], data[20:16], data[36:21], data[61:37], data[62], data[63]);
  endfunction

  // Deterministic generator, so that runs do not depend on the simulator's own seed
  class random_source;
    logic [31:0] state;

    function new(int unsigned seed);
      state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
      if (state == 0) state = 32'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One profile as the correlator sends it
  class profile;
    logic [4:0] slot;
    bit first_rep;
    bit last_rep;
    logic [4:0] context_index;
    logic [1:0] level;
    logic [6:0] beam;
    logic [6:0] parent;
    logic [5:0] root;
    bit occasion_end;
    logic signed [11:0] iq [BINS][4];

    function new(int slot_index, bit first, bit last, int context_value, int level_value, int beam_value,
                 int parent_value, int root_value, bit ends_occasion);
      slot = slot_index[4:0];
      first_rep = first;
      last_rep = last;
      context_index = context_value[4:0];
      level = level_value[1:0];
      beam = beam_value[6:0];
      parent = parent_value[6:0];
      root = root_value[5:0];
      occasion_end = ends_occasion;
      foreach (iq[b, f]) iq[b][f] = '0;
    endfunction

    function void add_noise(random_source source, int amplitude);
      foreach (iq[b, f]) iq[b][f] = 12'(source.range(-amplitude, amplitude));
    endfunction

    // a peak of equal magnitude on all four fields, signs varied by bin
    function void set_peak(int bin, int amplitude);
      for (int f = 0; f < 4; f++)
        iq[bin][f] = 12'((((bin + f) % 3) == 0) ? -amplitude : amplitude);
    endfunction

    function logic [31:0] beat_user(int beat);
      logic [31:0] user;
      user = '0;
      if (beat == 0) begin
        user[1:0] = KIND_FIRST;
        user[6:2] = slot;
        user[7] = first_rep;
        user[8] = last_rep;
        user[13:9] = context_index;
        user[15:14] = level;
        user[22:16] = beam;
        user[29:23] = parent;
      end else if (beat == BEATS - 1) begin
        user[1:0] = KIND_BODY;
        user[7:2] = root;
        user[8] = occasion_end;
      end
      return user;
    endfunction

    function logic [383:0] beat_data(int beat);
      logic [383:0] data;
      for (int b = 0; b < 8; b++)
        for (int f = 0; f < 4; f++)
          data[48 * b + 12 * f +: 12] = iq[8 * beat + b][f];
      return data;
    endfunction
  endclass

  // One configuration packet
  class config_packet;
    logic [5:0] address;
    logic [63:0] data;

    function new(int address_value, logic [63:0] data_value);
      address = address_value[5:0];
      data = data_value;
    endfunction

    function logic [31:0] beat_user();
      logic [31:0] user;
      user = '0;
      user[1:0] = KIND_CONFIG;
      user[7:2] = address;
      return user;
    endfunction

    static function config_packet codebook(int address_value, int child0, int child1, int child2, int child3);
      logic [63:0] data;
      data = '0;
      data[5:0] = address_value[5:0];
      data[14:8] = child0[6:0];
      data[21:15] = child1[6:0];
      data[28:22] = child2[6:0];
      data[35:29] = child3[6:0];
      codebook = new(REG_CODEBOOK, data);
    endfunction
  endclass

  // One boundary's beam list
  class beam_list;
    logic [63:0] commands[$];
    logic [15:0] occasion;
    logic [4:0] context_index;
  endclass

  // The engine as seen at its ports
  class engine_model;

    // register set
    logic [3:0] window_log2;
    logic [7:0] thresh_factor;
    logic [7:0] ta_window;
    logic [2:0] miss_limit;
    logic [27:0] codebook [CODEBOOK_WORDS];
    bit codebook_written [CODEBOOK_WORDS];

    // accumulation
    logic [31:0] accumulated [SLOTS][BINS];
    bit started [SLOTS];

    // hypothesis tables, one per context
    entry_t tables [CONTEXTS][ENTRIES];

    // profile being received
    bit discarding;
    bit in_profile;
    int beat_count;
    logic [31:0] first_user;
    logic [24:0] power [BINS];

    // occasion being collected
    bit context_known;
    logic [4:0] occasion_context;
    logic [15:0] occasion_index;
    int dropped_detections;
    int dropped_profiles;

    // outputs waiting for the testbench
    report_t reports[$];
    beam_list lists[$];

    // statistics for the tests' own sanity checks
    int detections_total;
    int detection_reports_total;
    int boundaries_total;
    int profiles_dropped_total;
    int detections_dropped_total;
    beam_list last_list [CONTEXTS];
    string errors[$];

    function new();
      foreach (codebook_written[a]) codebook_written[a] = 0;
      foreach (codebook[a]) codebook[a] = '0;
      foreach (accumulated[s, b]) accumulated[s][b] = '0;
      core_reset();
      detections_total = 0;
      detection_reports_total = 0;
      boundaries_total = 0;
      profiles_dropped_total = 0;
      detections_dropped_total = 0;
    endfunction

    // The codebook and the accumulated bins keep their content.
    function void core_reset();
      window_log2 = 4'd5;
      thresh_factor = 8'h40;
      ta_window = 8'd2;
      miss_limit = 3'd2;
      foreach (started[s]) started[s] = 0;
      foreach (tables[c, e]) tables[c][e] = '0;
      foreach (last_list[c]) last_list[c] = null;
      discarding = 1;
      in_profile = 0;
      beat_count = 0;
      first_user = '0;
      context_known = 0;
      occasion_context = '0;
      occasion_index = '0;
      dropped_detections = 0;
      dropped_profiles = 0;
      reports.delete();
      lists.delete();
    endfunction

    function void beat(logic [383:0] data, logic [31:0] user, logic last);
      case (user[1:0])
        KIND_CONFIG: write_register(user[7:2], data[63:0]);
        KIND_RESERVED: ;
        KIND_FIRST: begin
          discarding = 0;
          in_profile = 1;
          first_user = user;
          beat_count = 0;
          take_powers(data);
        end
        default: begin
          if (discarding) begin
            if (last && user[8]) boundary();
          end else if (in_profile) begin
            take_powers(data);
            if (beat_count == BEATS) begin
              in_profile = 0;
              finish_profile(user[7:2], user[8]);
            end
          end
        end
      endcase
    endfunction

    function void write_register(logic [5:0] address, logic [63:0] data);
      case (address)
        REG_WINDOW_LOG2: window_log2 = data[3:0];
        REG_THRESH_FACTOR: thresh_factor = data[7:0];
        REG_TA_WINDOW: ta_window = data[7:0];
        REG_TABLE_CTRL: miss_limit = data[2:0];
        REG_CODEBOOK: begin
          codebook[data[5:0]] = data[35:8];
          codebook_written[data[5:0]] = 1;
        end
        default: ;
      endcase
    endfunction

    function void take_powers(logic [383:0] data);
      for (int b = 0; b < 8; b++) begin
        logic [24:0] sum;
        sum = '0;
        for (int f = 0; f < 4; f++) begin
          logic signed [11:0] value;
          logic signed [23:0] square;
          value = data[48 * b + 12 * f +: 12];
          square = value * value;
          sum += 25'(unsigned'(square));
        end
        power[8 * beat_count + b] = sum;
      end
      beat_count++;
    endfunction

    function void finish_profile(logic [5:0] root, bit occasion_end);
      logic [4:0] slot;
      bit first_rep;
      bit last_rep;
      slot = first_user[6:2];
      first_rep = first_user[7];
      last_rep = first_user[8];

      if (!context_known) begin
        occasion_context = first_user[13:9];
        context_known = 1;
      end

      if (first_rep) begin
        for (int b = 0; b < BINS; b++) accumulated[slot][b] = 32'(power[b]);
        started[slot] = 1;
      end else if (!started[slot]) begin
        if (dropped_profiles < 255) dropped_profiles++;
        profiles_dropped_total++;
        last_rep = 0;
      end else begin
        for (int b = 0; b < BINS; b++) begin
          logic [32:0] sum;
          sum = 33'(accumulated[slot][b]) + 33'(power[b]);
          accumulated[slot][b] = sum[32] ? 32'hffff_ffff : sum[31:0];
        end
      end

      if (last_rep) search(slot, root);
      if (occasion_end) boundary();
    endfunction

    function int window_bins();
      int exponent;
      exponent = window_log2;
      if (exponent < 3) exponent = 3;
      if (exponent > 8) exponent = 8;
      return 1 << exponent;
    endfunction

    function logic [31:0] threshold(int slot);
      logic [39:0] sum;
      logic [31:0] mean;
      logic [39:0] scaled;
      sum = '0;
      for (int b = 0; b < BINS; b++) sum += 40'(accumulated[slot][b]);
      mean = sum[39:8];
      scaled = (40'(mean) * 40'(thresh_factor)) >> 4;
      return (scaled > 40'hffff_ffff) ? 32'hffff_ffff : scaled[31:0];
    endfunction

    function void search(int slot, logic [5:0] root);
      int width;
      logic [31:0] limit;
      width = window_bins();
      limit = threshold(slot);
      for (int k = 0; k < BINS / width; k++) begin
        int best;
        best = -1;
        for (int i = 0; i < width; i++) begin
          logic [31:0] value;
          value = accumulated[slot][k * width + i];
          if (value > limit && (best < 0 || value > accumulated[slot][k * width + best])) best = i;
        end
        if (best >= 0) begin
          detection_t found;
          found.preamble = 6'(root + k);
          found.ta = 8'(best);
          found.beam = first_user[22:16];
          found.parent = first_user[29:23];
          found.level = first_user[15:14];
          found.power = accumulated[slot][k * width + best];
          apply(found);
        end
      end
    endfunction

    virtual function bit entry_matches(entry_t entry, detection_t found);
      int ta_difference;
      int beam_difference;
      if (!entry.valid || entry.preamble != found.preamble || entry.level != found.level) return 0;
      ta_difference = int'(entry.ta) - int'(found.ta);
      if (ta_difference < 0) ta_difference = -ta_difference;
      if (ta_difference > int'(ta_window)) return 0;
      if (entry.hits == 0) return entry.parent == found.parent;
      beam_difference = int'(entry.best_beam) - int'(found.beam);
      return beam_difference >= -1 && beam_difference <= 1;
    endfunction

    function void apply(detection_t found);
      logic [4:0] table_index;
      table_index = occasion_context;
      detections_total++;

      // lowest matching entry
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_matches(tables[table_index][e], found)) begin
          if (tables[table_index][e].hits != 4'd15) tables[table_index][e].hits++;
          if (found.power > tables[table_index][e].power) begin
            tables[table_index][e].power = found.power;
            tables[table_index][e].best_beam = found.beam;
            tables[table_index][e].ta = found.ta;
          end
          return;
        end
      end

      // lowest free entry
      for (int e = 0; e < ENTRIES; e++) begin
        if (!tables[table_index][e].valid) begin
          entry_t fresh;
          fresh.valid = 1;
          fresh.preamble = found.preamble;
          fresh.level = found.level;
          fresh.ta = found.ta;
          fresh.best_beam = found.beam;
          fresh.parent = found.parent;
          fresh.power = found.power;
          fresh.hits = 4'd1;
          fresh.misses = '0;
          tables[table_index][e] = fresh;
          return;
        end
      end

      if (dropped_detections < 255) dropped_detections++;
      detections_dropped_total++;
    endfunction

    function void boundary();
      logic [4:0] table_index;
      logic [127:0] found[$];
      bit listed [CODEBOOK_WORDS];
      beam_list list;
      int limit;
      report_t report;

      table_index = context_known ? occasion_context : 5'd0;
      limit = (miss_limit == 0) ? 1 : int'(miss_limit);
      foreach (listed[a]) listed[a] = 0;
      list = new();
      list.occasion = occasion_index;
      list.context_index = table_index;

      for (int e = 0; e < ENTRIES; e++) begin
        entry_t entry;
        entry = tables[table_index][e];
        if (!entry.valid) continue;
        if (entry.hits != 0) begin
          if (entry.level == LEVEL_NARROW) begin
            found.push_back(detection_report(entry, occasion_index, table_index));
            entry.valid = 0;
          end else begin
            entry.level++;
            entry.parent = entry.best_beam;
            entry.power = '0;
            entry.hits = '0;
            entry.misses = '0;
            add_children(list, listed, entry.level, entry.parent);
          end
        end else begin
          entry.misses++;
          if (int'(entry.misses) >= limit) entry.valid = 0;
          else if (entry.level != LEVEL_WIDE) add_children(list, listed, entry.level, entry.parent);
        end
        tables[table_index][e] = entry;
      end

      // reports, the last one carrying the drop counts
      if (found.size() == 0) found.push_back(status_report(occasion_index, table_index));
      found[found.size() - 1][92:85] = 8'(dropped_detections);
      found[found.size() - 1][100:93] = 8'(dropped_profiles);
      foreach (found[i]) begin
        report.data = found[i];
        report.last = (i == found.size() - 1);
        reports.push_back(report);
        if (found[i][1:0] == 2'd0) detection_reports_total++;
      end

      if (list.commands.size() != 0) begin
        list.commands[0][63] = 1'b1;
        list.commands[list.commands.size() - 1][62] = 1'b1;
        lists.push_back(list);
      end
      last_list[table_index] = list;

      boundaries_total++;
      occasion_index++;
      context_known = 0;
      dropped_detections = 0;
      dropped_profiles = 0;
    endfunction

    // The children of a parent one level above child_level, each parent once per boundary.
    virtual function void add_children(beam_list list, ref bit listed [CODEBOOK_WORDS],
                              input logic [1:0] child_level, input logic [6:0] parent);
      int address;
      address = (child_level == LEVEL_MEDIUM) ? int'(parent) : 32 + int'(parent);
      if (address >= CODEBOOK_WORDS) begin
        errors.push_back($sformatf("parent %0d at level %0d has no codebook word", parent, child_level));
        return;
      end
      if (listed[address]) return;
      listed[address] = 1;
      if (!codebook_written[address]) errors.push_back($sformatf("codebook word %0d read before it was written", address));
      for (int i = 0; i < 4; i++)
        list.commands.push_back(beam_command(codebook[address][7 * i +: 7], child_level, parent, list.context_index,
                                             list.occasion));
    endfunction

    function int entries_in_use(int context_value);
      int count;
      count = 0;
      for (int e = 0; e < ENTRIES; e++) count += tables[context_value][e].valid;
      return count;
    endfunction
  endclass

endpackage
