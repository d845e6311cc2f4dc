--- a/tb/neckar_ciu_tb.sv
+++ b/tb/neckar_ciu_tb.sv
@@ -35,6 +35,7 @@
   localparam int TABLE_REFUSED = 3;
   localparam int READING = 4;
   localparam int WRITE_FULL = 5;
+  localparam int OUTPUT_STALL = 6;
 
   // ring clock and reset lengths in ns
   localparam real RING_PERIOD = 50.0;
@@ -2913,6 +2914,422 @@
     expect_minimum(words_checked, 3 * case_words_a[multi] + 4 * case_words_a[workload], "words");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Output stall status
+  // ---------------------------------------------------------------------------
+
+  // Cycles from a start decision to the clk edge at which word 0 of that cell
+  // moves to the detector, with det_ready high and the queue drained. The cell
+  // starts in the next cycle, its read address follows three cycles later, and
+  // word 0 is on det_data 92 cycles after the read address.
+  localparam int DECISION_TO_WORD = 97;
+  localparam int FRAME_CYCLES = 32;
+
+  // STALL_OFFSET_NS places a write's first ring word against the start
+  // decision so that the core makes the write near that decision. It only
+  // centres the search, which covers STALL_SPAN_NS on either side.
+  localparam real STALL_OFFSET_NS = -290.0;
+  localparam real STALL_SPAN_NS = 120.0;
+
+  real        word_zero_time;
+  logic [4:0] word_zero_hypothesis;
+  logic [5:0] word_zero_cell;
+  event       word_zero_taken;
+
+  initial begin
+    word_zero_time = 0.0;
+    word_zero_hypothesis = 5'd0;
+    word_zero_cell = 6'd0;
+  end
+
+  always @(posedge clk) begin
+    if (det_valid === 1'b1 && det_ready && det_data[51:48] == 4'd0) begin
+      word_zero_time = $realtime;
+      word_zero_hypothesis = det_data[62:58];
+      word_zero_cell = det_data[57:52];
+      -> word_zero_taken;
+    end
+  end
+
+  // start decision of the cell that follows the last word 0 by some frames
+  function automatic real decision_after(int frames);
+    return word_zero_time + real'(frames * FRAME_CYCLES - DECISION_TO_WORD) * period_ns;
+  endfunction
+
+  // Holds det_ready low from the clk edge at from up to the one at to.
+  task automatic hold_detector(real from, real to);
+    if (from - period_ns / 2.0 < $realtime) begin
+      fail($sformatf("detector hold from %0.1f ns asked for too late", from));
+      return;
+    end
+    #(from - period_ns / 2.0 - $realtime);
+    sink_hold = 1'b1;
+    #(to - period_ns / 2.0 - $realtime);
+    sink_hold = 1'b0;
+  endtask
+
+  task automatic long_detector_stall(int cycles);
+    sink_hold = 1'b1;
+    repeat (cycles) @(posedge clk);
+    sink_hold = 1'b0;
+  endtask
+
+  // One held start
+  // With det_ready high the oldest cell in flight frees its credit three
+  // cycles before a decision. Holding det_ready low over its last words keeps
+  // that credit, so the decision finds no room, and the backlog is gone well
+  // before the next decision.
+  //
+  // Around the decision the bench writes CONTROL with RUN at 0, writes STATUS
+  // with bit 6 or reads STATUS, with the first ring word at offset ns from the
+  // start of the decision cycle. After a write it reads OUTPUT_STALL eight
+  // frames later. A RUN write before the decision leaves no cell due, so the
+  // bit stays clear. For RUN the held cell is the first one of a hypothesis or
+  // plane, and otherwise it lies inside a hypothesis, where it is due whatever
+  // RUN is.
+  localparam int TRIAL_RUN = 0;
+  localparam int TRIAL_CLEAR = 1;
+  localparam int TRIAL_READ = 2;
+
+  function automatic string trial_name(int kind);
+    case (kind)
+      TRIAL_RUN: return "RUN = 0 written";
+      TRIAL_CLEAR: return "STATUS clear written";
+      default: return "STATUS read";
+    endcase
+  endfunction
+
+  task automatic stall_trial(int kind, real offset, output bit stall);
+    real         decision;
+    logic [31:0] status;
+
+    if (kind == TRIAL_RUN) begin
+      do @(word_zero_taken); while (word_zero_cell != 6'd40);
+    end else begin
+      do @(word_zero_taken); while (word_zero_cell > 6'd30);
+    end
+    decision = decision_after(24);
+    fork
+      hold_detector(decision - 24.0 * period_ns, decision - 3.0 * period_ns);
+      begin
+        align_ring_edge(decision + offset);
+        if (kind == TRIAL_RUN) begin
+          set_control(1'b0, 1'b0);
+        end else if (kind == TRIAL_CLEAR) begin
+          register_write(STATUS, 32'h1 << OUTPUT_STALL);
+        end else begin
+          read_status(status);
+        end
+      end
+    join
+    if (kind != TRIAL_READ) begin
+      #(decision + 8.0 * FRAME_CYCLES * period_ns - $realtime);
+      read_status(status);
+    end
+    stall = status[OUTPUT_STALL];
+    note($sformatf("%s at %0.1f ns from a start decision, OUTPUT_STALL %0d", trial_name(kind), offset, stall));
+    register_write(STATUS, 32'h1 << OUTPUT_STALL);
+    if (kind == TRIAL_RUN) begin
+      set_control(1'b1, 1'b0);
+    end
+  endtask
+
+  // Finds the offset from which a trial ends with OUTPUT_STALL set, to a
+  // quarter cycle. low and high come back as the last offsets tried without
+  // and with the bit.
+  task automatic stall_search(int kind, real centre, output real low, output real high);
+    bit stall;
+
+    low = centre - STALL_SPAN_NS;
+    high = centre + STALL_SPAN_NS;
+    stall_trial(kind, low, stall);
+    checks++;
+    if (stall) begin
+      fail($sformatf("%s at %0.1f ns from the decision of a held start, the early end of the search, gives OUTPUT_STALL 1",
+                     trial_name(kind), low));
+    end
+    stall_trial(kind, high, stall);
+    checks++;
+    if (!stall) begin
+      fail($sformatf("%s at %0.1f ns from the decision of a held start, the late end of the search, gives OUTPUT_STALL 0",
+                     trial_name(kind), high));
+    end
+    while (high - low > period_ns / 4.0) begin
+      real middle;
+      middle = (low + high) / 2.0;
+      stall_trial(kind, middle, stall);
+      if (stall) begin
+        high = middle;
+      end else begin
+        low = middle;
+      end
+    end
+  endtask
+
+  // Set and clear in one cycle
+  // The RUN trials find the offset from which a write is made in the decision
+  // cycle itself, since RUN at 0 from there on no longer stops the held cell.
+  // A STATUS write shows only in the sticky bits, and OUTPUT_STALL is the only
+  // one set in a known cycle, so the clears are placed as if STATUS writes
+  // travel like CONTROL writes. The bit is set at the end of the cycle after
+  // the decision (frame position 31), so clears placed half a cycle into the
+  // cycles from one before the decision to two after it must leave the bit
+  // set, set, set and clear. Planes follow back to back, so every first cell
+  // of a hypothesis or plane is due while RUN is 1.
+  localparam int STALL_SET_CYCLE = 1;
+
+  bit stall_feeding;
+
+  initial begin
+    stall_feeding = 1'b0;
+  end
+
+  task automatic stall_feeder(int number);
+    int plane;
+    plane = 0;
+    while (stall_feeding) begin
+      if (segment_base_a.size() < 2) begin
+        send_plane(number, plane % case_planes[number]);
+        plane++;
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic stall_decision_sweep(output real run_boundary);
+    real low;
+    bit  stall;
+
+    stall_search(TRIAL_RUN, STALL_OFFSET_NS, low, run_boundary);
+    note($sformatf("RUN writes from %0.1f ns on are made in the decision cycle", run_boundary));
+
+    for (int cycle = STALL_SET_CYCLE - 2; cycle <= STALL_SET_CYCLE + 1; cycle++) begin
+      real offset;
+      offset = run_boundary + (real'(cycle) + 0.5) * period_ns;
+      stall_trial(TRIAL_CLEAR, offset, stall);
+      checks++;
+      if (stall != (cycle <= STALL_SET_CYCLE)) begin
+        fail($sformatf("STATUS clear made %0d cycles after the decision of a held start (%0.1f ns) leaves OUTPUT_STALL at %0d, expected %0d",
+                       cycle, offset, stall, cycle <= STALL_SET_CYCLE));
+      end
+    end
+  endtask
+
+  // STATUS read across a plane boundary
+  // A COMMIT written while the output is two hypotheses or more short of a
+  // plane's last one is decided at the first point of that hypothesis.
+  // COMMIT_PENDING then clears at the plane boundary, the start of the next
+  // plane's first cell in frame position 31, and the read's first ring word
+  // goes at offset ns from that cell's start decision.
+  task automatic commit_read_trial(int number, real offset, output bit pending);
+    int          last;
+    real         decision;
+    logic [31:0] status;
+
+    last = case_hypotheses_a[number] - 1;
+    do @(word_zero_taken); while (word_zero_hypothesis >= last - 1);
+    set_control(1'b1, 1'b1);
+    do @(word_zero_taken); while (word_zero_hypothesis != last || word_zero_cell != 6'd40);
+    decision = decision_after(24);
+    align_ring_edge(decision + offset);
+    read_status(status);
+    pending = status[COMMIT_PENDING];
+    note($sformatf("STATUS read at %0.1f ns from the first start decision of a plane, COMMIT_PENDING %0d", offset, pending));
+  endtask
+
+  // First read that sees the bit
+  // The ring timing alone does not tell in which core cycle a STATUS read is
+  // made. The reads on either side of the first one that sees the bit are
+  // therefore repeated at the same offsets from the first start decision of a
+  // plane with a commit pending. The earlier read must still see the commit
+  // pending and the later one must not, which places the first read with the
+  // bit at frame position 0. A read request is two words shorter than a
+  // write, so the search is centred two ring cycles and two core cycles after
+  // the RUN boundary.
+  task automatic stall_read_sweep(int number, real run_boundary);
+    real low;
+    real high;
+    bit  pending;
+
+    stall_search(TRIAL_READ, run_boundary + 2.0 * RING_PERIOD + 2.0 * period_ns, low, high);
+    note($sformatf("STATUS reads from %0.1f ns on see OUTPUT_STALL", high));
+
+    commit_read_trial(number, low, pending);
+    checks++;
+    if (!pending) begin
+      fail($sformatf("the last STATUS read without OUTPUT_STALL (%0.1f ns from the held decision) is made after frame position 31, since at a plane boundary it sees COMMIT_PENDING cleared",
+                     low));
+    end
+    commit_read_trial(number, high, pending);
+    checks++;
+    if (pending) begin
+      fail($sformatf("the first STATUS read with OUTPUT_STALL (%0.1f ns from the held decision) is made before frame position 0, since at a plane boundary it still sees COMMIT_PENDING",
+                     high));
+    end
+  endtask
+
+  // Releases the ring reset 11 ns after a ring edge and reads STATUS with a
+  // header that the node samples at the first edge after its own reset ends,
+  // two edges after the port.
+  task automatic ring_release_and_read(output logic [31:0] data, output logic [1:0] code, output bit replied);
+    bit overrun;
+    @(posedge ring_clk);
+    #(11.0);
+    ring_rst_n = 1'b1;
+    @(posedge ring_clk);
+    #(1.0);
+    ring_transaction(1'b0, STATUS, 32'h0, code, data, overrun, replied);
+  endtask
+
+  task automatic expect_first_read(logic [31:0] data, logic [1:0] code, bit replied, logic [31:0] expected,
+                                   logic [31:0] mask, string what);
+    checks++;
+    if (!replied) begin
+      fail($sformatf("%s: no reply", what));
+    end else if (code != CODE_OK) begin
+      fail($sformatf("%s: code %0d, expected %0d", what, code, CODE_OK));
+    end else if ((data & mask) !== (expected & mask)) begin
+      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, data, expected, mask));
+    end
+  endtask
+
+  task automatic run_output_stall_checks();
+    int          workload;
+    int          multi;
+    int          first;
+    logic [31:0] data;
+    logic [31:0] unused;
+    logic [1:0]  code;
+    bit          overrun;
+    bit          replied;
+    real         run_boundary;
+
+    workload = load_case("workload");
+    multi = load_case("multi");
+    if (workload < 0 || multi < 0) begin
+      return;
+    end
+    watchdog_us = $realtime / 1000.0 + 2000.0;
+    sink_mode = READY_ALWAYS;
+    sink_hold = 1'b0;
+
+    // never set while det_ready stays high
+    register_write(STATUS, 32'h1 << OUTPUT_STALL);
+    register_expect(STATUS, 32'h0, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL cleared before the workload");
+    first = output_segment;
+    for (int plane = 0; plane < case_planes[workload]; plane++) begin
+      send_plane(workload, plane);
+    end
+    for (int plane = 0; plane < case_planes[workload]; plane++) begin
+      wait_output_position(first + plane, 0, 30, 100.0);
+      register_expect(STATUS, 32'h0, 32'h1 << OUTPUT_STALL, $sformatf("OUTPUT_STALL in workload plane %0d", plane));
+    end
+    wait_outputs(200.0, "workload planes with det_ready high");
+    register_expect(STATUS, 32'h0, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL after the workload");
+
+    // set by a long detector stall
+    send_plane(workload, 0);
+    wait_output_position(output_segment, 0, 4, 100.0);
+    long_detector_stall(400);
+    register_expect(STATUS, 32'h1 << OUTPUT_STALL, 32'hffff_ffcc, "OUTPUT_STALL after a detector stall of 400 cycles");
+
+    // only a one in bit 6 clears it
+    register_write(STATUS, ~(32'h1 << OUTPUT_STALL));
+    register_expect(STATUS, 32'h1 << OUTPUT_STALL, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL after writing ones to the other bits");
+    register_write(STATUS, 32'h0);
+    register_expect(STATUS, 32'h1 << OUTPUT_STALL, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL after writing zero");
+    ring_access(1'b1, TABLE + 10'd3, 32'h0, CODE_REFUSED, unused);
+    register_write(STATUS, 32'h1 << OUTPUT_STALL);
+    register_expect(STATUS, 32'h1 << TABLE_REFUSED, (32'h1 << OUTPUT_STALL) | (32'h1 << TABLE_REFUSED),
+                    "OUTPUT_STALL cleared and TABLE_REFUSED kept");
+    register_write(STATUS, 32'h1 << TABLE_REFUSED);
+    wait_outputs(100.0, "plane after the detector stall");
+    register_expect(STATUS, 32'h0, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL after clearing, with no stall since");
+
+    // ring reset of minimum length in mid-plane keeps the bit
+    send_plane(workload, 1);
+    wait_output_position(output_segment, 0, 4, 100.0);
+    long_detector_stall(400);
+    register_expect(STATUS, 32'h1 << OUTPUT_STALL, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL before the ring reset");
+    wait_output_position(output_segment, 0, 30, 100.0);
+    @(posedge ring_clk);
+    #(11.0);
+    ring_rst_n = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    ring_release_and_read(data, code, replied);
+    expect_first_read(data, code, replied, 32'h1 << OUTPUT_STALL, 32'hffff_ffcf, "first read after a ring reset");
+    wait_outputs(100.0, "plane across the ring reset");
+
+    // a start held while the ring is in reset still sets it
+    register_write(STATUS, 32'h1 << OUTPUT_STALL);
+    register_expect(STATUS, 32'h0, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL cleared before the second ring reset");
+    send_plane(workload, 2);
+    wait_output_position(output_segment, 0, 4, 100.0);
+    @(posedge ring_clk);
+    #(11.0);
+    ring_rst_n = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    long_detector_stall(300);
+    repeat (100) @(posedge clk);
+    ring_release_and_read(data, code, replied);
+    expect_first_read(data, code, replied, 32'h1 << OUTPUT_STALL, 32'hffff_ffcf,
+                      "first read after a ring reset that held a start");
+    wait_outputs(100.0, "plane across the second ring reset");
+
+    // the decision sweep, with planes of four hypotheses
+    register_write(STATUS, 32'h1 << OUTPUT_STALL);
+    configure(multi, 1'b0, 1'b1);
+    stall_feeding = 1'b1;
+    fork
+      stall_feeder(multi);
+    join_none
+    stall_decision_sweep(run_boundary);
+    stall_read_sweep(multi, run_boundary);
+
+    // core reset of minimum length in mid-plane clears it
+    long_detector_stall(400);
+    register_expect(STATUS, 32'h1 << OUTPUT_STALL, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL before the core reset");
+    repeat (100) @(posedge clk);
+    stall_feeding = 1'b0;
+    @(posedge ring_clk);
+    #(7.0);
+    rst_n = 1'b0;
+    source_queue.delete();
+    repeat (3) @(posedge ring_clk);
+    #(1.0);
+    fork
+      ring_transaction(1'b0, STATUS, 32'h0, code, data, overrun, replied);
+      begin
+        @(posedge ring_clk);
+        #(7.0);
+        rst_n = 1'b1;
+      end
+    join
+    note($sformatf("status read in the first ring cycle after the core reset: code %0d, data %h", code, data));
+    if (replied && code == CODE_CORE_IN_RESET) begin
+      ring_transaction(1'b0, STATUS, 32'h0, code, data, overrun, replied);
+    end
+    expect_first_read(data, code, replied, 32'h1 << STOPPED, 32'hffff_ffff, "first status read after the core reset");
+    after_core_reset();
+
+    // normal operation again
+    push_framing_tail();
+    configure(workload, 1'b0, 1'b1);
+    send_plane(workload, 0);
+    wait_outputs(100.0, "plane after the core reset");
+    register_expect(STATUS, 32'h0, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL at the end");
+  endtask
+
+  task automatic run_output_stall();
+    int workload;
+    workload = load_case("workload");
+    if (workload < 0) begin
+      return;
+    end
+    start_with(workload, 1'b1);
+    run_output_stall_checks();
+  endtask
+
   // One process per run keeps each simulated process to a moderate size.
   // The processes wait one step first, because a random start state may
   // hold run_started high before its initial value is set.
@@ -2925,7 +3342,8 @@
     #1;
     wait (run_started);
     checks++;
-    if (!(test_name inside {"workload", "hypotheses", "edges", "backpressure", "commit", "stop_table", "framing", "core_reset", "ring_reset", "reset_length", "ring_protocol", "input_flow"})) begin
+    if (!(test_name inside {"workload", "hypotheses", "edges", "backpressure", "commit", "stop_table", "framing", "core_reset", "ring_reset", "reset_length", "ring_protocol", "input_flow",
+                            "output_stall"})) begin
       fail($sformatf("unknown run %s", test_name));
       run_ended = 1'b1;
     end
@@ -2963,6 +3381,17 @@
     wait (run_started);
     if (test_name == "backpressure") begin
       run_backpressure();
+      register_expect(STATUS, 32'h1 << OUTPUT_STALL, 32'h1 << OUTPUT_STALL, "OUTPUT_STALL after the stalled planes");
+      run_output_stall_checks();
+      run_ended = 1'b1;
+    end
+  end
+
+  initial begin
+    #1;
+    wait (run_started);
+    if (test_name == "output_stall") begin
+      run_output_stall();
       run_ended = 1'b1;
     end
   end
