// Front-end model of one lane
`timescale 1ns/1ps

module eom_tb_front_end #(
  parameter int CHANNEL = 0,
  parameter int DEPTH = 32768,
  parameter int WINDOWS = 256
) (
  input  logic         rxclk,
  input  logic         in_reset,
  input  logic [7:0]   threshold,
  output logic [127:0] samples,
  output logic         dwell,

  // Settings from the test
  input  var real      period_ns,
  input  int           acquire_request,
  input  logic         mute,
  input  logic         babble,
  input  int           settle_min,
  input  int           settle_max,
  input  int           gap_permille,

  // Progress seen by the test
  output int           state,
  output int           window_index,
  output int           windows_done,
  output int           errors,
  output longint       valid_words
);

  localparam int IDLE = 0;
  localparam int STARTING = 1;
  localparam int ACQUIRE = 2;
  localparam int WAITING = 3;
  localparam int SETTLING = 4;
  localparam int WINDOW = 5;

  localparam int KIND_ACQUIRE = 0;
  localparam int KIND_DWELL = 1;
  localparam int KIND_TIMEOUT = 2;

  localparam logic [7:0] RESET_CODE = 8'h80;

  logic [127:0] words [DEPTH];
  int  window_start [WINDOWS];
  int  window_count [WINDOWS];
  int  window_code [WINDOWS];
  int  window_kind [WINDOWS];
  int  word_count = 0;
  int  window_total = 0;

  int  position = 0;
  int  left = 0;
  int  countdown = 0;
  int  acquire_seen = 0;
  bit  window_complete = 0;
  bit  after_reset = 0;
  logic [7:0] code_seen = RESET_CODE;

  bit four_state;
  logic unknown_bit;
  logic [127:0] next_word;
  logic next_dwell;
  int unsigned seed = 32'h1234_5678;

  // Draw from a private generator so that every simulator sees the same stream
  function automatic int unsigned draw();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic logic [127:0] noise();
    return {draw(), draw(), draw(), draw()};
  endfunction

  function automatic void fail(input string message);
    errors++;
    $error("front end %0d: %s", CHANNEL, message);
  endfunction

  // Load the valid words and the window list of one case
  task automatic load(input string folder, input int length, input int unsigned lane_seed);
    int    handle;
    string line;
    int    start;
    int    count;
    int    code;
    int    kind;

    seed = lane_seed | 1;
    word_count = length;
    window_total = 0;
    window_index = -1;
    windows_done = 0;
    if (length > DEPTH)
      fail($sformatf("%0d words exceed the model's depth of %0d", length, DEPTH));
    if (length > 0)
      $readmemh($sformatf("%s/ch%0d_words.hex", folder, CHANNEL), words, 0, length - 1);

    handle = $fopen($sformatf("%s/ch%0d_windows.hex", folder, CHANNEL), "r");
    if (handle == 0) begin
      fail($sformatf("no window list in %s", folder));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h %h %h", start, count, code, kind) != 4) begin
        fail($sformatf("unreadable window line: %s", line));
        continue;
      end
      window_start[window_total] = start;
      window_count[window_total] = count;
      window_code[window_total] = code;
      window_kind[window_total] = kind;
      window_total++;
    end
    $fclose(handle);
    $display("front end %0d: %0d words in %0d windows", CHANNEL, word_count, window_total);
  endtask

  // Window that comes next; after a reset the rest of the dwell is skipped up to an acquisition
  function automatic int upcoming();
    int index;
    index = window_index + 1;
    if (window_index >= 0 && window_kind[window_index] == KIND_ACQUIRE && !window_complete)
      index = window_index;
    if (after_reset)
      while (index < window_total && window_kind[index] != KIND_ACQUIRE)
        index++;
    return index;
  endfunction

  function automatic int next_kind();
    int index;
    index = upcoming();
    return index < window_total ? window_kind[index] : -1;
  endfunction

  function automatic logic [7:0] next_code();
    int index;
    index = upcoming();
    return index < window_total ? window_code[index][7:0] : 8'h00;
  endfunction

  // Start the case again from its first window
  function automatic void rewind();
    window_index = -1;
    after_reset = 0;
    window_complete = 0;
    windows_done = 0;
  endfunction

  function automatic int next_acquisition();
    for (int i = upcoming(); i < window_total; i++)
      if (window_kind[i] == KIND_ACQUIRE)
        return i;
    return -1;
  endfunction

  // Open a window from the list at its own offset into the word file
  function automatic void open_window(input int index);
    window_index = index;
    window_complete = 0;
    after_reset = 0;
    position = window_start[index];
    left = window_count[index];
    if (position + left > word_count)
      fail($sformatf("window %0d runs past the %0d words", index, word_count));
  endfunction

  function automatic bit take_gap();
    if (gap_permille == 0)
      return 0;
    return (draw() % 1000) < gap_permille;
  endfunction

  function automatic void close_window();
    state = WAITING;
    window_complete = 1;
    windows_done++;
  endfunction

  // Decide the word launched in this cycle
  function automatic void step();
    int index;

    next_word = noise();
    next_dwell = 1'b0;

    // Offer junk with the gate low when muted, or high when babbling, whatever the code
    if (mute || babble) begin
      code_seen = threshold;
      next_dwell = babble;
      return;
    end

    if (in_reset) begin
      if (state != IDLE)
        after_reset = 1;
      state = IDLE;
      code_seen = RESET_CODE;
      acquire_seen = acquire_request;
      next_dwell = draw() % 2;
      return;
    end

    // Start an acquisition on request
    if (acquire_request != acquire_seen) begin
      acquire_seen = acquire_request;
      index = next_acquisition();
      if (index < 0)
        fail("acquisition asked for, but the case has no acquisition window left");
      else begin
        if (state != IDLE && state != WAITING)
          fail($sformatf("acquisition asked for in state %0d", state));
        open_window(index);
        state = STARTING;
        countdown = settle_min;
      end
    end

    // Follow the threshold code, ignoring it while an acquisition is due
    if (threshold !== code_seen) begin
      code_seen = threshold;
      index = upcoming();
      if (index < window_total && window_kind[index] == KIND_ACQUIRE) begin
        if (state == ACQUIRE || state == STARTING)
          fail($sformatf("threshold moved to %02h during the acquisition", threshold));
      end else if (index >= window_total) begin
        fail($sformatf("threshold moved to %02h after the last window", threshold));
      end else begin
        if (state != WAITING)
          fail($sformatf("threshold moved to %02h in mid-window %0d with %0d words left",
                         threshold, window_index, left));
        if (threshold !== window_code[index][7:0])
          fail($sformatf("threshold is %02h, model has %02h for window %0d",
                         threshold, window_code[index][7:0], index));
        open_window(index);
        state = SETTLING;
        countdown = settle_min + (draw() % (settle_max - settle_min + 1));
      end
    end

    case (state)
      STARTING: begin
        if (countdown > 0)
          countdown--;
        else
          state = ACQUIRE;
      end
      SETTLING: begin
        if (countdown > 0)
          countdown--;
        else
          state = WINDOW;
      end
      default: ;
    endcase

    if ((state == ACQUIRE || state == WINDOW) && left == 0)
      close_window();

    if ((state == ACQUIRE || state == WINDOW) && !take_gap()) begin
      next_word = words[position];
      next_dwell = 1'b1;
      position++;
      left--;
      valid_words++;
    end
  endfunction

  initial begin
    unknown_bit = 1'bx;
    four_state = $isunknown(unknown_bit);
    samples = '0;
    dwell = 1'b0;
    state = IDLE;
    window_index = -1;
    windows_done = 0;
    errors = 0;
    valid_words = 0;
  end

  // Launch on the rising edge, keep the old word 1.2 ns and settle before 3.2 ns
  always @(posedge rxclk) begin
    real scale;
    real valid_at;
    scale = period_ns / 6.4;
    #(1.2 * scale);
    step();
    if (four_state) begin
      samples = 'x;
      dwell = 1'bx;
    end else begin
      samples = ~next_word ^ noise();
      dwell = ~next_dwell;
    end
    valid_at = (1.25 + (draw() % 1850) / 1000.0) * scale;
    #(valid_at - 1.2 * scale);
    samples = next_word;
    dwell = next_dwell;
  end

endmodule
