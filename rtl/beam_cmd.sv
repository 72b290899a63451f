// Beam-command sender on beam_clk. A list arrives as a toggle per buffer, and the index of its last command
// is copied then, so that a core reset cannot change it later. Commands are read one a cycle into the output
// register, with one skid entry so that a stalled bcmd_ready costs no cycle. A core reset lets the command on
// the port complete and drops the rest of the lists, and a beam reset clears everything at once.
module beam_cmd (
  input  logic             beam_clk,
  input  logic             beam_rst,
  input  logic             core_rst_beam,
  input  logic             scan_en,

  input  logic [1:0]       list_request,
  input  logic [5:0]       list_last_0,
  input  logic [5:0]       list_last_1,
  output logic [1:0]       list_done,

  output logic [1:0]       list_read,
  output logic [5:0]       list_read_address,
  input  logic [63:0]      list_read_data_0,
  input  logic [63:0]      list_read_data_1,

  output logic [63:0]      bcmd_data,
  output logic             bcmd_valid_int,
  input  logic             bcmd_ready
);

  logic rst;
  logic core_off;

  always_ff @(posedge beam_clk) begin
    rst <= beam_rst;
    core_off <= core_rst_beam;
  end

  // List arrival
  logic [1:0] request_synced;
  logic [1:0] request_seen;
  logic [1:0] arrive;
  logic [1:0] pending;
  logic [5:0] last_index_0;
  logic [5:0] last_index_1;

  sync_bit u_request_sync_0 (
    .clk (beam_clk),
    .rst (rst),
    .d   (list_request[0]),
    .q   (request_synced[0])
  );

  sync_bit u_request_sync_1 (
    .clk (beam_clk),
    .rst (rst),
    .d   (list_request[1]),
    .q   (request_synced[1])
  );

  assign arrive = (request_synced ^ request_seen) & {2{~core_off}};

  // The index of the last command is held by the core side while its toggle is in flight.
  logic length_clk_0;
  logic length_clk_1;

  clock_gate u_length_gate_0 (
    .clk         (beam_clk),
    .enable      (arrive[0]),
    .test_enable (scan_en),
    .gated_clk   (length_clk_0)
  );

  always_ff @(posedge length_clk_0) begin
    last_index_0 <= list_last_0;
  end

  clock_gate u_length_gate_1 (
    .clk         (beam_clk),
    .enable      (arrive[1]),
    .test_enable (scan_en),
    .gated_clk   (length_clk_1)
  );

  always_ff @(posedge length_clk_1) begin
    last_index_1 <= list_last_1;
  end

  // Read side
  logic       read_buffer;
  logic [5:0] index;
  logic [5:0] last_index;
  logic       out_valid;
  logic       skid_valid;
  logic       inflight;
  logic       consume;
  logic       room;
  logic       issue;
  logic       issue_last;

  assign last_index = read_buffer ? last_index_1 : last_index_0;
  assign consume = out_valid & bcmd_ready;
  assign room = ({1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, inflight}) <= (2'd1 + {1'b0, consume});
  assign issue = pending[read_buffer] & room & ~rst & ~core_off;
  assign issue_last = index == last_index;
  assign list_read[0] = issue & ~read_buffer;
  assign list_read[1] = issue & read_buffer;
  assign list_read_address = index;

  always_ff @(posedge beam_clk) begin
    if (rst | core_off) begin
      request_seen <= 2'b00;
      pending <= 2'b00;
      list_done <= 2'b00;
      read_buffer <= 1'b0;
      index <= 6'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (arrive[b]) begin
          request_seen[b] <= request_synced[b];
          pending[b] <= 1'b1;
        end
      end
      if (issue & issue_last) begin
        pending[read_buffer] <= 1'b0;
        list_done[read_buffer] <= ~list_done[read_buffer];
        read_buffer <= ~read_buffer;
        index <= 6'd0;
      end else if (issue) begin
        index <= index + 6'd1;
      end
    end
  end

  // Read in flight
  logic inflight_buffer;
  logic inflight_first;
  logic inflight_last;

  always_ff @(posedge beam_clk) begin
    if (rst | core_off) begin
      inflight <= 1'b0;
    end else begin
      inflight <= issue;
    end
    inflight_buffer <= read_buffer;
    inflight_first <= index == 6'd0;
    inflight_last <= issue_last;
  end

  // Output register and skid entry
  logic        landing;
  logic [38:0] landing_word;
  logic        out_free;
  logic        load_from_skid;
  logic        load_from_landing;
  logic        skid_fill;
  logic        out_clk;
  logic        skid_clk;
  logic [38:0] out_word;
  logic [38:0] skid_word;

  assign landing = inflight & ~core_off;
  assign landing_word = {inflight_first, inflight_last, inflight_buffer ? list_read_data_1[36:0] : list_read_data_0[36:0]};
  assign out_free = ~out_valid | consume;
  assign load_from_skid = out_free & skid_valid & ~core_off;
  assign load_from_landing = out_free & ~skid_valid & landing;
  assign skid_fill = landing & ~load_from_landing;

  always_ff @(posedge beam_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load_from_skid | load_from_landing) begin
      out_valid <= 1'b1;
    end else if (consume) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge beam_clk) begin
    if (rst | core_off) begin
      skid_valid <= 1'b0;
    end else if (skid_fill) begin
      skid_valid <= 1'b1;
    end else if (load_from_skid) begin
      skid_valid <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk         (beam_clk),
    .enable      (load_from_skid | load_from_landing),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= load_from_skid ? skid_word : landing_word;
  end

  clock_gate u_skid_gate (
    .clk         (beam_clk),
    .enable      (skid_fill),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= landing_word;
  end

  // Command format
  assign bcmd_data = {out_word[38], out_word[37], 25'd0, out_word[36:0]};
  assign bcmd_valid_int = out_valid;

endmodule
