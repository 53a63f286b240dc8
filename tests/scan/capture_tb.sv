// Scan capture testbench
`timescale 1ns/1ps

module capture_tb;

  localparam real SCLK_NS = 40.0;

  logic sclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic rst_n = 1'b1;

  `include "scan_level.svh"
  `include "capture_level.svh"

  // Run one pattern per enable and a last one with none, loading each while the one before is unloaded
  localparam int PATTERNS = ENABLES + 1;
  localparam int SPACING = LONGEST + 1;
  localparam int TAIL = 32;
  localparam int CYCLES = LONGEST + PATTERNS * SPACING + TAIL;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int   capture_cycle [PATTERNS];
  int   errors = 0;

  always #(SCLK_NS / 2.0) sclk = ~sclk;

  function automatic string pattern_name(input int pattern);
    return pattern < ENABLES ? enable_names[pattern] : "no enable";
  endfunction

  function automatic bit after_capture(input int chain, input int cycle);
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      if (cycle > capture_cycle[pattern] && cycle <= capture_cycle[pattern] + lengths[chain])
        return 1;
    return 0;
  endfunction

  // Compare what each chain shifted out after the capture with what was loaded before it
  task automatic check_pattern(input int pattern);
    int start = capture_cycle[pattern];
    int enabled_chains = 0, enabled_bits = 0, changed = 0;
    int other_chains = 0, other_bits = 0, differ = 0, unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = lengths[chain];
      bit enabled = chain_enable[chain] == pattern;
      int wrong = 0, first = -1, unset = 0, first_unset = -1;
      for (int position = 0; position < length; position++) begin
        logic got = seen[chain][start + 1 + position];
        if (got !== 1'b0 && got !== 1'b1) begin
          unset++;
          if (first_unset < 0)
            first_unset = length - position;
        end else if (got !== sent[chain][start - length + position]) begin
          wrong++;
          if (first < 0)
            first = length - position;
        end
      end
      unknown += unset;
      if (unset > 0) begin
        errors++;
        $error("pattern %0d, %s: chain %0d (%s) shifted out %0d unknown bits, the first from flop %0d",
               pattern, pattern_name(pattern), chain, enable_names[chain_enable[chain]], unset, first_unset);
      end
      if (enabled) begin
        enabled_chains++;
        enabled_bits += length;
        changed += wrong;
      end else begin
        other_chains++;
        other_bits += length;
        differ += wrong;
        if (wrong > 0) begin
          errors++;
          $error("pattern %0d, %s: chain %0d (%s) has %0d of %0d bits that differ from the load, one of them at flop %0d from the scan input",
                 pattern, pattern_name(pattern), chain, enable_names[chain_enable[chain]], wrong, length, first);
        end
      end
    end
    if (pattern < ENABLES && changed == 0) begin
      errors++;
      $error("pattern %0d, %s: the enabled domain captured nothing that differs from the load",
             pattern, pattern_name(pattern));
    end
    $display("pattern %0d, %s: enabled %0d chains of %0d bits with %0d changed, other %0d chains of %0d bits with %0d changed, %0d unknown",
             pattern, pattern_name(pattern), enabled_chains, enabled_bits, changed, other_chains, other_bits, differ, unknown);
  endtask

  // Check that every other shift passes the pattern through at the chain's length
  task automatic check_shift();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0, compared = 0;
      for (int cycle = lengths[chain]; cycle < CYCLES; cycle++)
        if (!after_capture(chain, cycle)) begin
          compared++;
          if (seen[chain][cycle] !== sent[chain][cycle - lengths[chain]])
            wrong++;
        end
      if (wrong > 0) begin
        failed++;
        errors++;
        $error("shift: chain %0d (%s) has %0d of %0d shifted bits wrong or unknown",
               chain, enable_names[chain_enable[chain]], wrong, compared);
      end
    end
    $display("shift: %0d of %0d chains pass the pattern unchanged outside the captures", CHAINS - failed, CHAINS);
  endtask

  initial begin
    automatic int checked = 0;
    $timeformat(-9, 1, " ns", 0);
    $display("%s: scan capture of %0d chains, %0d patterns of %0d cycles", LEVEL, CHAINS, PATTERNS, SPACING);
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      capture_cycle[pattern] = LONGEST + pattern * SPACING;

    // Drive 5 ns after the sclk fall, change the enables 10 ns after it, and sample 1 ns before the rise
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge sclk);
      #(5.0);
      drive_functional(1'b1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom() % 2);
        scan_in[chain] = sent[chain][cycle];
      end
      #(5.0);

      // Fill the memories once the first load is in, since writes from flops that were still unknown
      // leave unknown words behind
      if (cycle == capture_cycle[0])
        fill_memories();
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        if (cycle == capture_cycle[pattern]) begin
          if (pattern < ENABLES)
            set_capture(pattern, 1'b1);
          scan_en = 1'b0;
          $display("%0t: pattern %0d loaded, %s, scan_en low for one capture pulse", $time, pattern, pattern_name(pattern));
        end
        if (cycle == capture_cycle[pattern] + 1) begin
          scan_en = 1'b1;
          if (pattern < ENABLES)
            set_capture(pattern, 1'b0);
        end
      end
      #(SCLK_NS / 2.0 - 11.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      if (checked < PATTERNS && cycle == capture_cycle[checked] + LONGEST) begin
        check_pattern(checked);
        checked++;
      end
    end
    check_shift();

    if (errors == 0)
      $display("CAPTURE PASS %s: %0d patterns, %0d chains", LEVEL, PATTERNS, CHAINS);
    else
      $display("CAPTURE FAIL %s: %0d errors", LEVEL, errors);
    $finish;
  end

  initial begin
    #(SCLK_NS * (CYCLES + 100));
    $error("watchdog: the run did not end in %0d cycles", CYCLES + 100);
    $display("CAPTURE FAIL %s: time-out", LEVEL);
    $finish;
  end

endmodule
