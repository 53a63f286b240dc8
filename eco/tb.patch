--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,5 +1,6 @@
 # Bench runs, one plusargs entry a line
-# Every run reads the case of its own name in tests/cases, except apbreset, which reuses corereset.
+# Every run reads the case of its own name in tests/cases, except apbreset and the APB bridge runs
+# (corepulse to abandon), which reuse corereset. The bridge runs take its lanes but none of its steps.
 # backpressure holds res_ready low for random stretches of up to 3,000 cycles and at random in
 # between, and b2b holds the stream off until the full staging buffer stops the sweep.
 +test=workload
@@ -14,3 +15,8 @@
 +test=corereset
 +test=apbreset
 +test=timeout
++test=corepulse
++test=answerreset
++test=resetedge
++test=midreset
++test=abandon
--- a/tb/shaula_eom_tb.sv
+++ b/tb/shaula_eom_tb.sv
@@ -1196,8 +1196,8 @@
     apb_expect(channel_register(0, CH_SETTLE), lane_settle[0]);
   endtask
 
-  // penable without psel starts nothing. A read cut by the master is still executed, and its answer
-  // completes the next access in its first access cycle, which is then not executed.
+  // penable without psel starts nothing. A read cut by the master is still executed, and its answer is
+  // dropped, so the next access is executed and completes with its own answer.
   task automatic apb_protocol_errors();
     int cycles;
 
@@ -1237,7 +1237,7 @@
     penable = 1'b0;
     wait_pclk(16);
 
-    // Start a write, which must complete at once with the cut read's answer
+    // Start a write, which must wait for its own answer
     #(1.0);
     psel = 1'b1;
     pwrite = 1'b1;
@@ -1251,15 +1251,15 @@
       @(posedge pclk);
       cycles++;
     end while (pready !== 1'b1 && cycles < 64);
-    if (cycles != 1 || prdata !== 32'h0000_0022 || pslverr !== 1'b0)
-      fail($sformatf("access after a cut read completed after %0d cycles with %08h, pslverr %b, expected 1, 00000022, 0",
-                     cycles, prdata, pslverr));
+    if (cycles < 5 || pslverr !== 1'b0)
+      fail($sformatf("write after a cut read completed after %0d access cycles with pslverr %b, expected at least 5 and 0",
+                     cycles, pslverr));
     #(1.0);
     psel = 1'b0;
     penable = 1'b0;
     apb_end_time = $realtime;
-    apb_expect(REG_CODE_START, 32'h0000_0011, 32'hFF);
-    $display("%0t: a cut read answered the next access, which was not executed", $time);
+    apb_expect(REG_CODE_START, 32'h0000_0077, 32'hFF);
+    $display("%0t: the write after a cut read was executed and got its own answer", $time);
   endtask
 
   // Channel 3 finishes its reference dwell on junk and loses rxclk while its first bank is read, so it is dropped
@@ -1640,6 +1640,961 @@
     $display("FIGURE cycles %0d", cclk_cycles);
   endtask
 
+  // APB bridge runs
+  // Every access of these runs goes through bus_access, which counts pclk cycles from the start of the
+  // setup phase to the edge that takes pready, setup included, so an access with no wait state takes 2.
+  localparam int ACCESS_LIMIT = 60;
+
+  // A core answer with pslverr low cannot come sooner: the request passes three cclk flops before the
+  // core acts, and the acknowledge three pclk flops before pready is set
+  localparam int CORE_MIN_CYCLES = 6;
+
+  // Bounds per access kind, from the round trip with every synchronizer taking the first edge
+  localparam int KIND_APB     = 0;
+  localparam int KIND_TOP     = 1;
+  localparam int KIND_QTABLE  = 2;
+  localparam int KIND_CHANNEL = 3;
+  localparam int KIND_PATTERN = 4;
+  localparam int KINDS        = 5;
+  string kind_name [KINDS] = '{"APB side", "top register", "Q table", "channel register", "pattern write"};
+  int    kind_bound [KINDS] = '{2, 7, 8, 8, 28};
+
+  // Extra cycles of an access whose setup phase starts in the first cycle after presetn, for the reset
+  // synchronizer and the 3-cycle hold-off
+  localparam int APB_RESET_EXTRA = 4;
+
+  // Bound on the time from the rst_n release to the first access served again
+  localparam int CORE_BACK_BOUND = 10;
+
+  int    worst_cycles [string];
+  int    access_count [string];
+  int    label_bound [string];
+  int    miss_count [string];
+  int    core_back_worst = 0;
+  int    stuck = 0;
+  int    attempts = 0;
+  real   pulse_released = 0.0;
+  real   pclk_last_edge = 0.0;
+  longint pclk_edges = 0;
+
+  always @(posedge pclk) begin
+    pclk_edges++;
+    pclk_last_edge = $realtime;
+  end
+
+  function automatic bit bridge_test(input string name);
+    return name == "corepulse" || name == "answerreset" || name == "resetedge" || name == "midreset" ||
+           name == "abandon" || name == "bridge";
+  endfunction
+
+  // Count a missed check under its name and go on, so that a run lists every check that it misses
+  function automatic void miss(input string check, input string message);
+    errors++;
+    if (!miss_count.exists(check))
+      miss_count[check] = 0;
+    miss_count[check]++;
+    if (miss_count[check] <= 20)
+      $display("%0t: MISS %s: %s", $time, check, message);
+  endfunction
+
+  function automatic int address_kind(input logic write, input logic [15:0] address);
+    if (address[1:0] != 2'b00)
+      return KIND_APB;
+    if (address[15:6] == 10'd0)
+      return (address[5:2] != 4'd0 && address[5:2] <= 4'd8) ? KIND_TOP : KIND_APB;
+    if (address[15:10] == 6'b000001)
+      return KIND_QTABLE;
+    if (address[15:10] == 6'b000100 || address[15:8] == 8'h14)
+      return (write && address[7:2] == 6'(CH_PAT_DATA)) ? KIND_PATTERN : KIND_CHANNEL;
+    return KIND_APB;
+  endfunction
+
+  // Wait for 1 ns after the next pclk edge unless the bus is already there. The bus is idled before any
+  // wait, since a slave takes psel held high after a completion as a new access.
+  task automatic bus_align();
+    if ($realtime - pclk_last_edge < 0.999 || $realtime - pclk_last_edge > 1.001) begin
+      bus_idle();
+      @(posedge pclk);
+      #(1.0);
+    end
+  endtask
+
+  // Wait for 1 ns after a pclk edge whose count is phase modulo 8. The pclk and cclk edges repeat their
+  // relation every 8 pclk cycles (25 cclk cycles), so accesses started in one phase take equal times.
+  task automatic wait_phase(input int phase);
+    bus_idle();
+    do begin
+      @(posedge pclk);
+      #(1.0);
+    end while (pclk_edges % 8 != phase);
+  endtask
+
+  task automatic bus_idle();
+    psel = 1'b0;
+    penable = 1'b0;
+    pwrite = 1'b0;
+    pwdata = 32'h0;
+    expect_any = 1'b0;
+  endtask
+
+  // One access whose setup phase starts now, 1 ns after a pclk edge. The bus keeps the access's
+  // signals at the end, so the caller starts the next setup phase at once or idles the bus.
+  task automatic bus_access(input logic write, input logic [15:0] address, input logic [31:0] data,
+                            output logic done, output logic [31:0] read_data, output logic got_error,
+                            output int cycles);
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = write;
+    paddr = address;
+    pwdata = write ? data : 32'h0;
+    expect_error = 1'b0;
+    expect_any = 1'b1;
+    done = 1'b0;
+    read_data = 32'h0;
+    got_error = 1'b0;
+    @(posedge pclk);
+    #(1.0);
+    penable = 1'b1;
+    cycles = 1;
+    while (!done && cycles < ACCESS_LIMIT) begin
+      @(posedge pclk);
+      cycles++;
+      if (pready === 1'b1) begin
+        done = 1'b1;
+        read_data = prdata;
+        got_error = pslverr;
+      end
+    end
+    #(1.0);
+  endtask
+
+  // Record a completion time under its label and check it against its bound. A core access whose answer
+  // comes faster than a round trip through the core took an answer that is not its own.
+  task automatic note_completion(input string label, input int bound, input int kind, input logic done,
+                                 input logic got_error, input int cycles, input string what);
+    if (!done) begin
+      miss("bound", $sformatf("%s: no pready after %0d pclk cycles", what, cycles));
+      stuck++;
+      if (stuck >= 3) begin
+        miss("bound", "the bridge stopped answering, run given up");
+        report_bridge();
+        finish_run();
+      end
+      return;
+    end
+    stuck = 0;
+    if (!worst_cycles.exists(label)) begin
+      worst_cycles[label] = 0;
+      access_count[label] = 0;
+    end
+    label_bound[label] = bound;
+    access_count[label]++;
+    if (cycles > worst_cycles[label])
+      worst_cycles[label] = cycles;
+    if (cycles > bound)
+      miss("bound", $sformatf("%s completed after %0d pclk cycles, bound %0d (%s)", what, cycles, bound, label));
+    if (kind != KIND_APB && !got_error && cycles < CORE_MIN_CYCLES)
+      miss("early", $sformatf("%s completed after %0d pclk cycles with pslverr low, sooner than the core can answer",
+                              what, cycles));
+  endtask
+
+  // An access measured against the bound of its own kind, which leaves the bus idle
+  task automatic timed_access(input logic write, input logic [15:0] address, input logic [31:0] data,
+                              input string what, output logic [31:0] read_data, output logic got_error);
+    logic done;
+    int   cycles;
+    int   kind;
+    kind = address_kind(write, address);
+    bus_access(write, address, data, done, read_data, got_error, cycles);
+    bus_idle();
+    note_completion(kind_name[kind], kind_bound[kind], kind, done, got_error, cycles, what);
+  endtask
+
+  task automatic set_register(input logic [15:0] address, input logic [31:0] data, input string what);
+    logic [31:0] unused;
+    logic got_error;
+    timed_access(1'b1, address, data, what, unused, got_error);
+    if (got_error)
+      miss("setup", $sformatf("%s: write of %08h to %04h refused", what, data, address));
+  endtask
+
+  task automatic check_register(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
+                                input string check, input string what);
+    logic [31:0] data;
+    logic got_error;
+    timed_access(1'b0, address, 32'h0, what, data, got_error);
+    if (got_error || (data & mask) !== (value & mask))
+      miss(check, $sformatf("%s: %04h reads %08h with pslverr %b, expected %08h under mask %08h", what, address,
+                            data, got_error, value, mask));
+  endtask
+
+  task automatic reset_pulse(input real delay, input real width, input logic core, input logic apb);
+    #(delay);
+    if (core)
+      rst_n = 1'b0;
+    if (apb)
+      presetn = 1'b0;
+    #(width);
+    if (core)
+      rst_n = 1'b1;
+    if (apb)
+      presetn = 1'b1;
+    pulse_released = $realtime;
+  endtask
+
+  // Poll CODE_STEP back to back until the core serves it, and check that it reads its reset value. The
+  // recovery time runs from the rst_n release to the setup phase of the first core access served, which
+  // may be the caller's own (served, its start, else negative). Polls that start while the APB side holds
+  // off after presetn may take the extra cycles of that hold-off.
+  task automatic wait_core_back(input real released, input real served, input int extra, input string what);
+    logic [31:0] data;
+    logic got_error;
+    logic done;
+    int   cycles;
+    int   tries;
+    int   back;
+    real  start;
+    tries = 0;
+    do begin
+      start = $realtime;
+      bus_access(1'b0, REG_CODE_STEP, 32'h0, done, data, got_error, cycles);
+      note_completion("top register, around a core reset", kind_bound[KIND_TOP] + extra, KIND_TOP, done, got_error,
+                      cycles, {what, ", poll after the reset"});
+      tries++;
+    end while ((!done || got_error) && tries < 40);
+    bus_idle();
+    if (!done || got_error) begin
+      miss("core-back", $sformatf("%s: core registers still refused %0d accesses after rst_n", what, tries));
+      return;
+    end
+    if (served >= 0.0)
+      start = served;
+    back = int'($ceil((start - released) / pclk_ns));
+    if (back > core_back_worst)
+      core_back_worst = back;
+    if (back > CORE_BACK_BOUND)
+      miss("core-back", $sformatf("%s: first core access served %0d pclk cycles after the rst_n release", what, back));
+    if (data[7:0] !== 8'h01)
+      miss("answer", $sformatf("%s: CODE_STEP reads %08h after rst_n, expected its reset value", what, data));
+  endtask
+
+  // Poll STATUS until channel 0 is ready, which takes some microseconds after rst_n
+  task automatic wait_channel_ready(input string what);
+    logic [31:0] status;
+    logic got_error;
+    int   tries;
+    tries = 0;
+    do begin
+      timed_access(1'b0, REG_STATUS, 32'h0, what, status, got_error);
+      tries++;
+    end while ((got_error || !status[8]) && tries < 2000);
+    if (got_error || !status[8])
+      miss("setup", $sformatf("%s: channel 0 not ready", what));
+  endtask
+
+  // rst_n pulses of 3 ns, one and two pclk cycles in the middle of a CODE_REF write and of a CODE_STOP
+  // read, at points 6 ns apart over the access. Every other attempt adds a core read before, so that
+  // the request toggle is left at either level.
+  task automatic core_pulses();
+    real widths [3];
+    widths[0] = 3.0;
+    widths[1] = pclk_ns;
+    widths[2] = 2.0 * pclk_ns;
+    foreach (widths[w])
+      for (int write = 1; write >= 0; write--)
+        for (int step = 0; step < 23; step++)
+          core_pulse(widths[w], write, 1.0 + 6.0 * step, step % 2);
+    for (int step = 0; step < 20; step++)
+      double_pulse(12.0 + 9.0 * (step / 2), step % 2);
+  endtask
+
+  // Two 3 ns rst_n pulses, the second while the core comes back from the first, 30 ns into a CODE_REF
+  // write, followed at once by CODE_STEP writes and reads
+  task automatic double_pulse(input real gap, input bit extra);
+    string what;
+    logic [31:0] data;
+    logic got_error;
+    logic done;
+    int   cycles;
+
+    attempts++;
+    what = $sformatf("CODE_REF write of 55 with two 3 ns rst_n pulses %0.1f ns apart", gap);
+    bus_align();
+    set_register(REG_CODE_REF, 32'h44, what);
+    if (extra)
+      check_register(REG_CODE_START, 32'h0, 32'h0, "answer", what);
+    fork
+      begin
+        bus_access(1'b1, REG_CODE_REF, 32'h55, done, data, got_error, cycles);
+        bus_idle();
+      end
+      begin
+        reset_pulse(30.0, 3.0, 1'b1, 1'b0);
+        reset_pulse(gap, 3.0, 1'b1, 1'b0);
+      end
+    join
+    note_completion("top register, around a core reset", kind_bound[KIND_TOP], KIND_TOP, done, got_error, cycles,
+                    what);
+
+    // Accesses at once, each write read back if it was taken
+    bus_align();
+    for (int n = 0; n < 4; n++) begin
+      timed_access(1'b1, REG_CODE_STEP, 32'h10 + n, {what, ", next write"}, data, got_error);
+      if (!got_error)
+        check_register(REG_CODE_STEP, 32'h10 + n, 32'hFF, "answer", {what, ", next write taken"});
+    end
+    bus_idle();
+    repeat (12) @(posedge pclk);
+    bus_align();
+    check_register(REG_CODE_REF, 32'h80, 32'hFF, "replay", what);
+    set_register(REG_CODE_STEP, 32'h01, what);
+  endtask
+
+  task automatic core_pulse(input real width, input logic write, input real delay, input bit extra);
+    string names [2] = '{"CODE_STOP read", "CODE_REF write of 55"};
+    string what;
+    logic [31:0] data;
+    logic got_error;
+    logic done;
+    int   cycles;
+
+    attempts++;
+    what = $sformatf("%s with rst_n low for %0.1f ns from %0.1f ns after its setup phase starts", names[write],
+                     width, delay);
+    bus_align();
+    set_register(REG_CODE_REF, 32'h44, what);
+    set_register(REG_CODE_STOP, 32'h22, what);
+    if (extra)
+      check_register(REG_CODE_START, 32'h0, 32'h0, "answer", what);
+
+    fork
+      begin
+        bus_access(write, write ? REG_CODE_REF : REG_CODE_STOP, 32'h55, done, data, got_error, cycles);
+        bus_idle();
+      end
+      reset_pulse(delay, width, 1'b1, 1'b0);
+    join
+    note_completion("top register, around a core reset", kind_bound[KIND_TOP], KIND_TOP, done, got_error, cycles,
+                    what);
+    if (!write && done && (got_error ? data !== 32'h0 : data !== 32'h22))
+      miss("answer", $sformatf("%s ended with %08h, pslverr %b, expected 00000022 or pslverr", what, data, got_error));
+
+    // Registers must hold their reset values once the core is back, and the next accesses their own answers
+    bus_align();
+    wait_core_back(pulse_released, -1.0, 0, what);
+    check_register(REG_CODE_REF, 32'h80, 32'hFF, "replay", what);
+    check_register(REG_CODE_STOP, 32'hFF, 32'hFF, "replay", what);
+    set_register(REG_CODE_START, 32'h3C, what);
+    check_register(REG_CODE_START, 32'h3C, 32'hFF, "answer", what);
+    bus_idle();
+  endtask
+
+  // rst_n low for 3 ns, falling in 2 ns steps from 44 ns before to 6 ns after the pclk edge at which the
+  // APB side takes the core's answer. That edge is found from an access of the same kind started in the
+  // same phase of the two clocks. Kinds: a CODE_STOP read, a refused CODE_STEP write (of 0), and a
+  // CODE_REF write.
+  int answer_cycles [3][8];
+
+  task automatic answer_resets();
+    for (int kind = 0; kind < 3; kind++)
+      for (int phase = 0; phase < 8; phase++)
+        answer_cycles[kind][phase] = 0;
+    for (int kind = 0; kind < 3; kind++)
+      for (int step = 0; step <= 25; step++)
+        answer_reset(kind, (step * 3 + kind) % 8, -44.0 + 2.0 * step);
+  endtask
+
+  task automatic answer_prime(input int kind, input string what);
+    if (kind == 0)
+      set_register(REG_CODE_STOP, 32'h22, what);
+    else if (kind == 2)
+      set_register(REG_CODE_REF, 32'h44, what);
+  endtask
+
+  task automatic answer_access(input int kind, output logic done, output logic [31:0] data,
+                               output logic got_error, output int cycles);
+    case (kind)
+      0: bus_access(1'b0, REG_CODE_STOP, 32'h0, done, data, got_error, cycles);
+      1: bus_access(1'b1, REG_CODE_STEP, 32'h0, done, data, got_error, cycles);
+      default: bus_access(1'b1, REG_CODE_REF, 32'h55, done, data, got_error, cycles);
+    endcase
+    bus_idle();
+  endtask
+
+  task automatic answer_reset(input int kind, input int phase, input real offset);
+    string names [3] = '{"CODE_STOP read", "refused CODE_STEP write", "CODE_REF write of 55"};
+    string what;
+    logic [31:0] data;
+    logic got_error;
+    logic done;
+    int   cycles;
+    real  take;
+
+    attempts++;
+    what = $sformatf("%s in phase %0d with rst_n falling %0.1f ns from the edge that takes the answer",
+                     names[kind], phase, offset);
+    bus_align();
+
+    // Find the edge from an undisturbed access
+    if (answer_cycles[kind][phase] == 0) begin
+      answer_prime(kind, what);
+      wait_phase(phase);
+      answer_access(kind, done, data, got_error, cycles);
+      note_completion(kind_name[KIND_TOP], kind_bound[KIND_TOP], KIND_TOP, done, got_error, cycles,
+                      {what, ", reference"});
+      if (!done || got_error !== (kind == 1))
+        miss("setup", $sformatf("%s: reference access ended with pslverr %b", what, got_error));
+      answer_cycles[kind][phase] = cycles;
+    end
+
+    // The setup phase starts 1 ns after an edge, and pready rises at the edge before the one that takes it
+    answer_prime(kind, what);
+    wait_phase(phase);
+    take = (answer_cycles[kind][phase] - 1) * pclk_ns - 1.0;
+    fork
+      answer_access(kind, done, data, got_error, cycles);
+      reset_pulse(take + offset, 3.0, 1'b1, 1'b0);
+    join
+    note_completion("top register, around a core reset", kind_bound[KIND_TOP], KIND_TOP, done, got_error, cycles,
+                    what);
+    if (done && kind == 0 && (got_error ? data !== 32'h0 : data !== 32'h22))
+      miss("answer", $sformatf("%s ended with %08h, pslverr %b, expected 00000022 or pslverr", what, data, got_error));
+    if (done && kind == 1 && got_error !== 1'b1)
+      miss("refused-write", $sformatf("%s ended with pslverr %b", what, got_error));
+
+    bus_align();
+    wait_core_back(pulse_released, -1.0, 0, what);
+    if (kind == 0)
+      check_register(REG_CODE_STOP, 32'hFF, 32'hFF, "replay", what);
+    if (kind == 2)
+      check_register(REG_CODE_REF, 32'h80, 32'hFF, "replay", what);
+    bus_idle();
+  endtask
+
+  // An access in the first pclk cycle after rst_n, presetn, or both, are released at one of four points
+  // of the cycle before. Kinds: a write (CODE_REF, or a pattern write of channel 0 after presetn alone,
+  // which moves CH_PAT_ADDR once per execution) with the request toggle left at either level, a CODE_STOP
+  // read and an ID read. A 3 ns pulse gets every kind at every point, longer ones one kind a point.
+  task automatic reset_edges();
+    string resets [3] = '{"rst_n", "presetn", "rst_n and presetn"};
+    real widths [4];
+    widths[0] = 3.0;
+    widths[1] = pclk_ns;
+    widths[2] = 2.0 * pclk_ns;
+    widths[3] = 16.0 * period_ns;
+    for (int which = 0; which < 3; which++)
+      foreach (widths[w])
+        for (int point = 0; point < 4; point++)
+          for (int kind = 0; kind < 4; kind++)
+            if (w == 0 || kind == (point + w) % 4)
+              reset_edge(which, resets[which], widths[w], 2.0 + 5.0 * point, kind);
+  endtask
+
+  task automatic reset_edge(input int which, input string reset_name, input real width, input real point,
+                            input int kind);
+    string names [4] = '{"write", "write after a read", "CODE_STOP read", "ID read"};
+    string what;
+    logic [31:0] data;
+    logic [31:0] pattern_before;
+    logic got_error;
+    logic done_error;
+    logic done;
+    int   cycles;
+    int   own;
+    real  delay;
+    real  released;
+    real  start;
+    logic core;
+    logic apb;
+
+    attempts++;
+    core = which != 1;
+    apb = which != 0;
+    what = $sformatf("%s in the first cycle after %s low for %0.1f ns, released %0.1f ns after an edge",
+                     names[kind], reset_name, width, point);
+    bus_align();
+
+    // Clear the request toggle with a long core reset, so that it is low before the write and high
+    // before the write after a read
+    if (kind < 2 && core) begin
+      reset_pulse(1.0, 4.0 * pclk_ns, 1'b1, 1'b0);
+      bus_align();
+      wait_core_back(pulse_released, -1.0, 0, {what, ", clearing the handshake"});
+      set_register(REG_CODE_REF, 32'h44, what);
+    end
+    if (kind == 2)
+      set_register(REG_CODE_STOP, 32'h22, what);
+    if (kind < 2 && !core) begin
+      wait_channel_ready(what);
+      timed_access(1'b0, channel_register(0, CH_PAT_ADDR), 32'h0, what, pattern_before, got_error);
+    end
+    if (kind == 1)
+      check_register(REG_CODE_START, 32'h0, 32'h0, "answer", what);
+
+    // Place the release at the point of a later cycle, then start the access at the next edge
+    bus_align();
+    delay = point - 1.0 - width;
+    while (delay < 1.0)
+      delay += pclk_ns;
+    reset_pulse(delay, width, core, apb);
+    released = pulse_released;
+    @(posedge pclk);
+    #(1.0);
+    start = $realtime;
+    case (kind)
+      0, 1: begin
+        if (core)
+          bus_access(1'b1, REG_CODE_REF, 32'h55, done, data, got_error, cycles);
+        else
+          bus_access(1'b1, channel_register(0, CH_PAT_DATA), 32'hA5A5_0000 + attempts, done, data, got_error, cycles);
+      end
+      2: bus_access(1'b0, REG_CODE_STOP, 32'h0, done, data, got_error, cycles);
+      default: bus_access(1'b0, REG_ID, 32'h0, done, data, got_error, cycles);
+    endcase
+    bus_idle();
+    done_error = got_error;
+    own = kind == 3 ? KIND_APB : (kind < 2 && !core) ? KIND_PATTERN : KIND_TOP;
+    if (apb)
+      note_completion({kind_name[own], ", first after presetn"}, kind_bound[own] + APB_RESET_EXTRA, own, done,
+                      got_error, cycles, what);
+    else
+      note_completion({kind_name[own], ", first after rst_n"}, own == KIND_APB ? 2 : kind_bound[KIND_TOP], own,
+                      done, got_error, cycles, what);
+
+    // Nothing is taken for 3 cycles after presetn, so even an ID read takes 4
+    if (apb && done && cycles < 4)
+      miss("quiet", $sformatf("%s completed after %0d pclk cycles", what, cycles));
+    if (done && kind == 3 && (got_error || data !== ID_VALUE))
+      miss("answer", $sformatf("%s ended with %08h, pslverr %b", what, data, got_error));
+    if (done && kind == 2 && !got_error && data !== (core ? 32'hFF : 32'h22))
+      miss("answer", $sformatf("%s ended with %08h, pslverr %b, expected %08h", what, data, got_error,
+                               core ? 32'hFF : 32'h22));
+    if (done && !core && kind != 3 && got_error)
+      miss("answer", $sformatf("%s ended with pslverr while the core ran", what));
+
+    // A write that ended with pslverr changed nothing, and one without it took effect exactly once
+    bus_align();
+    if (core)
+      wait_core_back(released, (kind != 3 && done && !got_error) ? start : -1.0, apb ? APB_RESET_EXTRA : 0, what);
+    if (kind < 2 && core && done) begin
+      timed_access(1'b0, REG_CODE_REF, 32'h0, what, data, got_error);
+      if (got_error)
+        miss("answer", $sformatf("%s: CODE_REF read refused once the core was back", what));
+      else if (!got_error && data[7:0] !== 8'h55 && done_error == 1'b0)
+        miss("answer", $sformatf("%s ended without pslverr, but CODE_REF reads %02h", what, data[7:0]));
+      else if (done_error && data[7:0] === 8'h55)
+        miss("refused-write", $sformatf("%s ended with pslverr, but CODE_REF reads 55", what));
+      else if (done_error && data[7:0] !== 8'h80)
+        miss("replay", $sformatf("%s ended with pslverr, and CODE_REF reads %02h, not its reset value", what,
+                                 data[7:0]));
+    end
+    if (kind < 2 && !core && done)
+      check_register(channel_register(0, CH_PAT_ADDR), pattern_before + (done_error ? 0 : 1), 32'hFF, "once", what);
+    bus_idle();
+  endtask
+
+  // presetn alone, and rst_n with presetn, asserted at points over a write and a read. The master holds the
+  // access until the reset ends and then gives it up. Nothing completes while presetn is low, a write is
+  // executed at most once, and after both resets every register holds its reset value.
+  task automatic mid_access_resets();
+    real widths [2];
+    widths[0] = 3.0;
+    widths[1] = 2.0 * pclk_ns;
+    for (int both = 0; both < 2; both++)
+      foreach (widths[w])
+        for (int write = 1; write >= 0; write--)
+          for (int step = 0; step < 8; step++)
+            mid_access_reset(both, widths[w], write, 5.0 + (write && !both ? 30.0 : 17.0) * step);
+  endtask
+
+  task automatic mid_access_reset(input bit both, input real width, input logic write, input real delay);
+    string names [2][2] = '{'{"CODE_STOP read", "pattern write of channel 0"},
+                            '{"CODE_STOP read", "CODE_REF write of 55"}};
+    string resets [2] = '{"presetn", "rst_n and presetn"};
+    string what;
+    logic [31:0] pattern_before;
+    logic [31:0] data;
+    logic [15:0] address;
+    logic got_error;
+    logic done;
+    logic given_up;
+    int   cycles;
+
+    attempts++;
+    what = $sformatf("%s with %s low for %0.1f ns from %0.1f ns after its setup phase starts", names[both][write],
+                     resets[both], width, delay);
+    bus_align();
+    set_register(REG_CODE_STOP, 32'h22, what);
+    if (write && both)
+      set_register(REG_CODE_REF, 32'h44, what);
+    if (write && !both) begin
+      wait_channel_ready(what);
+      timed_access(1'b0, channel_register(0, CH_PAT_ADDR), 32'h0, what, pattern_before, got_error);
+    end
+    address = !write ? REG_CODE_STOP : both ? REG_CODE_REF : channel_register(0, CH_PAT_DATA);
+
+    done = 1'b0;
+    given_up = 1'b0;
+    cycles = 1;
+    fork
+      begin
+        psel = 1'b1;
+        penable = 1'b0;
+        pwrite = write;
+        paddr = address;
+        pwdata = write ? 32'h0000_0055 : 32'h0;
+        expect_any = 1'b1;
+        @(posedge pclk);
+        #(1.0);
+        penable = 1'b1;
+        while (!done && !given_up) begin
+          @(posedge pclk);
+          cycles++;
+          if (!given_up && pready === 1'b1) begin
+            done = 1'b1;
+            data = prdata;
+            got_error = pslverr;
+            if (presetn !== 1'b1)
+              miss("quiet", $sformatf("%s completed while presetn was low", what));
+            #(1.0);
+            bus_idle();
+          end
+        end
+      end
+      begin
+        reset_pulse(delay, width, both, 1'b1);
+        if (!done) begin
+          given_up = 1'b1;
+          bus_idle();
+        end
+      end
+    join
+    if (done)
+      note_completion(kind_name[address_kind(write, address)], kind_bound[address_kind(write, address)],
+                      address_kind(write, address), done, got_error, cycles, {what, ", done before the reset"});
+    if (done && !write && (got_error ? data !== 32'h0 : data !== 32'h22))
+      miss("answer", $sformatf("%s ended with %08h, pslverr %b, expected 00000022 or pslverr", what, data, got_error));
+
+    // Wait out the hold-off after presetn, and the core's recovery after rst_n
+    bus_align();
+    if (both)
+      wait_core_back(pulse_released, -1.0, APB_RESET_EXTRA, what);
+    else
+      repeat (APB_RESET_EXTRA) @(posedge pclk);
+    bus_align();
+    if (write && !both) begin
+      timed_access(1'b0, channel_register(0, CH_PAT_ADDR), 32'h0, what, data, got_error);
+      if (got_error || (data[7:0] - pattern_before[7:0]) > 8'd1 || (done && !got_error && data[7:0] == pattern_before[7:0]))
+        miss("once", $sformatf("%s: CH_PAT_ADDR moved from %02h to %02h (pslverr %b)", what, pattern_before[7:0],
+                               data[7:0], got_error));
+    end
+    if (write && both)
+      check_register(REG_CODE_REF, 32'h80, 32'hFF, "replay", what);
+    if (both)
+      check_register(REG_CODE_STOP, 32'hFF, 32'hFF, "replay", what);
+    else
+      check_register(REG_CODE_STOP, 32'h22, 32'hFF, "answer", what);
+    set_register(REG_CODE_START, 32'h5C, what);
+    check_register(REG_CODE_START, 32'h5C, 32'hFF, "answer", what);
+    bus_idle();
+  endtask
+
+  // Completion time of every access kind in each of the 8 phases of the two clocks
+  task automatic access_bounds();
+    logic [31:0] data;
+    logic got_error;
+    for (int phase = 0; phase < 8; phase++) begin
+      wait_phase(phase);
+      timed_access(1'b0, REG_ID, 32'h0, "ID read", data, got_error);
+      timed_access(1'b0, 16'h0300, 32'h0, "unmapped read", data, got_error);
+      timed_access(1'b0, REG_CODE_STOP, 32'h0, "CODE_STOP read", data, got_error);
+      timed_access(1'b1, REG_CODE_START, 32'h11, "CODE_START write", data, got_error);
+      timed_access(1'b1, REG_STATUS, 32'h0, "STATUS write, refused by the core", data, got_error);
+      if (!got_error)
+        miss("answer", "a write to STATUS was not refused");
+      timed_access(1'b1, REG_QTABLE + 16'(4 * phase), 32'h0000_1000 + phase, "Q table write", data, got_error);
+      timed_access(1'b0, REG_QTABLE + 16'(4 * phase), 32'h0, "Q table read", data, got_error);
+      if (got_error || data !== 32'h0000_1000 + phase)
+        miss("answer", $sformatf("Q table entry %0d reads %08h, pslverr %b", phase, data, got_error));
+      timed_access(1'b0, channel_register(phase % 4, CH_SETTLE), 32'h0, "CH_SETTLE read", data, got_error);
+      timed_access(1'b1, channel_register(phase % 4, CH_SETTLE), 32'h40 + phase, "CH_SETTLE write", data, got_error);
+      timed_access(1'b1, channel_register(0, CH_PAT_DATA), 32'h0F0F_0000 + phase, "pattern write", data, got_error);
+      bus_idle();
+    end
+  endtask
+
+  // Abandoned accesses: a pattern write of channel 0, a CODE_STEP write, a CODE_STOP read and a CH_DWELL
+  // read of channel 1, each given up after 0 to 7, 10 or 14 access cycles, with psel falling for a cycle
+  // or with the next setup phase at once, and followed by a write and a read of other registers
+  logic [7:0] model_start;
+  logic [7:0] model_stop;
+  logic [7:0] model_step;
+  logic [7:0] model_ref;
+  logic [7:0] model_pattern;
+  logic [31:0] model_dwell;
+
+  task automatic abandoned_accesses();
+    int given_up_after [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 10, 14};
+    logic [31:0] data;
+    logic got_error;
+
+    model_start = 8'h11;
+    model_stop = 8'h22;
+    model_step = 8'h33;
+    model_ref = 8'h44;
+    model_dwell = 32'h0000_2345;
+    set_register(REG_CODE_START, 32'(model_start), "setup");
+    set_register(REG_CODE_STOP, 32'(model_stop), "setup");
+    set_register(REG_CODE_STEP, 32'(model_step), "setup");
+    set_register(REG_CODE_REF, 32'(model_ref), "setup");
+    set_register(channel_register(1, CH_DWELL), model_dwell, "setup");
+    timed_access(1'b0, channel_register(0, CH_PAT_ADDR), 32'h0, "setup", data, got_error);
+    model_pattern = data[7:0];
+    bus_idle();
+    for (int style = 0; style < 2; style++)
+      for (int kind = 0; kind < 4; kind++)
+        foreach (given_up_after[n])
+          abandoned_access(style, kind, given_up_after[n]);
+    drained_start();
+  endtask
+
+  // A start write that is abandoned and drained clears the aborted flag that a core reset under a running
+  // sweep sets, as an answered one does. The sweeps run on muted lanes and end by abort.
+  task automatic drained_start();
+    string what;
+    logic [31:0] status;
+    logic got_error;
+    logic done;
+    int   cycles;
+    int   tries;
+
+    what = "start write given up after 1 access cycle after a core reset under a sweep";
+    sink.expect_range(sink.index, 0, 1'b1);
+    set_register(REG_CTRL, 32'h0000_00F1, what);
+    check_register(REG_STATUS, 32'h1, 32'h7, "setup", {what, ", first sweep"});
+    reset_pulse(1.0, 2.0 * pclk_ns, 1'b1, 1'b0);
+    bus_align();
+    wait_core_back(pulse_released, -1.0, 0, what);
+    check_register(REG_STATUS, 32'h4, 32'h7, "setup", {what, ", status after the reset"});
+
+    // Abandon the start write, then read STATUS at once, which waits for the drain
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = 1'b1;
+    paddr = REG_CTRL;
+    pwdata = 32'h0000_00F1;
+    expect_any = 1'b1;
+    @(posedge pclk);
+    #(1.0);
+    penable = 1'b1;
+    @(posedge pclk);
+    #(1.0);
+    bus_idle();
+    @(posedge pclk);
+    #(1.0);
+    bus_access(1'b0, REG_STATUS, 32'h0, done, status, got_error, cycles);
+    bus_idle();
+    note_completion("top register after an abandoned top register", 2 * kind_bound[KIND_TOP], KIND_TOP, done,
+                    got_error, cycles, {what, ", STATUS read"});
+    if (got_error || status[2:0] !== 3'b001)
+      miss("answer", $sformatf("%s: STATUS reads %08h with pslverr %b, expected busy and not aborted", what, status,
+                               got_error));
+
+    // Abort the second sweep and wait for it to stop
+    set_register(REG_CTRL, 32'h0000_0002, what);
+    tries = 0;
+    do begin
+      timed_access(1'b0, REG_STATUS, 32'h0, what, status, got_error);
+      tries++;
+    end while ((got_error || status[0]) && tries < 200);
+    if (got_error || status[0])
+      miss("setup", $sformatf("%s: the second sweep did not stop on abort", what));
+  endtask
+
+  // Abandoned access of each kind, and the write and read that follow it
+  function automatic logic [15:0] abandoned_address(input int kind);
+    case (kind)
+      0: return channel_register(0, CH_PAT_DATA);
+      1: return REG_CODE_STEP;
+      2: return REG_CODE_STOP;
+      default: return channel_register(1, CH_DWELL);
+    endcase
+  endfunction
+
+  function automatic logic [15:0] next_write_address(input int kind);
+    case (kind)
+      1: return REG_CODE_REF;
+      3: return channel_register(0, CH_PAT_DATA);
+      default: return REG_CODE_START;
+    endcase
+  endfunction
+
+  function automatic logic [15:0] next_read_address(input int kind);
+    case (kind)
+      0: return REG_CODE_STOP;
+      1: return channel_register(0, CH_PAT_ADDR);
+      2: return REG_CODE_STEP;
+      default: return REG_CODE_REF;
+    endcase
+  endfunction
+
+  function automatic logic [7:0] model_value(input logic [15:0] address);
+    case (address)
+      REG_CODE_START: return model_start;
+      REG_CODE_STOP: return model_stop;
+      REG_CODE_STEP: return model_step;
+      REG_CODE_REF: return model_ref;
+      default: return model_pattern;
+    endcase
+  endfunction
+
+  task automatic abandoned_access(input int style, input int kind, input int access_cycles);
+    string names [4] = '{"pattern write", "CODE_STEP write", "CODE_STOP read", "CH_DWELL read"};
+    string styles [2] = '{"psel falling", "the next setup phase at once"};
+    string what;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] next_data;
+    logic [7:0]  step_value;
+    logic got_error;
+    logic done;
+    logic completed;
+    int   cycles;
+    int   kind_gone;
+    int   own;
+
+    attempts++;
+    what = $sformatf("%s given up after %0d access cycles with %s", names[kind], access_cycles, styles[style]);
+    address = abandoned_address(kind);
+    kind_gone = address_kind(kind < 2, address);
+    step_value = 8'h40 + 8'(attempts % 64);
+    next_data = 32'h0000_0060 + 32'(attempts % 32);
+
+    // Abandoned access, which is a plain one if it completes first
+    bus_align();
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = kind < 2;
+    paddr = address;
+    pwdata = kind == 0 ? 32'hC0DE_0000 + attempts : kind == 1 ? 32'(step_value) : 32'h0;
+    expect_any = 1'b1;
+    @(posedge pclk);
+    #(1.0);
+    completed = 1'b0;
+    cycles = 1;
+    if (access_cycles > 0) begin
+      penable = 1'b1;
+      while (cycles <= access_cycles && !completed) begin
+        @(posedge pclk);
+        cycles++;
+        completed = pready === 1'b1;
+        got_error = pslverr;
+        data = prdata;
+      end
+      #(1.0);
+    end
+    if (completed) begin
+      note_completion(kind_name[kind_gone], kind_bound[kind_gone], kind_gone, 1'b1, got_error, cycles,
+                      {what, ", completed before it was given up"});
+      if (kind == 2 && (got_error || data[7:0] !== model_stop))
+        miss("answer", $sformatf("%s: completed with %08h, pslverr %b", what, data, got_error));
+    end
+    if (kind == 0)
+      model_pattern++;
+    if (kind == 1)
+      model_step = step_value;
+    if (style == 0 || completed) begin
+      bus_idle();
+      @(posedge pclk);
+      #(1.0);
+    end
+
+    // Next write, which may wait for the abandoned access's answer, then a read at once
+    address = next_write_address(kind);
+    own = address_kind(1'b1, address);
+    bus_access(1'b1, address, next_data, done, data, got_error, cycles);
+    if (completed)
+      note_completion(kind_name[own], kind_bound[own], own, done, got_error, cycles, {what, ", next write"});
+    else
+      note_completion($sformatf("%s after an abandoned %s", kind_name[own], kind_name[kind_gone]),
+                      kind_bound[own] + kind_bound[kind_gone], own, done, got_error, cycles, {what, ", next write"});
+    if (done && got_error)
+      miss("answer", $sformatf("%s: the next write, to %04h, ended with pslverr", what, address));
+    case (kind)
+      1: model_ref = next_data[7:0];
+      3: model_pattern++;
+      default: model_start = next_data[7:0];
+    endcase
+    address = next_read_address(kind);
+    timed_access(1'b0, address, 32'h0, {what, ", next read"}, data, got_error);
+    if (got_error || data[7:0] !== model_value(address))
+      miss("answer", $sformatf("%s: the next read, of %04h, gave %08h with pslverr %b, expected %02h", what,
+                               address, data, got_error, model_value(address)));
+    bus_idle();
+
+    // Each write, abandoned or not, took effect exactly once
+    case (kind)
+      0: begin
+        check_register(channel_register(0, CH_PAT_ADDR), 32'(model_pattern), 32'hFF, "once", what);
+        check_register(REG_CODE_START, 32'(model_start), 32'hFF, "answer", what);
+      end
+      1: begin
+        check_register(REG_CODE_STEP, 32'(model_step), 32'hFF, "once", what);
+        check_register(REG_CODE_REF, 32'(model_ref), 32'hFF, "answer", what);
+      end
+      2: check_register(REG_CODE_START, 32'(model_start), 32'hFF, "answer", what);
+      default: begin
+        check_register(channel_register(0, CH_PAT_ADDR), 32'(model_pattern), 32'hFF, "once", what);
+        check_register(channel_register(1, CH_DWELL), model_dwell, 32'hFFFF_FFFF, "answer", what);
+      end
+    endcase
+    bus_idle();
+  endtask
+
+  task automatic report_bridge();
+    $display("%0d attempts", attempts);
+    foreach (worst_cycles[label])
+      $display("worst completion %2d pclk cycles, bound %2d, over %0d accesses: %s", worst_cycles[label],
+               label_bound[label], access_count[label], label);
+    if (core_back_worst > 0)
+      $display("core served again at most %0d pclk cycles after the rst_n release", core_back_worst);
+    foreach (miss_count[check])
+      $display("check %s missed %0d times", check, miss_count[check]);
+    if (core_back_worst > 0)
+      $display("FIGURE core_back_cycles %0d", core_back_worst);
+  endtask
+
+  // Run one group of bridge checks, or every group for +test=bridge or after another run given +bridge
+  task automatic bridge_sequence();
+    for (int i = 0; i < CHANNELS; i++)
+      lane_mute[i] = 1'b1;
+    power_on_reset();
+    wait_ready(4'hF);
+    bus_idle();
+    if (test_name == "abandon" || test_name == "bridge" || !bridge_test(test_name)) begin
+      access_bounds();
+      abandoned_accesses();
+      $display("%0t: abandoned accesses done, %0d attempts so far", $time, attempts);
+    end
+    if (test_name == "corepulse" || test_name == "bridge" || !bridge_test(test_name)) begin
+      core_pulses();
+      $display("%0t: rst_n pulses in mid-access done, %0d attempts so far", $time, attempts);
+    end
+    if (test_name == "answerreset" || test_name == "bridge" || !bridge_test(test_name)) begin
+      answer_resets();
+      $display("%0t: rst_n around the answer done, %0d attempts so far", $time, attempts);
+    end
+    if (test_name == "resetedge" || test_name == "bridge" || !bridge_test(test_name)) begin
+      reset_edges();
+      $display("%0t: accesses after each reset done, %0d attempts so far", $time, attempts);
+    end
+    if (test_name == "midreset" || test_name == "bridge" || !bridge_test(test_name)) begin
+      mid_access_resets();
+      $display("%0t: presetn in mid-access done, %0d attempts so far", $time, attempts);
+    end
+    report_bridge();
+  endtask
+
   // Watchdog
   initial begin
     #1;
@@ -1675,11 +2630,19 @@
     // The two gate time-outs, in dwells that run in step across channels, take about 907 us
     if (test_name == "timeout")
       time_limit_us = 1400.0;
+    if (test_name == "bridge")
+      time_limit_us = 800.0;
+    if ($test$plusargs("bridge"))
+      time_limit_us += 800.0;
 
     // Map the run to its case
     case (test_name)
       "apbreset": name = "corereset";
-      default: name = test_name;
+      default: begin
+        name = test_name;
+        if (bridge_test(test_name))
+          name = "corereset";
+      end
     endcase
     case_dir = {case_root, "/", name};
 
@@ -1710,7 +2673,11 @@
       end
     endcase
 
-    run_sequence();
+    // The bridge runs take the case's lanes but none of its steps
+    if (bridge_test(test_name))
+      bridge_sequence();
+    else
+      run_sequence();
 
     // Closing checks of each run
     case (test_name)
@@ -1746,6 +2713,8 @@
       end
       default: ;
     endcase
+    if ($test$plusargs("bridge") && !bridge_test(test_name))
+      bridge_sequence();
 
     finish_run();
   end
