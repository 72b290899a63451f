// Profile ingress. Beats are registered at the pins, and each beat stays in the input register
// for 8/LANES cycles while the lanes take its bins. The ingress follows profiles and occasions,
// keeps the started and busy bits of the slots, and hands searched profiles and occasion ends to
// the peak search in order. prof_tready and the hold decision are registered predictions for the
// beat that sits in the input register in the next cycle, so no beat is taken without a place.

module prof_ingress #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         scan_en,

  input  logic [383:0] prof_tdata,
  input  logic [31:0]  prof_tuser,
  input  logic         prof_tlast,
  input  logic         prof_tvalid,
  output logic         ready_int,

  output logic [383:0] beat_data,
  output logic         lane_valid,
  output logic         lane_phase,
  output logic [LANES-1:0] lane_select,

  output logic         rmw_valid,
  output logic [4:0]   rmw_slot,
  output logic [4:0]   rmw_beat,
  output logic         rmw_first,
  output logic         rmw_sum,

  output logic         job_push,
  output logic         job_searched,
  output logic [4:0]   job_slot,
  output logic [5:0]   job_root,
  output logic [1:0]   job_level,
  output logic [6:0]   job_beam,
  output logic [6:0]   job_parent,
  output logic         job_end,
  output logic [7:0]   job_dropped,
  input  logic         job_full,
  input  logic         job_almost_full,

  input  logic         release_valid,
  input  logic [4:0]   release_slot,

  output logic         occ_valid,
  input  logic         occ_ready,
  output logic [4:0]   occ_context,

  input  logic         front_idle,
  input  logic         back_idle,
  output logic         cfg_write,
  output logic [5:0]   cfg_addr,
  output logic [63:0]  cfg_data
);

  localparam int PHASES = (8 + LANES - 1) / LANES;

  localparam logic [1:0] KIND_BODY   = 2'd0;
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // input register
  logic         ready_q;
  logic         in0_valid;
  logic         accept;
  logic         in0_clk;
  logic [383:0] in0_data;
  logic [31:0]  in0_user;
  logic         in0_last;

  assign accept = prof_tvalid & ready_q & ~rst_in;
  assign ready_int = ready_q;

  // An accepted codebook packet waits in the input register through a core reset and is
  // written afterwards, because the codebook keeps its content over a functional reset.
  logic keep_codebook;

  assign keep_codebook = in0_valid & (in0_user[1:0] == KIND_CONFIG) & (in0_user[7:2] == 6'h10);

  clock_gate u_in0_gate (
    .clk         (clk),
    .enable      ((rst & ~keep_codebook) | accept),
    .test_enable (scan_en),
    .gated_clk   (in0_clk)
  );

  always_ff @(posedge in0_clk) begin
    in0_data <= prof_tdata;
    in0_user <= prof_tuser;
    in0_last <= prof_tlast;
  end

  assign beat_data = in0_data;

  // beat fields
  logic [1:0] in0_kind;
  logic [4:0] in0_slot;
  logic       in0_first_rep;
  logic       in0_last_rep;
  logic       in0_occasion_end;

  assign in0_kind = in0_user[1:0];
  assign in0_slot = in0_user[6:2];
  assign in0_first_rep = in0_user[7];
  assign in0_last_rep = in0_user[8];
  assign in0_occasion_end = in0_user[8];

  // profile state
  logic       in_profile;
  logic [4:0] beat_count;
  logic [4:0] prof_slot;
  logic       prof_first_rep;
  logic       prof_last_rep;
  logic       prof_drop;
  logic [1:0] prof_level;
  logic [6:0] prof_beam;
  logic [6:0] prof_parent;
  logic       in_occasion;
  logic [7:0] dropped_count;
  logic [31:0] started;
  logic [31:0] busy;

  // beat in the input register
  logic in0_phase;
  logic blocked_q;
  logic drop_q;
  logic last_phase;
  logic go;
  logic leave;
  logic is_first;
  logic is_body;
  logic is_stray_end;
  logic is_config;
  logic is_trailer;
  logic lane_beat;

  assign last_phase = (PHASES == 1) | in0_phase;
  assign go = in0_valid & (in0_phase | ~blocked_q);
  assign leave = go & last_phase;

  assign is_first = in0_kind == KIND_FIRST;
  assign is_body = (in0_kind == KIND_BODY) & in_profile;
  assign is_stray_end = (in0_kind == KIND_BODY) & ~in_profile & in0_last & in0_occasion_end;
  assign is_config = in0_kind == KIND_CONFIG;
  assign is_trailer = is_body & (beat_count == 5'd31);
  assign lane_beat = is_first ? ~drop_q : is_body & ~prof_drop;

  // lanes and accumulation
  assign lane_valid = go & lane_beat;
  assign lane_phase = in0_phase;

  assign rmw_valid = leave & lane_beat;
  assign rmw_slot = is_first ? in0_slot : prof_slot;
  assign rmw_beat = is_first ? 5'd0 : beat_count;
  assign rmw_first = is_first ? in0_first_rep : prof_first_rep;
  assign rmw_sum = is_first ? in0_last_rep : prof_last_rep;

  // profile events
  logic start_profile;
  logic end_profile;
  logic occasion_done;
  logic drop_now;

  assign start_profile = leave & is_first;
  assign end_profile = leave & is_trailer;
  assign occasion_done = (end_profile | (leave & is_stray_end)) & in0_occasion_end;
  assign drop_now = start_profile & drop_q;

  // searched profiles and occasion ends
  assign job_push = (end_profile & ((prof_last_rep & ~prof_drop) | in0_occasion_end))
                  | (leave & is_stray_end);
  assign job_searched = end_profile & prof_last_rep & ~prof_drop;
  assign job_slot = prof_slot;
  assign job_root = in0_user[7:2];
  assign job_level = prof_level;
  assign job_beam = prof_beam;
  assign job_parent = prof_parent;
  assign job_end = in0_occasion_end;
  assign job_dropped = dropped_count;

  // configuration
  assign cfg_write = leave & is_config;
  assign cfg_addr = in0_user[7:2];
  assign cfg_data = in0_data[63:0];

  // profile registers
  always_ff @(posedge clk) begin
    if (rst)
      in_profile <= 1'b0;
    else if (start_profile)
      in_profile <= 1'b1;
    else if (end_profile)
      in_profile <= 1'b0;
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst | start_profile | (leave & is_body)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst)
      beat_count <= '0;
    else if (start_profile)
      beat_count <= 5'd1;
    else
      beat_count <= beat_count + 5'd1;
  end

  logic tags_clk;

  clock_gate u_tags_gate (
    .clk         (clk),
    .enable      (rst | start_profile),
    .test_enable (scan_en),
    .gated_clk   (tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    if (rst) begin
      prof_slot <= '0;
      prof_first_rep <= 1'b0;
      prof_last_rep <= 1'b0;
      prof_drop <= 1'b0;
      prof_level <= '0;
      prof_beam <= '0;
      prof_parent <= '0;
    end else begin
      prof_slot <= in0_slot;
      prof_first_rep <= in0_first_rep;
      prof_last_rep <= in0_last_rep;
      prof_drop <= drop_q;
      prof_level <= in0_user[15:14];
      prof_beam <= in0_user[22:16];
      prof_parent <= in0_user[29:23];
    end
  end

  // occasions
  logic occ_push;
  logic in_occasion_next;
  logic occ_valid_next;

  assign occ_push = (start_profile | (leave & is_stray_end)) & ~in_occasion;
  assign in_occasion_next = (in_occasion | start_profile) & ~occasion_done;
  assign occ_valid_next = (occ_valid & ~occ_ready) | occ_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_occasion <= 1'b0;
      occ_valid <= 1'b0;
    end else begin
      in_occasion <= in_occasion_next;
      occ_valid <= occ_valid_next;
    end
  end

  logic occ_clk;

  clock_gate u_occ_gate (
    .clk         (clk),
    .enable      (rst | occ_push),
    .test_enable (scan_en),
    .gated_clk   (occ_clk)
  );

  always_ff @(posedge occ_clk) begin
    if (rst)
      occ_context <= '0;
    else if (is_first)
      occ_context <= in0_user[13:9];
    else
      occ_context <= '0;
  end

  // dropped profiles since the last occasion end
  logic dropped_clk;

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (rst | drop_now | occasion_done),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (rst | occasion_done)
      dropped_count <= '0;
    else if (dropped_count != 8'hff)
      dropped_count <= dropped_count + 8'd1;
  end

  // started and busy slots
  logic [31:0] started_set;
  logic [31:0] busy_set;
  logic [31:0] busy_clear;
  logic [31:0] started_next;
  logic [31:0] busy_next;

  assign started_set = (start_profile & in0_first_rep) ? (32'd1 << in0_slot) : 32'd0;
  assign busy_set = (start_profile & in0_last_rep & ~drop_q) ? (32'd1 << in0_slot) : 32'd0;
  assign busy_clear = release_valid ? (32'd1 << release_slot) : 32'd0;
  assign started_next = started | started_set;
  assign busy_next = (busy | busy_set) & ~busy_clear;

  logic started_clk;
  logic busy_clk;

  clock_gate u_started_gate (
    .clk         (clk),
    .enable      (rst | (|started_set)),
    .test_enable (scan_en),
    .gated_clk   (started_clk)
  );

  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (rst | (|busy_set) | release_valid),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge started_clk) begin
    if (rst)
      started <= '0;
    else
      started <= started_next;
  end

  always_ff @(posedge busy_clk) begin
    if (rst)
      busy <= '0;
    else
      busy <= busy_next;
  end

  // next beat in the input register
  logic       stay;
  logic       next_valid;
  logic       next_phase;
  logic       next_last_phase;
  logic [1:0] next_kind;
  logic [4:0] next_slot;
  logic       next_first_rep;
  logic       next_stray_end;
  logic       in_profile_next;
  logic       job_full_next;
  logic       block_next;
  logic       drop_next;

  assign stay = in0_valid & ~leave;
  assign next_valid = accept | stay;
  assign next_phase = ~accept & (in0_phase | (go & ~last_phase));
  assign next_last_phase = (PHASES == 1) | next_phase;

  assign next_kind = accept ? prof_tuser[1:0] : in0_kind;
  assign next_slot = accept ? prof_tuser[6:2] : in0_slot;
  assign next_first_rep = accept ? prof_tuser[7] : in0_first_rep;
  assign in_profile_next = (in_profile | start_profile) & ~end_profile;
  assign next_stray_end = accept ? (prof_tlast & prof_tuser[8]) : (in0_last & in0_occasion_end);

  // Pops from the job queue are left out, so a predicted hold may last one cycle too long but
  // a beat predicted to go never has to wait.
  assign job_full_next = job_full | (job_push & job_almost_full);

  always_comb begin
    case (next_kind)
      KIND_FIRST:
        block_next = busy_next[next_slot] | job_full_next | (~in_occasion_next & occ_valid_next);
      KIND_CONFIG:
        block_next = accept | ~front_idle | ~back_idle | occ_valid;
      KIND_BODY:
        block_next = next_stray_end & ~in_profile_next
                   & (job_full_next | (~in_occasion_next & occ_valid_next));
      default:
        block_next = 1'b0;
    endcase
  end

  assign drop_next = ~next_first_rep & ~started_next[next_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      in0_valid <= keep_codebook;
      in0_phase <= 1'b0;
      ready_q <= 1'b0;
      blocked_q <= 1'b1;
      drop_q <= 1'b0;
    end else begin
      in0_valid <= next_valid;
      in0_phase <= next_phase & (PHASES > 1);
      ready_q <= ~next_valid | (next_last_phase & (next_phase | ~block_next));
      blocked_q <= block_next;
      drop_q <= drop_next;
    end
  end

  // Copies of the phase, one for each lane's bin select, because one flop
  // driving the 48-bit selects of every lane missed setup at SS. Each is a
  // register of its own with a keep attribute, so that synthesis does not
  // merge them.
  for (genvar l = 0; l < LANES; l++) begin : g_phase_copy
    (* keep *) logic phase_copy;

    always_ff @(posedge clk) begin
      if (rst) begin
        phase_copy <= 1'b0;
      end else begin
        phase_copy <= next_phase & (PHASES > 1);
      end
    end

    assign lane_select[l] = phase_copy;
  end

endmodule
