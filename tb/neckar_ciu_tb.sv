// Self-checking top-level testbench of neckar_ciu

`timescale 1ns / 1ps

module neckar_ciu_tb;

  // plane and output sizes
  localparam int SAMPLES = 2048;
  localparam int WORDS_PER_HYPOTHESIS = 704;

  // ring packets
  localparam logic [3:0] NODE = 4'h3;
  localparam logic [1:0] CODE_OK = 2'd0;
  localparam logic [1:0] CODE_CORE_IN_RESET = 2'd1;
  localparam logic [1:0] CODE_REFUSED = 2'd2;
  localparam logic [1:0] CODE_NO_REGISTER = 2'd3;

  // register map
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] HYPOTHESES = 10'h002;
  localparam logic [9:0] SCALING = 10'h003;
  localparam logic [9:0] ACTIVE_HYPOTHESES = 10'h004;
  localparam logic [9:0] ACTIVE_SCALING = 10'h005;
  localparam logic [9:0] WINDOW = 10'h020;
  localparam logic [9:0] RANGE_STEP = 10'h040;
  localparam logic [9:0] SLOW_STEP = 10'h060;
  localparam logic [9:0] PHASE_STEP = 10'h080;
  localparam logic [9:0] TABLE = 10'h100;

  // status bits
  localparam int STOPPED = 0;
  localparam int COMMIT_PENDING = 1;
  localparam int FRAMING_ERROR = 2;
  localparam int TABLE_REFUSED = 3;
  localparam int READING = 4;
  localparam int WRITE_FULL = 5;

  // ring clock and reset lengths in ns
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 13.7;
  localparam real MINIMUM_RESET = 200.0;

  // case storage
  localparam int CASES = 8;
  localparam int PLANE_MEMORY = 32768;
  localparam int EXPECT_MEMORY = 262144;
  localparam int CONFIG_MEMORY = 4096;

  // ports
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic        pc_valid;
  wire         pc_ready;
  logic [31:0] pc_data;
  logic        pc_last;
  wire         det_valid;
  logic        det_ready;
  wire  [63:0] det_data;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  neckar_ciu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pc_valid       (pc_valid),
    .pc_ready       (pc_ready),
    .pc_data        (pc_data),
    .pc_last        (pc_last),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // run options
  string       test_name;
  int unsigned seed;
  real         period_ns;

  // clocks
  initial begin
    real high_time;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 11.111;
    end
    high_time = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against the
  // core clock edges over a run instead of keeping one fixed relation. A run
  // can stretch one low phase by ring_slip to move the ring edges against the
  // core clock, which an asynchronous clock allows.
  real ring_slip;

  initial begin
    ring_slip = 0.0;
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0 + ring_slip);
      ring_slip = 0.0;
    end
  end

  // test inputs held inactive
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
  end

  // cycle counters
  longint core_cycle;
  longint ring_cycle;

  initial begin
    core_cycle = 0;
    ring_cycle = 0;
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // random numbers
  // The bench keeps its own generator so that a seed gives the same traffic
  // in every simulator and in gate-level runs that reseed $urandom.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // error reporting
  int     errors;
  int     checks;
  longint words_checked;
  string  first_error;

  initial begin
    errors = 0;
    checks = 0;
    words_checked = 0;
    first_error = "";
  end

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 30) begin
      $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (checks == 0) begin
      fail("the run checked nothing");
    end
    $display("%s: %0d checks, %0d data words checked, %0d errors", test_name, checks, words_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // watchdog
  real watchdog_us;

  // A run may set its own limit after it has started.
  initial begin
    watchdog_us = 4000.0;
    while ($realtime < watchdog_us * 1000.0) begin
      #(1000.0);
    end
    fail($sformatf("watchdog expired after %0.0f us in %s", watchdog_us, test_name));
    finish_run();
  end

  // reset history
  // A synchronized reset follows its port two or three edges late, so the
  // checks below treat a domain as in reset only where both lags agree.
  logic [3:0] core_reset_history;
  logic [3:0] ring_reset_history;

  // Both histories start high, so that nothing is judged before the
  // bench's own first reset has reached the synchronizers.
  bit ring_reset_released;

  initial begin
    core_reset_history = 4'hf;
    ring_reset_history = 4'hf;
    ring_reset_released = 1'b0;
  end

  always @(posedge clk) begin
    core_reset_history <= {core_reset_history[2:0], rst_n};
  end

  always @(posedge ring_clk) begin
    ring_reset_history <= {ring_reset_history[2:0], ring_rst_n};
  end

  function automatic bit core_in_reset();
    return !core_reset_history[1] && !core_reset_history[2];
  endfunction

  function automatic bit ring_in_reset();
    return !ring_reset_history[1] && !ring_reset_history[2];
  endfunction

  // core reset port checks
  // release_edges counts the clk edges that have seen rst_n high, and
  // ready_rise_edge keeps the count at which pc_ready first came up.
  int release_edges;
  int ready_rise_edge;

  initial begin
    release_edges = 0;
    ready_rise_edge = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges <= 0;
      ready_rise_edge <= 0;
    end else begin
      if (release_edges < 1000) begin
        release_edges <= release_edges + 1;
      end
      if (pc_ready === 1'b1 && ready_rise_edge == 0) begin
        ready_rise_edge <= release_edges + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (core_in_reset()) begin
      if (pc_ready !== 1'b0) begin
        fail("pc_ready is not low during the core reset");
      end
      if (det_valid !== 1'b0) begin
        fail("det_valid is not low during the core reset");
      end
    end
  end

  // ring reset port check
  always @(posedge ring_clk) begin
    if (ring_in_reset() && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is not low during the ring reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  logic [31:0] plane_memory [0:PLANE_MEMORY-1];
  logic [63:0] expect_memory [0:EXPECT_MEMORY-1];
  logic [47:0] config_memory [0:CONFIG_MEMORY-1];
  logic [31:0] index_memory [0:7];

  int    case_planes [CASES];
  int    case_hypotheses_a [CASES];
  int    case_words_a [CASES];
  int    case_writes_a [CASES];
  int    case_hypotheses_b [CASES];
  int    case_words_b [CASES];
  int    case_writes_b [CASES];
  int    case_plane_base [CASES];
  int    case_config_a_base [CASES];
  int    case_config_b_base [CASES];
  int    case_expect_a_base [CASES];
  int    case_expect_b_base [CASES];
  int    cases_loaded;
  int    plane_fill;
  int    expect_fill;
  int    config_fill;

  initial begin
    cases_loaded = 0;
    plane_fill = 0;
    expect_fill = 0;
    config_fill = 0;
  end

  // Guard values that no case file holds: register address 0xFFFF, and a
  // word 15 in the tag of a detector word.
  localparam logic [47:0] CONFIG_GUARD = 48'hffff_ffff_ffff;
  localparam logic [31:0] PLANE_GUARD = 32'hdead_beef;
  localparam logic [63:0] EXPECT_GUARD = 64'hffff_ffff_ffff_ffff;

  function automatic void fill_guard(int number);
    int plane_words;
    int expect_words;
    plane_words = case_planes[number] * SAMPLES;
    expect_words = case_planes[number] * (case_words_a[number] + case_words_b[number]);
    for (int word = 0; word < case_writes_a[number] + case_writes_b[number]; word++) begin
      config_memory[config_fill + word] = CONFIG_GUARD;
    end
    for (int word = 0; word < plane_words; word++) begin
      plane_memory[plane_fill + word] = PLANE_GUARD;
    end
    for (int word = 0; word < expect_words; word++) begin
      expect_memory[expect_fill + word] = EXPECT_GUARD;
    end
  endfunction

  // Loads tests/cases/NAME and returns its number, or -1.
  function automatic int load_case(string name);
    string folder;
    int    number;
    folder = {"tests/cases/", name, "/"};
    number = cases_loaded;

    if (number >= CASES) begin
      fail("too many cases for the bench's case table");
      return -1;
    end
    for (int line = 0; line < 8; line++) begin
      index_memory[line] = 32'hffff_ffff;
    end
    $readmemh({folder, "index.hex"}, index_memory);
    case_planes[number] = int'(index_memory[0]);
    case_hypotheses_a[number] = int'(index_memory[2]);
    case_words_a[number] = int'(index_memory[3]);
    case_writes_a[number] = int'(index_memory[4]);
    case_hypotheses_b[number] = int'(index_memory[5]);
    case_words_b[number] = int'(index_memory[6]);
    case_writes_b[number] = int'(index_memory[7]);

    if (case_planes[number] < 1 || case_planes[number] > 8
        || case_words_a[number] != case_hypotheses_a[number] * WORDS_PER_HYPOTHESIS
        || case_words_b[number] != case_hypotheses_b[number] * WORDS_PER_HYPOTHESIS) begin
      fail($sformatf("case %s has an index that does not add up", name));
      return -1;
    end
    if (plane_fill + case_planes[number] * SAMPLES > PLANE_MEMORY
        || expect_fill + case_planes[number] * (case_words_a[number] + case_words_b[number]) > EXPECT_MEMORY
        || config_fill + case_writes_a[number] + case_writes_b[number] > CONFIG_MEMORY) begin
      fail($sformatf("case %s does not fit the bench's case memory", name));
      return -1;
    end

    // configurations
    case_config_a_base[number] = config_fill;
    fill_guard(number);
    $readmemh({folder, "config_a.hex"}, config_memory, config_fill);
    config_fill += case_writes_a[number];
    case_config_b_base[number] = config_fill;
    if (case_writes_b[number] > 0) begin
      $readmemh({folder, "config_b.hex"}, config_memory, config_fill);
      config_fill += case_writes_b[number];
    end

    // planes and expected words
    case_plane_base[number] = plane_fill;
    case_expect_a_base[number] = expect_fill;
    for (int plane = 0; plane < case_planes[number]; plane++) begin
      string plane_file;
      string expect_file;
      plane_file = $sformatf("%splane_%0d.hex", folder, plane);
      expect_file = $sformatf("%sexpect_a_%0d.hex", folder, plane);
      $readmemh(plane_file, plane_memory, plane_fill);
      plane_fill += SAMPLES;
      $readmemh(expect_file, expect_memory, expect_fill);
      expect_fill += case_words_a[number];
    end
    case_expect_b_base[number] = expect_fill;
    for (int plane = 0; plane < case_planes[number] && case_words_b[number] > 0; plane++) begin
      string expect_file;
      expect_file = $sformatf("%sexpect_b_%0d.hex", folder, plane);
      $readmemh(expect_file, expect_memory, expect_fill);
      expect_fill += case_words_b[number];
    end

    // A missing or short file leaves guard values behind.
    for (int word = case_config_a_base[number]; word < config_fill; word++) begin
      if (config_memory[word] === CONFIG_GUARD) begin
        fail($sformatf("case %s has a short configuration file", name));
        return -1;
      end
    end
    for (int word = case_plane_base[number]; word < plane_fill; word++) begin
      if (plane_memory[word] === PLANE_GUARD) begin
        fail($sformatf("case %s has a short plane file", name));
        return -1;
      end
    end
    for (int word = case_expect_a_base[number]; word < expect_fill; word++) begin
      if (expect_memory[word] === EXPECT_GUARD) begin
        fail($sformatf("case %s has a short file of expected words", name));
        return -1;
      end
    end

    cases_loaded++;
    note($sformatf("case %s: %0d planes, H = %0d, %0d words per plane", name, case_planes[number],
                   case_hypotheses_a[number], case_words_a[number]));
    return number;
  endfunction

  function automatic logic [63:0] expected_word(int base, int index, bit plane_bit);
    logic [63:0] word;
    word = expect_memory[base + index];
    word[63] = plane_bit;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Pulse-compressor source
  // ---------------------------------------------------------------------------

  logic [32:0] source_queue [$];
  int          source_gap_percent;
  longint      source_accepted;
  longint      source_stalled;

  initial begin
    source_gap_percent = 0;
    source_accepted = 0;
    source_stalled = 0;
    pc_valid = 1'b0;
    pc_data = 32'h0;
    pc_last = 1'b0;
  end

  always @(posedge clk) begin
    bit transfer;
    transfer = pc_valid && pc_ready;
    if (transfer && source_queue.size() > 0) begin
      void'(source_queue.pop_front());
    end
    if (transfer) begin
      source_accepted++;
    end
    if (pc_valid && !pc_ready) begin
      source_stalled++;
    end

    // An offered sample stays on the port until it is taken.
    if (pc_valid && !transfer) begin
      pc_valid <= 1'b1;
    end else if (source_queue.size() > 0 && random_range(0, 99) >= source_gap_percent) begin
      pc_valid <= 1'b1;
      pc_data <= source_queue[0][31:0];
      pc_last <= source_queue[0][32];
    end else begin
      pc_valid <= 1'b0;
      pc_data <= random_word();
      pc_last <= random_word() % 2;
    end
  end

  function automatic void push_samples(int number, int plane, int first, int count, int last_at);
    for (int sample = first; sample < first + count; sample++) begin
      source_queue.push_back({sample == last_at, plane_memory[case_plane_base[number] + plane * SAMPLES + sample]});
    end
  endfunction

  function automatic void push_random_samples(int count, bit last_on_final);
    for (int sample = 0; sample < count; sample++) begin
      source_queue.push_back({last_on_final && sample == count - 1, random_word()});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Detector sink and scoreboard
  // ---------------------------------------------------------------------------

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURSTS = 3;

  int  sink_mode;
  int  sink_ready_percent;
  int  sink_low_cycles;
  int  sink_high_cycles;
  bit  sink_hold;
  int  sink_phase;

  // The sink takes no word before the first core reset has reached the
  // logic, since the outputs mean nothing before that.
  bit  core_reset_acted;

  // expected planes, each with one or two candidate word lists
  int  segment_base_a [$];
  int  segment_length_a [$];
  int  segment_base_b [$];
  int  segment_length_b [$];
  bit  segment_plane_bit [$];
  bit  segment_check_data [$];
  bit  segment_loose_b [$];

  // The first word seen for each loosely checked position. Every later plane
  // of the same samples and configuration must repeat it.
  logic [63:0] loose_reference [int];

  int  segment_index;
  bit  segment_alive_a;
  bit  segment_alive_b;
  bit  segment_failed;

  // finished planes
  int     result_choice [$];
  longint result_first_cycle [$];

  // words of the plane at the head of the list
  longint hypothesis_first_cycle [$];
  int     output_segment;
  int     output_hypothesis;
  int     output_cell;
  bit     det_held;
  logic [63:0] det_held_data;
  longint det_stall_cycles;

  initial begin
    sink_mode = READY_ALWAYS;
    sink_ready_percent = 100;
    sink_low_cycles = 0;
    sink_high_cycles = 0;
    sink_hold = 1'b0;
    sink_phase = 0;
    core_reset_acted = 1'b0;
    segment_index = 0;
    segment_alive_a = 1'b0;
    segment_alive_b = 1'b0;
    segment_failed = 1'b0;
    output_segment = 0;
    output_hypothesis = 0;
    output_cell = 0;
    det_held = 1'b0;
    det_held_data = 64'h0;
    det_stall_cycles = 0;
    det_ready = 1'b0;
  end

  function automatic void expect_plane(int number, int plane, bit plane_bit, bit check_data);
    segment_base_a.push_back(case_expect_a_base[number] + plane * case_words_a[number]);
    segment_length_a.push_back(case_words_a[number]);
    segment_base_b.push_back(0);
    segment_length_b.push_back(0);
    segment_plane_bit.push_back(plane_bit);
    segment_check_data.push_back(check_data);
    segment_loose_b.push_back(1'b0);
  endfunction

  // A plane whose configuration may be either A or B of a commit case.
  function automatic void expect_plane_either(int number, int plane, bit plane_bit);
    segment_base_a.push_back(case_expect_a_base[number] + plane * case_words_a[number]);
    segment_length_a.push_back(case_words_a[number]);
    segment_base_b.push_back(case_expect_b_base[number] + plane * case_words_b[number]);
    segment_length_b.push_back(case_words_b[number]);
    segment_plane_bit.push_back(plane_bit);
    segment_check_data.push_back(1'b1);
    segment_loose_b.push_back(1'b0);
  endfunction

  // A plane under configuration B, with or without the range step of
  // hypothesis 0 that the decision sweep moves. The second candidate checks
  // only the tags of hypothesis 0, since the cases hold no words for it.
  function automatic void expect_plane_range_step(int number, int plane, bit plane_bit);
    segment_base_a.push_back(case_expect_b_base[number] + plane * case_words_b[number]);
    segment_length_a.push_back(case_words_b[number]);
    segment_base_b.push_back(case_expect_b_base[number] + plane * case_words_b[number]);
    segment_length_b.push_back(case_words_b[number]);
    segment_plane_bit.push_back(plane_bit);
    segment_check_data.push_back(1'b1);
    segment_loose_b.push_back(1'b1);
  endfunction

  // A plane of one hypothesis under A or B, whose words are the first
  // hypothesis of that configuration.
  function automatic void expect_plane_one_hypothesis(int number, int plane, bit plane_bit);
    segment_base_a.push_back(case_expect_a_base[number] + plane * case_words_a[number]);
    segment_length_a.push_back(WORDS_PER_HYPOTHESIS);
    segment_base_b.push_back(case_expect_b_base[number] + plane * case_words_b[number]);
    segment_length_b.push_back(WORDS_PER_HYPOTHESIS);
    segment_plane_bit.push_back(plane_bit);
    segment_check_data.push_back(1'b1);
    segment_loose_b.push_back(1'b0);
  endfunction

  function automatic void flush_expectations();
    segment_base_a.delete();
    segment_length_a.delete();
    segment_base_b.delete();
    segment_length_b.delete();
    segment_plane_bit.delete();
    segment_check_data.delete();
    segment_loose_b.delete();
    segment_index = 0;
    segment_failed = 1'b0;
  endfunction

  function automatic bit word_matches(logic [63:0] word, logic [63:0] expected, bit check_data);
    if (check_data) begin
      return word === expected;
    end
    return word[63:48] === expected[63:48];
  endfunction

  function automatic void check_output_word(logic [63:0] word);
    int  base_a;
    int  base_b;
    int  length_a;
    int  length_b;
    bit  plane_bit;
    bit  check_data;
    bit  loose_b;
    bit  match_a;
    bit  match_b;
    bit  done;
    logic [63:0] expected_a;
    logic [63:0] expected_b;

    if (segment_base_a.size() == 0) begin
      fail($sformatf("unexpected detector word %h (tag %h)", word, word[63:48]));
      return;
    end
    base_a = segment_base_a[0];
    base_b = segment_base_b[0];
    length_a = segment_length_a[0];
    length_b = segment_length_b[0];
    plane_bit = segment_plane_bit[0];
    check_data = segment_check_data[0];
    loose_b = segment_loose_b[0] && segment_index < WORDS_PER_HYPOTHESIS;

    if (segment_index == 0) begin
      segment_alive_a = 1'b1;
      segment_alive_b = length_b > 0;
      segment_failed = 1'b0;
      result_first_cycle.push_back(core_cycle);
    end
    expected_a = expected_word(base_a, segment_index, plane_bit);
    expected_b = segment_alive_b && segment_index < length_b ? expected_word(base_b, segment_index, plane_bit) : 64'h0;
    match_a = segment_alive_a && segment_index < length_a && word_matches(word, expected_a, check_data);
    match_b = segment_alive_b && segment_index < length_b && word_matches(word, expected_b, check_data && !loose_b);
    if (match_b && loose_b && word !== expected_b) begin
      if (!loose_reference.exists(base_b + segment_index)) begin
        loose_reference[base_b + segment_index] = word;
      end else if (word[62:0] !== loose_reference[base_b + segment_index][62:0]) begin
        match_b = 1'b0;
      end
    end
    words_checked++;
    checks++;

    if (match_a || match_b) begin
      segment_alive_a = match_a;
      segment_alive_b = match_b;
    end else begin
      if (segment_alive_b) begin
        fail($sformatf("detector word %0d of plane %0d is %h, expected %h (configuration A) or %h (configuration B)",
                       segment_index, output_segment, word, expected_a, expected_b));
      end else begin
        fail($sformatf("detector word %0d of plane %0d is %h, expected %h",
                       segment_index, output_segment, word, expected_a));
      end
      segment_failed = 1'b1;
    end

    output_hypothesis = int'(word[62:58]);
    output_cell = int'(word[57:52]);
    if (word[57:48] == 10'h000) begin
      hypothesis_first_cycle.push_back(core_cycle);
    end

    segment_index++;
    done = (segment_alive_a && segment_index == length_a) || (segment_alive_b && segment_index == length_b)
           || segment_index >= (length_a > length_b ? length_a : length_b);
    if (done) begin
      result_choice.push_back(segment_failed ? 0 : (segment_alive_a ? 1 : 0) + (segment_alive_b ? 2 : 0));
      segment_base_a.pop_front();
      segment_length_a.pop_front();
      segment_base_b.pop_front();
      segment_length_b.pop_front();
      segment_plane_bit.pop_front();
      segment_check_data.pop_front();
      segment_loose_b.pop_front();
      segment_index = 0;
      output_segment++;
    end
  endfunction

  always @(posedge clk) begin
    bit ready;

    // held word
    if (det_held && !core_in_reset() && core_reset_history[1] && core_reset_history[0]) begin
      checks++;
      if (det_valid !== 1'b1) begin
        fail("det_valid fell while a word was held");
      end else if (det_data !== det_held_data) begin
        fail($sformatf("det_data changed from %h to %h while held", det_held_data, det_data));
      end
    end
    det_held = det_valid === 1'b1 && !det_ready;
    det_held_data = det_data;
    if (det_held) begin
      det_stall_cycles++;
    end

    // transfer
    if (det_valid === 1'b1 && det_ready) begin
      check_output_word(det_data);
    end

    // A core reset drops every word in flight.
    if (core_in_reset()) begin
      flush_expectations();
      core_reset_acted = 1'b1;
    end

    // next ready
    case (sink_mode)
      READY_RANDOM: ready = random_range(0, 99) < sink_ready_percent;
      READY_TOGGLE: ready = !det_ready;
      READY_BURSTS: begin
        sink_phase++;
        if (sink_phase >= sink_low_cycles + sink_high_cycles) begin
          sink_phase = 0;
        end
        ready = sink_phase >= sink_low_cycles;
      end
      default: ready = 1'b1;
    endcase
    det_ready <= ready && !sink_hold && core_reset_acted;
  end

  task automatic wait_outputs(real timeout_us, string what);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (segment_base_a.size() > 0 && $realtime < limit) begin
      @(posedge clk);
    end
    if (segment_base_a.size() > 0) begin
      fail($sformatf("%s: %0d planes still owed after %0.0f us (word %0d of the next)",
                     what, segment_base_a.size(), timeout_us, segment_index));
    end
  endtask

  // Waits until the output has reached a given plane, hypothesis and cell.
  task automatic wait_output_position(int segment, int hypothesis, int cell_number, real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!(output_segment > segment
             || (output_segment == segment && segment_index > 0
                 && (output_hypothesis > hypothesis || (output_hypothesis == hypothesis && output_cell >= cell_number))))
           && $realtime < limit) begin
      @(posedge clk);
    end
    if ($realtime >= limit) begin
      fail($sformatf("output did not reach plane %0d, hypothesis %0d, cell %0d", segment, hypothesis, cell_number));
    end
  endtask

  // What the bench has written into the staged copy and the table.
  logic [31:0] staged_mirror [0:255];
  logic [31:0] table_mirror [0:255];
  bit          table_known [0:255];

  initial begin
    for (int address = 0; address < 256; address++) begin
      staged_mirror[address] = 32'h0;
      table_mirror[address] = 32'h0;
      table_known[address] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------

  logic [15:0] ring_packet [$];
  real         ring_packet_time;
  logic [15:0] ring_received_words [$];
  int          ring_received_lengths [$];
  real         ring_received_times [$];
  real         ring_reply_time;
  bit          ring_forward_check;
  logic        ring_in_valid_sampled;
  logic [15:0] ring_in_data_sampled;
  real         ring_timeout_us;
  int          ring_last_latency;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
    ring_forward_check = 1'b0;
    ring_in_valid_sampled = 1'b0;
    ring_in_data_sampled = 16'h0;
    ring_timeout_us = 100.0;
    ring_last_latency = 0;
    ring_packet_time = 0.0;
    ring_reply_time = 0.0;
  end

  // packet monitor
  always @(posedge ring_clk) begin
    if (ring_forward_check) begin
      checks++;
      if (ring_out_valid !== ring_in_valid_sampled
          || (ring_in_valid_sampled && ring_out_data !== ring_in_data_sampled)) begin
        fail($sformatf("forwarded ring word %0d/%h, expected %0d/%h one cycle after its input",
                       ring_out_valid, ring_out_data, ring_in_valid_sampled, ring_in_data_sampled));
      end
    end
    ring_in_valid_sampled = ring_in_valid;
    ring_in_data_sampled = ring_in_data;

    if (!ring_reset_released) begin
      ring_packet.delete();
    end else if (ring_out_valid === 1'b1) begin
      if (ring_packet.size() == 0) begin
        ring_packet_time = $realtime;
      end
      ring_packet.push_back(ring_out_data);
    end else begin
      if (ring_out_valid !== 1'b0 && ring_reset_released && ring_reset_history == 4'hf) begin
        fail("ring_out_valid is unknown");
      end
      if (ring_packet.size() > 0) begin
        ring_received_lengths.push_back(ring_packet.size());
        ring_received_times.push_back(ring_packet_time);
        foreach (ring_packet[word]) begin
          ring_received_words.push_back(ring_packet[word]);
        end
        ring_packet.delete();
      end
    end
  end

  function automatic void drop_received_packets();
    ring_received_words.delete();
    ring_received_lengths.delete();
    ring_received_times.delete();
  endfunction

  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic logic [15:0] header(bit reply, bit write, logic [9:0] address, logic [3:0] node = NODE);
    return {node, reply, write, address};
  endfunction

  // ring driver
  // The ring inputs change only in this clocked block, so the node samples
  // them a whole cycle after the bench has decided them.
  logic [16:0] ring_transmit_queue [$];

  always @(posedge ring_clk) begin
    if (ring_transmit_queue.size() > 0) begin
      ring_in_valid <= ring_transmit_queue[0][16];
      ring_in_data <= ring_transmit_queue[0][15:0];
      void'(ring_transmit_queue.pop_front());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random_word();
    end
  end

  // Drives one packet, then one idle cycle.
  task automatic drive_packet(logic [15:0] words [$]);
    foreach (words[word]) begin
      ring_transmit_queue.push_back({1'b1, words[word]});
    end
    ring_transmit_queue.push_back({1'b0, 16'(random_word())});
    wait (ring_transmit_queue.size() == 0);
  endtask

  // Waits for the next packet on ring_out and returns it.
  task automatic ring_receive(output logic [15:0] words [$], output bit received, input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    words.delete();
    received = 1'b0;
    while (ring_received_lengths.size() == 0 && $realtime < limit) begin
      @(posedge ring_clk);
    end
    if (ring_received_lengths.size() > 0) begin
      int length;
      length = ring_received_lengths.pop_front();
      ring_reply_time = ring_received_times.pop_front();
      for (int word = 0; word < length; word++) begin
        words.push_back(ring_received_words.pop_front());
      end
      received = 1'b1;
    end
  endtask

  // Waits some ring cycles and returns any packet seen.
  task automatic ring_expect_silence(int cycles, string what);
    repeat (cycles) @(posedge ring_clk);
    checks++;
    if (ring_received_lengths.size() > 0) begin
      fail($sformatf("%s: unexpected packet of %0d words on ring_out, header %h", what,
                     ring_received_lengths[0], ring_received_words[0]));
      drop_received_packets();
    end
  endtask

  // ring master jobs
  // One process drives the ring for every caller. Tasks that wait are copied
  // into each caller by the simulator, so a shared process keeps the bench
  // small enough to compile quickly.
  localparam int JOB_SEND = 1;
  localparam int JOB_TRANSACTION = 2;

  int          job_kind;
  logic [15:0] job_words [$];
  bit          job_write;
  logic [9:0]  job_address;
  logic [31:0] job_data;
  logic [1:0]  job_code;
  logic [31:0] job_read_data;
  bit          job_overrun;
  bit          job_replied;
  bit          job_check_code;
  logic [1:0]  job_expected_code;
  bit          job_check_value;
  logic [31:0] job_expected_value;
  logic [31:0] job_mask;
  string       job_what;
  bit          job_request;
  bit          job_done;

  initial begin
    job_request = 1'b0;
    job_done = 1'b0;
    job_check_code = 1'b0;
    job_check_value = 1'b0;
    forever begin
      wait (job_request);
      if (job_kind == JOB_SEND) begin
        drive_packet(job_words);
      end else begin
        transaction_job();
        check_job();
      end
      job_check_code = 1'b0;
      job_check_value = 1'b0;
      job_done = 1'b1;
      wait (!job_request);
      job_done = 1'b0;
    end
  end

  task automatic run_ring_job();
    job_request = 1'b1;
    wait (job_done);
    job_request = 1'b0;
    wait (!job_done);
  endtask

  task automatic ring_send(logic [15:0] words [$]);
    job_words = words;
    job_kind = JOB_SEND;
    run_ring_job();
  endtask

  // One request and its reply.
  task automatic ring_transaction(input bit write, input logic [9:0] address, input logic [31:0] data,
                                  output logic [1:0] code, output logic [31:0] read_data,
                                  output bit overrun, output bit replied);
    job_kind = JOB_TRANSACTION;
    job_write = write;
    job_address = address;
    job_data = data;
    job_check_code = 1'b0;
    run_ring_job();
    code = job_code;
    read_data = job_read_data;
    overrun = job_overrun;
    replied = job_replied;
  endtask

  task automatic check_job();
    string kind;
    kind = access_name(job_write);
    if (job_check_code && job_replied) begin
      if (job_code !== job_expected_code) begin
        fail($sformatf("%s of register %h gives code %0d, expected %0d", kind, job_address, job_code,
                       job_expected_code));
      end
      if (job_overrun) begin
        fail($sformatf("reply to register %h has the overrun bit set", job_address));
      end
    end
    if (job_check_value) begin
      checks++;
      if ((job_read_data & job_mask) !== (job_expected_value & job_mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", job_what, job_address,
                       job_read_data, job_expected_value, job_mask));
      end
    end
  endtask

  task automatic transaction_job();
    logic [15:0] request [$];
    logic [15:0] reply [$];
    longint      start;
    bit          received;
    int          length;
    string       kind;

    job_code = CODE_OK;
    job_read_data = 32'h0;
    job_overrun = 1'b0;
    job_replied = 1'b0;
    kind = access_name(job_write);
    if (ring_received_lengths.size() > 0) begin
      fail($sformatf("unexpected packet on ring_out before a request, header %h", ring_received_words[0]));
      drop_received_packets();
    end

    request.push_back(header(1'b0, job_write, job_address));
    if (job_write) begin
      request.push_back(job_data[31:16]);
      request.push_back(job_data[15:0]);
    end
    start = ring_cycle;
    drive_packet(request);
    ring_receive(reply, received, ring_timeout_us);
    ring_last_latency = int'(ring_cycle - start);
    checks++;
    if (!received) begin
      fail($sformatf("no reply to the %s of register %h within %0.0f us", kind, job_address, ring_timeout_us));
      return;
    end
    job_replied = 1'b1;

    length = job_write ? 2 : 4;
    if (reply.size() != length) begin
      fail($sformatf("reply to the %s of register %h has %0d words, expected %0d", kind, job_address,
                     reply.size(), length));
    end
    if (reply[0] !== header(1'b1, job_write, job_address)) begin
      fail($sformatf("reply header %h, expected %h", reply[0], header(1'b1, job_write, job_address)));
    end
    if (reply.size() < 2) begin
      return;
    end
    if (reply[1][14:2] !== 13'h0) begin
      fail($sformatf("reply status word %h has bits set outside the code and overrun", reply[1]));
    end
    job_code = reply[1][1:0];
    job_overrun = reply[1][15];
    if (!job_write && reply.size() >= 4) begin
      job_read_data = {reply[2], reply[3]};
      if (job_code != CODE_OK && job_read_data !== 32'h0) begin
        fail($sformatf("refused read of register %h returns data %h", job_address, job_read_data));
      end
    end
  endtask

  task automatic ring_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                             input logic [1:0] expected_code, output logic [31:0] read_data);
    job_kind = JOB_TRANSACTION;
    job_write = write;
    job_address = address;
    job_data = data;
    job_check_code = 1'b1;
    job_expected_code = expected_code;
    run_ring_job();
    read_data = job_read_data;
  endtask

  task automatic register_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, address, data, CODE_OK, unused);
    if (address < 10'h100) begin
      staged_mirror[address] = data;
    end
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, CODE_OK, data);
  endtask

  task automatic register_expect(logic [9:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    job_kind = JOB_TRANSACTION;
    job_write = 1'b0;
    job_address = address;
    job_data = 32'h0;
    job_check_code = 1'b1;
    job_expected_code = CODE_OK;
    job_check_value = 1'b1;
    job_expected_value = expected;
    job_mask = mask;
    job_what = what;
    run_ring_job();
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(STATUS, status);
  endtask

  task automatic wait_status(int bit_number, bit value, real timeout_us, string what);
    logic [31:0] status;
    real         limit;
    limit = $realtime + timeout_us * 1000.0;
    read_status(status);
    while (status[bit_number] !== value && $realtime < limit) begin
      repeat (20) @(posedge ring_clk);
      read_status(status);
    end
    checks++;
    if (status[bit_number] !== value) begin
      fail($sformatf("%s: status bit %0d did not become %0d within %0.0f us", what, bit_number, value, timeout_us));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  function automatic void clear_staged_mirror();
    for (int address = 0; address < 256; address++) begin
      staged_mirror[address] = 32'h0;
    end
  endfunction

  task automatic set_control(bit run, bit commit);
    register_write(CONTROL, {30'h0, commit, run});
  endtask

  task automatic stop_processing(real timeout_us);
    set_control(1'b0, 1'b0);
    wait_status(STOPPED, 1'b1, timeout_us, "stop");
  endtask

  function automatic bit table_matches(int number, bit use_b);
    int base;
    int count;
    base = use_b ? case_config_b_base[number] : case_config_a_base[number];
    count = use_b ? case_writes_b[number] : case_writes_a[number];
    for (int write = 0; write < count; write++) begin
      logic [15:0] address;
      address = config_memory[base + write][47:32];
      if (address >= 16'h100 && address < 16'h200) begin
        if (!table_known[address - 16'h100] || table_mirror[address - 16'h100] !== config_memory[base + write][31:0]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Writes the table entries of a configuration. The block must be stopped.
  task automatic load_table(int number, bit use_b, bit scramble);
    int base;
    int count;
    base = use_b ? case_config_b_base[number] : case_config_a_base[number];
    count = use_b ? case_writes_b[number] : case_writes_a[number];
    for (int write = 0; write < count; write++) begin
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] unused;
      address = config_memory[base + write][47:32];
      data = config_memory[base + write][31:0];
      if (scramble) begin
        data = {data[15:0], ~data[31:16]};
      end
      if (address >= 16'h100 && address < 16'h200
          && (!table_known[address - 16'h100] || table_mirror[address - 16'h100] !== data)) begin
        ring_access(1'b1, address[9:0], data, CODE_OK, unused);
        table_mirror[address - 16'h100] = data;
        table_known[address - 16'h100] = 1'b1;
      end
    end
  endtask

  // Writes the staged registers of a configuration that differ from what
  // the bench wrote last. CONTROL and the table are left out.
  task automatic load_staged(int number, bit use_b);
    int base;
    int count;
    base = use_b ? case_config_b_base[number] : case_config_a_base[number];
    count = use_b ? case_writes_b[number] : case_writes_a[number];
    for (int write = 0; write < count; write++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = config_memory[base + write][47:32];
      data = config_memory[base + write][31:0];
      if (address > 16'h001 && address < 16'h100 && staged_mirror[address] !== data) begin
        register_write(address[9:0], data);
      end
    end
  endtask

  function automatic logic [31:0] staged_value(int number, bit use_b, logic [9:0] register);
    int base;
    int count;
    logic [31:0] value;
    base = use_b ? case_config_b_base[number] : case_config_a_base[number];
    count = use_b ? case_writes_b[number] : case_writes_a[number];
    value = 32'h0;
    for (int write = 0; write < count; write++) begin
      if (config_memory[base + write][47:32] == {6'h0, register}) begin
        value = config_memory[base + write][31:0];
      end
    end
    return value;
  endfunction

  // Loads a configuration while nothing is read, commits it at once and
  // sets RUN. The table is loaded first where it differs.
  task automatic configure(int number, bit use_b, bit run);
    logic [31:0] status;
    if (!table_matches(number, use_b)) begin
      read_status(status);
      if (!status[STOPPED]) begin
        stop_processing(300.0);
      end
      load_table(number, use_b, 1'b0);
    end
    load_staged(number, use_b);
    set_control(run, 1'b1);
    wait_status(COMMIT_PENDING, 1'b0, 300.0, "commit while idle");
    register_expect(ACTIVE_HYPOTHESES, staged_value(number, use_b, HYPOTHESES), 32'h1f, "active hypotheses");
    register_expect(ACTIVE_SCALING, staged_value(number, use_b, SCALING), 32'h1f, "active scaling");
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  int planes_started;

  initial begin
    planes_started = 0;
  end

  function automatic bit next_plane_bit();
    bit plane_bit;
    plane_bit = planes_started[0];
    planes_started++;
    return plane_bit;
  endfunction

  // Both resets from power-up, with the ring side given time to settle.
  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #(7.3);
    ring_rst_n = 1'b1;
    ring_reset_released = 1'b1;
    #(3.1);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    drop_received_packets();
    clear_staged_mirror();
    planes_started = 0;
  endtask

  // Asserts the core reset for a time in ns, then releases it.
  task automatic core_reset_pulse(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // After a core reset the configuration is zero and the plane count starts
  // again. The input must see one pc_last before it takes a plane.
  task automatic after_core_reset();
    repeat (4) @(posedge clk);
    repeat (2) @(posedge ring_clk);
    clear_staged_mirror();
    planes_started = 0;
    flush_expectations();
  endtask

  task automatic wait_source_empty(real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while ((source_queue.size() > 0 || pc_valid) && $realtime < limit) begin
      @(posedge clk);
    end
    if (source_queue.size() > 0 || pc_valid) begin
      fail($sformatf("the input still holds %0d samples after %0.0f us", source_queue.size(), timeout_us));
    end
  endtask

  // One sample with pc_last, which the input discards after a reset.
  function automatic void push_framing_tail();
    push_random_samples(1, 1'b1);
  endfunction

  function automatic void push_plane(int number, int plane);
    push_samples(number, plane, 0, SAMPLES, SAMPLES - 1);
  endfunction

  // A plane that the reader will process under configuration A.
  function automatic void send_plane(int number, int plane);
    push_plane(number, plane);
    expect_plane(number, plane, next_plane_bit(), 1'b1);
  endfunction

  // Common start: both resets, the table, configuration A, RUN and the
  // pc_last that opens the input.
  task automatic start_with(int number, bit run);
    reset_both();
    push_framing_tail();
    configure(number, 1'b0, run);
    wait_source_empty(50.0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // result of a plane: 1 for configuration A, 2 for B
  function automatic string choice_name(int choice);
    case (choice)
      1: return "A";
      2: return "B";
      3: return "A and B";
      default: return "neither";
    endcase
  endfunction

  function automatic void expect_minimum(longint count, longint minimum, string what);
    checks++;
    if (count < minimum) begin
      fail($sformatf("%s: %0d, expected at least %0d", what, count, minimum));
    end
  endfunction

  // Sustained workload
  // With H = 1 the next plane cannot be full at the boundary, and each plane
  // loses a frame, so the throughput figure comes from planes of four
  // hypotheses. The H = 1 planes follow at full input rate and are held to
  // their own period of 2,080 cycles.
  task automatic run_workload();
    int     multi;
    int     workload;
    longint starts [$];
    longint first;
    longint last;
    real    activity_start;
    real    activity_end;
    int     intervals;
    longint stalled;

    multi = load_case("multi");
    workload = load_case("workload");
    if (multi < 0 || workload < 0) begin
      return;
    end
    watchdog_us = 2000.0;
    start_with(multi, 1'b1);

    // two planes of four hypotheses, back to back
    activity_start = $realtime;
    hypothesis_first_cycle.delete();
    stalled = source_stalled;
    for (int plane = 0; plane < case_planes[multi]; plane++) begin
      send_plane(multi, plane);
    end
    wait_source_empty(100.0);
    checks++;
    if (source_stalled != stalled) begin
      fail($sformatf("the input waited %0d cycles although a set was free", source_stalled - stalled));
    end
    wait_outputs(400.0, "multi planes");

    // steady state from the second hypothesis start on
    starts = hypothesis_first_cycle;
    intervals = starts.size() - 2;
    checks++;
    if (intervals < 2) begin
      fail($sformatf("only %0d hypothesis starts seen", starts.size()));
    end else begin
      first = starts[1];
      last = starts[starts.size() - 1];
      for (int start = 2; start < starts.size(); start++) begin
        note($sformatf("hypothesis %0d started %0d cycles after the previous one", start, starts[start] - starts[start - 1]));
      end
      note($sformatf("cycles per hypothesis: (%0d - %0d) / %0d, from the first output word of the second hypothesis to that of hypothesis %0d, over planes of H = %0d",
                     last, first, intervals, starts.size() - 1, case_hypotheses_a[multi]));
      $display("FIGURE cycles_per_hypothesis %0d", (last - first + intervals / 2) / intervals);
      if (last - first > longint'(intervals) * 2048) begin
        fail($sformatf("cycles per hypothesis %0.1f is above 2048", real'(last - first) / intervals));
      end
    end

    // planes of one hypothesis at full input rate
    configure(workload, 1'b0, 1'b1);
    result_first_cycle.delete();
    for (int plane = 0; plane < case_planes[workload]; plane++) begin
      send_plane(workload, plane);
    end
    wait_outputs(400.0, "workload planes");
    activity_end = $realtime;
    if (result_first_cycle.size() >= 3) begin
      longint span;
      span = result_first_cycle[result_first_cycle.size() - 1] - result_first_cycle[1];
      note($sformatf("H = 1 plane period %0.1f cycles over %0d planes", real'(span) / (result_first_cycle.size() - 2),
                     result_first_cycle.size() - 2));
      checks++;
      if (span > longint'(result_first_cycle.size() - 2) * 2080) begin
        fail($sformatf("H = 1 planes take %0.1f cycles each, above 2080", real'(span) / (result_first_cycle.size() - 2)));
      end
    end
    expect_minimum(words_checked, longint'(case_planes[multi]) * case_words_a[multi]
                   + longint'(case_planes[workload]) * case_words_a[workload], "workload words");
    $display("FIGURE activity_start_ns %0d", longint'(activity_start));
    $display("FIGURE activity_end_ns %0d", longint'(activity_end));
  endtask

  // H = 4 and H = 32
  task automatic run_hypotheses();
    int multi;
    int edges;
    multi = load_case("multi");
    edges = load_case("edges");
    if (multi < 0 || edges < 0) begin
      return;
    end
    watchdog_us = 3000.0;
    start_with(multi, 1'b1);
    send_plane(multi, 0);
    wait_outputs(300.0, "H = 4 plane");

    // The second configuration has its own table, so this also stops,
    // reloads the table and runs again.
    configure(edges, 1'b0, 1'b1);
    send_plane(edges, 0);
    wait_outputs(1200.0, "H = 32 plane");
    expect_minimum(words_checked, case_words_a[multi] + case_words_a[edges], "words");
  endtask

  // Extreme steps, points outside the plane, full scale at both scalings
  task automatic run_edges();
    int full0;
    int full1f;
    int edges;
    full0 = load_case("full0");
    full1f = load_case("full1f");
    edges = load_case("edges");
    if (full0 < 0 || full1f < 0 || edges < 0) begin
      return;
    end
    watchdog_us = 4000.0;

    start_with(full0, 1'b1);
    for (int plane = 0; plane < case_planes[full0]; plane++) begin
      send_plane(full0, plane);
    end
    wait_outputs(300.0, "SCALE = 0 planes");

    configure(full1f, 1'b0, 1'b1);
    for (int plane = 0; plane < case_planes[full1f]; plane++) begin
      send_plane(full1f, plane);
    end
    wait_outputs(300.0, "SCALE = 0x1F planes");

    configure(edges, 1'b0, 1'b1);
    for (int plane = 1; plane < case_planes[edges]; plane++) begin
      send_plane(edges, plane);
    end
    wait_outputs(2000.0, "edge planes");
    expect_minimum(words_checked, 4 * case_words_a[full0] + 4 * case_words_a[full1f], "words");
  endtask

  // Back-pressure
  task automatic run_backpressure();
    int     workload;
    longint stalls;
    workload = load_case("workload");
    if (workload < 0) begin
      return;
    end
    watchdog_us = 2000.0;
    start_with(workload, 1'b1);

    // long stalls that fill the output queue
    sink_mode = READY_BURSTS;
    sink_low_cycles = 700;
    sink_high_cycles = 150;
    send_plane(workload, 0);
    wait_outputs(400.0, "plane under long stalls");

    // ready toggling every cycle
    sink_mode = READY_TOGGLE;
    send_plane(workload, 1);
    wait_outputs(200.0, "plane under toggling ready");

    // random ready, one in four
    sink_mode = READY_RANDOM;
    sink_ready_percent = 25;
    send_plane(workload, 2);
    wait_outputs(300.0, "plane under random ready");

    // one stall far longer than a plane, with the next plane behind it
    sink_mode = READY_ALWAYS;
    send_plane(workload, 3);
    send_plane(workload, 0);
    wait_output_position(output_segment, 0, 5, 100.0);
    sink_hold = 1'b1;
    stalls = det_stall_cycles;
    repeat (6000) @(posedge clk);
    sink_hold = 1'b0;
    note($sformatf("det_valid held for %0d cycles in the long stall", det_stall_cycles - stalls));
    expect_minimum(det_stall_cycles - stalls, 5000, "cycles with a word held in the long stall");
    wait_outputs(300.0, "planes after the long stall");
    expect_minimum(words_checked, 5 * case_words_a[workload], "words");
    expect_minimum(det_stall_cycles, 8000, "cycles with a word held");
  endtask

  // Commit timing
  // Every plane may come out under A or B, but as a whole. After the run the
  // bench checks that the configuration changed exactly once per commit, at
  // the plane after the commit or, for a commit past the decision point, at
  // the one after that.
  localparam int FEED_EITHER = 0;
  localparam int FEED_RANGE_STEP = 1;
  localparam int FEED_ONE_HYPOTHESIS = 2;

  bit commit_feeding;
  int commit_feed_mode;
  int commit_planes_pushed;

  task automatic commit_feeder(int number);
    while (commit_feeding) begin
      if (segment_base_a.size() < 3) begin
        int plane;
        plane = commit_planes_pushed % case_planes[number];
        push_plane(number, plane);
        if (commit_feed_mode == FEED_RANGE_STEP) begin
          expect_plane_range_step(number, plane, next_plane_bit());
        end else if (commit_feed_mode == FEED_ONE_HYPOTHESIS) begin
          expect_plane_one_hypothesis(number, plane, next_plane_bit());
        end else begin
          expect_plane_either(number, plane, next_plane_bit());
        end
        commit_planes_pushed++;
      end
      @(posedge clk);
    end
  endtask

  // configuration of the plane now at the output, once its first word is in
  function automatic int current_choice();
    return segment_alive_a ? 1 : 2;
  endfunction

  // Decision point sweep
  // B runs while each plane commits B with A's range step 0, and a write of
  // B's range step 0 is moved across the decision cycle of the next plane. A
  // plane that used the write must have had its reply at once, and a plane
  // that missed it must have seen the reply held to the plane boundary.
  // SWEEP_LEAD_NS is the time from a request's first ring word to the core
  // access, plus the time from the decision cycle to the first word of that
  // hypothesis on det_data. It only centres the search.
  localparam real SWEEP_LEAD_NS = 1360.0;
  localparam real SWEEP_SPAN_NS = 500.0;
  localparam real HELD_REPLY_NS = 5000.0;

  real sweep_taken_latest;
  real sweep_held_earliest;
  int  sweep_taken;
  int  sweep_held;

  // Stretches one ring cycle so that a rising ring edge falls at a given time,
  // and returns just before it.
  task automatic align_ring_edge(real at);
    real slip;
    @(posedge ring_clk);
    slip = at - $realtime - RING_PERIOD;
    if (slip < 0.0) begin
      fail($sformatf("ring edge at %0.1f ns asked for too late", at));
      slip = 0.0;
    end
    ring_slip = slip - RING_PERIOD * $floor(slip / RING_PERIOD);
    #(at - 1.0 - $realtime);
  endtask

  // One plane of the sweep. observed is the time of the first word of
  // hypothesis 1 of the plane at the output, and comes back as that of the
  // next plane.
  task automatic decision_trial(int number, real offset, inout real observed, output int outcome);
    logic [31:0] step_a;
    logic [31:0] step_b;
    int          target;
    real         start;
    real         reply;
    string       verdict;

    step_a = staged_value(number, 1'b0, RANGE_STEP);
    step_b = staged_value(number, 1'b1, RANGE_STEP);
    target = output_segment + 1;
    register_write(RANGE_STEP, step_a);
    set_control(1'b1, 1'b1);

    align_ring_edge(observed + 2048.0 * period_ns - SWEEP_LEAD_NS + offset);
    start = $realtime;
    register_write(RANGE_STEP, step_b);
    reply = $realtime - start;
    if (reply > HELD_REPLY_NS) begin
      register_expect(RANGE_STEP, step_b, 32'hffff, "held range step in the staged copy");
    end

    wait_output_position(target, 1, 0, 200.0);
    observed = $realtime;
    checks++;
    outcome = 0;
    if (segment_alive_a) begin
      outcome = 1;
      if (reply > HELD_REPLY_NS) begin
        fail($sformatf("range step written at %0.1f ns reached plane %0d, but its reply was held for %0.0f ns",
                       offset, target, reply));
        outcome = 0;
      end
    end else if (segment_alive_b) begin
      outcome = 2;
      if (reply <= HELD_REPLY_NS) begin
        fail($sformatf("range step written at %0.1f ns was acknowledged after %0.0f ns, before the plane boundary, but plane %0d did not use it",
                       offset, reply, target));
        outcome = 0;
      end
    end
    verdict = "failed";
    if (outcome == 1) begin
      verdict = "used it";
    end else if (outcome == 2) begin
      verdict = "held it";
    end
    note($sformatf("range step written at %0.1f ns, reply after %0.0f ns, plane %0d %s", offset, reply, target, verdict));

    if (outcome == 1) begin
      sweep_taken++;
      if (offset > sweep_taken_latest) begin
        sweep_taken_latest = offset;
      end
    end
    if (outcome == 2) begin
      sweep_held++;
      if (offset < sweep_held_earliest) begin
        sweep_held_earliest = offset;
      end
    end
  endtask

  // Second commit at one hypothesis
  // With H = 1 the decision cycle of a plane follows the boundary before it,
  // so a write held over that boundary while a second commit is pending must
  // be held again there. B's range step 0 is written into a staged copy of A
  // during the second commit and must reach no plane, since nothing commits
  // it. At full input rate only every other plane follows its boundary
  // without a lost frame, and a commit pending in that frame is applied at
  // once. The sink therefore stalls every plane for a while in mid-plane, so
  // that the next plane is full at each boundary.
  localparam int SINK_STALL_CYCLES = 150;

  bit stall_planes;

  task automatic stall_every_plane(int first);
    int plane;
    plane = first;
    while (stall_planes) begin
      wait_output_position(plane, 0, 16, 200.0);
      sink_hold = 1'b1;
      repeat (SINK_STALL_CYCLES) @(posedge clk);
      sink_hold = 1'b0;
      plane++;
    end
  endtask

  task automatic second_commit_one_hypothesis(int number);
    int  first;
    int  plane;
    int  expected;
    real start;
    real reply;

    watchdog_us = $realtime / 1000.0 + 1500.0;

    // B at H = 1 at once, then A at H = 1 staged
    load_staged(number, 1'b1);
    register_write(HYPOTHESES, 32'h0);
    set_control(1'b1, 1'b1);
    wait_status(COMMIT_PENDING, 1'b0, 300.0, "commit while idle");
    register_expect(ACTIVE_HYPOTHESES, 32'h0, 32'h1f, "active hypotheses at H = 1");
    load_staged(number, 1'b0);
    register_write(HYPOTHESES, 32'h0);

    first = output_segment;
    plane = first + 2;
    commit_feed_mode = FEED_ONE_HYPOTHESIS;
    commit_feeding = 1'b1;
    stall_planes = 1'b1;
    fork
      commit_feeder(number);
      stall_every_plane(first);
    join_none

    // first commit, decided at the first point of the plane after
    wait_output_position(plane - 1, 0, 4, 200.0);
    set_control(1'b1, 1'b1);

    // second commit, then a staged write held over the boundary
    wait_output_position(plane, 0, 4, 200.0);
    set_control(1'b1, 1'b1);
    start = $realtime;
    register_write(RANGE_STEP, staged_value(number, 1'b1, RANGE_STEP));
    reply = $realtime - start;
    note($sformatf("range step written in plane %0d with a second commit pending, reply after %0.0f ns",
                   plane, reply));
    checks++;
    if (output_segment < plane + 1 || (output_segment == plane + 1 && segment_index < WORDS_PER_HYPOTHESIS / 2)) begin
      fail($sformatf("range step written in plane %0d with a second commit pending was acknowledged before plane %0d had come out",
                     plane, plane + 1));
    end
    register_expect(STATUS, 32'h0, 32'h1 << COMMIT_PENDING, "second commit applied");

    // two more planes, then drain
    wait (commit_planes_pushed >= plane + 4 - first);
    commit_feeding = 1'b0;
    stall_planes = 1'b0;
    wait_outputs(200.0, "planes of one hypothesis");
    commit_feed_mode = FEED_EITHER;

    // B up to the second commit, A after it, never A with B's range step
    for (int segment = first; segment < result_choice.size(); segment++) begin
      expected = segment <= plane ? 2 : 1;
      note($sformatf("plane %0d of one hypothesis came out under configuration %s", segment,
                     choice_name(result_choice[segment])));
      checks++;
      if (result_choice[segment] != expected) begin
        fail($sformatf("plane %0d of one hypothesis matches %s configuration, expected %s", segment,
                       choice_name(result_choice[segment]), choice_name(expected)));
      end
    end
  endtask

  task automatic decision_sweep(int number);
    real observed;
    real low;
    real high;
    int  outcome;
    int  first_result;
    int  last_result;

    checks++;
    if (staged_value(number, 1'b0, RANGE_STEP) == staged_value(number, 1'b1, RANGE_STEP)) begin
      fail("configurations A and B have the same range step 0");
      return;
    end
    watchdog_us = $realtime / 1000.0 + 2500.0;
    sweep_taken_latest = -1.0e9;
    sweep_held_earliest = 1.0e9;
    sweep_taken = 0;
    sweep_held = 0;

    // B at once, then planes back to back
    configure(number, 1'b1, 1'b1);
    first_result = result_choice.size();
    commit_feed_mode = FEED_RANGE_STEP;
    commit_feeding = 1'b1;
    fork
      commit_feeder(number);
    join_none
    wait_output_position(output_segment, 1, 0, 300.0);
    observed = $realtime;

    // bracket, then halve
    low = -SWEEP_SPAN_NS;
    high = SWEEP_SPAN_NS;
    decision_trial(number, low, observed, outcome);
    checks++;
    if (outcome != 1) begin
      fail($sformatf("range step written at %0.1f ns, expected it to be used", low));
    end
    decision_trial(number, high, observed, outcome);
    checks++;
    if (outcome != 2) begin
      fail($sformatf("range step written at %0.1f ns, expected it to be held", high));
    end
    while (high - low > period_ns / 2.0) begin
      real middle;
      middle = (low + high) / 2.0;
      decision_trial(number, middle, observed, outcome);
      if (outcome == 1) begin
        low = middle;
      end else begin
        high = middle;
      end
    end

    // half-cycle steps across the decision cycle
    for (int step = 0; step < 10; step++) begin
      decision_trial(number, low - 2.0 * period_ns + step * period_ns / 2.0, observed, outcome);
    end
    last_result = result_choice.size();
    commit_feeding = 1'b0;
    wait_outputs(400.0, "decision sweep planes");
    commit_feed_mode = FEED_EITHER;

    // the used and the held writes lie on either side of one point
    note($sformatf("decision sweep: %0d writes used, %0d held, latest used at %0.1f ns, earliest held at %0.1f ns",
                   sweep_taken, sweep_held, sweep_taken_latest, sweep_held_earliest));
    checks++;
    if (sweep_taken == 0 || sweep_held == 0 || sweep_taken_latest >= sweep_held_earliest) begin
      fail("the used and the held range step writes do not fall on either side of the decision point");
    end

    // planes decided without a commit keep the configuration of the last trial
    for (int plane = last_result + 1; plane < result_choice.size(); plane++) begin
      checks++;
      if (result_choice[plane] != result_choice[last_result]) begin
        fail($sformatf("plane %0d changed its range step without a commit", plane));
      end
    end
  endtask

  task automatic run_commit();
    int          commit;
    int          event_segment [$];
    bit          event_strict [$];
    int          event_cell [$];
    int          switches [$];
    int          target;
    int          hypotheses;
    bit          staged_b;
    logic [31:0] data;

    commit = load_case("commit");
    if (commit < 0) begin
      return;
    end
    checks++;
    if (case_words_b[commit] == 0) begin
      fail("the commit case has no configuration B");
      return;
    end
    watchdog_us = 3000.0;

    // A committed while idle, then B staged
    start_with(commit, 1'b1);
    load_staged(commit, 1'b1);
    staged_b = 1'b1;
    register_expect(SCALING, staged_value(commit, 1'b1, SCALING), 32'h1f, "staged scaling");
    register_expect(ACTIVE_SCALING, staged_value(commit, 1'b0, SCALING), 32'h1f, "active scaling before the commit");

    commit_feeding = 1'b1;
    commit_planes_pushed = 0;
    fork
      commit_feeder(commit);
    join_none

    // in mid-plane, in the first hypothesis of A
    wait_output_position(0, 0, 8, 200.0);
    set_control(1'b1, 1'b1);
    event_segment.push_back(0);
    event_strict.push_back(1'b1);
    event_cell.push_back(-1);
    register_expect(CONTROL, 32'h3, 32'h3, "commit pending in CONTROL");
    register_expect(STATUS, 32'h1 << COMMIT_PENDING, 32'h1 << COMMIT_PENDING, "commit pending in STATUS");

    // at the end of the hypothesis before the last, then early and late in the last
    for (int commit_event = 0; commit_event < 3; commit_event++) begin
      int from_end;
      int cell_number;
      from_end = commit_event == 0 ? 1 : 0;
      cell_number = commit_event == 0 ? 50 : commit_event == 1 ? 3 : 46;
      wait_status(COMMIT_PENDING, 1'b0, 400.0, "commit applied");
      register_expect(ACTIVE_SCALING, staged_value(commit, staged_b, SCALING), 32'h1f, "active scaling after the commit");
      staged_b = !staged_b;
      load_staged(commit, staged_b);
      target = output_segment + 1;
      wait_output_position(target, 0, 0, 400.0);
      hypotheses = current_choice() == 1 ? case_hypotheses_a[commit] : case_hypotheses_b[commit];
      wait_output_position(target, hypotheses - 1 - from_end, cell_number, 200.0);
      set_control(1'b1, 1'b1);
      event_segment.push_back(target);
      event_strict.push_back(1'b0);
      event_cell.push_back(from_end == 0 ? cell_number : -2);
    end
    wait_status(COMMIT_PENDING, 1'b0, 400.0, "commit applied");
    register_expect(ACTIVE_SCALING, staged_value(commit, staged_b, SCALING), 32'h1f, "active scaling after the commit");

    // two more planes, then drain
    wait (commit_planes_pushed >= event_segment[event_segment.size() - 1] + 4);
    commit_feeding = 1'b0;
    wait_outputs(400.0, "commit planes");

    // one configuration per plane, switching once per commit
    for (int plane = 0; plane < result_choice.size(); plane++) begin
      note($sformatf("plane %0d came out under configuration %s", plane, choice_name(result_choice[plane])));
      checks++;
      if (result_choice[plane] != 1 && result_choice[plane] != 2) begin
        fail($sformatf("plane %0d matches %s configuration", plane, choice_name(result_choice[plane])));
      end
      if (plane > 0 && result_choice[plane] != result_choice[plane - 1]) begin
        switches.push_back(plane);
      end
    end
    checks++;
    if (result_choice.size() == 0 || result_choice[0] != 1) begin
      fail("the first plane is not under the configuration committed while idle");
    end
    checks++;
    if (switches.size() != event_segment.size()) begin
      fail($sformatf("%0d commits changed the configuration %0d times", event_segment.size(), switches.size()));
    end else begin
      foreach (event_segment[commit_event]) begin
        int delay;
        delay = switches[commit_event] - event_segment[commit_event];
        if (event_cell[commit_event] == -1) begin
          note($sformatf("commit in mid-plane %0d took effect with plane %0d", event_segment[commit_event],
                         switches[commit_event]));
        end else if (event_cell[commit_event] == -2) begin
          note($sformatf("commit at the end of the hypothesis before the last of plane %0d took effect with plane %0d",
                         event_segment[commit_event], switches[commit_event]));
        end else if (delay == 1) begin
          note($sformatf("commit at cell %0d of the last hypothesis of plane %0d took effect with plane %0d (before the decision point)",
                         event_cell[commit_event], event_segment[commit_event], switches[commit_event]));
        end else begin
          note($sformatf("commit at cell %0d of the last hypothesis of plane %0d took effect with plane %0d (after the decision point)",
                         event_cell[commit_event], event_segment[commit_event], switches[commit_event]));
        end
        checks++;
        if (delay < 1 || delay > 2 || (event_strict[commit_event] && delay != 1)) begin
          fail($sformatf("commit during plane %0d took effect with plane %0d", event_segment[commit_event],
                         switches[commit_event]));
        end
      end
    end

    // a commit while no plane is read takes effect at once
    staged_b = !staged_b;
    load_staged(commit, staged_b);
    set_control(1'b1, 1'b1);
    register_expect(STATUS, 32'h0, 32'h1 << COMMIT_PENDING, "commit while idle");
    register_expect(ACTIVE_SCALING, staged_value(commit, staged_b, SCALING), 32'h1f, "active scaling after an idle commit");
    register_expect(ACTIVE_HYPOTHESES, staged_value(commit, staged_b, HYPOTHESES), 32'h1f,
                    "active hypotheses after an idle commit");
    push_plane(commit, 0);
    segment_base_a.push_back(staged_b ? case_expect_b_base[commit] : case_expect_a_base[commit]);
    segment_length_a.push_back(staged_b ? case_words_b[commit] : case_words_a[commit]);
    segment_base_b.push_back(0);
    segment_length_b.push_back(0);
    segment_plane_bit.push_back(next_plane_bit());
    segment_check_data.push_back(1'b1);
    segment_loose_b.push_back(1'b0);
    wait_outputs(200.0, "plane after an idle commit");

    decision_sweep(commit);
    second_commit_one_hypothesis(commit);
  endtask

  // Stop, table load and restart
  task automatic run_stop_table();
    int          smoke;
    int          multi;
    int          stopped_words;
    int          stopped_segment;
    logic [31:0] data;
    logic [31:0] unused;

    smoke = load_case("smoke");
    multi = load_case("multi");
    if (smoke < 0 || multi < 0) begin
      return;
    end
    watchdog_us = 3000.0;

    // a wrong table first, with only the tags checked
    reset_both();
    push_framing_tail();
    load_table(smoke, 1'b0, 1'b1);
    load_staged(smoke, 1'b0);
    set_control(1'b1, 1'b1);
    wait_status(COMMIT_PENDING, 1'b0, 100.0, "first commit");
    wait_source_empty(50.0);
    push_plane(smoke, 0);
    expect_plane(smoke, 0, next_plane_bit(), 1'b0);
    wait_outputs(200.0, "plane under the wrong table");

    // table access while running
    register_expect(STATUS, 32'h0, 32'h1 << STOPPED, "running");
    ring_access(1'b1, TABLE + 10'd17, 32'h1234_5678, CODE_REFUSED, unused);
    ring_access(1'b0, TABLE + 10'd17, 32'h0, CODE_REFUSED, data);
    register_expect(STATUS, 32'h1 << TABLE_REFUSED, 32'h1 << TABLE_REFUSED, "table refused");

    // stop with an empty writing set and load the right table
    stop_processing(100.0);
    register_expect(STATUS, 32'h1 << STOPPED, (32'h1 << STOPPED) | (32'h1 << READING) | (32'h1 << WRITE_FULL),
                    "stopped with both sets empty");
    load_table(smoke, 1'b0, 1'b0);
    for (int entry = 0; entry < 256; entry += 37) begin
      register_expect(TABLE + 10'(entry), table_mirror[entry], 32'hffff_ffff, "table read while stopped");
    end
    register_expect(STATUS, 32'h1 << TABLE_REFUSED, 32'h1 << TABLE_REFUSED, "table refused is sticky");
    register_write(STATUS, 32'h1 << TABLE_REFUSED);
    register_expect(STATUS, 32'h0, 32'h1 << TABLE_REFUSED, "table refused after clearing");

    // restart, and a refused write while the plane is read
    set_control(1'b1, 1'b0);
    wait_status(STOPPED, 1'b0, 50.0, "restart");
    send_plane(smoke, 0);
    wait_output_position(output_segment, 0, 4, 100.0);
    ring_access(1'b1, TABLE + 10'd64, 32'h0000_7fff, CODE_REFUSED, unused);
    register_expect(STATUS, 32'h1 << TABLE_REFUSED, 32'h1 << TABLE_REFUSED, "table refused while reading");
    wait_outputs(200.0, "plane after the table load");

    // stop in mid-plane, which ends the hypothesis and keeps the plane
    configure(multi, 1'b0, 1'b1);
    send_plane(multi, 0);
    stopped_segment = output_segment;
    wait_output_position(stopped_segment, 1, 10, 200.0);
    set_control(1'b0, 1'b0);
    wait_status(STOPPED, 1'b1, 100.0, "stop in mid-plane");
    register_expect(STATUS, 32'h1 << READING, 32'h1 << READING, "plane kept while stopped");
    repeat (400) @(posedge clk);
    stopped_words = segment_index;
    for (int entry = 3; entry < 256; entry += 61) begin
      register_expect(TABLE + 10'(entry), table_mirror[entry], 32'hffff_ffff, "table read while stopped in mid-plane");
    end
    repeat (2000) @(posedge clk);
    checks++;
    if (output_segment != stopped_segment || segment_index != 2 * WORDS_PER_HYPOTHESIS || stopped_words != segment_index) begin
      fail($sformatf("stop in hypothesis 1 gave %0d words of the plane, then %0d, expected %0d",
                     stopped_words, segment_index, 2 * WORDS_PER_HYPOTHESIS));
    end
    set_control(1'b1, 1'b0);
    wait_outputs(200.0, "plane after the restart");
  endtask

  // Framing of the input
  task automatic run_framing();
    int workload;
    workload = load_case("workload");
    if (workload < 0) begin
      return;
    end
    watchdog_us = 2000.0;

    // samples after reset up to the first pc_last are discarded without an error
    reset_both();
    push_random_samples(1500, 1'b1);
    configure(workload, 1'b0, 1'b1);
    wait_source_empty(50.0);
    register_expect(STATUS, 32'h0, 32'h1 << FRAMING_ERROR, "discard after reset");
    send_plane(workload, 0);

    // early pc_last, then a good plane
    push_samples(workload, 1, 0, 1000, 999);
    send_plane(workload, 1);
    wait_outputs(200.0, "plane after an early pc_last");
    register_expect(STATUS, 32'h1 << FRAMING_ERROR, 32'h1 << FRAMING_ERROR, "early pc_last");
    register_write(STATUS, 32'h1 << FRAMING_ERROR);
    register_expect(STATUS, 32'h0, 32'h1 << FRAMING_ERROR, "framing error after clearing");

    // missing pc_last, the discard up to the next one, then a good plane
    push_samples(workload, 2, 0, SAMPLES, -1);
    push_random_samples(300, 1'b1);
    send_plane(workload, 2);
    wait_outputs(200.0, "plane after a missing pc_last");
    register_expect(STATUS, 32'h1 << FRAMING_ERROR, 32'h1 << FRAMING_ERROR, "missing pc_last");
    register_write(STATUS, 32'h1 << FRAMING_ERROR);

    // pc_last on the first sample
    push_random_samples(1, 1'b1);
    send_plane(workload, 3);
    wait_outputs(200.0, "plane after a pc_last on sample 0");
    register_expect(STATUS, 32'h1 << FRAMING_ERROR, 32'h1 << FRAMING_ERROR, "pc_last on sample 0");
    register_write(STATUS, 32'h1 << FRAMING_ERROR);

    // A missing pc_last followed at once by a whole plane loses that plane,
    // which is discarded up to its own pc_last.
    push_samples(workload, 0, 0, SAMPLES, -1);
    push_plane(workload, 1);
    send_plane(workload, 2);
    wait_outputs(300.0, "plane after a lost plane");
    register_expect(STATUS, 32'h1 << FRAMING_ERROR, 32'h1 << FRAMING_ERROR, "resynchronization");
    register_write(STATUS, 32'h1 << FRAMING_ERROR);

    // good planes keep the bit clear
    source_gap_percent = 20;
    send_plane(workload, 3);
    wait_outputs(200.0, "good plane");
    register_expect(STATUS, 32'h0, 32'h1 << FRAMING_ERROR, "no framing error on a good plane");
    expect_minimum(words_checked, 6 * case_words_a[workload], "words");
  endtask

  // outcomes of the reset sweeps, for the log
  int sweep_ok;
  int sweep_core_in_reset;
  int sweep_made;
  int sweep_not_made;

  initial begin
    sweep_ok = 0;
    sweep_core_in_reset = 0;
    sweep_made = 0;
    sweep_not_made = 0;
  end

  // Core reset alone
  // The reset stays low while two requests get CORE_IN_RESET, and a write
  // follows in the first ring cycle after the release.
  task automatic core_reset_in_traffic(string phase);
    logic [31:0] data;
    logic [31:0] unused;
    logic [1:0]  code;
    bit          overrun;
    bit          replied;

    note($sformatf("core reset during %s", phase));
    @(posedge clk);
    #(real'(random_range(1, 99)) * period_ns / 100.0);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_access(1'b0, CONTROL, 32'h0, CODE_CORE_IN_RESET, data);
    ring_access(1'b1, HYPOTHESES, 32'h5, CODE_CORE_IN_RESET, unused);
    sink_hold = 1'b0;
    @(posedge ring_clk);
    #(7.0);
    rst_n = 1'b1;

    ring_transaction(1'b1, HYPOTHESES, 32'ha, code, data, overrun, replied);
    checks++;
    if (ready_rise_edge < 4 || ready_rise_edge > 5) begin
      fail($sformatf("pc_ready rose at clk edge %0d after the core reset, expected edge 4 or 5", ready_rise_edge));
    end
    checks++;
    if (replied && code != CODE_OK && code != CODE_CORE_IN_RESET) begin
      fail($sformatf("write right after the core reset gives code %0d", code));
    end
    register_expect(HYPOTHESES, code == CODE_OK ? 32'ha : 32'h0, 32'h1f, "write right after the core reset");
    register_write(HYPOTHESES, 32'h0);
    after_core_reset();
  endtask

  task automatic expect_cleared_configuration(bit every_register);
    register_expect(CONTROL, 32'h0, 32'h3, "CONTROL after the core reset");
    register_expect(STATUS, 32'h1 << STOPPED, 32'h3f, "STATUS after the core reset");
    register_expect(SCALING, 32'h0, 32'h1f, "SCALING after the core reset");
    register_expect(ACTIVE_HYPOTHESES, 32'h0, 32'h1f, "ACTIVE_HYPOTHESES after the core reset");
    register_expect(ACTIVE_SCALING, 32'h0, 32'h1f, "ACTIVE_SCALING after the core reset");
    for (int index = 0; index < 32; index += every_register ? 1 : 13) begin
      register_expect(WINDOW + 10'(index), 32'h0, 32'hffff, "WINDOW after the core reset");
      register_expect(RANGE_STEP + 10'(index), 32'h0, 32'hffff, "RANGE_STEP after the core reset");
      register_expect(SLOW_STEP + 10'(index), 32'h0, 32'hffff, "SLOW_STEP after the core reset");
      register_expect(PHASE_STEP + 10'(index), 32'h0, 32'hffff, "PHASE_STEP after the core reset");
    end
  endtask

  // Core reset swept over the end of a register read
  // The reply header goes out only after the node has seen the acknowledge
  // rise, lowered its request and seen the acknowledge fall through its
  // synchronizer, which takes at least two ring cycles. The node sees a core
  // reset through a synchronizer too, so no sooner than one ring cycle after
  // the port falls. A reset that reaches the port less than three ring cycles
  // before the undisturbed header therefore comes after the acknowledge, and
  // the reply must carry the read's own code and data.
  task automatic core_reset_at_read_end();
    real         reply_delay;
    real         reset_delay;
    real         latest_withdrawal;
    real         start;
    int          parity;
    int          answered_ok;
    int          withdrawn;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  code;
    bit          overrun;
    bit          replied;

    answered_ok = 0;
    withdrawn = 0;
    for (int step = 0; step < 48; step++) begin
      value = 32'(random_range(1, 31));
      register_write(HYPOTHESES, value);

      // undisturbed read for the timing
      @(posedge ring_clk);
      #(1.0);
      parity = int'(ring_cycle % 2);
      start = $realtime;
      ring_transaction(1'b0, HYPOTHESES, 32'h0, code, data, overrun, replied);
      reply_delay = ring_reply_time - start;

      // the same read at the same clock phase, with the reset
      @(posedge ring_clk);
      #(1.0);
      while (int'(ring_cycle % 2) != parity) begin
        @(posedge ring_clk);
        #(1.0);
      end
      reset_delay = reply_delay - 500.0 + 8.3 * step;
      latest_withdrawal = reply_delay - 4.0 * RING_PERIOD;
      start = $realtime;
      fork
        ring_transaction(1'b0, HYPOTHESES, 32'h0, code, data, overrun, replied);
        begin
          #(reset_delay);
          core_reset_pulse(MINIMUM_RESET);
        end
      join
      checks++;
      if (!replied) begin
        fail($sformatf("no reply to a read with a core reset %0.1f ns after its start", reset_delay));
      end else if (code == CODE_OK) begin
        answered_ok++;
        if (data !== value) begin
          fail($sformatf("read answered OK across a core reset returns %h, expected %h", data, value));
        end
      end else if (code == CODE_CORE_IN_RESET) begin
        withdrawn++;
        if (reset_delay > latest_withdrawal) begin
          fail($sformatf("core reset %0.1f ns before the reply header, after the acknowledge, gives CORE_IN_RESET",
                         reply_delay - reset_delay - RING_PERIOD));
        end
      end else begin
        fail($sformatf("read with a core reset %0.1f ns after its start gives code %0d", reset_delay, code));
      end
      repeat (6) @(posedge ring_clk);
    end
    note($sformatf("core reset at the end of a read: %0d replies OK, %0d CORE_IN_RESET", answered_ok, withdrawn));
    checks++;
    if (answered_ok == 0 || withdrawn == 0) begin
      fail("the reset sweep over a read did not reach both outcomes");
    end
  endtask

  task automatic run_core_reset();
    int          workload;
    longint      accepted;
    logic [31:0] unused;
    workload = load_case("workload");
    if (workload < 0) begin
      return;
    end
    watchdog_us = 3000.0;
    start_with(workload, 1'b1);

    // sticky bits set before the reset
    push_samples(workload, 0, 0, 100, 99);
    wait_source_empty(20.0);
    ring_access(1'b1, TABLE + 10'd9, 32'h0, CODE_REFUSED, unused);
    register_expect(STATUS, 32'hc, 32'hc, "sticky bits before the core reset");

    // in the middle of the input, with pc_valid high through the reset
    push_plane(workload, 0);
    accepted = source_accepted;
    wait (source_accepted >= accepted + 1000);
    core_reset_in_traffic("the input");
    expect_cleared_configuration(1'b1);
    configure(workload, 1'b0, 1'b1);
    wait_source_empty(50.0);
    register_expect(STATUS, 32'h0, 32'h1 << FRAMING_ERROR, "discard of the cut plane");
    send_plane(workload, 1);

    // in the middle of processing
    wait_output_position(output_segment, 0, 20, 100.0);
    core_reset_in_traffic("processing");
    expect_cleared_configuration(1'b0);
    push_framing_tail();
    configure(workload, 1'b0, 1'b1);
    send_plane(workload, 2);

    // with a word held by the detector and the queue full
    wait_output_position(output_segment, 0, 3, 100.0);
    sink_hold = 1'b1;
    repeat (300) @(posedge clk);
    checks++;
    if (det_valid !== 1'b1) begin
      fail("no word is held before the core reset");
    end
    core_reset_in_traffic("a held output word");
    expect_cleared_configuration(1'b0);
    core_reset_at_read_end();
    after_core_reset();
    push_framing_tail();
    configure(workload, 1'b0, 1'b1);
    send_plane(workload, 3);
    send_plane(workload, 0);
    wait_outputs(300.0, "planes after the core resets");
    expect_minimum(words_checked, 2 * case_words_a[workload] + 20 * 11, "words");
  endtask

  // Ring reset alone
  // Asserts the ring reset for its minimum length, starting a given number of
  // ring cycles into a request, then sends a read whose header reaches the
  // node in the first cycle after the synchronized reset has ended.
  task automatic ring_reset_in_request(bit write, logic [9:0] address, logic [31:0] value, int offset);
    logic [15:0] request [$];
    request.push_back(header(1'b0, write, address));
    if (write) begin
      request.push_back(value[31:16]);
      request.push_back(value[15:0]);
    end
    @(posedge ring_clk);
    fork
      ring_send(request);
      begin
        repeat (offset) @(posedge ring_clk);
        #(11.3);
        ring_reset_pulse(MINIMUM_RESET);
      end
    join
    @(posedge ring_clk);
    drop_received_packets();
  endtask

  task automatic ring_reset_sweep(bit write, int length);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] neighbour;
    register_read(WINDOW + 10'd6, neighbour);
    register_read(WINDOW + 10'd5, previous);
    for (int offset = 0; offset <= length + 2; offset++) begin
      value = write ? {16'h0, 16'(random_word())} : previous;
      ring_reset_in_request(write, WINDOW + 10'd5, value, offset);
      register_read(WINDOW + 10'd5, data);
      checks++;
      if (data[15:0] !== previous[15:0] && data[15:0] !== value[15:0]) begin
        fail($sformatf("ring reset %0d cycles into a %s leaves WINDOW[5] at %h, expected %h or %h", offset,
                       access_name(write), data, previous, value));
      end
      if (write && data[15:0] === value[15:0] && value[15:0] !== previous[15:0]) begin
        sweep_made++;
      end
      if (write && data[15:0] === previous[15:0] && value[15:0] !== previous[15:0]) begin
        sweep_not_made++;
      end
      previous = data;
      staged_mirror[WINDOW + 10'd5] = data;
    end
    if (write) begin
      note($sformatf("ring reset sweep over a write: %0d writes made, %0d not made", sweep_made, sweep_not_made));
    end
    register_expect(WINDOW + 10'd6, neighbour, 32'hffff, "neighbour of the swept register");
    register_expect(CONTROL, 32'h1, 32'h3, "CONTROL after the ring resets");
  endtask

  // A staged write held by a decided commit, then a ring reset and a new
  // request to another register. The held write is made once, after the
  // boundary, with its own address and data, and only into the staged copy.
  task automatic held_write_across_ring_reset(int workload);
    int          first;
    logic [31:0] held_value;
    logic [31:0] next_value;
    logic [15:0] packet [$];

    load_staged(workload, 1'b0);
    first = output_segment;
    for (int plane = 0; plane < 3; plane++) begin
      send_plane(workload, plane);
    end

    // With H = 1 the commit is decided at the first point of the next plane.
    wait_output_position(first, 0, 8, 100.0);
    set_control(1'b1, 1'b1);
    wait_output_position(first + 1, 0, 4, 100.0);

    held_value = {16'h0, staged_mirror[WINDOW + 10'd5][15:0] ^ 16'h5a5a};
    next_value = {16'h0, staged_mirror[WINDOW + 10'd6][15:0] ^ 16'h3c3c};
    packet = '{header(1'b0, 1'b1, WINDOW + 10'd5), held_value[31:16], held_value[15:0]};
    ring_send(packet);
    ring_expect_silence(40, "staged write after the decision point");
    #(17.0);
    ring_reset_pulse(MINIMUM_RESET);
    repeat (2) @(posedge ring_clk);
    register_write(WINDOW + 10'd6, next_value);
    note($sformatf("request after the ring reset answered after %0d ring cycles", ring_last_latency));
    register_expect(WINDOW + 10'd5, held_value, 32'hffff_ffff, "staged write held across a ring reset");
    register_expect(WINDOW + 10'd6, next_value, 32'hffff_ffff, "request after the held write");
    staged_mirror[WINDOW + 10'd5] = held_value;
    register_expect(STATUS, 32'h0, 32'h1 << COMMIT_PENDING, "commit after the held write");

    // The planes after the commit still use the values that were staged
    // before the held write.
    load_staged(workload, 1'b0);
    wait_outputs(300.0, "planes around the held write");
  endtask

  task automatic run_ring_reset();
    int          workload;
    int          write_length;
    int          read_length;
    logic [31:0] data;
    logic [31:0] unused;
    logic [15:0] packet [$];
    workload = load_case("workload");
    if (workload < 0) begin
      return;
    end
    watchdog_us = 2000.0;
    start_with(workload, 1'b1);

    // lengths of a plain write and read
    register_write(WINDOW + 10'd5, 32'h1111);
    write_length = ring_last_latency;
    register_read(WINDOW + 10'd5, data);
    read_length = ring_last_latency;
    note($sformatf("a write takes %0d ring cycles and a read %0d", write_length, read_length));

    // in every cycle of a write and of a read
    ring_reset_sweep(1'b1, write_length);
    ring_reset_sweep(1'b0, read_length);

    // a request sent during the reset is ignored
    register_read(WINDOW + 10'd7, data);
    #(9.0);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    packet = '{header(1'b0, 1'b1, WINDOW + 10'd7), 16'h0, 16'h4321};
    ring_send(packet);
    packet = '{header(1'b0, 1'b0, STATUS)};
    ring_send(packet);
    #(13.0);
    ring_rst_n = 1'b1;
    ring_expect_silence(40, "request during the ring reset");
    register_expect(WINDOW + 10'd7, data, 32'hffff, "write sent during the ring reset");

    // A packet that runs across the end of the reset is ignored, even where
    // a later word looks like a header.
    @(posedge ring_clk);
    #(11.0);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(5.0);
    ring_rst_n = 1'b1;
    packet = '{header(1'b0, 1'b1, WINDOW + 10'd7), header(1'b0, 1'b0, STATUS), header(1'b0, 1'b0, CONTROL),
               16'h0, header(1'b0, 1'b0, HYPOTHESES)};
    ring_send(packet);
    ring_expect_silence(40, "packet across the end of the ring reset");
    register_expect(WINDOW + 10'd7, data, 32'hffff, "write across the end of the ring reset");

    held_write_across_ring_reset(workload);

    // ring resets while planes are processed
    for (int plane = 0; plane < 3; plane++) begin
      send_plane(workload, plane);
    end
    for (int pulse = 0; pulse < 6; pulse++) begin
      repeat (random_range(200, 1500)) @(posedge clk);
      #(real'(random_range(1, 49)));
      ring_reset_pulse(MINIMUM_RESET + real'(random_range(0, 300)));
      repeat (3) @(posedge ring_clk);
      register_expect(CONTROL, 32'h1, 32'h3, "CONTROL after a ring reset");
      register_expect(HYPOTHESES, staged_value(workload, 1'b0, HYPOTHESES), 32'h1f, "configuration after a ring reset");
    end
    wait_outputs(300.0, "planes during ring resets");
    expect_minimum(words_checked, 3 * case_words_a[workload], "words");
  endtask

  // Resets at their minimum lengths
  // Random traffic first, then the reset, then a plane that must be right.
  task automatic random_traffic(int workload);
    int planes;
    int reads;
    logic [31:0] data;
    planes = random_range(1, 2);
    source_gap_percent = random_range(0, 40);
    sink_mode = READY_RANDOM;
    sink_ready_percent = random_range(30, 100);
    for (int plane = 0; plane < planes; plane++) begin
      send_plane(workload, random_range(0, case_planes[workload] - 1));
    end
    reads = random_range(1, 6);
    for (int read = 0; read < reads; read++) begin
      register_read(10'(random_range(0, 5)), data);
    end
    repeat (random_range(300, 5000)) @(posedge clk);
    #(real'(random_range(0, 99)) * period_ns / 100.0);
  endtask

  // Drops the input that the random traffic left behind.
  task automatic forget_traffic();
    source_queue.delete();
    sink_mode = READY_ALWAYS;
    source_gap_percent = 0;
  endtask

  task automatic full_operation(int workload, bit core_was_reset, string what);
    if (core_was_reset) begin
      after_core_reset();
      expect_cleared_configuration(1'b0);
    end
    wait_source_empty(50.0);
    drop_received_packets();
    push_framing_tail();
    configure(workload, 1'b0, 1'b1);
    send_plane(workload, random_range(0, case_planes[workload] - 1));
    wait_outputs(200.0, what);
  endtask

  // A table write or read with a core reset of minimum length that starts a
  // given number of core cycles after the request.
  task automatic core_reset_in_table_access(bit write, int entry, logic [31:0] value, int offset, bit with_ring);
    logic [1:0]  code;
    logic [31:0] data;
    logic [31:0] previous;
    bit          overrun;
    bit          replied;
    logic [1:0]  access_code;
    bit          access_replied;
    string       alternative;
    previous = table_mirror[entry];
    replied = 1'b0;
    code = CODE_OK;
    data = 32'h0;
    fork
      if (with_ring) begin
        logic [15:0] request [$];
        request.push_back(header(1'b0, write, TABLE + 10'(entry)));
        if (write) begin
          request.push_back(value[31:16]);
          request.push_back(value[15:0]);
        end
        ring_send(request);
      end else begin
        ring_transaction(write, TABLE + 10'(entry), value, code, data, overrun, replied);
      end
      begin
        @(posedge ring_clk);
        repeat (offset) @(posedge clk);
        #(3.3);
        if (with_ring) begin
          fork
            core_reset_pulse(MINIMUM_RESET);
            ring_reset_pulse(MINIMUM_RESET);
          join
        end else begin
          core_reset_pulse(MINIMUM_RESET);
        end
      end
    join
    checks++;
    if (with_ring) begin
      // A ring reset may cut the reply.
      @(posedge ring_clk);
      drop_received_packets();
    end else if (!replied) begin
      return;
    end else if (code != CODE_OK && code != CODE_CORE_IN_RESET) begin
      fail($sformatf("core reset %0d cycles into a table %s gives code %0d", offset, access_name(write), code));
    end else if (!write && code == CODE_OK && data !== previous) begin
      fail($sformatf("core reset %0d cycles into a table read returns %h, expected %h", offset, data, previous));
    end

    access_code = code;
    access_replied = replied;
    if (replied && code == CODE_OK) begin
      sweep_ok++;
    end
    if (replied && code == CODE_CORE_IN_RESET) begin
      sweep_core_in_reset++;
    end

    // the first request after the reset, then the entry
    ring_transaction(1'b0, TABLE + 10'(entry), 32'h0, code, data, overrun, replied);
    checks++;
    if (replied && code != CODE_OK && code != CODE_CORE_IN_RESET) begin
      fail($sformatf("first table read after the reset gives code %0d", code));
    end
    register_read(TABLE + 10'(entry), data);
    checks++;
    alternative = "";
    if (write) begin
      alternative = $sformatf(" or %h", value);
    end
    if (data !== previous && !(write && data === value)) begin
      fail($sformatf("core reset %0d cycles into a table %s leaves entry %0d at %h, expected %h%s", offset,
                     access_name(write), entry, data, previous, alternative));
    end
    if (write && data === value && value !== previous) begin
      sweep_made++;
    end
    if (write && data === previous && value !== previous) begin
      sweep_not_made++;
    end
    if (write && access_replied && access_code == CODE_OK && !with_ring && data !== value) begin
      fail($sformatf("table write acknowledged OK across a core reset was not made (entry %0d)", entry));
    end
    table_mirror[entry] = data;
  endtask

  task automatic run_reset_length();
    int workload;
    int entry;
    workload = load_case("workload");
    if (workload < 0) begin
      return;
    end
    watchdog_us = 4000.0;
    start_with(workload, 1'b1);

    // core reset alone
    note("core reset alone");
    random_traffic(workload);
    core_reset_pulse(MINIMUM_RESET);
    forget_traffic();
    full_operation(workload, 1'b1, "plane after a core reset of minimum length");

    // ring reset alone, while a plane goes on
    note("ring reset alone");
    send_plane(workload, 1);
    repeat (random_range(300, 1500)) @(posedge clk);
    #(real'(random_range(0, 99)) / 10.0);
    ring_reset_pulse(MINIMUM_RESET);
    repeat (3) @(posedge ring_clk);
    register_expect(HYPOTHESES, staged_value(workload, 1'b0, HYPOTHESES), 32'h1f, "configuration after a ring reset");
    wait_outputs(200.0, "plane across a ring reset of minimum length");

    // both together, then overlapping
    note("both resets together");
    random_traffic(workload);
    fork
      core_reset_pulse(MINIMUM_RESET);
      ring_reset_pulse(MINIMUM_RESET);
    join
    forget_traffic();
    full_operation(workload, 1'b1, "plane after both resets together");
    note("overlapping resets");
    random_traffic(workload);
    fork
      core_reset_pulse(MINIMUM_RESET);
      begin
        #(73.0);
        ring_reset_pulse(MINIMUM_RESET);
      end
    join
    forget_traffic();
    full_operation(workload, 1'b1, "plane after overlapping resets");

    // A core reset of minimum length in every core cycle of a table write and
    // of a table read, which only a stopped block accepts.
    stop_processing(300.0);
    entry = random_range(0, 255);
    for (int offset = 0; offset < 80; offset++) begin
      core_reset_in_table_access(1'b1, entry, random_word(), offset, 1'b0);
    end
    for (int offset = 0; offset < 80; offset++) begin
      core_reset_in_table_access(1'b0, entry, 32'h0, offset, 1'b0);
    end

    note($sformatf("core reset sweep: %0d replies OK, %0d CORE_IN_RESET, %0d writes made, %0d not made",
                   sweep_ok, sweep_core_in_reset, sweep_made, sweep_not_made));

    // both resets in every ring cycle of a table write
    sweep_made = 0;
    sweep_not_made = 0;
    for (int offset = 0; offset < 80; offset += 4) begin
      core_reset_in_table_access(1'b1, entry, random_word(), offset, 1'b1);
    end
    note($sformatf("sweep of both resets: %0d writes made, %0d not made", sweep_made, sweep_not_made));
    after_core_reset();
    full_operation(workload, 1'b1, "plane after the reset sweeps");
  endtask

  // Ring protocol
  task automatic run_ring_protocol();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] unused;
    logic [1:0]  code;
    bit          overrun;
    bit          replied;
    logic [15:0] packet [$];
    logic [15:0] reply [$];
    bit          received;
    logic [9:0]  staged_registers [$];
    logic [9:0]  missing [$];

    watchdog_us = 1500.0;
    reset_both();
    register_expect(STATUS, 32'h1 << STOPPED, 32'h3f, "STATUS after reset");

    // staged registers read back their fields
    staged_registers = '{HYPOTHESES, SCALING, WINDOW, WINDOW + 10'd17, WINDOW + 10'd31, RANGE_STEP, RANGE_STEP + 10'd31,
                         SLOW_STEP + 10'd9, PHASE_STEP + 10'd22, PHASE_STEP + 10'd31};
    foreach (staged_registers[index]) begin
      logic [31:0] mask;
      mask = staged_registers[index] < WINDOW ? 32'h1f : 32'hffff;
      register_write(staged_registers[index], 32'hffff_ffff);
      register_expect(staged_registers[index], mask, 32'hffff_ffff, "staged register written with ones");
      value = random_word();
      register_write(staged_registers[index], value);
      register_expect(staged_registers[index], value & mask, 32'hffff_ffff, "staged register");
    end

    // every staged register keeps its own value
    for (int address = HYPOTHESES; address < PHASE_STEP + 32; address++) begin
      if (address == HYPOTHESES || address == SCALING || address >= WINDOW) begin
        register_write(10'(address), random_word());
      end
    end
    for (int address = HYPOTHESES; address < PHASE_STEP + 32; address++) begin
      logic [31:0] mask;
      mask = address < WINDOW ? 32'h1f : 32'hffff;
      if (address == HYPOTHESES || address == SCALING || address >= WINDOW) begin
        register_expect(10'(address), staged_mirror[address] & mask, 32'hffff_ffff,
                        "staged register after all were written");
      end
    end

    // read-only registers ignore writes
    register_write(ACTIVE_HYPOTHESES, 32'h1f);
    register_write(ACTIVE_SCALING, 32'h1f);
    register_expect(ACTIVE_HYPOTHESES, 32'h0, 32'hffff_ffff, "ACTIVE_HYPOTHESES after a write");
    register_expect(ACTIVE_SCALING, 32'h0, 32'hffff_ffff, "ACTIVE_SCALING after a write");
    register_write(STATUS, 32'hffff_ffff);
    register_expect(STATUS, 32'h1 << STOPPED, 32'hffff_ffff, "STATUS after writing ones");
    register_expect(CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after reset");

    // the table while stopped
    for (int entry = 0; entry < 256; entry += 51) begin
      value = random_word();
      register_write(TABLE + 10'(entry), value);
      register_expect(TABLE + 10'(entry), value, 32'hffff_ffff, "table entry");
    end

    // addresses without a register
    missing = '{10'h006, 10'h01f, 10'h0a0, 10'h0ff, 10'h200, 10'h3ff};
    foreach (missing[index]) begin
      ring_access(1'b0, missing[index], 32'h0, CODE_NO_REGISTER, data);
      ring_access(1'b1, missing[index], 32'hffff_ffff, CODE_NO_REGISTER, unused);
    end
    register_expect(CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after writes to missing registers");

    // malformed requests
    register_write(WINDOW + 10'd9, 32'h0000_1357);
    packet = '{header(1'b0, 1'b0, WINDOW + 10'd9), 16'h0};
    ring_send(packet);
    packet = '{header(1'b0, 1'b1, WINDOW + 10'd9), 16'h0};
    ring_send(packet);
    packet = '{header(1'b0, 1'b1, WINDOW + 10'd9), 16'h0, 16'h2468, 16'h0};
    ring_send(packet);
    packet = '{header(1'b0, 1'b0, WINDOW + 10'd9), 16'h0, 16'h0};
    ring_send(packet);
    ring_expect_silence(60, "malformed requests");
    register_expect(WINDOW + 10'd9, 32'h1357, 32'hffff_ffff, "register after malformed writes");

    // foreign packets and replies pass through one cycle later
    ring_forward_check = 1'b1;
    for (int node = 0; node < 16; node++) begin
      packet.delete();
      for (int word = 0; word <= node % 5; word++) begin
        packet.push_back(word == 0 ? header(node == 3, random_word() % 2, 10'(random_word()), 4'(node))
                                   : 16'(random_word()));
      end
      if (node != 3) begin
        ring_send(packet);
      end
      packet[0][11] = 1'b1;
      ring_send(packet);
    end
    repeat (3) @(posedge ring_clk);
    ring_forward_check = 1'b0;
    checks++;
    if (ring_received_lengths.size() != 31) begin
      fail($sformatf("%0d of 31 foreign packets came through", ring_received_lengths.size()));
    end
    drop_received_packets();

    // a request right behind another is lost and reported
    packet = '{header(1'b0, 1'b0, WINDOW + 10'd9)};
    ring_send(packet);
    packet = '{header(1'b0, 1'b1, WINDOW + 10'd9), 16'h0, 16'h0bad};
    ring_send(packet);
    ring_receive(reply, received, ring_timeout_us);
    checks++;
    if (!received || reply.size() != 4 || reply[0] !== header(1'b1, 1'b0, WINDOW + 10'd9)
        || reply[1] !== 16'h8000 || {reply[2], reply[3]} !== 32'h1357) begin
      fail($sformatf("reply to a read with a request behind it: %0d words, header %h, status %h",
                     reply.size(), reply.size() > 0 ? reply[0] : 16'h0, reply.size() > 1 ? reply[1] : 16'h0));
    end
    ring_expect_silence(30, "request lost behind another");
    ring_transaction(1'b0, WINDOW + 10'd9, 32'h0, code, data, overrun, replied);
    checks++;
    if (!replied || overrun || code != CODE_OK || data !== 32'h1357) begin
      fail($sformatf("read after the overrun: code %0d, overrun %0d, data %h", code, overrun, data));
    end

    // a request while the reply is being sent
    packet = '{header(1'b0, 1'b0, HYPOTHESES)};
    ring_send(packet);
    wait (ring_out_valid === 1'b1);
    @(posedge ring_clk);
    packet = '{header(1'b0, 1'b1, WINDOW + 10'd9), 16'h0, 16'h0bad};
    ring_send(packet);
    ring_receive(reply, received, ring_timeout_us);
    checks++;
    if (!received || reply.size() != 4 || reply[1][15]) begin
      fail("reply during which a request arrived is wrong or already reports the overrun");
    end
    ring_expect_silence(30, "request during a reply");
    ring_transaction(1'b0, WINDOW + 10'd9, 32'h0, code, data, overrun, replied);
    checks++;
    if (!replied || !overrun || data !== 32'h1357) begin
      fail($sformatf("next reply after a request lost during a reply: overrun %0d, data %h", overrun, data));
    end
    ring_transaction(1'b0, WINDOW + 10'd9, 32'h0, code, data, overrun, replied);
    checks++;
    if (!replied || overrun) begin
      fail("the overrun bit is reported twice");
    end
  endtask

  // Input flow
  task automatic run_input_flow();
    int     multi;
    int     workload;
    longint stalled;
    multi = load_case("multi");
    workload = load_case("workload");
    if (multi < 0 || workload < 0) begin
      return;
    end
    watchdog_us = 3000.0;

    // both sets fill while stopped, and the third plane waits
    start_with(multi, 1'b0);
    source_gap_percent = 30;
    send_plane(multi, 0);
    send_plane(multi, 1);
    send_plane(multi, 0);
    wait (source_accepted >= 1 + 2 * SAMPLES);
    repeat (3000) @(posedge clk);
    checks++;
    if (source_accepted != 1 + 2 * SAMPLES || pc_ready !== 1'b0 || pc_valid !== 1'b1) begin
      fail($sformatf("stopped with both sets full, the input took %0d samples and pc_ready is %b",
                     source_accepted - 1, pc_ready));
    end
    register_expect(STATUS, (32'h1 << STOPPED) | (32'h1 << WRITE_FULL), (32'h1 << STOPPED) | (32'h1 << WRITE_FULL),
                    "both sets full while stopped");

    // run: the third plane waits while both sets are busy
    stalled = source_stalled;
    set_control(1'b1, 1'b0);
    wait_outputs(600.0, "planes held while stopped");
    expect_minimum(source_stalled - stalled, 1000, "cycles with a sample held while both sets were busy");

    // planes slower than processing, with random gaps
    configure(workload, 1'b0, 1'b1);
    source_gap_percent = 50;
    send_plane(workload, 2);
    send_plane(workload, 3);
    wait_outputs(300.0, "planes with gaps");
    source_gap_percent = 5;
    send_plane(workload, 0);
    send_plane(workload, 1);
    wait_outputs(300.0, "planes with few gaps");
    expect_minimum(words_checked, 3 * case_words_a[multi] + 4 * case_words_a[workload], "words");
  endtask

  // One process per run keeps each simulated process to a moderate size.
  // The processes wait one step first, because a random start state may
  // hold run_started high before its initial value is set.
  bit run_started;
  bit run_ended;

  initial begin
    run_started = 1'b0;
    run_ended = 1'b0;
    #1;
    wait (run_started);
    checks++;
    if (!(test_name inside {"workload", "hypotheses", "edges", "backpressure", "commit", "stop_table", "framing", "core_reset", "ring_reset", "reset_length", "ring_protocol", "input_flow"})) begin
      fail($sformatf("unknown run %s", test_name));
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "hypotheses") begin
      run_hypotheses();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "edges") begin
      run_edges();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "commit") begin
      run_commit();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "stop_table") begin
      run_stop_table();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "framing") begin
      run_framing();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "reset_length") begin
      run_reset_length();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "ring_protocol") begin
      run_ring_protocol();
      run_ended = 1'b1;
    end
  end

  initial begin
    #1;
    wait (run_started);
    if (test_name == "input_flow") begin
      run_input_flow();
      run_ended = 1'b1;
    end
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 32'h1234_5678);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    #1;
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    run_started = 1'b1;
    wait (run_ended);

    // nothing may be left over
    repeat (200) @(posedge clk);
    checks++;
    if (segment_base_a.size() > 0) begin
      fail($sformatf("%0d planes of detector words never arrived", segment_base_a.size()));
    end
    if (ring_received_lengths.size() > 0 || ring_packet.size() > 0) begin
      fail("an unexpected packet is left on ring_out");
    end
    finish_run();
  end

endmodule
