Merge-rule revision of prach_engine, written by eco/make_patch.sh. Apply with eco/apply.sh.
--- a/design.json
+++ b/design.json
@@ -48,7 +48,9 @@
       "+test=resets",
       "+test=backpressure",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=merge",
+      "+test=merge_flow"
     ]
   },
   "spec": "doc/specification.rst",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -111,7 +111,7 @@
 0x01     ``THRESH_FACTOR``    [7:0]                       0x40     threshold factor, unsigned with four fraction bits (0x40 is 4.0)
 0x02     ``TA_WINDOW``        [7:0]                       2        largest timing-advance difference that still matches
 0x03     ``TABLE_CTRL``       [2:0]                       2        ``miss_limit``: an entry is freed after this many occasions without a hit; 0 acts as 1
-\                             [8]                         0        ``merge_parent``: reserved for the later merge rule; writes are ignored in this revision
+\                             [8]                         0        ``merge_parent``: 1 makes a detection that matches several entries prefer one of its own parent beam
 0x10     ``CODEBOOK``         [5:0] address, [35:8] word  (kept)   writes one codebook word
 =======  ===================  ==========================  =======  ==================================================
 
@@ -125,6 +125,9 @@
 every later profile and boundary. A packet that has been accepted is never lost: a core reset after
 the transfer leaves a codebook write in place (the registers are cleared by the reset as usual).
 
+This page describes the merge-rule revision of the engine. The base revision ignores writes of
+``merge_parent`` and behaves exactly as this revision does with ``merge_parent`` = 0.
+
 Power and accumulation
 ----------------------
 
@@ -178,9 +181,21 @@
 - if ``e`` has no hit yet at its level (hit count 0), ``e.parent == d.parent``
 - if ``e`` has a hit at its level, ``|e.best_beam - d.beam| <= 1``
 
-Of several matching entries the lowest index wins. The winner's hit count rises by one, and if
-``d.power > e.power`` the winner takes the detection's power, beam (as best beam) and TA. The parent
-is kept.
+Of several matching entries the lowest index wins while ``merge_parent`` is 0. While it is 1, the
+lowest-index matching entry with ``e.parent == d.parent`` wins, and when no matching entry has that
+parent the lowest matching index wins. For example, take entry 2 (parent 7, best beam 31) and entry 5
+(parent 8, best beam 32), both with a hit, and a detection on narrow beam 32 with parent 8 whose TA is
+within ``TA_WINDOW`` of both. Entry 2 wins with ``merge_parent`` = 0 and entry 5 with
+``merge_parent`` = 1.
+
+The winner's hit count rises by one, and if ``d.power > e.power`` the winner takes the detection's
+power, beam (as best beam) and TA. The parent is kept.
+
+A detection is applied under the ``merge_parent`` value of the last ``TABLE_CTRL`` write accepted
+before the first beat of its profile. A write therefore takes effect from the first detection of the
+next profile.
+Every detection of an earlier profile, even one still being searched when the packet arrives, is
+applied under the old value, because the packet is held until those profiles have been searched.
 
 With no match, the lowest invalid entry is allocated with the detection's preamble, level, TA, beam as
 best beam, parent and power, a hit count of 1 and a miss count of 0. With no invalid entry the
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -84,8 +84,8 @@
 beat with ``occasion_end`` still ends the occasion. A kind-1 beat inside a profile restarts the profile,
 and kind-3 beats are not counted. A kind-2 beat is a configuration packet for ``cfg_regs``.
 
-``cfg_regs`` stores ``WINDOW_LOG2`` and ``miss_limit`` already clamped (3 to 8, and 0 read as 1). The
-reserved bit ``TABLE_CTRL[8]`` (``merge_parent``) is tied to 0 and not stored in this revision. A
+``cfg_regs`` stores ``WINDOW_LOG2`` and ``miss_limit`` already clamped (3 to 8, and 0 read as 1).
+``merge_parent`` (``TABLE_CTRL[8]``) is one flop beside ``miss_limit``, behind the same clock gate. A
 codebook packet that was accepted and still waits in the input register is kept through a core reset
 and written after it.
 
@@ -269,7 +269,7 @@
 ~~~~~~~~~~~~~~~~~~~~~~~~~
 
 The active set of 16 entries sits in flops. A detection is first registered inside ``hyp_table`` and
-compared with all 16 entries while it is registered. In the next cycle the lowest match, or with no
+compared with all 16 entries while it is registered. In the next cycle the winning match, or with no
 match the lowest free entry, is picked from flops and updated at the end of that cycle. The detection
 one cycle later sees the result. The match and update rules are those of the interface.
 
@@ -295,6 +295,8 @@
   correction
 - the next free entry is found a cycle ahead
 - the priority runs in groups of four, and the one-hot match select is registered
+- the own-parent compare of the merge rule is made in the detection's register stage, where
+  ``merge_parent`` is folded in, and the loop adds only a second priority and a 2:1 select per entry
 - power, beam and TA are written a cycle late and read through a bypass
 - the reset is kept out of the loop's update enable
 - each entry flop takes its enable through a hold mux on D
@@ -305,6 +307,16 @@
 The TA bounds are not stored in the entries. A write of ``TA_WINDOW`` therefore takes effect at the
 next detection, and there are no stored bounds to rebuild.
 
+The own-parent compare reuses the ``parent == d.parent`` compare that the first-hit rule already makes
+in every entry, and it is registered with ``merge_parent`` folded in as the detection enters the table.
+An entry that the previous detection allocated holds that detection's parent, which reaches the flop
+only at the end of the cycle, so a single compare of the two detections' parents is used for it
+instead, in the same way as the TA and beam compares. In the loop, the own-parent matches go through a
+second priority in groups of four, beside the one over all matches, and each entry's win takes the
+second priority's output when any own-parent match is present. Because a configuration packet waits
+until the table is idle, no detection is in flight when ``merge_parent`` changes, and sampling it in
+the register stage gives exactly the rule of the interface.
+
 Records and shadow set
 ~~~~~~~~~~~~~~~~~~~~~~
 
@@ -733,7 +745,7 @@
    * - East, north part
      - 49 wide
      - records A and B stacked, hypothesis table against them
-     - table region held to about 60% so that the later merge rule's cells fit
+     - table region held to about 60% so that the merge rule's cells fit
    * - East, south part
      - 49 wide
      - noise floor, peak search, report unit
@@ -925,7 +937,7 @@
 
 So about 680 ps of logic and wire fit at placement, and (841 - 100) / 1.05 = 706 ps after routing. The
 30 ps between the two reserves is what routing may add to the loop's wires. The 100 ps kept after
-routing is for the later merge rule.
+routing is for the merge rule.
 
 After detailed routing the flow extracts the wires and repairs once more against the extracted
 parasitics. Setup is repaired by sizing and Vt swap only, and hold by delay buffers at SS and FF in
@@ -989,15 +1001,18 @@
 part of the sign-off bench, which must not reach inside the design, and they run only when the
 testbench is built with that file.
 
-Later merge rule
-----------------
+Merge rule
+----------
 
-A functional ECO after netlist freeze changes the choice among several matching entries. Today a
-detection that matches several entries joins the lowest index. With ``merge_parent`` set, it prefers
-an entry whose parent equals the detection's parent beam, lowest index among those, and falls back to
-the lowest matching index. With the bit clear both revisions behave alike.
+This revision changes the choice among several matching entries by a functional ECO after netlist
+freeze. The base revision joins a detection that matches several entries to the lowest index. With
+``merge_parent`` set, this revision prefers an entry whose parent equals the detection's parent beam,
+lowest index among those, and falls back to the lowest matching index. With the bit clear both
+revisions behave alike. The change touches ``cfg_regs`` (the new flop), ``refine_core`` (its wire to
+the table), ``hyp_entry`` (the parent compare as an output) and ``hyp_table`` (the register stage and
+the priority).
 
-The base design is built for it:
+The base design was built for it:
 
 - every entry stores its parent and every detection carries one
 - the register set has the reserved bit
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -102,7 +102,7 @@
       ta_window <= cfg_data[7:0];
   end
 
-  // TABLE_CTRL, with its own gate for the later merge_parent flop
+  // TABLE_CTRL
   logic table_clk;
 
   clock_gate u_table_gate (
@@ -121,7 +121,12 @@
       miss_limit <= cfg_data[2:0];
   end
 
-  assign merge_parent = 1'b0;
+  always_ff @(posedge table_clk) begin
+    if (rst)
+      merge_parent <= 1'b0;
+    else
+      merge_parent <= cfg_data[8];
+  end
 
   // codebook write strobe
   logic codebook_clk;
--- a/rtl/hyp_entry.sv
+++ b/rtl/hyp_entry.sv
@@ -19,6 +19,7 @@
   input  logic [31:0] ev_power,
   output logic        match_plain,
   output logic        match_after_hit,
+  output logic        same_parent,
   output logic        weaker,
 
   input  logic [5:0]  det_preamble,
@@ -77,7 +78,8 @@
   assign hit = hits != 4'd0;
   assign common = valid & (preamble == ev_preamble) & (level == ev_level) & (ta_now >= ev_ta_low) & (ta_now <= ev_ta_high);
   assign beam_near = (best_now == ev_beam) | (ev_has_below & (best_now == ev_beam_below)) | (ev_has_above & (best_now == ev_beam_above));
-  assign match_plain = common & (hit ? beam_near : (parent == ev_parent));
+  assign same_parent = parent == ev_parent;
+  assign match_plain = common & (hit ? beam_near : same_parent);
   assign match_after_hit = common & beam_near;
   assign weaker = ev_power > power_now;
   assign hits_next = (hits == 4'hf) ? hits : hits + 4'd1;
--- a/rtl/hyp_table.sv
+++ b/rtl/hyp_table.sv
@@ -1,7 +1,8 @@
 // Hypothesis table of the occasion in progress, with a shadow set and the records of all 32 contexts.
 // Each search event is compared with the sixteen active entries while it is registered, and in the next
 // cycle the lowest match is picked from flops and updated, with only the entry that the previous detection
-// changed decided again. The shadow set is loaded with the next occasion's table in the background and
+// changed decided again. With merge_parent set, the lowest match whose parent is the detection's own
+// parent beam goes first. The shadow set is loaded with the next occasion's table in the background and
 // swaps with the active set in one cycle at the boundary, after which it is scanned and written back.
 module hyp_table (
   input  logic        clk,
@@ -25,6 +26,7 @@
 
   input  logic [7:0]  cfg_ta_window,
   input  logic [2:0]  cfg_miss_limit,
+  input  logic        cfg_merge_parent,
 
   output logic        bnd_taken,
   output logic [4:0]  bnd_context,
@@ -144,6 +146,7 @@
   // Active set
   logic [15:0]       match_plain;
   logic [15:0]       match_after_hit;
+  logic [15:0]       same_parent;
   logic [15:0]       weaker;
   logic [15:0]       win;
   logic [15:0]       take;
@@ -183,8 +186,10 @@
   logic [15:0] det_match_plain;
   logic [15:0] det_match_after_hit;
   logic [15:0] det_weaker;
+  logic [15:0] det_own;
   logic        follows;
   logic        det_follows;
+  logic        det_own_follows;
   logic        det_weaker_than_last;
   logic        det_go;
 
@@ -211,7 +216,9 @@
     det_match_plain <= match_plain;
     det_match_after_hit <= match_after_hit;
     det_weaker <= weaker;
+    det_own <= same_parent & {16{cfg_merge_parent}};
     det_follows <= follows;
+    det_own_follows <= cfg_merge_parent & (det_parent == ev_parent);
     det_weaker_than_last <= ev_power > det_power;
   end
 
@@ -284,12 +291,36 @@
   assign next_free = allocated_q ? second_free_q : first_free_q;
   assign any_free = |next_free;
 
-  // Lowest index wins, in groups of four
+  // Own-parent matches, with merge_parent already folded in when the detection was registered. An
+  // entry allocated by the previous detection holds that detection's parent, which was compared instead.
+  logic [15:0] own;
+  logic [15:0] preferred;
+  logic [3:0]  group_preferred;
+  logic        any_preferred;
+
+  for (genvar e = 0; e < 16; e++) begin : g_own
+    assign own[e] = (took[e] & allocated_q) ? det_own_follows : det_own[e];
+    assign preferred[e] = match[e] & own[e];
+  end
+
+  for (genvar g = 0; g < 4; g++) begin : g_group_preferred
+    assign group_preferred[g] = |preferred[4 * g +: 4];
+  end
+
+  assign any_preferred = |group_preferred;
+
+  // Lowest index wins, in groups of four, among the own-parent matches if there are any
+  logic [15:0] lowest_match;
+  logic [15:0] lowest_preferred;
+
   for (genvar e = 0; e < 16; e++) begin : g_pick
     localparam int GROUP = e / 4;
     localparam logic [3:0] BELOW_IN_GROUP = (4'd1 << (e % 4)) - 4'd1;
     localparam logic [3:0] GROUPS_BELOW = (4'd1 << GROUP) - 4'd1;
-    assign win[e] = det_go & match[e] & ~|(match[4 * GROUP +: 4] & BELOW_IN_GROUP) & ~|(group_match & GROUPS_BELOW);
+    assign lowest_match[e] = match[e] & ~|(match[4 * GROUP +: 4] & BELOW_IN_GROUP) & ~|(group_match & GROUPS_BELOW);
+    assign lowest_preferred[e] = preferred[e] & ~|(preferred[4 * GROUP +: 4] & BELOW_IN_GROUP) &
+                                ~|(group_preferred & GROUPS_BELOW);
+    assign win[e] = det_go & (any_preferred ? lowest_preferred[e] : lowest_match[e]);
     assign allocate[e] = det_go & ~any_match & next_free[e];
     assign take[e] = win[e] & stronger[e];
   end
@@ -330,6 +361,7 @@
       .ev_power        (ev_power),
       .match_plain     (match_plain[e]),
       .match_after_hit (match_after_hit[e]),
+      .same_parent     (same_parent[e]),
       .weaker          (weaker[e]),
       .det_preamble    (det_preamble),
       .det_level       (det_level),
--- a/rtl/refine_core.sv
+++ b/rtl/refine_core.sv
@@ -27,7 +27,6 @@
 
   input  logic [7:0]   cfg_ta_window,
   input  logic [2:0]   cfg_miss_limit,
-  // Reserved for the later merge rule and not used in this revision
   input  logic         cfg_merge_parent,
   input  logic         cb_we,
   input  logic [5:0]   cb_addr,
@@ -119,6 +118,7 @@
     .ev_dropped_profiles    (ev_dropped_profiles),
     .cfg_ta_window          (cfg_ta_window),
     .cfg_miss_limit         (cfg_miss_limit),
+    .cfg_merge_parent       (cfg_merge_parent),
     .bnd_taken              (bnd_taken),
     .bnd_context            (bnd_context),
     .bnd_dropped_detections (bnd_dropped_detections),
--- a/tb/prach_engine_tb.sv
+++ b/tb/prach_engine_tb.sv
@@ -234,6 +234,9 @@
   int accepted_profiles = 0;
   int accepted_last_beats = 0;
   real last_beat_time = 0;
+  longint config_cycle = 0;
+  longint config_hold = 0;
+  bit config_open = 0;
   bit measuring = 0;
   int measured_profiles = 0;
   longint measure_first_cycle = 0;
@@ -251,6 +254,9 @@
         profile_first_cycle = core_cycle;
         if (measuring && measured_profiles == 0) measure_first_cycle = core_cycle;
       end
+      if (config_open) config_hold = core_cycle - config_cycle;
+      config_open = prof_tuser[1:0] == KIND_CONFIG;
+      if (config_open) config_cycle = core_cycle;
       if (prof_tlast && prof_tuser[1:0] == KIND_BODY) begin
         accepted_last_beats++;
         last_beat_time = $realtime;
@@ -1095,9 +1101,9 @@
     if (list == null || list.commands.size() != 8) fail("timing-advance window did not split the detections");
     expect_scene(model.entries_in_use(16) == 2, "timing-advance window scene does not hold two entries");
 
-    // miss limit of 0 acts as 1, 3 keeps an entry over two misses, merge_parent writes change nothing
+    // miss limit of 0 acts as 1, 3 keeps an entry over two misses, unused data bits change nothing
     for (int round = 0; round < 2; round++) begin
-      send_register(REG_TABLE_CTRL, (round == 0) ? 64'h0 : 64'h103);
+      send_register(REG_TABLE_CTRL, (round == 0) ? 64'h0 : 64'hffff_ffff_ffff_fe03);
       beams.delete();
       add_wide_beams(beams, 0, 4);
       void'(send_occasion(17 + round, 7, beams, 1, '{make_user(2, 2, 40)}));
@@ -1115,7 +1121,7 @@
       end
     end
 
-    // two matches with merge_parent written: the lowest index still wins
+    // two matches with merge_parent clear: the lowest index wins
     send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_WIDE, 1, 0, 22, 0, '{make_user(1, 10, 16)}));
     send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_WIDE, 2, 0, 22, 0, '{make_user(1, 14, 32)}));
     send_profile(make_profile(take_slot(), 1, 1, 19, LEVEL_WIDE, 0, 0, 22, 0, nobody));
@@ -1325,7 +1331,8 @@
         end
         1: send_register(REG_THRESH_FACTOR, rng.range(24, 255));
         2: send_register(REG_TA_WINDOW, rng.chance(80) ? rng.range(0, 6) : rng.range(0, 255));
-        3: send_register(REG_TABLE_CTRL, rng.range(0, 511));
+        // merge_parent stays clear, so that random traffic keeps the lowest-index rule
+        3: send_register(REG_TABLE_CTRL, rng.range(0, 511) & 255);
         4: begin
           int parent;
           parent = rng.range(0, 7);
@@ -1464,6 +1471,221 @@
     command_ready_percent = 100;
   endtask
 
+  // Merge rule
+
+  localparam logic [63:0] TABLE_BASE = 64'h002;
+  localparam logic [63:0] TABLE_MERGE = 64'h102;
+
+  // A narrow profile with one peak, in window 0 unless told otherwise
+  function automatic void send_peak(int context_index, int beam, int parent, int root, int ta, int amplitude,
+                                    bit ends_occasion, int window = 0);
+    profile item;
+    item = new(take_slot(), 1, 1, context_index, LEVEL_NARROW, beam, parent, root, ends_occasion);
+    item.add_noise(rng, noise_amplitude);
+    item.set_peak(window * window_width + ta, amplitude);
+    send_profile(item);
+  endfunction
+
+  // the one detection report of an entry, found by preamble and parent
+  function automatic void expect_entry(int preamble, int parent, int ta, int beam, string what);
+    int found;
+    found = 0;
+    foreach (observed_detections[i]) begin
+      logic [127:0] data;
+      data = observed_detections[i];
+      if (data[7:2] != preamble || data[31:25] != parent) continue;
+      found++;
+      if (data[15:8] != ta || data[22:16] != beam)
+        fail($sformatf("%s: entry of parent %0d on preamble %0d has TA %0d and beam %0d, expected %0d and %0d", what,
+                       parent, preamble, data[15:8], data[22:16], ta, beam));
+    end
+    if (found != 1)
+      fail($sformatf("%s: %0d reports of parent %0d on preamble %0d", what, found, parent, preamble));
+  endfunction
+
+  // Entry 0 (parent 7, beam 31, TA 10) and entry 1 (parent 8, beam 32, TA 14) both match a stronger
+  // detection on beam 32 with parent 8 and TA 12. Entry 0 takes it under the base rule, entry 1 under
+  // merge_parent.
+  task automatic merge_pair(int context_index, int root, bit merge);
+    observed_detections.delete();
+    send_peak(context_index, 31, 7, root, 10, 600, 0);
+    send_peak(context_index, 32, 8, root, 14, 600, 0);
+    send_peak(context_index, 32, 8, root, 12, 900, 1);
+    drain();
+    expect_entry(root, 7, merge ? 10 : 12, merge ? 31 : 32, merge ? "own parent at the higher index" : "base rule");
+    expect_entry(root, 8, merge ? 12 : 14, 32, merge ? "own parent at the higher index" : "base rule");
+  endtask
+
+  task automatic test_merge();
+    int choices;
+
+    // another parent at the lower index, the own parent at the higher one, the bit set and cleared
+    // between occasions of one context
+    send_register(REG_TABLE_CTRL, TABLE_MERGE);
+    merge_pair(1, 10, 1);
+    send_register(REG_TABLE_CTRL, TABLE_BASE);
+    merge_pair(1, 10, 0);
+    send_register(REG_TABLE_CTRL, {55'h0, 1'b1, 8'h0});
+    merge_pair(1, 12, 1);
+    send_register(REG_TABLE_CTRL, 64'hffff_ffff_ffff_feff);
+    merge_pair(1, 12, 0);
+
+    // a core reset clears merge_parent
+    send_register(REG_TABLE_CTRL, TABLE_MERGE);
+    drain();
+    wait_core_cycles(20);
+    off_edge();
+    core_reset_pulse();
+    merge_pair(1, 14, 0);
+    expect_scene(model.merge_choices == 2, "the pair scenes did not turn on merge_parent twice");
+
+    // Two own-parent matches above another parent's: the lower of the two wins. A detection of a third
+    // parent then falls back to the lowest match.
+    send_register(REG_TABLE_CTRL, TABLE_MERGE);
+    observed_detections.delete();
+    send_peak(2, 31, 7, 20, 4, 500, 0);
+    send_peak(2, 32, 8, 20, 9, 500, 0);
+    send_peak(2, 33, 8, 20, 14, 500, 0);
+    send_register(REG_TA_WINDOW, 64'h6);
+    send_peak(2, 32, 8, 20, 10, 900, 0);
+    send_peak(2, 32, 9, 20, 8, 1000, 1);
+    send_register(REG_TA_WINDOW, 64'h2);
+    drain();
+    expect_entry(20, 7, 8, 32, "third parent falls back to the lowest match");
+    begin
+      int lower;
+      int upper;
+      lower = 0;
+      upper = 0;
+      foreach (observed_detections[i]) begin
+        logic [127:0] data;
+        data = observed_detections[i];
+        if (data[7:2] != 20 || data[31:25] != 8) continue;
+        lower += (data[15:8] == 10 && data[22:16] == 32);
+        upper += (data[15:8] == 14 && data[22:16] == 33);
+      end
+      if (lower != 1 || upper != 1) fail("two own-parent matches: the lower one did not take the detection");
+    end
+    if (count_detections(20) != 3) fail($sformatf("two own-parent matches: %0d reports", count_detections(20)));
+    expect_scene(model.merge_choices == 3, "the two own-parent matches did not decide against the lowest index");
+
+    // crowded tables at random
+    choices = model.merge_choices;
+    for (int trial = 0; trial < 12; trial++) merge_crowd(trial % 4, (trial % 3) != 2);
+    send_register(REG_TABLE_CTRL, TABLE_BASE);
+    drain();
+    $display("INFO %s: %0d detections in crowded tables decided by merge_parent", test_name,
+             model.merge_choices - choices);
+    expect_scene(model.merge_choices - choices >= 10, "crowded tables rarely turned on merge_parent");
+  endtask
+
+  // Up to eight entries on each of two preambles, their parents drawn from three beams and their best
+  // beams around 50, then stronger detections that match most of them. Every detection is stronger
+  // than every entry, so the reports show which entry took each one.
+  task automatic merge_crowd(int context_index, bit merge);
+    int entries;
+    int root;
+    int amplitude;
+    root = 8 * context_index;
+    entries = rng.range(3, 8);
+    send_register(REG_TA_WINDOW, 64'h0);
+    for (int e = 0; e < entries; e++) begin
+      profile item;
+      item = new(take_slot(), 1, 1, context_index, LEVEL_NARROW, rng.range(49, 51), rng.range(11, 13), root, 0);
+      item.add_noise(rng, noise_amplitude);
+      item.set_peak(2 * e, rng.range(300, 500));
+      item.set_peak(window_width + 2 * e + 1, rng.range(300, 500));
+      send_profile(item);
+    end
+    send_register(REG_TA_WINDOW, 64'hff);
+    send_register(REG_TABLE_CTRL, merge ? TABLE_MERGE : TABLE_BASE);
+    amplitude = 600;
+    for (int d = rng.range(2, 4); d > 0; d--) begin
+      profile item;
+      item = new(take_slot(), 1, 1, context_index, LEVEL_NARROW, rng.range(49, 51), rng.range(11, 13), root, d == 1);
+      item.add_noise(rng, noise_amplitude);
+      item.set_peak(rng.range(0, window_width - 1), amplitude);
+      item.set_peak(window_width + rng.range(0, window_width - 1), amplitude + 50);
+      send_profile(item);
+      amplitude += 150;
+    end
+    send_register(REG_TA_WINDOW, 64'h2);
+  endtask
+
+  // Configuration packets right behind profiles whose detections are still being searched and applied
+  task automatic test_merge_flow();
+    for (int round = 0; round < 2; round++) begin
+      bit first;
+      first = (round == 1);
+
+      // eight preambles, each with an entry of parent 7 below one of parent 8, then a detection of
+      // parent 8 that matches both on each preamble, before and after the packet
+      send_register(REG_TABLE_CTRL, first ? TABLE_MERGE : TABLE_BASE);
+      observed_detections.delete();
+      for (int step = 0; step < 4; step++) begin
+        profile item;
+        item = new(take_slot(), 1, 1, 3, LEVEL_NARROW, (step == 0) ? 31 : 32, (step == 0) ? 7 : 8, 30, step == 3);
+        item.add_noise(rng, noise_amplitude);
+        for (int w = 0; w < 8; w++)
+          item.set_peak(w * window_width + ((step == 0) ? 2 : (step == 1) ? 6 : 4), 500 + 150 * step + 10 * w);
+        send_profile(item);
+        if (step == 2) send_register(REG_TABLE_CTRL, first ? TABLE_BASE : TABLE_MERGE);
+      end
+      drain();
+      $display("INFO %s: the beat after the packet was taken %0d cycles after it", test_name, config_hold);
+      expect_scene(config_hold >= 32, "the packet did not wait for the search of the profile before it");
+      for (int w = 0; w < 8; w++) begin
+        expect_entry(30 + w, 7, 4, 32, "a detection applied before the packet");
+        expect_entry(30 + w, 8, 4, 32, "a detection applied after the packet");
+      end
+    end
+    expect_scene(model.merge_choices == 16, "the packet did not change the rule between the profiles");
+
+    for (int round = 0; round < 2; round++) back_to_back(round == 0);
+  endtask
+
+  // An allocation by the last window of one profile, then in the next cycle a detection of the first
+  // window of the next profile on the same preamble. A full report buffer holds the boundary before
+  // the occasion, so the searched events wait in the queue and reach the table back to back.
+  task automatic back_to_back(bit merge);
+    send_register(REG_TABLE_CTRL, merge ? TABLE_MERGE : TABLE_BASE);
+    send_register(REG_WINDOW_LOG2, 64'h3);
+    window_width = 8;
+    report_ready_percent = 0;
+    for (int occasion = 0; occasion < 2; occasion++) begin
+      user_t crowd[$];
+      for (int w = 0; w < 16; w++) crowd.push_back(make_user(w, 4, 70));
+      send_profile(make_profile(take_slot(), 1, 1, 4 + occasion, LEVEL_NARROW, 70, 17, 0, 1, crowd));
+    end
+    send_peak(6, 70, 17, 0, 4, 500, 1);
+    observed_detections.delete();
+    send_peak(7, 31, 7, 40, 1, 500, 0, 30);
+    send_peak(7, 31, 7, 38, 1, 500, 0);
+    send_peak(7, 31, 7, 40, 1, 500, 0, 31);
+    send_peak(7, 32, 8, 40, 5, 500, 0, 31);
+    begin
+      profile item;
+      item = new(take_slot(), 1, 1, 7, LEVEL_NARROW, 32, 8, 7, 0);
+      item.add_noise(rng, noise_amplitude);
+      item.set_peak(3, 900);
+      item.set_peak(31 * window_width + 5, 500);
+      send_profile(item);
+    end
+    send_peak(7, 32, 9, 38, 3, 900, 1);
+    wait_source_empty();
+    wait_core_cycles(600);
+    report_ready_percent = 100;
+    drain();
+    expect_entry(6, 7, 1, 31, "allocation one window before");
+    expect_entry(7, 7, merge ? 1 : 3, merge ? 31 : 32, "entry of another parent below the one just allocated");
+    expect_entry(7, 8, merge ? 3 : 5, 32, "own parent just allocated by the previous detection");
+    expect_entry(38, 7, 3, 32, "a third parent next to an entry just allocated");
+    expect_entry(38, 8, 5, 32, "another parent just allocated by the previous detection");
+    send_register(REG_WINDOW_LOG2, 64'h5);
+    window_width = 32;
+    send_register(REG_TABLE_CTRL, TABLE_BASE);
+  endtask
+
   // Main sequence
 
   real watchdog_ns = 400000.0;
@@ -1498,6 +1720,8 @@
       "resets": test_resets();
       "backpressure": test_backpressure();
       "random": test_random();
+      "merge": test_merge();
+      "merge_flow": test_merge_flow();
       default: fail({"unknown test ", test_name});
     endcase
     drain();
--- a/tb/prach_model.sv
+++ b/tb/prach_model.sv
@@ -241,6 +241,7 @@
     logic [7:0] thresh_factor;
     logic [7:0] ta_window;
     logic [2:0] miss_limit;
+    bit merge_parent;
     logic [27:0] codebook [CODEBOOK_WORDS];
     bit codebook_written [CODEBOOK_WORDS];
 
@@ -275,6 +276,7 @@
     int boundaries_total;
     int profiles_dropped_total;
     int detections_dropped_total;
+    int merge_choices;
     beam_list last_list [CONTEXTS];
     string errors[$];
 
@@ -288,6 +290,7 @@
       boundaries_total = 0;
       profiles_dropped_total = 0;
       detections_dropped_total = 0;
+      merge_choices = 0;
     endfunction
 
     // The codebook and the accumulated bins keep their content.
@@ -296,6 +299,7 @@
       thresh_factor = 8'h40;
       ta_window = 8'd2;
       miss_limit = 3'd2;
+      merge_parent = 0;
       foreach (started[s]) started[s] = 0;
       foreach (tables[c, e]) tables[c][e] = '0;
       foreach (last_list[c]) last_list[c] = null;
@@ -342,7 +346,10 @@
         REG_WINDOW_LOG2: window_log2 = data[3:0];
         REG_THRESH_FACTOR: thresh_factor = data[7:0];
         REG_TA_WINDOW: ta_window = data[7:0];
-        REG_TABLE_CTRL: miss_limit = data[2:0];
+        REG_TABLE_CTRL: begin
+          miss_limit = data[2:0];
+          merge_parent = data[8];
+        end
         REG_CODEBOOK: begin
           codebook[data[5:0]] = data[35:8];
           codebook_written[data[5:0]] = 1;
@@ -458,20 +465,32 @@
 
     function void apply(detection_t found);
       logic [4:0] table_index;
+      int lowest;
+      int lowest_own;
+      int winner;
       table_index = occasion_context;
       detections_total++;
 
-      // lowest matching entry
+      // Lowest matching entry. Under merge_parent the lowest match of the detection's own parent beam
+      // is taken instead, when there is one.
+      lowest = -1;
+      lowest_own = -1;
       for (int e = 0; e < ENTRIES; e++) begin
         if (entry_matches(tables[table_index][e], found)) begin
-          if (tables[table_index][e].hits != 4'd15) tables[table_index][e].hits++;
-          if (found.power > tables[table_index][e].power) begin
-            tables[table_index][e].power = found.power;
-            tables[table_index][e].best_beam = found.beam;
-            tables[table_index][e].ta = found.ta;
-          end
-          return;
+          if (lowest < 0) lowest = e;
+          if (lowest_own < 0 && tables[table_index][e].parent == found.parent) lowest_own = e;
+        end
+      end
+      winner = (merge_parent && lowest_own >= 0) ? lowest_own : lowest;
+      if (winner >= 0) begin
+        if (lowest != winner) merge_choices++;
+        if (tables[table_index][winner].hits != 4'd15) tables[table_index][winner].hits++;
+        if (found.power > tables[table_index][winner].power) begin
+          tables[table_index][winner].power = found.power;
+          tables[table_index][winner].best_beam = found.beam;
+          tables[table_index][winner].ta = found.ta;
         end
+        return;
       end
 
       // lowest free entry
