// Control outputs known after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHANNELS = 4;

  logic cclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  logic [CHANNELS-1:0] rxclk = '0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [CHANNELS-1:0] rx_rst_n = '1;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        res_ready = 1'b1;
  wire         res_valid;
  wire  [31:0] res_data;

  logic [127:0] rx_samples [CHANNELS];
  logic [CHANNELS-1:0] rx_dwell = '0;
  wire  [7:0]   rx_threshold [CHANNELS];
  logic [49:0]  scan_in = '0;
  wire  [49:0]  scan_out;

  string order = "all";
  int    errors = 0;

  shaula_eom dut (
    .rxclk0 (rxclk[0]), .rxclk1 (rxclk[1]), .rxclk2 (rxclk[2]), .rxclk3 (rxclk[3]),
    .rx0_rst_n (rx_rst_n[0]), .rx1_rst_n (rx_rst_n[1]), .rx2_rst_n (rx_rst_n[2]), .rx3_rst_n (rx_rst_n[3]),
    .rx0_samples (rx_samples[0]), .rx1_samples (rx_samples[1]),
    .rx2_samples (rx_samples[2]), .rx3_samples (rx_samples[3]),
    .rx0_dwell (rx_dwell[0]), .rx1_dwell (rx_dwell[1]), .rx2_dwell (rx_dwell[2]), .rx3_dwell (rx_dwell[3]),
    .rx0_threshold (rx_threshold[0]), .rx1_threshold (rx_threshold[1]),
    .rx2_threshold (rx_threshold[2]), .rx3_threshold (rx_threshold[3]),
    .pclk (pclk), .presetn (presetn), .psel (psel), .penable (penable), .pwrite (pwrite),
    .paddr (paddr), .pwdata (pwdata), .prdata (prdata), .pready (pready), .pslverr (pslverr),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
    .cclk (cclk), .rst_n (rst_n), .sclk (sclk), .test_mode (1'b0), .scan_en (1'b0),
    .scan_in (scan_in), .scan_out (scan_out)
  );

  // Clocks
  always #3.2 cclk = ~cclk;
  always #20.0 sclk = ~sclk;
  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end
  for (genvar i = 0; i < CHANNELS; i++) begin : g_lane
    initial begin
      #(0.9 + 1.3 * i);
      forever #(3.2 + 0.01 * i) rxclk[i] = ~rxclk[i];
    end

    // Send known words with a random gate
    always @(posedge rxclk[i]) begin
      #1.5;
      rx_samples[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
      rx_dwell[i] = 1'($urandom() % 2);
    end
  end

  // Arm each output's check once the reset of its domain has acted
  bit apb_armed = 0;
  bit core_armed = 0;
  bit [CHANNELS-1:0] rx_armed = '0;

  always @(negedge presetn or negedge rst_n) begin
    @(posedge pclk);
    if (!apb_armed)
      $display("%0t: APB outputs checked from here", $time);
    apb_armed = 1;
  end

  always @(negedge rst_n) begin
    @(posedge cclk);
    if (!core_armed)
      $display("%0t: result stream and channel bus checked from here", $time);
    core_armed = 1;
  end

  for (genvar i = 0; i < CHANNELS; i++) begin : g_arm
    always @(negedge rx_rst_n[i] or negedge rst_n) begin
      @(posedge rxclk[i]);
      if (!rx_armed[i])
        $display("%0t: rx%0d_threshold checked from here", $time, i);
      rx_armed[i] = 1;
    end
  end

  // Report the first unknown of each output
  int unknown [string];

  function automatic void check(input bit armed, input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (32'h1 << width) - 1;
    if (!armed || !$isunknown(value & mask))
      return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      errors++;
      $error("%s is unknown (%0b) after its reset has acted", name, value & mask);
    end
    unknown[name]++;
  endfunction

  always #0.5 begin
    check(apb_armed, "pready", pready, 1);
    check(apb_armed, "pslverr", pslverr, 1);
    check(core_armed, "res_valid", res_valid, 1);
    check(rx_armed[0], "rx0_threshold", rx_threshold[0], 8);
    check(rx_armed[1], "rx1_threshold", rx_threshold[1], 8);
    check(rx_armed[2], "rx2_threshold", rx_threshold[2], 8);
    check(rx_armed[3], "rx3_threshold", rx_threshold[3], 8);
    check(core_armed, "u_channel0.cb_ack", dut.u_channel0.cb_ack, 1);
    check(core_armed, "u_channel0.cb_err", dut.u_channel0.cb_err, 1);
    check(core_armed, "u_channel0.cb_ready", dut.u_channel0.cb_ready, 1);
    check(core_armed, "u_channel0.cb_busy", dut.u_channel0.cb_busy, 1);
    check(core_armed, "u_channel0.cb_count", dut.u_channel0.cb_count, 2);
    check(core_armed, "u_channel1.cb_ack", dut.u_channel1.cb_ack, 1);
    check(core_armed, "u_channel1.cb_err", dut.u_channel1.cb_err, 1);
    check(core_armed, "u_channel1.cb_ready", dut.u_channel1.cb_ready, 1);
    check(core_armed, "u_channel1.cb_busy", dut.u_channel1.cb_busy, 1);
    check(core_armed, "u_channel1.cb_count", dut.u_channel1.cb_count, 2);
    check(core_armed, "u_channel2.cb_ack", dut.u_channel2.cb_ack, 1);
    check(core_armed, "u_channel2.cb_err", dut.u_channel2.cb_err, 1);
    check(core_armed, "u_channel2.cb_ready", dut.u_channel2.cb_ready, 1);
    check(core_armed, "u_channel2.cb_busy", dut.u_channel2.cb_busy, 1);
    check(core_armed, "u_channel2.cb_count", dut.u_channel2.cb_count, 2);
    check(core_armed, "u_channel3.cb_ack", dut.u_channel3.cb_ack, 1);
    check(core_armed, "u_channel3.cb_err", dut.u_channel3.cb_err, 1);
    check(core_armed, "u_channel3.cb_ready", dut.u_channel3.cb_ready, 1);
    check(core_armed, "u_channel3.cb_busy", dut.u_channel3.cb_busy, 1);
    check(core_armed, "u_channel3.cb_count", dut.u_channel3.cb_count, 2);
  end

  // APB access, with the outcome printed
  task automatic apb(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
    end
    $display("%0t: APB %s %04h: pready %b pslverr %b prdata %h", $time, write ? "write" : "read",
             address, pready, pslverr, prdata);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic wait_cclk(input int cycles);
    repeat (cycles) @(posedge cclk);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("order=%s", order));
    $display("reset order %s", order);

    // Assert the resets with every clock running; the front end may leave its resets alone
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    if (order == "all")
      rx_rst_n = '0;
    wait_cclk(8);
    presetn = 1'b1;
    #2.3;
    rst_n = 1'b1;
    #1.9;
    rx_rst_n = '1;
    $display("%0t: resets released", $time);

    // Let every sample side come up, then read and write over APB
    wait_cclk(500);
    apb(1'b0, 16'h0000, 32'h0);
    apb(1'b0, 16'h0008, 32'h0);
    apb(1'b0, 16'h1018, 32'h0);
    apb(1'b1, 16'h000C, 32'h0000_0010);
    apb(1'b1, 16'h1004, 32'h0000_0100);
    apb(1'b0, 16'h0300, 32'h0);

    // Reset each domain alone
    rx_rst_n[1] = 1'b0;
    $display("%0t: rx1_rst_n alone", $time);
    wait_cclk(10);
    rx_rst_n[1] = 1'b1;
    wait_cclk(400);
    rst_n = 1'b0;
    $display("%0t: rst_n alone", $time);
    wait_cclk(16);
    rst_n = 1'b1;
    wait_cclk(400);
    presetn = 1'b0;
    $display("%0t: presetn alone", $time);
    wait_cclk(20);
    presetn = 1'b1;
    wait_cclk(100);
    apb(1'b0, 16'h0008, 32'h0);
    wait_cclk(100);

    if (!apb_armed || !core_armed || rx_armed != '1) begin
      errors++;
      $error("a reset never acted: APB %b, core %b, sample sides %b", apb_armed, core_armed, rx_armed);
    end
    foreach (unknown[name])
      $display("%s unknown at %0d samples", name, unknown[name]);
    if (errors == 0)
      $display("XCHECK PASS: 25 control outputs known after reset, reset order %s", order);
    else
      $display("XCHECK FAIL: %0d outputs unknown after reset, reset order %s", errors, order);
    $finish;
  end

endmodule
