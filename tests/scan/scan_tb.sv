// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam real SCLK_NS = 40.0;

  logic sclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic rst_n = 1'b1;

  `include "scan_level.svh"

  localparam int SHIFTS = 2 * LONGEST + 32;

  logic sent [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];
  int   errors = 0;

  always #(SCLK_NS / 2.0) sclk = ~sclk;

  // Drive after the falling edge, so that a falling-edge flop at a chain's head takes one bit
  // per cycle like the rest, and sample just before the rising edge
  task automatic shift_pass(input int number, input bit toggle_resets, input string what);
    $display("%0t: pass %0d, %s, %0d shifts", $time, number, what, SHIFTS);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge sclk);
      #(5.0);
      drive_functional(toggle_resets);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom() % 2);
        scan_in[chain] = sent[chain][cycle];
      end
      #(SCLK_NS / 2.0 - 6.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
    end
  endtask

  // Find the shift count at which the far end repeats the pattern, or -1
  function automatic int measured_length(input int chain);
    for (int delay = 1; delay < SHIFTS - 32; delay++) begin
      bit match = 1;
      for (int cycle = delay; cycle < SHIFTS && match; cycle++)
        match = seen[chain][cycle] === sent[chain][cycle - delay];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // Compare every chain with its reported length
  task automatic check_pass(input int number);
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      int first = -1;
      for (int cycle = lengths[chain]; cycle < SHIFTS; cycle++)
        if (seen[chain][cycle] !== sent[chain][cycle - lengths[chain]]) begin
          wrong++;
          if (first < 0)
            first = cycle;
        end
      if (wrong > 0) begin
        int measured = measured_length(chain);
        failed++;
        errors++;
        $error("pass %0d: chain %0d (%s) reported with %0d flops: %0d of %0d bits differ from shift %0d on, %s",
               number, chain, roots[chain], lengths[chain], wrong, SHIFTS - lengths[chain], first,
               measured < 0 ? "and no shift count brings the pattern out" :
                              $sformatf("and the pattern comes out after %0d shifts", measured));
      end
    end
    $display("pass %0d: %0d of %0d chains pass the pattern unchanged at their reported length",
             number, CHAINS - failed, CHAINS);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("%s: scan shift of %0d chains, test_mode and scan_en high", LEVEL, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops on %s", chain, lengths[chain], roots[chain]);

    // Hold the front-end and APB resets asserted, then toggle them at random
    shift_pass(1, 1'b0, "front-end and APB resets held low");
    check_pass(1);
    shift_pass(2, 1'b1, "front-end and APB resets toggling");
    check_pass(2);

    if (errors == 0)
      $display("SCAN PASS %s: %0d chains", LEVEL, CHAINS);
    else
      $display("SCAN FAIL %s: %0d chain errors", LEVEL, errors);
    $finish;
  end

  initial begin
    #(SCLK_NS * (2 * SHIFTS + 100));
    $error("watchdog");
    $finish;
  end

endmodule
