// Scan shift through every chain of the gate-level netlist, with every macro disabled
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_sizes.vh"

  parameter EXTRA_BITS = 64;
  parameter SEED = 1;
  parameter real CORE_HALF = 5.0;
  parameter real BEAM_HALF = 7.0;

  // Flop outputs move 1 ns after the edge, so values are settled 2 ns after it.
  localparam real SETTLE = 2.0;
  localparam CYCLES = LONGEST + EXTRA_BITS;

  // Shift mode
  // The resets are held inactive, so the functional logic runs from the
  // shifted state. A reset held active could keep a macro disabled that
  // scan_en alone would not.
  reg core_clk = 1'b0;
  reg beam_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg beam_rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [INPUTS-1:0] functional_in = {INPUTS{1'b0}};
  wire flop_state [0:FLOPS-1];
  wire [ENABLES-1:0] macro_enable;

  `include "scan_design.vh"

  // Chain description
  reg [8*16:1] chain_clock [0:CHAINS-1];
  integer chain_domain [0:CHAINS-1];
  integer chain_length [0:CHAINS-1];
  integer chain_inversions [0:CHAINS-1];
  integer chain_first [0:CHAINS-1];
  integer flop_chain [0:FLOPS-1];
  integer flop_position [0:FLOPS-1];
  integer flop_parity [0:FLOPS-1];
  reg [8*256:1] flop_name [0:FLOPS-1];
  reg [8*256:1] enable_name [0:ENABLES-1];
  reg [8*16:1] enable_pin [0:ENABLES-1];

  // Results
  reg pattern [0:CHAINS*CYCLES-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer misplaced [0:CHAINS-1];
  integer first_misplaced [0:CHAINS-1];
  integer enable_active [0:ENABLES-1];
  realtime enable_first [0:ENABLES-1];
  integer enable_checks = 0;
  integer description_errors = 0;
  integer seed = SEED;
  reg shifting = 1'b0;

  task read_description;
    reg [8*256:1] path;
    reg [8*16:1] clock;
    integer file, count, chains, flops, enables, index, number, length, inversions, first;
    begin
      if (!$value$plusargs("chains=%s", path)) begin
        $display("SCAN SHIFT FAIL: no +chains=FILE");
        $finish;
      end
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("SCAN SHIFT FAIL: cannot open %0s", path);
        $finish;
      end
      count = $fscanf(file, "chains %d flops %d enables %d\n", chains, flops, enables);
      if (count != 3 || chains != CHAINS || flops != FLOPS || enables != ENABLES) begin
        $display("SCAN SHIFT FAIL: the header of %0s does not match the compiled sizes", path);
        $finish;
      end
      for (index = 0; index < CHAINS; index = index + 1)
        chain_domain[index] = -1;
      for (index = 0; index < CHAINS; index = index + 1) begin
        count = $fscanf(file, "chain %d %s %d %d %d\n", number, clock, length, inversions, first);
        if (count != 5 || number != index) begin
          description_errors = description_errors + 1;
        end else begin
          chain_clock[index] = clock;
          chain_domain[index] = (clock == "core_clk") ? 0 : (clock == "beam_clk") ? 1 : -1;
          chain_length[index] = length;
          chain_inversions[index] = inversions;
          chain_first[index] = first;
          if (chain_domain[index] < 0 || length < 1)
            description_errors = description_errors + 1;
        end
      end
      for (index = 0; index < FLOPS; index = index + 1) begin
        count = $fscanf(file, "flop %d %d %d %d %s\n", number, flop_chain[index], flop_position[index],
                        flop_parity[index], flop_name[index]);
        if (count != 5 || number != index)
          description_errors = description_errors + 1;
      end
      for (index = 0; index < ENABLES; index = index + 1) begin
        count = $fscanf(file, "enable %d %s %s\n", number, enable_name[index], enable_pin[index]);
        if (count != 3 || number != index)
          description_errors = description_errors + 1;
      end
      $fclose(file);
      for (index = 0; index < CHAINS; index = index + 1)
        for (number = chain_first[index]; number < chain_first[index] + chain_length[index]; number = number + 1)
          if (number >= FLOPS || flop_chain[number] != index || flop_position[number] != number - chain_first[index] + 1)
            description_errors = description_errors + 1;
      if (description_errors != 0) begin
        $display("SCAN SHIFT FAIL: %0d unreadable lines in %0s", description_errors, path);
        $finish;
      end
    end
  endtask

  // Scan_out and every flop of a domain's flushed chains after `cycle` shift
  // clocks. A flop at position p holds the bit applied p clocks ago, and
  // scan_out the one applied as many clocks ago as the chain is long.
  task check_domain(input integer domain, input integer cycle);
    integer chain, flop, expected;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (chain_domain[chain] == domain && cycle >= chain_length[chain]) begin
          expected = pattern[chain * CYCLES + cycle - chain_length[chain]] ^ (chain_inversions[chain] % 2);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected[0]) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain] = mismatches[chain] + 1;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknown[chain] = unknown[chain] + 1;
          end
          for (flop = chain_first[chain]; flop < chain_first[chain] + chain_length[chain]; flop = flop + 1) begin
            expected = pattern[chain * CYCLES + cycle - flop_position[flop]] ^ flop_parity[flop];
            if (flop_state[flop] !== expected[0]) begin
              if (misplaced[chain] == 0)
                first_misplaced[chain] = flop;
              misplaced[chain] = misplaced[chain] + 1;
            end
          end
        end
      end
    end
  endtask

  task automatic shift_domain(input integer domain, input real half);
    integer cycle, chain;
    begin
      for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
        check_domain(domain, cycle);
        if (cycle < CYCLES) begin
          for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (chain_domain[chain] == domain)
              scan_in[chain] = pattern[chain * CYCLES + cycle];
          #(half);
          if (domain == 0) core_clk = 1'b1; else beam_clk = 1'b1;
          #(half);
          if (domain == 0) core_clk = 1'b0; else beam_clk = 1'b0;
        end
      end
    end
  endtask

  // Macro enables, settled after every edge of either clock
  task check_enables;
    integer index;
    begin
      enable_checks = enable_checks + 1;
      for (index = 0; index < ENABLES; index = index + 1)
        if (macro_enable[index] !== 1'b0) begin
          if (enable_active[index] == 0)
            enable_first[index] = $realtime;
          enable_active[index] = enable_active[index] + 1;
        end
    end
  endtask

  always @(posedge core_clk) if (shifting) #(SETTLE) check_enables;
  always @(posedge beam_clk) if (shifting) #(SETTLE) check_enables;

  // Resets held deasserted while shifting
  // The shift mode's timing leaves the reset-to-output paths out on this
  // condition. +reset_pulse drops core_rst_n for one core cycle, as a bad input.
  integer reset_low = 0;
  always @(posedge core_clk or posedge beam_clk)
    if (shifting && (core_rst_n !== 1'b1 || beam_rst_n !== 1'b1))
      reset_low = reset_low + 1;

  initial
    if ($test$plusargs("reset_pulse")) begin
      wait (shifting);
      #(20 * CORE_HALF);
      core_rst_n = 1'b0;
      #(2 * CORE_HALF);
      core_rst_n = 1'b1;
    end

  integer chain, index, failures, enable_failures;
  initial begin
    read_description;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      misplaced[chain] = 0;
      for (index = 0; index < CYCLES; index = index + 1)
        pattern[chain * CYCLES + index] = $random(seed);
    end
    for (index = 0; index < ENABLES; index = index + 1)
      enable_active[index] = 0;

    shifting = 1'b1;
    #(SETTLE);
    check_enables;
    fork
      shift_domain(0, CORE_HALF);
      shift_domain(1, BEAM_HALF);
    join
    #(SETTLE);
    shifting = 1'b0;

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0 && misplaced[chain] == 0 && compared[chain] > EXTRA_BITS) begin
        $display("PASS chain %0d %0s %0d flops, %0d inversions, %0d bits out", chain, chain_clock[chain],
                 chain_length[chain], chain_inversions[chain], compared[chain]);
      end else begin
        failures = failures + 1;
        $display("FAIL chain %0d %0s %0d flops, %0d inversions, %0d bits out: %0d wrong (%0d unknown), %0d wrong flop samples",
                 chain, chain_clock[chain], chain_length[chain], chain_inversions[chain], compared[chain],
                 mismatches[chain], unknown[chain], misplaced[chain]);
        if (mismatches[chain] != 0)
          $display("     first wrong scan_out after shift clock %0d", first_mismatch[chain]);
        if (misplaced[chain] != 0)
          $display("     first wrong flop: %0s (position %0d)", flop_name[first_misplaced[chain]],
                   flop_position[first_misplaced[chain]]);
      end
    end
    enable_failures = 0;
    for (index = 0; index < ENABLES; index = index + 1)
      if (enable_active[index] != 0) begin
        enable_failures = enable_failures + 1;
        $display("FAIL macro %0s.%0s active or unknown in %0d of %0d checks, first at %0.1f ns", enable_name[index],
                 enable_pin[index], enable_active[index], enable_checks, enable_first[index]);
      end
    if (enable_failures == 0 && enable_checks >= 2 * CYCLES + 1) begin
      $display("PASS macro enables: %0d pins low at all %0d checks", ENABLES, enable_checks);
    end else begin
      $display("FAIL macro enables: %0d of %0d pins active or unknown, %0d checks", enable_failures, ENABLES,
               enable_checks);
      failures = failures + 1;
    end
    if (reset_low == 0) begin
      $display("PASS resets deasserted at every shift edge");
    end else begin
      $display("FAIL resets asserted at %0d shift edges", reset_low);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL (%0d)", failures);
    $finish;
  end

endmodule
