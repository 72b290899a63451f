// Accumulation banks with their read-modify-write pipeline and the search read port.
// Word w of beat k of slot s sits in bank 4*(k mod 4) + w at address 8*s + k/4, so a beat fills the
// four banks of one group (a column of the array). A beat is read in the cycle after it leaves the
// ingress and written three cycles later, so the read and write groups of any cycle differ, and a
// search read is granted only on a group that neither uses in the same cycle.

module bank_ctrl #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_in,
  input  logic                 scan_en,

  input  logic                 lane_valid,
  input  logic                 lane_phase,
  input  logic [LANES*25-1:0]  lane_power,
  output logic                 lane_stage2_enable,

  input  logic                 rmw_valid,
  input  logic [4:0]           rmw_slot,
  input  logic [4:0]           rmw_beat,
  input  logic                 rmw_first,
  input  logic                 rmw_sum,

  input  logic                 search_req,
  input  logic [4:0]           search_slot,
  input  logic [4:0]           search_beat,
  output logic                 search_grant,
  output logic [255:0]         search_data,

  output logic                 written_valid,
  output logic                 written_first,
  output logic                 written_last,
  output logic [255:0]         written_bins,

  output logic                 idle
);

  localparam int PHASES = (8 + LANES - 1) / LANES;

  typedef struct packed {
    logic       valid;
    logic [4:0] slot;
    logic [4:0] beat;
    logic       first;
    logic       sum;
  } tag_t;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // lane timing
  logic lane_valid_d1;
  logic lane_valid_d2;
  logic lane_phase_d1;
  logic lane_phase_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_d1 <= 1'b0;
      lane_valid_d2 <= 1'b0;
      lane_phase_d1 <= 1'b0;
      lane_phase_d2 <= 1'b0;
    end else begin
      lane_valid_d1 <= lane_valid;
      lane_valid_d2 <= lane_valid_d1;
      lane_phase_d1 <= lane_phase;
      lane_phase_d2 <= lane_phase_d1;
    end
  end

  assign lane_stage2_enable = lane_valid_d1;

  // collect registers
  logic [24:0] power_q [8];

  for (genvar p = 0; p < PHASES; p++) begin : g_collect
    logic collect_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (lane_valid_d2 & (lane_phase_d2 == 1'(p)))),
      .test_enable (scan_en),
      .gated_clk   (collect_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      if (p * LANES + l < 8) begin : g_bin
        logic [24:0] power;

        always_ff @(posedge collect_clk) begin
          power <= lane_power[25*l +: 25];
        end

        assign power_q[p*LANES+l] = power;
      end
    end
  end

  // beat tags: read, data out, add, write
  tag_t read_tag;
  tag_t data_tag;
  tag_t add_tag;
  tag_t write_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag <= '0;
      data_tag <= '0;
      add_tag <= '0;
      write_tag <= '0;
    end else begin
      read_tag <= {rmw_valid, rmw_slot, rmw_beat, rmw_first, rmw_sum};
      data_tag <= read_tag;
      add_tag <= data_tag;
      write_tag <= add_tag;
    end
  end

  // group arbitration
  logic       rmw_read;
  logic [1:0] search_group;
  logic [3:0] read_hit;
  logic [3:0] write_hit;
  logic [3:0] search_hit;
  logic [3:0] search_want;

  assign rmw_read = rmw_valid & ~rmw_first;
  assign search_group = search_beat[1:0];

  assign search_grant = search_req
                      & ~(rmw_read & (rmw_beat[1:0] == search_group))
                      & ~(add_tag.valid & (add_tag.beat[1:0] == search_group));

  for (genvar g = 0; g < 4; g++) begin : g_hit
    assign read_hit[g] = rmw_read & (rmw_beat[1:0] == 2'(g));
    assign write_hit[g] = add_tag.valid & (add_tag.beat[1:0] == 2'(g));
    assign search_hit[g] = search_grant & (search_group == 2'(g));
    assign search_want[g] = search_req & (search_group == 2'(g));
  end

  // group control registers
  logic [3:0] group_ce;
  logic [3:0] group_we;
  logic [3:0] group_read_d1;
  logic [7:0] group_addr [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_ce <= '0;
      group_we <= '0;
      group_read_d1 <= '0;
    end else begin
      group_ce <= read_hit | write_hit | search_hit;
      group_we <= write_hit;
      group_read_d1 <= group_ce & ~group_we;
    end
  end

  // The address gate opens on a search request, granted or not, to keep the grant out of the gate
  // enable. A refused request always loses to the access that refused it in the address select.
  for (genvar g = 0; g < 4; g++) begin : g_addr
    logic addr_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | read_hit[g] | write_hit[g] | search_want[g]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    logic [7:0] addr;

    always_ff @(posedge addr_clk) begin
      if (write_hit[g])
        addr <= {add_tag.slot, add_tag.beat[4:2]};
      else if (read_hit[g])
        addr <= {rmw_slot, rmw_beat[4:2]};
      else
        addr <= {search_slot, search_beat[4:2]};
    end

    assign group_addr[g] = addr;
  end

  // banks and read registers
  logic [63:0] bank_rdata [16];
  logic [63:0] read_q     [16];
  logic [3:0][63:0] write_q [2];

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic read_clk;

      sram_256x64 u_bank (
        .clk     (clk),
        .ce      (group_ce[g]),
        .we      (group_we[g]),
        .addr    (group_addr[g]),
        .wdata   (write_q[g/2][r]),
        .rdata   (bank_rdata[4*g+r]),
        .scan_en (scan_en)
      );

      clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rst | group_read_d1[g]),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      logic [63:0] read_word;

      always_ff @(posedge read_clk) begin
        read_word <= bank_rdata[4*g+r];
      end

      assign read_q[4*g+r] = read_word;
    end
  end

  // accumulate, one adder per bin in each channel
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic        write_clk;
    logic [3:0][63:0] sum_word;
    logic [3:0][63:0] write_word;

    for (genvar r = 0; r < 4; r++) begin : g_row
      logic [63:0] old_word;

      assign old_word = add_tag.beat[0] ? read_q[4*(2*c+1)+r] : read_q[4*(2*c)+r];

      for (genvar h = 0; h < 2; h++) begin : g_bin
        logic [32:0] total;
        logic [31:0] saturated;

        assign total = {1'b0, old_word[32*h +: 32]} + {8'b0, power_q[2*r+h]};

        assign saturated = total[32] ? '1 : total[31:0];
        assign sum_word[r][32*h +: 32] = add_tag.first ? {7'b0, power_q[2*r+h]} : saturated;
      end
    end

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (rst | (add_tag.valid & (add_tag.beat[1] == 1'(c)))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_word <= sum_word;
    end

    assign write_q[c] = write_word;
  end

  // search read data
  logic [1:0] search_group_d1;
  logic [1:0] search_group_d2;
  logic [1:0] search_group_d3;

  always_ff @(posedge clk) begin
    search_group_d1 <= search_group;
    search_group_d2 <= search_group_d1;
    search_group_d3 <= search_group_d2;
  end

  for (genvar w = 0; w < 4; w++) begin : g_search_word
    assign search_data[64*w +: 64] = read_q[4*search_group_d3+w];
  end

  // written bins for the noise floor
  for (genvar w = 0; w < 4; w++) begin : g_written_word
    assign written_bins[64*w +: 64] = write_q[write_tag.beat[1]][w];
  end

  assign written_valid = write_tag.valid & write_tag.sum;
  assign written_first = write_tag.beat == 5'd0;
  assign written_last = write_tag.beat == 5'd31;

  assign idle = ~(lane_valid_d1 | lane_valid_d2 | read_tag.valid | data_tag.valid
                | add_tag.valid | write_tag.valid);

endmodule
