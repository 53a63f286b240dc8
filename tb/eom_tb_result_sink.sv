// Result-stream sink and checker
`timescale 1ns/1ps

module eom_tb_result_sink #(
  parameter int DEPTH = 4096,
  parameter int RANGES = 16
) (
  input  logic        cclk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [31:0] res_data,

  // Settings from the test
  input  var real     period_ns,
  input  int          ready_permille,
  input  int          hold_max,
  input  int          open_max,
  input  logic        stall
);

  logic [31:0] expected [DEPTH];
  logic [31:0] got [DEPTH];
  int  optional_first [RANGES];
  int  optional_length [RANGES];
  int  optional_count = 0;
  int  expected_count = 0;

  // Window of the expected stream that the running sweep may fill
  int  index = 0;
  int  limit = 0;
  bit  abort_allowed = 0;

  // Progress seen by the test
  int  received = 0;
  int  errors = 0;
  int  packet_word = 0;
  int  packet_length = 0;
  logic [31:0] header = '0;
  logic [31:0] end_word = '0;
  int  end_words = 0;
  int  aborts = 0;
  longint stalled_cycles = 0;
  longint ready_low_cycles = 0;
  int  stall_run = 0;
  int  longest_stall = 0;
  int  hold_left = 0;
  int  open_left = 0;
  int  drain_words = 0;
  int  deepest_drain = 0;
  bit  draining = 0;

  // Last fit header of each channel in the running sweep
  logic [31:0] last_fit [4];

  // Figures of the fit packets
  longint compared_uis [4];
  int  fit_packets [4];
  int  ddj_packets = 0;
  int  skipped_optional = 0;

  int unsigned seed = 32'h2545_f491;

  function automatic int unsigned draw();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $error("sink: %s", message);
  endfunction

  task automatic load(input string folder, input int length, input int unsigned stream_seed);
    int    handle;
    string line;
    int    first;
    int    count;

    seed = stream_seed | 1;
    expected_count = length;
    if (length > DEPTH)
      fail($sformatf("%0d expected words exceed the depth of %0d", length, DEPTH));
    $readmemh($sformatf("%s/expected.hex", folder), expected, 0, length - 1);

    optional_count = 0;
    handle = $fopen($sformatf("%s/optional.hex", folder), "r");
    if (handle == 0)
      fail($sformatf("no optional list in %s", folder));
    else begin
      while ($fgets(line, handle) > 0) begin
        if (line.len() < 2 || line.substr(0, 1) == "//")
          continue;
        if ($sscanf(line, "%h %h", first, count) != 2)
          fail($sformatf("unreadable optional line: %s", line));
        else begin
          optional_first[optional_count] = first;
          optional_length[optional_count] = count;
          optional_count++;
        end
      end
      $fclose(handle);
    end
    for (int i = 0; i < 4; i++) begin
      compared_uis[i] = 0;
      fit_packets[i] = 0;
    end
    $display("sink: %0d expected words, %0d optional ranges", expected_count, optional_count);
  endtask

  // Open the part of the expected stream that the next sweep must send
  function automatic void expect_range(input int first, input int count, input bit abort);
    if (packet_word != 0)
      fail($sformatf("new range at %0d opened inside a packet", first));
    index = first;
    limit = first + count;
    abort_allowed = abort;
    packet_word = 0;
    for (int i = 0; i < 4; i++)
      last_fit[i] = '0;
  endfunction

  function automatic int length_of(input logic [31:0] word);
    case (word[31:28])
      4'h1: return 5;
      4'h2: return 2;
      default: return 1;
    endcase
  endfunction

  // Step over an optional packet that the design was allowed to drop
  function automatic void skip_optional(input logic [31:0] word);
    for (int i = 0; i < optional_count; i++) begin
      if (optional_first[i] == index && packet_word == 0 && word !== expected[index]) begin
        index += optional_length[i];
        skipped_optional++;
        $display("sink: optional packet at %0d not sent, as allowed", optional_first[i]);
      end
    end
  endfunction

  function automatic void take(input logic [31:0] word);
    received++;
    skip_optional(word);

    // Check an abort word on its own, since the model cannot know where it falls
    if (abort_allowed && packet_word == 0 && word[31:28] == 4'hF && word[1]) begin
      aborts++;
      end_word = word;
      end_words++;
      $display("sink: sweep aborted after %0d words: %08h", received, word);
      limit = index;
      return;
    end

    if (index >= limit) begin
      fail($sformatf("word %08h arrived beyond the expected range (next %0d, limit %0d)", word, index, limit));
      return;
    end

    if (packet_word == 0) begin
      header = word;
      packet_length = length_of(word);
      if (word[31:28] == 4'h1)
        last_fit[word[27:26]] = word;
      if (word[31:28] == 4'h2)
        ddj_packets++;
      if (word[31:28] == 4'hF) begin
        end_word = word;
        end_words++;
      end
    end
    if (header[31:28] == 4'h1 && packet_word == 4) begin
      compared_uis[header[27:26]] += word;
      fit_packets[header[27:26]]++;
    end

    got[index] = word;
    if (word !== expected[index])
      fail($sformatf("word %0d is %08h, model has %08h (packet %08h, word %0d)",
                     index, word, expected[index], header, packet_word));
    index++;

    packet_word++;
    if (packet_word == packet_length)
      packet_word = 0;
  endfunction

  initial begin
    res_ready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      compared_uis[i] = 0;
      fit_packets[i] = 0;
    end
  end

  // Forget a packet cut by a core reset
  always @(negedge rst_n)
    packet_word = 0;

  // Capture on the edge, then drive ready for the next edge inside the input budget
  always @(posedge cclk) begin
    if (rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1)
      take(res_data);

    // Count the words taken after a low stretch until the stream runs dry, a lower bound on what was buffered
    if (draining && res_valid === 1'b1 && res_ready === 1'b1)
      drain_words++;
    if (draining && res_valid !== 1'b1) begin
      draining = 0;
      if (drain_words > deepest_drain)
        deepest_drain = drain_words;
    end
    if (res_valid === 1'b1 && res_ready !== 1'b1) begin
      stalled_cycles++;
      stall_run++;
      if (stall_run > longest_stall)
        longest_stall = stall_run;
    end else
      stall_run = 0;
    #(period_ns * 0.15);
    if (stall)
      res_ready = 1'b0;
    else if (hold_max > 0) begin
      // Alternate a low stretch of random length with an open stretch drawn cycle by cycle
      if (hold_left == 0 && open_left == 0) begin
        hold_left = 1 + draw() % hold_max;
        open_left = 1 + draw() % open_max;
        draining = 0;
      end
      if (hold_left == 1) begin
        draining = 1;
        drain_words = 0;
      end
      if (hold_left > 0) begin
        hold_left--;
        res_ready = 1'b0;
      end else begin
        open_left--;
        res_ready = (draw() % 1000) < ready_permille;
      end
    end else if (ready_permille >= 1000)
      res_ready = 1'b1;
    else
      res_ready = (draw() % 1000) < ready_permille;
    if (!res_ready)
      ready_low_cycles++;
  end

endmodule
