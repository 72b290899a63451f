// RTL checks bound into the design, built with the testbench for RTL runs only
`timescale 1ns/1ps

// Reset synchronizer, asserted with its pin and released after three clock edges
module reset_sync_check (
  input logic clk,
  input logic rst_n_in,
  input logic rst
);

  string unit;
  int released_edges = 0;

  initial unit = $sformatf("%m");

  always @(negedge rst_n_in) released_edges = 0;

  // sampled before each edge, as the domain's flops see it
  always @(posedge clk) begin
    if (prach_engine_tb.checking && !prach_engine_tb.test_mode) begin
      if (!rst_n_in && !rst)
        prach_engine_tb.fail($sformatf("%s: reset low while its pin is asserted", unit));
      else if (rst_n_in && !rst && released_edges < 3)
        prach_engine_tb.fail($sformatf("%s: reset released after %0d of the three clock edges", unit,
                                       released_edges));
      else if (rst_n_in && rst && released_edges >= 3)
        prach_engine_tb.fail($sformatf("%s: reset still asserted after three clock edges", unit));
    end
    released_edges = !rst_n_in ? 0 : (released_edges < 3) ? released_edges + 1 : 3;
  end

endmodule

// Toggle synchronizers of a unit, clear from the second clock edge of the unit's reset
module toggle_sync_check #(
  parameter string KIND = "request"
) (
  input logic       clk,
  input logic       unit_reset,
  input logic [2:0] stage_0,
  input logic [2:0] stage_1
);

  string unit;
  logic [1:0] reset_seen = 2'b00;

  initial unit = $sformatf("%m");

  // The unit registers its reset once, so an edge clears the stages when the reset was high an edge earlier.
  always @(posedge clk) begin
    if (prach_engine_tb.checking && reset_seen[1]) begin
      if (stage_0 != 3'b000)
        prach_engine_tb.fail($sformatf("%s: %s synchronizer 0 holds %b in reset", unit, KIND, stage_0));
      if (stage_1 != 3'b000)
        prach_engine_tb.fail($sformatf("%s: %s synchronizer 1 holds %b in reset", unit, KIND, stage_1));
    end
    reset_seen = {reset_seen[0], unit_reset};
  end

endmodule

// List buffers, read only by a read of beam_cmd
module list_read_check (
  input logic       beam_clk,
  input logic       scan_en,
  input logic [1:0] list_read,
  input logic [1:0] read_enable
);

  string unit;

  initial unit = $sformatf("%m");

  always @(posedge beam_clk)
    if (prach_engine_tb.checking)
      for (int b = 0; b < 2; b++)
        if (read_enable[b] && !(list_read[b] && !scan_en))
          prach_engine_tb.fail($sformatf("%s: list buffer %0d read in a cycle without a read by beam_cmd", unit, b));

endmodule

// Peak search idle, and the event places that make its pipeline term redundant
module search_idle_check (
  input logic       clk,
  input logic       rst,
  input logic       idle,
  input logic       active,
  input logic [2:0] job_count,
  input logic [2:0] threshold_count,
  input logic [3:0] reserved,
  input logic       tokens_idle,
  input logic       push,
  input logic       push_unused,
  input logic       out_valid,
  input logic [3:0] store_count,
  input logic       ev_valid,
  input logic       ev_ready
);

  string unit;
  logic [1:0] transfer_seen = 2'b00;
  bit expected_idle;
  int held_places;

  initial unit = $sformatf("%m");

  always @(posedge clk) begin
    if (prach_engine_tb.checking && !rst) begin
      expected_idle = !active && job_count == 3'd0 && threshold_count == 3'd0 && reserved == 4'd0 &&
                      transfer_seen == 2'b00;
      if (idle != expected_idle)
        prach_engine_tb.fail($sformatf("%s: idle %b with active %b, %0d jobs, %0d thresholds, %0d places, transfers %b",
                                       unit, idle, active, job_count, threshold_count, reserved, transfer_seen));

      if (!tokens_idle && !active && reserved == 4'd0)
        prach_engine_tb.fail($sformatf("%s: read in the compare stages with no pass active and no place reserved", unit));

      held_places = int'(push) + int'(push_unused) + int'(out_valid) + int'(store_count);
      if (int'(reserved) < held_places)
        prach_engine_tb.fail($sformatf("%s: %0d places reserved for %0d events and returning places", unit, reserved,
                                       held_places));
    end
    transfer_seen = rst ? 2'b00 : {transfer_seen[0], ev_valid & ev_ready};
  end

endmodule

bind reset_sync reset_sync_check u_check (
  .clk      (clk),
  .rst_n_in (rst_n_in),
  .rst      (rst)
);

bind beam_cmd toggle_sync_check #(.KIND("request")) u_check (
  .clk        (beam_clk),
  .unit_reset (beam_rst),
  .stage_0    (u_request_sync_0.stage),
  .stage_1    (u_request_sync_1.stage)
);

bind child_sched toggle_sync_check #(.KIND("done")) u_check (
  .clk        (clk),
  .unit_reset (core_rst | beam_rst_core),
  .stage_0    (u_done_sync_0.stage),
  .stage_1    (u_done_sync_1.stage)
);

bind refine_core list_read_check u_check (
  .beam_clk    (beam_clk),
  .scan_en     (scan_en),
  .list_read   (list_read),
  .read_enable ({u_child_sched.u_list_1.u_ram.ren_in, u_child_sched.u_list_0.u_ram.ren_in})
);

bind peak_search search_idle_check u_check (
  .clk             (clk),
  .rst             (rst),
  .idle            (idle),
  .active          (active),
  .job_count       (job_count),
  .threshold_count (threshold_count),
  .reserved        (reserved),
  .tokens_idle     (tokens_idle),
  .push            (push),
  .push_unused     (push_unused),
  .out_valid       (out_valid),
  .store_count     (store_count),
  .ev_valid        (ev_valid),
  .ev_ready        (ev_ready)
);
