// Port protocol assertions
`timescale 1ns/1ps

module eom_tb_port_checks #(
  parameter int PREADY_BOUND = 64
) (
  input logic        pclk,
  input logic        presetn,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [15:0] paddr,
  input logic [31:0] pwdata,
  input logic [31:0] prdata,
  input logic        pready,
  input logic        pslverr,
  input logic        expect_error,
  input logic        expect_any,
  input logic        cclk,
  input logic        rst_n,
  input logic        res_valid,
  input logic        res_ready,
  input logic [31:0] res_data
);

  int wait_cycles = 0;
  int errors = 0;

  // Count the cycles of an access phase that has not completed
  always @(posedge pclk) begin
    if (presetn === 1'b1 && psel === 1'b1 && penable === 1'b1 && pready !== 1'b1)
      wait_cycles++;
    else
      wait_cycles = 0;
  end

  // APB: an access completes within the bound
  apb_pready_bound: assert property (@(posedge pclk) disable iff (presetn !== 1'b1)
    wait_cycles < PREADY_BOUND)
    else begin
      errors++;
      $error("APB access at %04h waited %0d pclk cycles for pready", paddr, wait_cycles);
    end

  // APB: nothing completes while presetn is low
  apb_quiet_in_reset: assert property (@(posedge pclk)
    presetn === 1'b0 && psel === 1'b1 && penable === 1'b1 |-> pready !== 1'b1)
    else begin
      errors++;
      $error("APB access at %04h completed while presetn was low", paddr);
    end

  // APB: pslverr only where the access was expected to fail
  apb_error_cause: assert property (@(posedge pclk) disable iff (presetn !== 1'b1)
    psel && penable && pready && !expect_any |-> pslverr === expect_error)
    else begin
      errors++;
      $error("APB access at %04h ended with pslverr %b, expected %b", paddr, pslverr, expect_error);
    end

  // APB: a refused read returns 0
  apb_error_reads_zero: assert property (@(posedge pclk) disable iff (presetn !== 1'b1)
    psel && penable && pready && pslverr && !pwrite |-> prdata === 32'h0)
    else begin
      errors++;
      $error("refused read at %04h returned %08h", paddr, prdata);
    end

  // APB: outputs are known once out of reset
  apb_known: assert property (@(posedge pclk) disable iff (presetn !== 1'b1)
    !$isunknown(pready) && !$isunknown(pslverr))
    else begin
      errors++;
      $error("APB outputs unknown");
    end

  // Stream: a word offered and not taken stays put
  stream_hold: assert property (@(posedge cclk) disable iff (rst_n !== 1'b1)
    res_valid && !res_ready |=> res_valid && $stable(res_data))
    else begin
      errors++;
      $error("result word %08h dropped or changed while stalled", $past(res_data));
    end

  // Count the cclk edges seen with rst_n low
  int reset_edges = 0;
  always @(posedge cclk) begin
    if (rst_n === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
  end

  // Stream: nothing offered while rst_n is low
  // Start at the second cclk edge in reset. A synchronized reset that powers up low in a zero-delay
  // simulation has no falling edge, so its registers clear only at the first edge, after it is sampled.
  // $past cannot stand in here, since it gives the initial value at the first edge.
  stream_quiet_in_reset: assert property (@(posedge cclk)
    rst_n === 1'b0 && reset_edges >= 1 |-> res_valid === 1'b0)
    else begin
      errors++;
      $error("res_valid high while rst_n was low");
    end

  // Stream: valid is known once out of reset
  stream_known: assert property (@(posedge cclk) disable iff (rst_n !== 1'b1)
    !$isunknown(res_valid))
    else begin
      errors++;
      $error("res_valid unknown");
    end

endmodule
