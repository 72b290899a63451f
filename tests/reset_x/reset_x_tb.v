// Four-state reset check: every flop starts unknown, and no control output may be unknown after reset
`timescale 1ns/1ps
module reset_x_tb;
  reg core_clk = 1'b0;
  reg beam_clk = 1'b0;
  reg core_rst_n;
  reg beam_rst_n;
  reg [383:0] prof_tdata = 384'd0;
  reg [31:0] prof_tuser = 32'd0;
  reg prof_tlast = 1'b0;
  reg prof_tvalid = 1'b0;
  reg rpt_tready = 1'b1;
  reg bcmd_ready = 1'b1;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire prof_tready;
  wire [127:0] rpt_tdata;
  wire rpt_tlast;
  wire rpt_tvalid;
  wire [63:0] bcmd_data;
  wire bcmd_valid;
  wire [15:0] scan_out;
  integer errors = 0;
  integer cycle;
  integer beat;

  prach_engine dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .beam_clk(beam_clk), .beam_rst_n(beam_rst_n),
    .prof_tdata(prof_tdata), .prof_tuser(prof_tuser), .prof_tlast(prof_tlast), .prof_tvalid(prof_tvalid),
    .prof_tready(prof_tready), .rpt_tdata(rpt_tdata), .rpt_tlast(rpt_tlast), .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready), .bcmd_data(bcmd_data), .bcmd_valid(bcmd_valid), .bcmd_ready(bcmd_ready),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));

  always #0.5 core_clk = ~core_clk;
  always #1.6 beam_clk = ~beam_clk;

  task check_controls(input in_reset);
    begin
      if (^{prof_tready, rpt_tvalid, bcmd_valid, scan_out} === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK unknown control output at %0t: prof_tready=%b rpt_tvalid=%b bcmd_valid=%b scan_out=%h",
                 $time, prof_tready, rpt_tvalid, bcmd_valid, scan_out);
      end else if (in_reset && (prof_tready || rpt_tvalid || bcmd_valid)) begin
        errors = errors + 1;
        $display("XCHECK handshake output high in reset at %0t", $time);
      end else if (rpt_tvalid && (rpt_tlast === 1'bx)) begin
        errors = errors + 1;
        $display("XCHECK unknown rpt_tlast with rpt_tvalid at %0t", $time);
      end
    end
  endtask

  initial begin
    // reset asserted from unknown, 20 beam cycles
    #0.1;
    core_rst_n = 1'b0;
    beam_rst_n = 1'b0;
    #0.1;
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_controls(1'b1);
    end
    core_rst_n = 1'b1;
    beam_rst_n = 1'b1;

    // idle after reset
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle >= 1) check_controls(1'b0);
    end

    // one profile with a peak, ending an occasion
    for (beat = 0; beat < 32; beat = beat + 1) begin
      prof_tdata = (beat == 3) ? {336'd0, 12'd0, 12'd0, 12'd0, 12'd1000} : 384'd0;
      prof_tuser = (beat == 0) ? {2'b00, 7'd0, 7'd2, 2'd0, 5'd1, 1'b1, 1'b1, 5'd4, 2'd1}
                               : (beat == 31) ? {23'd0, 1'b1, 6'd5, 2'd0} : 32'd0;
      prof_tlast = (beat == 31);
      prof_tvalid = 1'b1;
      @(posedge core_clk);
      while (!prof_tready) @(posedge core_clk);
      #0.1;
      check_controls(1'b0);
    end
    prof_tvalid = 1'b0;
    prof_tlast = 1'b0;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_controls(1'b0);
    end

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d", errors);
    $finish;
  end
endmodule
