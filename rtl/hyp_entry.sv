// One active hypothesis, compared with the search event while the event is registered and updated by the
// loop on the edge that ends the next cycle. Power, beam and TA are stored a cycle after that update and
// are read through a bypass until then. The flops hold through a mux on D and never sit behind a clock
// gate, because a gate's enable setup would not fit the one-cycle loop.
module hyp_entry (
  input  logic        clk,
  input  logic        rst,

  input  logic [5:0]  ev_preamble,
  input  logic [1:0]  ev_level,
  input  logic [7:0]  ev_ta_low,
  input  logic [7:0]  ev_ta_high,
  input  logic [6:0]  ev_beam,
  input  logic [6:0]  ev_beam_below,
  input  logic        ev_has_below,
  input  logic [6:0]  ev_beam_above,
  input  logic        ev_has_above,
  input  logic [6:0]  ev_parent,
  input  logic [31:0] ev_power,
  output logic        match_plain,
  output logic        match_after_hit,
  output logic        weaker,

  input  logic [5:0]  det_preamble,
  input  logic [1:0]  det_level,
  input  logic [6:0]  det_parent,
  input  logic        win,
  input  logic        allocate,

  input  logic        store,
  input  logic [7:0]  store_ta,
  input  logic [6:0]  store_beam,
  input  logic [31:0] store_power,

  input  logic        swap,
  input  logic        swap_valid,
  input  logic [5:0]  swap_preamble,
  input  logic [1:0]  swap_level,
  input  logic [7:0]  swap_ta,
  input  logic [6:0]  swap_best,
  input  logic [6:0]  swap_parent,
  input  logic [2:0]  swap_miss,

  input  logic        settle,
  input  logic [2:0]  miss_limit,
  output logic        lists,

  output logic        valid,
  output logic [5:0]  preamble,
  output logic [1:0]  level,
  output logic [7:0]  ta,
  output logic [6:0]  best,
  output logic [6:0]  parent,
  output logic [31:0] power,
  output logic        hit,
  output logic [2:0]  miss
);

  logic [3:0]  hits;
  logic [7:0]  ta_now;
  logic [6:0]  best_now;
  logic [31:0] power_now;
  logic        common;
  logic       beam_near;
  logic [3:0] hits_next;
  logic       settled_valid;
  logic [1:0] settled_level;
  logic [6:0] settled_parent;
  logic [2:0] settled_miss;
  logic       report_unused;
  logic [5:0] list_address_unused;

  // Comparison with the incoming event
  assign ta_now = store ? store_ta : ta;
  assign best_now = store ? store_beam : best;
  assign power_now = store ? store_power : power;
  assign hit = hits != 4'd0;
  assign common = valid & (preamble == ev_preamble) & (level == ev_level) & (ta_now >= ev_ta_low) & (ta_now <= ev_ta_high);
  assign beam_near = (best_now == ev_beam) | (ev_has_below & (best_now == ev_beam_below)) | (ev_has_above & (best_now == ev_beam_above));
  assign match_plain = common & (hit ? beam_near : (parent == ev_parent));
  assign match_after_hit = common & beam_near;
  assign weaker = ev_power > power_now;
  assign hits_next = (hits == 4'hf) ? hits : hits + 4'd1;

  // Boundary in place
  hyp_boundary u_rule (
    .valid        (valid),
    .level        (level),
    .hit          (hit),
    .best         (best),
    .parent       (parent),
    .miss         (miss),
    .miss_limit   (miss_limit),
    .report       (report_unused),
    .lists        (lists),
    .list_address (list_address_unused),
    .next_valid   (settled_valid),
    .next_level   (settled_level),
    .next_parent  (settled_parent),
    .next_miss    (settled_miss)
  );

  // Detection updates come first in each mux because win and allocate are the late inputs.
  // Only the valid bit needs the reset, and it may still see a detection in the first reset cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
    end else if (swap) begin
      valid <= swap_valid;
    end else if (settle) begin
      valid <= settled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      preamble <= det_preamble;
      parent <= det_parent;
      level <= det_level;
      miss <= 3'd0;
    end else if (swap) begin
      preamble <= swap_preamble;
      parent <= swap_parent;
      level <= swap_level;
      miss <= swap_miss;
    end else if (settle) begin
      parent <= settled_parent;
      level <= settled_level;
      miss <= settled_miss;
    end
  end

  // A stronger hit, or an allocation, stores the detection's power, beam and TA a cycle later
  always_ff @(posedge clk) begin
    if (store) begin
      power <= store_power;
      best <= store_beam;
      ta <= store_ta;
    end else if (swap) begin
      power <= 32'd0;
      best <= swap_best;
      ta <= swap_ta;
    end else if (settle) begin
      power <= 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      hits <= 4'd1;
    end else if (win) begin
      hits <= hits_next;
    end else if (swap | settle) begin
      hits <= 4'd0;
    end
  end

endmodule
