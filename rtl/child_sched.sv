// Child-beam scheduler, which turns the parents listed at a boundary into the next occasion's beam list.
// Each parent's codebook word gives four children, written as four commands into one of the two list
// buffers in turn. The finished list is handed to the beam domain by a toggle per buffer, and the index
// of its last command stays stable until the beam side toggles back that the buffer is free.
module child_sched (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             beam_rst_core,
  input  logic             scan_en,

  input  logic             cb_we,
  input  logic [5:0]       cb_addr,
  input  logic [27:0]      cb_wdata,

  input  logic             parent_push,
  input  logic [5:0]       parent_address,
  input  logic             pass_start,
  input  logic [4:0]       pass_context,
  input  logic [15:0]      pass_occasion,
  output logic             sched_busy,

  output logic [1:0]       list_request,
  output logic [5:0]       list_last_0,
  output logic [5:0]       list_last_1,
  input  logic [1:0]       list_done,

  input  logic             beam_clk,
  input  logic [1:0]       list_read,
  input  logic [5:0]       list_read_address,
  output logic [63:0]      list_read_data_0,
  output logic [63:0]      list_read_data_1
);

  logic rst;
  logic beam_off;

  always_ff @(posedge clk) begin
    rst <= core_rst;
    beam_off <= beam_rst_core;
  end

  // Parent list, newest first
  logic             parents_clk;
  logic [15:0][5:0] parents;
  logic [4:0]       parent_count;
  logic             pass_end;

  clock_gate u_parents_gate (
    .clk         (clk),
    .enable      (parent_push),
    .test_enable (scan_en),
    .gated_clk   (parents_clk)
  );

  always_ff @(posedge parents_clk) begin
    parents <= {parents[14:0], parent_address};
  end

  always_ff @(posedge clk) begin
    if (rst | pass_end) begin
      parent_count <= 5'd0;
    end else if (parent_push) begin
      parent_count <= parent_count + 5'd1;
    end
  end

  // Pass control
  localparam logic [1:0] PASS_IDLE = 2'd0;
  localparam logic [1:0] PASS_WAIT = 2'd1;
  localparam logic [1:0] PASS_RUN = 2'd2;

  logic [1:0]  pass_state;
  logic        pass_clk;
  logic [4:0]  list_context;
  logic [15:0] list_occasion;
  logic [6:0]  list_length;
  logic        write_buffer;
  logic [1:0]  buffer_busy;
  logic        abandon;
  logic [6:0]  step;
  logic [6:0]  write_step;
  logic [3:0]  write_parent;
  logic        codebook_read;
  logic        word_capture;
  logic        list_write;
  logic        pass_begin;

  assign list_length = {parent_count, 2'b00};
  assign write_step = step - 7'd2;
  assign write_parent = write_step[5:2];
  assign codebook_read = (pass_state == PASS_RUN) & (step[1:0] == 2'd0) & (step[6:2] < parent_count);
  assign word_capture = (pass_state == PASS_RUN) & (step[1:0] == 2'd1) & (step[6:2] < parent_count);
  assign list_write = (pass_state == PASS_RUN) & (step > 7'd1);
  assign pass_end = list_write & (write_step == list_length - 7'd1);
  assign sched_busy = pass_state != PASS_IDLE;
  assign pass_begin = pass_start & (pass_state == PASS_IDLE) & (parent_count != 5'd0);

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_begin),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    list_context <= pass_context;
    list_occasion <= pass_occasion;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_state <= PASS_IDLE;
    end else begin
      case (pass_state)
        PASS_IDLE: begin
          if (pass_begin) begin
            pass_state <= PASS_WAIT;
          end
        end
        PASS_WAIT: begin
          if (~buffer_busy[write_buffer]) begin
            pass_state <= PASS_RUN;
          end
        end
        default: begin
          if (pass_end) begin
            pass_state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pass_state == PASS_RUN) begin
      step <= step + 7'd1;
    end else begin
      step <= 7'd0;
    end
  end

  // A beam reset during a pass abandons its list, because the beam side has forgotten both buffers.
  always_ff @(posedge clk) begin
    if (rst | (pass_state == PASS_IDLE)) begin
      abandon <= 1'b0;
    end else if (beam_off) begin
      abandon <= 1'b1;
    end
  end

  // Codebook
  logic        codebook_clk;
  logic [27:0] codebook_data;
  logic [27:0] codebook_word;
  logic [5:0]  read_parent;

  assign read_parent = parents[parent_count - 5'd1 - {1'b0, step[5:2]}];

  sram_64x28 u_codebook (
    .clk     (clk),
    .ce      (cb_we | codebook_read),
    .we      (cb_we),
    .addr    (cb_we ? cb_addr : read_parent),
    .wdata   (cb_wdata),
    .rdata   (codebook_data),
    .scan_en (scan_en)
  );

  clock_gate u_codebook_gate (
    .clk         (clk),
    .enable      (word_capture),
    .test_enable (scan_en),
    .gated_clk   (codebook_clk)
  );

  always_ff @(posedge codebook_clk) begin
    codebook_word <= codebook_data;
  end

  // Beam command without its list flags
  logic [5:0]  command_parent_address;
  logic [6:0]  command_parent;
  logic [1:0]  command_level;
  logic [6:0]  command_beam;
  logic [63:0] command;

  assign command_parent_address = parents[parent_count - 5'd1 - {1'b0, write_parent}];
  assign command_level = command_parent_address[5] ? 2'd2 : 2'd1;
  assign command_parent = command_parent_address[5] ? {2'd0, command_parent_address[4:0]} : {4'd0, command_parent_address[2:0]};
  assign command_beam = write_step[1] ? (write_step[0] ? codebook_word[27:21] : codebook_word[20:14])
                                      : (write_step[0] ? codebook_word[13:7] : codebook_word[6:0]);
  assign command = {27'd0, list_occasion, list_context, command_parent, command_level, command_beam};

  // List buffers
  sram_64x64_2clk u_list_0 (
    .wclk    (clk),
    .we      (list_write & ~write_buffer),
    .waddr   (write_step[5:0]),
    .wdata   (command),
    .rclk    (beam_clk),
    .re      (list_read[0]),
    .raddr   (list_read_address),
    .rdata   (list_read_data_0),
    .scan_en (scan_en)
  );

  sram_64x64_2clk u_list_1 (
    .wclk    (clk),
    .we      (list_write & write_buffer),
    .waddr   (write_step[5:0]),
    .wdata   (command),
    .rclk    (beam_clk),
    .re      (list_read[1]),
    .raddr   (list_read_address),
    .rdata   (list_read_data_1),
    .scan_en (scan_en)
  );

  // Toggle handshake per buffer
  logic [1:0] done_seen;
  logic [1:0] done_synced;
  logic       handoff;
  logic       length_clk;

  sync_bit u_done_sync_0 (
    .clk (clk),
    .rst (rst | beam_off),
    .d   (list_done[0]),
    .q   (done_synced[0])
  );

  sync_bit u_done_sync_1 (
    .clk (clk),
    .rst (rst | beam_off),
    .d   (list_done[1]),
    .q   (done_synced[1])
  );

  assign handoff = pass_end & ~abandon & ~beam_off;

  // A list finished during a beam reset counts as sent, so the buffers restart empty from buffer 0.
  always_ff @(posedge clk) begin
    if (rst | beam_off) begin
      list_request <= 2'b00;
      buffer_busy <= 2'b00;
      done_seen <= 2'b00;
      write_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (done_synced[b] != done_seen[b]) begin
          done_seen[b] <= done_synced[b];
          buffer_busy[b] <= 1'b0;
        end
      end
      if (handoff) begin
        list_request[write_buffer] <= ~list_request[write_buffer];
        buffer_busy[write_buffer] <= 1'b1;
        write_buffer <= ~write_buffer;
      end
    end
  end

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (write_buffer) begin
      list_last_1 <= write_step[5:0];
    end else begin
      list_last_0 <= write_step[5:0];
    end
  end

endmodule
