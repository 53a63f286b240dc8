// Shaula-EOM top-level testbench
`timescale 1ns/1ps

module shaula_eom_tb;

  localparam int CHANNELS = 4;

  // Register map
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_CODE_START = 16'h000C;
  localparam logic [15:0] REG_CODE_STOP  = 16'h0010;
  localparam logic [15:0] REG_CODE_STEP  = 16'h0014;
  localparam logic [15:0] REG_CODE_REF   = 16'h0018;
  localparam logic [15:0] REG_FIT_WORDS  = 16'h001C;
  localparam logic [15:0] REG_FIT_CYCLES = 16'h0020;
  localparam logic [15:0] REG_QTABLE     = 16'h0400;
  localparam logic [15:0] REG_CHANNEL    = 16'h1000;
  localparam logic [15:0] REG_BROADCAST  = 16'h1400;

  localparam int CH_CONFIG   = 0;
  localparam int CH_DWELL    = 1;
  localparam int CH_SETTLE   = 2;
  localparam int CH_USER_LEN = 3;
  localparam int CH_PAT_ADDR = 4;
  localparam int CH_PAT_DATA = 5;
  localparam int CH_STATUS   = 6;

  localparam logic [31:0] ID_VALUE = 32'h5345_4F4D;

  // Clocks and resets
  real period_ns = 6.4;
  real pclk_ns = 20.0;
  real sclk_ns = 40.0;
  real rx_ppm [CHANNELS] = '{120.0, -210.0, 75.0, -330.0};
  real rx_phase [CHANNELS] = '{0.9, 2.3, 4.1, 5.6};
  bit  rx_run [CHANNELS] = '{1, 1, 1, 1};

  logic cclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  logic sclk_stopped = 1'b0;
  logic [CHANNELS-1:0] rxclk = '0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [CHANNELS-1:0] rx_rst_n = '1;

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        expect_error = 1'b0;
  logic        expect_any = 1'b0;

  // Result stream
  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_data;

  // Front end
  logic [127:0] rx_samples [CHANNELS];
  logic [CHANNELS-1:0] rx_dwell;
  logic [7:0] rx_threshold [CHANNELS];

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_cap_en = '0;
  logic [49:0] scan_in = '0;
  logic [49:0] scan_out;

  string test_name = "workload";
  string case_dir;
  string case_root = "tests/cases";
  int    seed = 1;
  int    errors = 0;
  real   time_limit_us = 400.0;

  shaula_eom dut (
    .rxclk0        (rxclk[0]),
    .rxclk1        (rxclk[1]),
    .rxclk2        (rxclk[2]),
    .rxclk3        (rxclk[3]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx0_samples   (rx_samples[0]),
    .rx1_samples   (rx_samples[1]),
    .rx2_samples   (rx_samples[2]),
    .rx3_samples   (rx_samples[3]),
    .rx0_dwell     (rx_dwell[0]),
    .rx1_dwell     (rx_dwell[1]),
    .rx2_dwell     (rx_dwell[2]),
    .rx3_dwell     (rx_dwell[3]),
    .rx0_threshold (rx_threshold[0]),
    .rx1_threshold (rx_threshold[1]),
    .rx2_threshold (rx_threshold[2]),
    .rx3_threshold (rx_threshold[3]),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .cclk          (cclk),
    .rst_n         (rst_n),
    .sclk          (sclk && !sclk_stopped),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_cap_en   (scan_cap_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Front-end models, one per lane
  int     lane_acquire [CHANNELS] = '{0, 0, 0, 0};
  logic   lane_mute [CHANNELS] = '{0, 0, 0, 0};
  logic   lane_babble [CHANNELS] = '{0, 0, 0, 0};
  int     lane_settle_min [CHANNELS] = '{2, 2, 2, 2};
  int     lane_settle_max [CHANNELS] = '{6, 6, 6, 6};
  int     lane_gap [CHANNELS] = '{0, 0, 0, 0};
  int     lane_state [CHANNELS];
  int     lane_window [CHANNELS];
  int     lane_done [CHANNELS];
  int     lane_errors [CHANNELS];
  longint lane_valid [CHANNELS];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_lane
    eom_tb_front_end #(.CHANNEL(i)) front_end (
      .rxclk           (rxclk[i]),
      .in_reset        (!rx_rst_n[i] || !rst_n),
      .threshold       (rx_threshold[i]),
      .samples         (rx_samples[i]),
      .dwell           (rx_dwell[i]),
      .period_ns       (period_ns),
      .acquire_request (lane_acquire[i]),
      .mute            (lane_mute[i]),
      .babble          (lane_babble[i]),
      .settle_min      (lane_settle_min[i]),
      .settle_max      (lane_settle_max[i]),
      .gap_permille    (lane_gap[i]),
      .state           (lane_state[i]),
      .window_index    (lane_window[i]),
      .windows_done    (lane_done[i]),
      .errors          (lane_errors[i]),
      .valid_words     (lane_valid[i])
    );
  end

  int  ready_permille = 1000;
  int  hold_max = 0;
  int  open_max = 1;
  logic stall = 1'b0;

  eom_tb_result_sink sink (
    .cclk           (cclk),
    .rst_n          (rst_n),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .period_ns      (period_ns),
    .ready_permille (ready_permille),
    .hold_max       (hold_max),
    .open_max       (open_max),
    .stall          (stall)
  );

  eom_tb_port_checks checks (
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .expect_error (expect_error),
    .expect_any   (expect_any),
    .cclk         (cclk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data)
  );

  // Generate the clocks from running sums, so that an offset in ppm needs no fine time step
  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      cclk = ~cclk;
    end
  end

  initial begin
    real edge_time;
    edge_time = 3.7;
    #(edge_time);
    forever begin
      pclk = ~pclk;
      edge_time += pclk_ns * (1.0 + 47.0e-6) / 2.0;
      #(edge_time - $realtime);
    end
  end

  initial begin
    real edge_time;
    edge_time = 11.3;
    #(edge_time);
    forever begin
      sclk = ~sclk;
      edge_time += sclk_ns / 2.0;
      #(edge_time - $realtime);
    end
  end

  for (genvar i = 0; i < CHANNELS; i++) begin : g_rxclk
    initial begin
      real edge_time;
      real half;
      #(rx_phase[i]);
      edge_time = $realtime;
      forever begin
        if (!rx_run[i]) begin
          rxclk[i] = 1'b0;
          wait (rx_run[i]);
          edge_time = $realtime;
        end
        rxclk[i] = ~rxclk[i];
        half = period_ns * (1.0 + rx_ppm[i] * 1.0e-6) / 2.0;
        edge_time += half;
        #(edge_time - $realtime);
      end
    end
  end

  // Status fields
  localparam int STATUS_BUSY    = 0;
  localparam int STATUS_DONE    = 1;
  localparam int STATUS_ABORTED = 2;

  localparam int MUST_PASS = 0;
  localparam int MUST_FAIL = 1;
  localparam int EITHER    = 2;

  // Case description
  int    running_mask = 0;
  int    enable_mask = 0;
  int    lane_words [CHANNELS];
  int    lane_dwell [CHANNELS];
  int    lane_settle [CHANNELS];
  int    expected_words = 0;
  string steps [$];
  int    sweeps_started = 0;
  int    reset_cycles = 16;
  int    abort_delay = 960;
  logic [31:0] fit_words = '0;
  logic [31:0] fit_cycles = '0;
  longint cclk_cycles = 0;

  always @(posedge cclk)
    cclk_cycles++;

  // Checks that count toward the verdict
  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  task automatic wait_cclk(input int cycles);
    repeat (cycles) @(posedge cclk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_rxclk(input int channel, input int cycles);
    repeat (cycles) @(posedge rxclk[channel]);
  endtask

  // APB master, driving 1 ns after the edge, with no idle cycle between accesses
  real apb_end_time = -100.0;
  int  apb_cycles = 0;

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input int outcome, output logic [31:0] read_data, output logic got_error);
    if ($realtime - apb_end_time > 0.5 * pclk_ns) begin
      @(posedge pclk);
      #(1.0);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    expect_error = (outcome == MUST_FAIL);
    expect_any = (outcome == EITHER);
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    apb_cycles = 1;
    do begin
      @(posedge pclk);
      apb_cycles++;
    end while (pready !== 1'b1);
    read_data = prdata;
    got_error = pslverr;
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    apb_end_time = $realtime;
    if (outcome != EITHER && got_error !== (outcome == MUST_FAIL))
      fail($sformatf("APB %s at %04h ended with pslverr %b, expected %b", write ? "write" : "read",
                     address, got_error, outcome == MUST_FAIL));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input int outcome = MUST_PASS);
    logic [31:0] unused;
    logic got_error;
    apb_access(1'b1, address, data, outcome, unused, got_error);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input int outcome = MUST_PASS);
    logic got_error;
    apb_access(1'b0, address, '0, outcome, data, got_error);
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("APB read at %04h gave %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  function automatic logic [15:0] channel_register(input int channel, input int index);
    return REG_CHANNEL + 16'(channel * 'h100) + 16'(index * 4);
  endfunction

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  // Poll the ready mask until every channel in mask is ready
  task automatic wait_ready(input int mask, input int limit_us = 100);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      read_status(status);
      if ($realtime > deadline) begin
        fail($sformatf("channels %h not ready after %0d us (status %08h)", mask, limit_us, status));
        return;
      end
    end while ((status[11:8] & mask[3:0]) != mask[3:0]);
  endtask

  // Release every reset after a few cycles of each clock
  // Assert every reset just after time 0, so that the asynchronous resets see an edge
  task automatic power_on_reset();
    #(0.5);
    rst_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n = '0;
    wait_pclk(4);
    #(2.1);
    presetn = 1'b1;
    #(3.3);
    rst_n = 1'b1;
    for (int i = 0; i < CHANNELS; i++) begin
      #(1.7);
      rx_rst_n[i] = 1'b1;
    end
    wait_pclk(4);
  endtask

  // Case files
  task automatic read_params();
    int    handle;
    string line;
    string word;
    int    channel;
    int    running;
    string pattern;
    int    length;
    int    settle;
    int    dwell;
    int    words;

    handle = $fopen({case_dir, "/params.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("no case in %s", case_dir));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      void'($sscanf(line, "%s", word));
      if (word == "enable")
        void'($sscanf(line, "enable %h", enable_mask));
      else if (word == "expected_words")
        void'($sscanf(line, "expected_words %d", expected_words));
      else if (word == "channel") begin
        if ($sscanf(line, "channel %d running %d pattern %s length %d settle %d dwell %d words %d",
                    channel, running, pattern, length, settle, dwell, words) != 7)
          fail($sformatf("unreadable channel line: %s", line));
        else begin
          lane_words[channel] = words;
          lane_dwell[channel] = dwell;
          lane_settle[channel] = settle;
          if (running != 0)
            running_mask |= 1 << channel;
          $display("case: channel %0d %s, settle %0d, dwell %0d, %0d words, running %0d", channel,
                   pattern, settle, dwell, words, running);
        end
      end
    end
    $fclose(handle);

    handle = $fopen({case_dir, "/sequence.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("no sequence in %s", case_dir));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      steps.push_back(line);
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    g_lane[0].front_end.load(case_dir, lane_words[0], 32'h1000_0001 * (seed + 1));
    g_lane[1].front_end.load(case_dir, lane_words[1], 32'h2000_0003 * (seed + 1));
    g_lane[2].front_end.load(case_dir, lane_words[2], 32'h3000_0005 * (seed + 1));
    g_lane[3].front_end.load(case_dir, lane_words[3], 32'h4000_0007 * (seed + 1));
    sink.load(case_dir, expected_words, 32'h5000_0009 * (seed + 1));
  endtask

  // Register writes of the case
  task automatic apply_config();
    int    handle;
    string line;
    int    address;
    int    data;
    int    count;

    handle = $fopen({case_dir, "/config.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("no configuration in %s", case_dir));
      return;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h", address, data) != 2) begin
        fail($sformatf("unreadable configuration line: %s", line));
        continue;
      end
      apb_write(address[15:0], data);
      count++;
    end
    $fclose(handle);
    $display("%0t: %0d configuration writes done", $time, count);
  endtask

  // Give every lane whose next window is an acquisition its acquisition words
  task automatic acquire(input int mask);
    int lanes;
    lanes = 0;
    for (int i = 0; i < CHANNELS; i++) begin
      if ((mask >> i) & 1) begin
        lane_acquire[i]++;
        lanes |= 1 << i;
      end
    end
    $display("%0t: acquisition on lanes %h", $time, lanes);
    #(3 * period_ns);
    for (int i = 0; i < CHANNELS; i++)
      if ((lanes >> i) & 1)
        wait (lane_state[i] == 3);
    $display("%0t: acquisition done", $time);
  endtask

  // Lanes whose next window is an acquisition
  function automatic int acquisition_due();
    int mask;
    mask = 0;
    for (int i = 0; i < CHANNELS; i++)
      if (((running_mask >> i) & 1) && lane_next_kind(i) == 0)
        mask |= 1 << i;
    return mask;
  endfunction

  function automatic int lane_next_kind(input int channel);
    case (channel)
      0: return g_lane[0].front_end.next_kind();
      1: return g_lane[1].front_end.next_kind();
      2: return g_lane[2].front_end.next_kind();
      default: return g_lane[3].front_end.next_kind();
    endcase
  endfunction

  // Wait for lane channel to finish window
  task automatic wait_window(input int channel, input int window);
    wait (lane_window[channel] > window || (lane_window[channel] == window && lane_state[channel] == 3));
  endtask

  // Find the expected range that the next sweep fills
  function automatic void open_range(input int position);
    string word;
    int first;
    int count;
    for (int i = position; i < steps.size(); i++) begin
      void'($sscanf(steps[i], "%s", word));
      if (word == "expect" || word == "expect_prefix") begin
        void'($sscanf(steps[i], "%s %d %d", word, first, count));
        sink.expect_range(first, count, test_name == "apbreset" && word == "expect_prefix");
        return;
      end
    end
    fail("the sequence has no expected range after a start");
  endfunction

  // Wait until the sink has taken the whole range, then check the stream stays quiet
  task automatic wait_stream(input int first, input int count, input real limit_us);
    real deadline;
    int  received;
    deadline = $realtime + limit_us * 1000.0;
    while (sink.index < first + count && sink.errors == 0 && $realtime < deadline)
      wait_cclk(16);
    if (sink.index < first + count)
      fail($sformatf("stream stopped at word %0d of %0d..%0d", sink.index, first, first + count - 1));
    received = sink.received;
    wait_cclk(200);
    if (sink.received != received)
      fail("words arrived after the end-of-sweep word");
    $display("%0t: stream words %0d to %0d match the model", $time, first, first + count - 1);
  endtask

  task automatic read_fit_figures();
    apb_read(REG_FIT_WORDS, fit_words);
    apb_read(REG_FIT_CYCLES, fit_cycles);
    $display("fitter: %0d words in %0d cycles", fit_words, fit_cycles);
  endtask

  // Access in the first pclk cycle after a reset of a channel's sample side
  task automatic access_after_rx_reset(input int channel);
    logic [31:0] data;
    apb_read(channel_register(channel, CH_DWELL), data, MUST_FAIL);
    check_at_once($sformatf("read of channel %0d after its reset", channel));
  endtask

  task automatic pulse_rx_reset(input int channel, input int cycles);
    @(posedge rxclk[channel]);
    #(0.7);
    rx_rst_n[channel] = 1'b0;
    $display("%0t: rx%0d_rst_n low for %0d cycles", $time, channel, cycles);
    wait_rxclk(channel, cycles);
    #(1.9);
    rx_rst_n[channel] = 1'b1;
    access_after_rx_reset(channel);
  endtask

  // rst_n alone, then a register write in the first pclk cycle after it rises
  task automatic pulse_core_reset(input int cycles);
    logic [31:0] data;
    logic [31:0] readback;
    logic got_error;
    logic read_error;
    int   tries;
    if (test_name == "corereset") begin
      // Assert rst_n in the cycle that a status read is passed to the core, which must then end with pslverr
      fork
        apb_access(1'b0, REG_STATUS, 32'h0, MUST_FAIL, data, got_error);
        begin
          wait (psel === 1'b1);
          @(posedge pclk);
          #(1.0);
          rst_n = 1'b0;
        end
      join
      $display("%0t: status read in flight at rst_n ended with pslverr %b", $time, got_error);
    end else begin
      @(posedge cclk);
      #(1.3);
      rst_n = 1'b0;
    end
    $display("%0t: rst_n low for %0d cycles", $time, cycles);
    wait_cclk(cycles);
    #(2.2);
    rst_n = 1'b1;
    apb_access(1'b1, REG_CODE_START, 32'h0000_005A, EITHER, data, got_error);
    $display("%0t: write in the first cycle after rst_n %s", $time, got_error ? "refused" : "taken");
    tries = 0;
    do begin
      apb_access(1'b0, REG_CODE_START, 32'h0, EITHER, readback, read_error);
      tries++;
    end while (read_error && tries < 50);
    if (read_error)
      fail("core registers still refused 50 accesses after rst_n");
    else if (!got_error && readback[7:0] !== 8'h5A)
      fail($sformatf("write taken in the first cycle after rst_n reads back as %02h", readback[7:0]));
    else if (got_error && readback[7:0] === 8'h5A)
      fail("write refused in the first cycle after rst_n changed the register");
  endtask

  // presetn alone; no access completes while it is low, and one in the first cycle after is served
  task automatic pulse_apb_reset(input int cycles);
    logic [31:0] data;
    @(posedge pclk);
    #(1.0);
    presetn = 1'b0;
    $display("%0t: presetn low for %0d cycles", $time, cycles);
    psel = 1'b1;
    paddr = REG_ID;
    pwrite = 1'b0;
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    wait_pclk(cycles);
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    presetn = 1'b1;
    apb_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after presetn gave %08h", data));
  endtask

  // Sequence interpreter
  task automatic run_sequence();
    string word;
    int    first;
    int    count;
    int    channel;
    int    window;
    int    words;
    int    address;
    int    data;

    for (int position = 0; position < steps.size(); position++) begin
      void'($sscanf(steps[position], "%s", word));
      $display("%0t: step %s", $time, steps[position].substr(0, steps[position].len() - 2));

      if (word == "reset") begin
        power_on_reset();
        hook_reset();
      end else if (word == "config") begin
        wait_ready(running_mask);
        apply_config();
      end else if (word == "acquire") begin
        wait_ready(acquisition_due());
        hook_acquire(acquisition_due());
      end else if (word == "start") begin
        void'($sscanf(steps[position], "start %h", data));
        open_range(position + 1);
        check_first_code();
        apb_write(REG_CTRL, data);
        sweeps_started++;
        hook_sweep(sweeps_started);
      end else if (word == "write") begin
        void'($sscanf(steps[position], "write %h %h", address, data));
        apb_write(address[15:0], data);
      end else if (word == "rx_reset") begin
        void'($sscanf(steps[position], "rx_reset %d %d %d", channel, window, words));
        wait_window(channel, window);
        hook_rx_reset(channel);
      end else if (word == "core_reset") begin
        void'($sscanf(steps[position], "core_reset %d %d %d", channel, window, words));
        wait_window(channel, window);
        hook_core_reset();
      end else if (word == "expect") begin
        void'($sscanf(steps[position], "expect %d %d", first, count));
        wait_stream(first, count, 3000.0);
        hook_expect();
      end else if (word == "expect_prefix") begin
        void'($sscanf(steps[position], "expect_prefix %d %d", first, count));
        hook_prefix(first, count);
      end else
        fail($sformatf("unknown step: %s", steps[position]));
    end
  endtask

  // The front end sees a dwell only as a change of code, so a sweep must not start on the code at the pins
  function automatic void check_first_code();
    for (int i = 0; i < CHANNELS; i++)
      if (((running_mask >> i) & 1) && rx_threshold[i] === lane_next_code(i))
        fail($sformatf("case starts lane %0d on the code already at its pins", i));
  endfunction

  function automatic logic [7:0] lane_next_code(input int channel);
    case (channel)
      0: return g_lane[0].front_end.next_code();
      1: return g_lane[1].front_end.next_code();
      2: return g_lane[2].front_end.next_code();
      default: return g_lane[3].front_end.next_code();
    endcase
  endfunction

  // Run-specific steps
  task automatic hook_reset();
  endtask

  task automatic hook_acquire(input int mask);
    if (test_name == "stoppedclk" && sweeps_started == 0)
      refused_while_stopped();
    if (test_name == "rxreset" && sweeps_started == 0)
      acquire_with_resets(mask);
    else
      acquire(mask);
  endtask

  // Reset lanes 0, 2 and 3 one at a time in mid-acquisition; lane 1 gets its reset in mid-sweep
  task automatic acquire_with_resets(input int mask);
    int lanes [3] = '{0, 2, 3};
    for (int i = 0; i < CHANNELS; i++)
      lane_acquire[i]++;
    wait (lane_valid[0] >= 150);
    foreach (lanes[n]) begin
      if (lane_state[lanes[n]] != 2)
        fail($sformatf("lane %0d left its acquisition before its reset", lanes[n]));
      pulse_rx_reset(lanes[n], 8 + 3 * n);
    end
    wait_ready(mask);
    for (int n = 0; n < 3; n++)
      lane_acquire[lanes[n]]++;
    #(3 * period_ns);
    for (int i = 0; i < CHANNELS; i++)
      wait (lane_state[i] == 3);
    $display("%0t: acquisition done after the resets", $time);
  endtask

  task automatic hook_sweep(input int number);
    if (test_name == "userpat" && number == 1)
      conflicts();
    if (test_name == "b2b")
      fill_stage();
  endtask

  task automatic hook_rx_reset(input int channel);
    pulse_rx_reset(channel, reset_cycles);
  endtask

  task automatic hook_core_reset();
    if (test_name == "apbreset")
      pulse_apb_reset(6);
    else
      pulse_core_reset(16);
  endtask

  task automatic hook_prefix(input int first, input int count);
    logic [31:0] status;
    real deadline;
    if (test_name == "apbreset") begin
      deadline = $realtime + 200000.0;
      while (sink.aborts == 0 && $realtime < deadline)
        wait_cclk(16);
      if (sink.aborts == 0)
        fail("no end-of-sweep word after presetn");
      else if (sink.end_word !== 32'hF000_0F02)
        fail($sformatf("end-of-sweep word after presetn is %08h, expected f0000f02", sink.end_word));
      read_status(status);
      if (!status[STATUS_ABORTED] || status[STATUS_BUSY])
        fail($sformatf("status after presetn is %08h, expected aborted and not busy", status));
      $display("%0t: %0d of %0d words before the abort", $time, sink.index - first, count);

      // Restart every sample side so that the second sweep starts as the model does
      for (int i = 0; i < CHANNELS; i++)
        rx_rst_n[i] = 1'b0;
      wait_cclk(8);
      for (int i = 0; i < CHANNELS; i++)
        rx_rst_n[i] = 1'b1;
    end else begin
      read_status(status);
      if (status[STATUS_BUSY] || !status[STATUS_ABORTED])
        fail($sformatf("status after rst_n is %08h, expected aborted and not busy", status));
      $display("%0t: %0d of %0d words before rst_n", $time, sink.index - first, count);
    end
  endtask

  task automatic hook_expect();
    logic [31:0] status;
    read_status(status);
    if (!status[STATUS_DONE] || status[STATUS_BUSY] || status[STATUS_ABORTED])
      fail($sformatf("status after the sweep is %08h, expected done", status));
    if (status[7:4] !== sink.end_word[7:4])
      fail($sformatf("dropped mask %h in status, %h in the end-of-sweep word", status[7:4], sink.end_word[7:4]));
    read_fit_figures();
    check_channel_status(sink.end_word);
  endtask

  // Every channel that ran the sweep to its end is ready, idle, with no bank held, and shows its last record's flags
  task automatic check_channel_status(input logic [31:0] end_word);
    logic [31:0] status;
    for (int i = 0; i < CHANNELS; i++) begin
      if (!end_word[8 + i] || end_word[4 + i])
        continue;
      apb_read(channel_register(i, CH_STATUS), status);
      if ($isunknown(status) || status[3:0] !== 4'b0001 || status[31:12] !== '0 || status[7:6] !== '0)
        fail($sformatf("CH_STATUS of channel %0d after the sweep is %08h, expected ready, idle and no full bank",
                       i, status));
      if (sink.last_fit[i][31:28] == 4'h1 && status[11:8] !== sink.last_fit[i][15:12])
        fail($sformatf("CH_STATUS of channel %0d shows record flags %h, its last fit packet %08h has %h",
                       i, status[11:8], sink.last_fit[i], sink.last_fit[i][15:12]));
    end
  endtask

  // Conflict rules, tried while a user-pattern sweep replays
  task automatic conflicts();
    logic [31:0] data;
    logic [31:0] status;

    $display("%0t: conflicting accesses during the sweep", $time);
    read_status(status);
    if (!status[STATUS_BUSY])
      fail($sformatf("status %08h during the sweep is not busy", status));

    // Q table against the fitter
    apb_write(REG_QTABLE + 16'h100, 32'h0000_1234, MUST_FAIL);
    apb_read(REG_QTABLE + 16'h100, data, MUST_FAIL);

    // Sweep registers against the sweep
    apb_write(REG_CODE_START, 32'h0000_0011, MUST_FAIL);
    apb_write(REG_CODE_STOP, 32'h0000_0022, MUST_FAIL);
    apb_write(REG_CODE_STEP, 32'h0000_0003, MUST_FAIL);
    apb_write(REG_CODE_REF, 32'h0000_0044, MUST_FAIL);
    apb_write(REG_CTRL, (enable_mask << 4) | 1, MUST_FAIL);

    // Channel configuration and pattern memory against the replay
    apb_write(channel_register(0, CH_PAT_DATA), 32'hFFFF_FFFF, MUST_FAIL);
    apb_write(channel_register(2, CH_PAT_ADDR), 32'h0000_0010, MUST_FAIL);
    apb_write(channel_register(1, CH_DWELL), 32'h0000_0040, MUST_FAIL);
    apb_write(channel_register(3, CH_USER_LEN), 32'h0000_001F, MUST_FAIL);
    apb_write(REG_BROADCAST + 16'(4 * CH_SETTLE), 32'h0000_0001, MUST_FAIL);

    // Reads that stay open during a sweep
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(channel_register(1, CH_DWELL), lane_dwell[1]);

    // Refused whatever the state
    apb_read(REG_BROADCAST + 16'(4 * CH_DWELL), data, MUST_FAIL);
    apb_read(16'h0300, data, MUST_FAIL);
    if (data !== 32'h0)
      fail($sformatf("unmapped read returned %08h", data));
    apb_write(16'h2000, 32'h0000_0001, MUST_FAIL);
  endtask

  // Check after the sweep that the refused writes changed nothing
  task automatic check_unchanged();
    apb_expect(REG_CODE_START, config_value(REG_CODE_START), 32'hFF);
    apb_expect(REG_CODE_STOP, config_value(REG_CODE_STOP), 32'hFF);
    apb_expect(REG_CODE_STEP, config_value(REG_CODE_STEP), 32'hFF);
    apb_expect(REG_CODE_REF, config_value(REG_CODE_REF), 32'hFF);
    apb_expect(REG_QTABLE + 16'h100, config_value(REG_QTABLE + 16'h100), 32'hFFFF);
    apb_expect(channel_register(1, CH_DWELL), config_value(channel_register(1, CH_DWELL)));
    apb_expect(channel_register(3, CH_USER_LEN), config_value(channel_register(3, CH_USER_LEN)), 32'h1FFF);
  endtask

  // Value that the case's configuration writes to an address
  function automatic logic [31:0] config_value(input logic [15:0] target);
    int    handle;
    string line;
    int    address;
    int    data;
    logic [31:0] value;
    value = 'x;
    handle = $fopen({case_dir, "/config.hex"}, "r");
    while ($fgets(line, handle) > 0)
      if ($sscanf(line, "%h %h", address, data) == 2 && address[15:0] == target)
        value = data;
    $fclose(handle);
    return value;
  endfunction

  // Hold the stream off until the sweep stops stepping, then drain it at full rate
  task automatic fill_stage();
    int done_before;
    int quiet;
    stall = 1'b1;
    quiet = 0;
    done_before = 0;
    while (quiet < 4000 && sink.end_words == 0) begin
      wait_cclk(100);
      if (lane_done[0] == done_before)
        quiet += 100;
      else begin
        quiet = 0;
        done_before = lane_done[0];
      end
    end
    if (lane_window[0] + 1 >= g_lane[0].front_end.window_total)
      fail("the sweep ran to its end with the stream held off");
    $display("%0t: sweep stalled after %0d windows of lane 0 with the stream held off for %0d cycles",
             $time, lane_done[0], sink.stalled_cycles);
    stall = 1'b0;
  endtask

  // A refused access must not wait for the channel's time-out
  function automatic void check_at_once(input string what);
    if (apb_cycles > 12)
      fail($sformatf("%s took %0d pclk cycles to be refused", what, apb_cycles));
  endfunction

  // Lane 3 without rxclk, then with a pattern write that loses its rxclk, then held in reset
  task automatic refused_while_stopped();
    logic [31:0] data;
    logic [31:0] status;
    read_status(status);
    if (status[11:8] !== 4'h7)
      fail($sformatf("ready mask %h with rxclk3 stopped, expected 7", status[11:8]));
    apb_read(channel_register(3, CH_DWELL), data, MUST_FAIL);
    check_at_once("read of channel 3 without rxclk");
    apb_write(channel_register(3, CH_DWELL), 32'h100, MUST_FAIL);
    check_at_once("write of channel 3 without rxclk");
    apb_write(channel_register(3, CH_PAT_DATA), 32'h5555_AAAA, MUST_FAIL);
    check_at_once("pattern write of channel 3 without rxclk");
    apb_write(REG_BROADCAST + 16'(4 * CH_SETTLE), lane_settle[0]);
  endtask

  task automatic pattern_write_loses_rxclk();
    logic [31:0] data;
    logic [31:0] status;
    logic got_error;

    $display("%0t: rxclk3 starts", $time);
    rx_run[3] = 1'b1;
    wait_ready(4'h8);
    apb_write(channel_register(3, CH_PAT_ADDR), 32'h0);
    apb_write(channel_register(3, CH_PAT_DATA), 32'h1234_5678);

    // Stop rxclk3 while the next pattern write is on its way to the sample side
    fork
      apb_access(1'b1, channel_register(3, CH_PAT_DATA), 32'h9ABC_DEF0, MUST_FAIL, data, got_error);
      begin
        wait (penable === 1'b1);
        wait_cclk(3);
        rx_run[3] = 1'b0;
        $display("%0t: rxclk3 stops during a pattern write", $time);
      end
    join
    read_status(status);
    if (status[11])
      fail("channel 3 still ready with its rxclk stopped");
    wait_cclk(300);

    $display("%0t: rxclk3 resumes", $time);
    rx_run[3] = 1'b1;
    wait_ready(4'h8);
    apb_write(channel_register(3, CH_PAT_DATA), 32'h0F0F_0F0F);
    apb_write(channel_register(3, CH_DWELL), 32'h0000_0123);
    apb_expect(channel_register(3, CH_DWELL), 32'h0000_0123);
  endtask

  // Restart lanes 0 to 2 from their first word and run the case's sweep again
  task automatic replay_sweep(input logic [31:0] end_word, input int ready_mask);
    for (int i = 0; i < 3; i++)
      rx_rst_n[i] = 1'b0;
    wait_cclk(8);
    for (int i = 0; i < 3; i++)
      rx_rst_n[i] = 1'b1;
    g_lane[0].front_end.rewind();
    g_lane[1].front_end.rewind();
    g_lane[2].front_end.rewind();
    wait_ready(ready_mask);
    acquire(4'h7);
    sink.expected[expected_words - 1] = end_word;
    open_range(0);
    apb_write(REG_CTRL, (enable_mask << 4) | 1);
    wait_stream(0, expected_words, 3000.0);
    hook_expect();
  endtask

  task automatic sweep_with_reset_held();
    logic [31:0] data;

    @(posedge rxclk[3]);
    rx_rst_n[3] = 1'b0;
    $display("%0t: rx3_rst_n held low", $time);
    wait_cclk(20);
    apb_read(channel_register(3, CH_DWELL), data, MUST_FAIL);
    check_at_once("read of channel 3 in reset");
    replay_sweep(32'hF000_0701, 4'h7);
  endtask

  // Channel 3 is active at the start and loses rxclk in the reference dwell, so it is dropped
  task automatic sweep_loses_rxclk();
    lane_mute[3] = 1'b1;
    rx_rst_n[3] = 1'b1;
    fork
      replay_sweep(32'hF000_0F81, 4'hF);
      begin
        wait (rx_threshold[3] === 8'h7C);
        wait_rxclk(3, 50);
        rx_run[3] = 1'b0;
        $display("%0t: rxclk3 stops in the reference dwell", $time);
      end
    join
    rx_run[3] = 1'b1;
    wait_ready(4'h8);
  endtask

  // Abort three sweeps: in the reference dwell after refused CTRL and code writes, while the first
  // reference bank is read, and while the ring clear waits on a channel that lost rxclk
  task automatic abort_sweeps();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] reference;
    string where [3] = '{"in the reference dwell", "in the first bank read", "in the ring clear"};
    int aborts;
    real deadline;

    // An abort while idle starts nothing
    apb_write(REG_CTRL, (enable_mask << 4) | 2);
    wait_cclk(50);
    read_status(status);
    if (status[STATUS_BUSY])
      fail($sformatf("status %08h after an abort while idle is busy", status));

    expected = {4'hF, 16'd0, 4'(running_mask & enable_mask), 4'h0, 4'b0010};
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        lane_mute[i] = attempt != 1;
        lane_babble[i] = attempt == 1;
      end
      aborts = sink.aborts;
      sink.expect_range(sink.index, 0, 1'b1);
      case (attempt)
        0: begin
          apb_write(REG_CTRL, (enable_mask << 4) | 1);
          wait_cclk(400);
          apb_write(REG_CTRL, (enable_mask ^ 4'h1) << 4, MUST_FAIL);
          apb_write(REG_CTRL, enable_mask << 4, MUST_FAIL);
          apb_write(REG_CODE_STEP, 32'h0000_0002, MUST_FAIL);
        end

        // Junk words end the reference dwell, and the first bank is read from about 850 to 1,100 cycles
        // after the code moves, so the abort lands in the middle of that read
        1: begin
          reference = config_value(REG_CODE_REF);
          apb_write(REG_CTRL, (enable_mask << 4) | 1);
          wait (rx_threshold[0] === reference[7:0]);
          $display("%0t: reference dwell on junk words", $time);
          wait_cclk(abort_delay);
        end

        // Stop rxclk3 as the start goes out, so that the ring clear waits on channel 3
        default: begin
          fork
            apb_write(REG_CTRL, (enable_mask << 4) | 1);
            begin
              wait (psel === 1'b1);
              rx_run[3] = 1'b0;
            end
          join
        end
      endcase
      apb_write(REG_CTRL, (enable_mask << 4) | 2);
      $display("%0t: abort written %s", $time, where[attempt]);

      deadline = $realtime + 20000.0;
      while (sink.aborts == aborts && $realtime < deadline)
        wait_cclk(16);
      if (sink.aborts == aborts)
        fail($sformatf("no end-of-sweep word after the abort %s", where[attempt]));
      else if (sink.end_word !== expected)
        fail($sformatf("end-of-sweep word after the abort %s is %08h, expected %08h", where[attempt],
                       sink.end_word, expected));
      read_status(status);
      if (!status[STATUS_ABORTED] || status[STATUS_BUSY] || status[STATUS_DONE] || status[7:4] !== 4'h0)
        fail($sformatf("status after the abort %s is %08h, expected aborted, not busy, none dropped",
                       where[attempt], status));
      rx_run[3] = 1'b1;
      wait_ready(4'hF);
    end
    apb_expect(REG_CODE_STEP, config_value(REG_CODE_STEP), 32'hFF);
  endtask

  // A read whose pwdata is not zero, as APB allows
  task automatic read_carrying_data(input logic [15:0] address, input logic [31:0] data);
    @(posedge pclk);
    #(1.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    pwdata = data;
    expect_error = 1'b0;
    expect_any = 1'b0;
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    do
      @(posedge pclk);
    while (pready !== 1'b1);
    if (pslverr !== 1'b0)
      fail($sformatf("read at %04h carrying pwdata %08h was refused", address, data));
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    pwdata = 32'h0;
    apb_end_time = $realtime;
  endtask

  // Pulse rst_n for 2 ns at 32 points of the pclk and cclk cycles, each time after a read of CODE_START
  // that carries pwdata. A pulse that ends before the APB side sees it lets the core take that read a
  // second time, and the repeat must stay a read, so every register keeps its reset value.
  task automatic short_core_resets();
    logic [31:0] data;
    logic got_error;
    int   tries;

    for (int i = 0; i < CHANNELS; i++)
      lane_mute[i] = 1'b1;
    for (int attempt = 0; attempt < 64; attempt++) begin
      // Add a core read in every other attempt, so that the request toggle is left at either level
      if (attempt % 2 == 1)
        apb_read(REG_CODE_STOP, data);
      read_carrying_data(REG_CODE_START, 32'h0000_0033);
      wait_pclk(1 + attempt / 16);
      #(((attempt / 2) % 8) * 2.5);
      rst_n = 1'b0;
      #(2.0);
      rst_n = 1'b1;

      // Wait until the core is served again
      tries = 0;
      do begin
        apb_access(1'b0, REG_CODE_STEP, 32'h0, EITHER, data, got_error);
        tries++;
      end while (got_error && tries < 50);
      if (got_error) begin
        fail($sformatf("core registers still refused 50 accesses after a 2 ns rst_n pulse (attempt %0d)", attempt));
        return;
      end
      apb_expect(REG_CODE_START, 32'h0000_0000, 32'hFF);
      apb_expect(REG_CODE_STEP, 32'h0000_0001, 32'hFF);
    end
    $display("%0t: 64 rst_n pulses of 2 ns after a read left every register at its reset value", $time);
  endtask

  // Assert presetn while the core waits on a pattern write; the write stays done and the next accesses are served
  task automatic apb_reset_during_channel_write();
    apb_write(channel_register(0, CH_PAT_ADDR), 32'h0000_0020);
    @(posedge pclk);
    #(1.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = channel_register(0, CH_PAT_DATA);
    pwdata = 32'hC3A5_5A3C;
    expect_error = 1'b0;
    expect_any = 1'b1;
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;

    // Wait two cycles, so that the core has surely taken the write, which lasts over 80 ns at the channel
    wait_pclk(2);
    #(1.0);
    presetn = 1'b0;
    $display("%0t: presetn low while a pattern write waits on channel 0", $time);
    wait_pclk(4);
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    presetn = 1'b1;
    apb_expect(channel_register(0, CH_PAT_ADDR), 32'h0000_0021);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(channel_register(0, CH_PAT_DATA), 32'h0000_FFFF);
    apb_expect(channel_register(0, CH_PAT_ADDR), 32'h0000_0022);

    // Only a pattern write moves the pattern address, never a configuration write
    apb_write(channel_register(0, CH_SETTLE), lane_settle[0]);
    apb_expect(channel_register(0, CH_PAT_ADDR), 32'h0000_0022);
    apb_expect(channel_register(0, CH_SETTLE), lane_settle[0]);
  endtask

  // penable without psel starts nothing. A read cut by the master is still executed, and its answer
  // completes the next access in its first access cycle, which is then not executed.
  task automatic apb_protocol_errors();
    int cycles;

    apb_write(REG_CODE_START, 32'h0000_0011);
    apb_write(REG_CODE_STOP, 32'h0000_0022);

    // Drive penable alone with a write for four cycles
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    pwrite = 1'b1;
    paddr = REG_CODE_START;
    pwdata = 32'h0000_0055;
    repeat (4) begin
      @(posedge pclk);
      if (pready !== 1'b0)
        fail("pready rose with penable high and psel low");
    end
    #(1.0);
    penable = 1'b0;
    $display("%0t: penable without psel started nothing", $time);
    apb_expect(REG_CODE_START, 32'h0000_0011, 32'hFF);

    // Cut a read of CODE_STOP after its first access cycle, then let its answer arrive
    @(posedge pclk);
    #(1.0);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = REG_CODE_STOP;
    pwdata = 32'h0;
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    @(posedge pclk);
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    wait_pclk(16);

    // Start a write, which must complete at once with the cut read's answer
    #(1.0);
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = REG_CODE_START;
    pwdata = 32'h0000_0077;
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < 64);
    if (cycles != 1 || prdata !== 32'h0000_0022 || pslverr !== 1'b0)
      fail($sformatf("access after a cut read completed after %0d cycles with %08h, pslverr %b, expected 1, 00000022, 0",
                     cycles, prdata, pslverr));
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    apb_end_time = $realtime;
    apb_expect(REG_CODE_START, 32'h0000_0011, 32'hFF);
    $display("%0t: a cut read answered the next access, which was not executed", $time);
  endtask

  // Channel 3 finishes its reference dwell on junk and loses rxclk while its first bank is read, so it is dropped
  task automatic sweep_drops_in_reference_read();
    int packets;
    lane_mute[3] = 1'b0;
    lane_babble[3] = 1'b1;
    packets = sink.ddj_packets;
    fork
      replay_sweep(32'hF000_0F81, 4'hF);
      // The third DDJ packet leaves as the reader starts on channel 3, whose first bank takes 256 cycles
      begin
        wait (sink.ddj_packets == packets + 3);
        wait_cclk(64);
        rx_run[3] = 1'b0;
        $display("%0t: rxclk3 stops while the first bank of channel 3 is read", $time);
      end
    join
    lane_babble[3] = 1'b0;
    lane_mute[3] = 1'b1;
    rx_run[3] = 1'b1;
    wait_ready(4'h8);
  endtask

  // In test mode only rst_n resets, and not while scan_en is high
  task automatic test_mode_resets();
    logic [7:0] codes [CHANNELS];
    int moved;

    for (int i = 0; i < CHANNELS; i++)
      lane_mute[i] = 1'b1;
    moved = 0;
    for (int i = 0; i < CHANNELS; i++) begin
      codes[i] = rx_threshold[i];
      if (codes[i] !== 8'h80)
        moved++;
    end
    if (moved == 0)
      fail("every threshold is at its reset code, so a reset in test mode cannot be seen");

    // Clock the cclk and pclk domains on sclk, which the APB accesses below need
    @(negedge sclk);
    test_mode = 1'b1;
    scan_cap_en = 6'b000011;
    $display("%0t: test mode, front-end resets and presetn asserted", $time);
    rx_rst_n = '0;
    presetn = 1'b0;
    repeat (4) @(posedge sclk);
    check_codes(codes, "front-end resets in test mode");
    rx_rst_n = '1;
    presetn = 1'b1;

    // The APB side runs on sclk in test mode
    repeat (4) @(posedge sclk);
    sclk_id_read();

    // Stop sclk at the design while scan_en is high, because a netlist's scan flops would shift
    // their chains on every edge and the codes could not be compared.
    @(negedge sclk);
    sclk_stopped = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    $display("%0t: rst_n asserted while scan_en is high, sclk stopped", $time);
    repeat (4) @(posedge sclk);
    check_codes(codes, "rst_n with scan_en high");

    @(negedge sclk);
    scan_en = 1'b0;
    sclk_stopped = 1'b0;
    $display("%0t: rst_n asserted with scan_en low", $time);
    repeat (2) @(posedge sclk);
    for (int i = 0; i < CHANNELS; i++)
      codes[i] = 8'h80;
    check_codes(codes, "rst_n in test mode");
    if (res_valid !== 1'b0)
      fail($sformatf("res_valid is %b with rst_n asserted in test mode", res_valid));

    @(negedge sclk);
    rst_n = 1'b1;
    sclk_round_trips();
    sclk_capture_enables();

    @(negedge sclk);
    test_mode = 1'b0;
    scan_cap_en = '0;
    wait_pclk(4);
  endtask

  // Time a top register and a Q-table read on sclk
  // With sclk at every root the handshake costs the same cycles for both accesses, so the Q table's
  // longer work (3 cycles against 1) must show in full in its round trip.
  task automatic sclk_round_trips();
    logic [31:0] data;
    logic [31:0] entry;
    logic got_error;
    int   top_cycles;
    int   table_cycles;
    int   tries;

    // Wait until the core is served again after rst_n
    tries = 0;
    do begin
      sclk_access(1'b0, REG_CODE_STEP, 32'h0, data, got_error, top_cycles);
      tries++;
    end while (got_error && tries < 20);
    if (got_error) begin
      fail("core registers still refused on sclk 20 accesses after rst_n");
      return;
    end

    // Time a top register and a Q-table entry
    sclk_access(1'b0, REG_CODE_STEP, 32'h0, data, got_error, top_cycles);
    if (got_error || data !== 32'h0000_0001)
      fail($sformatf("CODE_STEP read on sclk after rst_n gave %08h, pslverr %b", data, got_error));
    entry = config_value(REG_QTABLE + 16'h100) & 32'hFFFF;
    sclk_access(1'b0, REG_QTABLE + 16'h100, 32'h0, data, got_error, table_cycles);
    if (got_error || data !== entry)
      fail($sformatf("Q-table read on sclk gave %08h, pslverr %b, expected %08h", data, got_error, entry));
    $display("%0t: round trip on sclk %0d cycles for a top register, %0d for the Q table", $time,
             top_cycles, table_cycles);
    if (table_cycles < top_cycles + 2)
      fail($sformatf("Q-table read completed in %0d sclk cycles, a top register read in %0d", table_cycles,
                     top_cycles));
  endtask

  // With scan_en low in test mode a sample side runs on sclk only while its bit of scan_cap_en is high,
  // so the ready mask in STATUS must follow bits 5 to 2: none, channels 0 and 2, then all four.
  // No channel is stopped once it runs, because the control side's reset of a stopped sample side
  // is bypassed in test mode and such a channel stays not ready until rst_n.
  task automatic sclk_capture_enables();
    logic [3:0]  masks [3] = '{4'b0000, 4'b0101, 4'b1111};
    logic [31:0] status;
    logic got_error;
    int   cycles;
    int   waited;

    foreach (masks[step]) begin
      // Change the enables 30 ns into the test cycle, as for a capture
      @(negedge sclk);
      #(10.0);
      scan_cap_en = {masks[step], 2'b11};

      // A sample side that starts clears its correlator first, which takes 256 of its cycles, so
      // give a clock that should be off as long to show itself
      if (masks[step] == 4'b0000)
        repeat (300) @(posedge sclk);
      waited = 0;
      do begin
        sclk_access(1'b0, REG_STATUS, 32'h0, status, got_error, cycles);
        waited += cycles + 2;
      end while ((got_error || status[11:8] !== masks[step]) && waited < 800);
      if (got_error || status[11:8] !== masks[step])
        fail($sformatf("ready mask %h on sclk with scan_cap_en %b after %0d cycles, expected %h (pslverr %b)",
                       status[11:8], scan_cap_en, waited, masks[step], got_error));
      $display("%0t: ready mask %h on sclk with scan_cap_en %b", $time, status[11:8], scan_cap_en);
    end
    @(negedge sclk);
    #(10.0);
    scan_cap_en = 6'b000011;
  endtask

  // One access on sclk, counting the cycles of its access phase
  task automatic sclk_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic got_error, output int cycles);
    @(posedge sclk);
    #(1.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    expect_any = 1'b1;
    @(posedge sclk);
    #(1.0);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge sclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < 64);
    read_data = prdata;
    got_error = pready !== 1'b1 || pslverr !== 1'b0;
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    expect_any = 1'b0;
  endtask

  task automatic sclk_id_read();
    int cycles;
    #(1.0);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = REG_ID;
    expect_any = 1'b1;
    @(posedge sclk);
    #(1.0);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge sclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < 8);
    if (pready !== 1'b1 || prdata !== ID_VALUE)
      fail($sformatf("ID read on sclk in test mode: pready %b after %0d cycles, prdata %08h", pready, cycles, prdata));
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    expect_any = 1'b0;
    @(posedge sclk);
  endtask

  // Reset lanes 0 and 1 with their rxclk stopped, since every reset is asserted asynchronously
  task automatic resets_without_clock();
    for (int i = 0; i < CHANNELS; i++)
      lane_mute[i] = 1'b1;
    for (int i = 0; i < 2; i++) begin
      if (rx_threshold[i] === 8'h80)
        fail($sformatf("rx%0d_threshold is at its reset code, so its reset cannot be seen", i));
      rx_run[i] = 1'b0;
      #(2 * period_ns);
      rx_rst_n[i] = 1'b0;
      #(1.0);
      if (rx_threshold[i] !== 8'h80)
        fail($sformatf("rx%0d_threshold is %02h with rx%0d_rst_n low and rxclk%0d stopped", i, rx_threshold[i], i, i));
      $display("%0t: rx%0d_rst_n acts with rxclk%0d stopped", $time, i, i);
      rx_rst_n[i] = 1'b1;
      rx_run[i] = 1'b1;
    end
  endtask

  function automatic void check_codes(input logic [7:0] codes [CHANNELS], input string what);
    for (int i = 0; i < CHANNELS; i++)
      if (rx_threshold[i] !== codes[i])
        fail($sformatf("rx%0d_threshold is %02h after %s, expected %02h", i, rx_threshold[i], what, codes[i]));
  endfunction

  // An ID read whose setup phase lasts two cycles, and an ID write
  task automatic slow_setup_access();
    @(posedge pclk);
    #(1.0);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = REG_ID;
    expect_error = 1'b0;
    expect_any = 1'b0;
    wait_pclk(2);
    #(1.0);
    penable = 1'b1;
    do
      @(posedge pclk);
    while (pready !== 1'b1);
    if (prdata !== ID_VALUE || pslverr !== 1'b0)
      fail($sformatf("ID read with a long setup phase gave %08h, pslverr %b", prdata, pslverr));
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    apb_end_time = $realtime;
    apb_write(REG_ID, 32'h1234_5678, MUST_FAIL);
    apb_expect(REG_ID, ID_VALUE);
  endtask

  // Checks made on the stream as received
  task automatic check_no_lock_beyond_swing();
    int checked;
    checked = 0;
    for (int i = 0; i + 4 < sink.expected_count; i++) begin
      if (sink.got[i][31:28] == 4'h1 && (sink.got[i][23:16] == 8'h40 || sink.got[i][23:16] == 8'hC0)) begin
        checked++;
        if (sink.got[i][15:14] != 2'b00 || sink.got[i + 4] != 0)
          fail($sformatf("record at code %02h beyond the swing shows lock: %08h, %0d UIs",
                         sink.got[i][23:16], sink.got[i], sink.got[i + 4]));
        i += 4;
      end
    end
    if (checked != 8)
      fail($sformatf("%0d records beyond the swing, expected 8", checked));
  endtask

  task automatic check_small_rj_invalid();
    int checked;
    checked = 0;
    for (int i = 0; i + 4 < sink.expected_count; i++) begin
      if (sink.got[i][31:28] == 4'h1) begin
        checked++;
        if (sink.got[i][2:0] != 3'b000 || sink.got[i + 3] != 0)
          fail($sformatf("small RJ record %08h has a valid fit: %08h", sink.got[i], sink.got[i + 3]));
        i += 4;
      end
    end
    $display("small RJ: %0d fit packets, all flagged invalid", checked);
  endtask

  // Gate time-outs: the record of channel 2 at code 80, and the DDJ packet of every lane whose
  // reference window ends by time-out, which must carry bit 13 and not bit 15
  task automatic check_gate_timeout();
    int flagged;
    int ddj_flagged;
    int ddj_checked;
    int length;
    bit timed_out;
    flagged = 0;
    ddj_flagged = 0;
    ddj_checked = 0;
    for (int i = 0; i < sink.expected_count; i += length) begin
      case (sink.got[i][31:28])
        4'h1: length = 5;
        4'h2: length = 2;
        default: length = 1;
      endcase
      if (sink.got[i][31:28] == 4'h1 && sink.got[i][13]) begin
        flagged++;
        if (sink.got[i][27:26] != 2 || sink.got[i][23:16] != 8'h80)
          fail($sformatf("gate time-out flag on the wrong record: %08h", sink.got[i]));
      end
      if (sink.got[i][31:28] == 4'h2) begin
        ddj_checked++;
        timed_out = lane_reference_kind(sink.got[i][27:26]) == 2;
        if (sink.got[i][13] !== timed_out || (timed_out && sink.got[i][15] !== 1'b0))
          fail($sformatf("DDJ word 0 %08h of channel %0d has bits 15 and 13 at %b%b, its reference dwell %0s",
                         sink.got[i], sink.got[i][27:26], sink.got[i][15], sink.got[i][13],
                         timed_out ? "timed out" : "ran without time-out"));
        if (sink.got[i][13])
          ddj_flagged++;
      end
    end
    if (flagged != 1)
      fail($sformatf("%0d records carry the gate time-out flag, expected 1", flagged));
    if (ddj_checked != 4 || ddj_flagged != 1)
      fail($sformatf("%0d DDJ packets, %0d with the gate time-out flag, expected 4 and 1", ddj_checked, ddj_flagged));
    $display("gate time-out: %0d record and %0d of %0d DDJ packets flagged", flagged, ddj_flagged, ddj_checked);
  endtask

  // Kind of a lane's reference window, its first window after the acquisition
  function automatic int lane_reference_kind(input int channel);
    case (channel)
      0: return g_lane[0].front_end.window_kind[1];
      1: return g_lane[1].front_end.window_kind[1];
      2: return g_lane[2].front_end.window_kind[1];
      default: return g_lane[3].front_end.window_kind[1];
    endcase
  endfunction

  // The stream must have been held off for long stretches, so that words waited in the staging buffer
  task automatic check_backpressure();
    $display("backpressure: res_ready low in %0d cycles, a word waited in %0d, longest wait %0d cycles",
             sink.ready_low_cycles, sink.stalled_cycles, sink.longest_stall);
    $display("backpressure: at most %0d words taken after one low stretch before the stream ran dry",
             sink.deepest_drain);
    if (sink.longest_stall < 1000)
      fail($sformatf("longest wait of a word was %0d cycles, expected at least 1000", sink.longest_stall));

    // More words than the output queue holds must have waited, so that the buffer memory was used
    if (sink.deepest_drain <= 4)
      fail($sformatf("at most %0d words drained after a low stretch, so the buffer memory was never used",
                     sink.deepest_drain));
  endtask

  // Figures of the sustained run
  task automatic report_figures();
    longint uis;
    longint words;
    real samples;
    real fit_rate;
    uis = 0;
    words = 0;
    for (int i = 0; i < CHANNELS; i++) begin
      $display("lane %0d: %0d fit packets, %0d compared UIs, %0.3f samples per cycle", i,
               sink.fit_packets[i], sink.compared_uis[i],
               sink.fit_packets[i] ? 16.0 * sink.compared_uis[i] / (sink.fit_packets[i] * lane_dwell[i]) : 0.0);
      uis += sink.compared_uis[i];
      words += longint'(sink.fit_packets[i]) * lane_dwell[i];
    end
    samples = words ? 16.0 * uis / words : 0.0;
    fit_rate = fit_cycles ? real'(fit_words) / real'(fit_cycles) : 0.0;
    $display("FIGURE samples_per_cycle %0.2f", samples);
    $display("FIGURE fit_words_per_cycle %0.3f", fit_rate);
    $display("FIGURE cycles %0d", cclk_cycles);
  endtask

  // Watchdog
  initial begin
    #1;
    #(time_limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0.1f us", time_limit_us);
    $error("watchdog");
    $finish;
  end

  task automatic finish_run();
    errors += sink.errors;
    for (int i = 0; i < CHANNELS; i++)
      errors += lane_errors[i];
    errors += checks.errors;
    $display("%0t: %0d words checked, %0d valid words sent", $time, sink.received,
             lane_valid[0] + lane_valid[1] + lane_valid[2] + lane_valid[3]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  initial begin
    string name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("abort_delay=%d", abort_delay));
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // The two gate time-outs, in dwells that run in step across channels, take about 907 us
    if (test_name == "timeout")
      time_limit_us = 1400.0;

    // Map the run to its case
    case (test_name)
      "apbreset": name = "corereset";
      default: name = test_name;
    endcase
    case_dir = {case_root, "/", name};

    // Spread the lanes' phases and offsets from the seed
    for (int i = 0; i < CHANNELS; i++) begin
      rx_phase[i] = 0.3 + ((seed * 7 + i * 13) % 61) / 10.0;
      rx_ppm[i] = -350.0 + ((seed * 31 + i * 97) % 700);
    end

    read_params();
    for (int i = 0; i < CHANNELS; i++)
      rx_run[i] = (running_mask >> i) & 1;
    load_case();

    // Traffic shape of each run
    case (test_name)
      "workload", "b2b": ;
      "backpressure": begin
        ready_permille = 500;
        hold_max = 3000;
        open_max = 120;
      end
      "timeout": ready_permille = 800;
      default: begin
        ready_permille = 700;
        for (int i = 0; i < CHANNELS; i++)
          lane_gap[i] = 30;
      end
    endcase

    run_sequence();

    // Closing checks of each run
    case (test_name)
      "workload": report_figures();
      "b2b": begin
        report_figures();
        if (real'(fit_words) < real'(fit_cycles))
          fail($sformatf("fitter took %0d words in %0d cycles with banks back to back", fit_words, fit_cycles));
      end
      "thresholds": begin
        check_no_lock_beyond_swing();
        slow_setup_access();
        resets_without_clock();
        test_mode_resets();
      end
      "smallrj": check_small_rj_invalid();
      "backpressure": check_backpressure();
      "timeout": check_gate_timeout();
      "userpat": check_unchanged();
      "corereset": begin
        abort_sweeps();
        short_core_resets();
      end
      "apbreset": begin
        apb_reset_during_channel_write();
        apb_protocol_errors();
      end
      "stoppedclk": begin
        pattern_write_loses_rxclk();
        sweep_with_reset_held();
        sweep_loses_rxclk();
        sweep_drops_in_reference_read();
      end
      default: ;
    endcase

    finish_run();
  end
endmodule
