`timescale 1ns/1ps

// Ring access times at chosen clock periods (+clk_ns, +ring_ns, +rounds)
module ring_access_time;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire         pc_ready;
  wire         det_valid;
  wire  [63:0] det_data;
  wire  [7:0]  scan_out;
  real         clk_ns;
  real         ring_ns;
  int          rounds;

  neckar_ciu dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n, .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00),
    .scan_out, .pc_valid(1'b0), .pc_ready, .pc_data(32'h0), .pc_last(1'b0), .det_valid,
    .det_ready(1'b1), .det_data, .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data
  );

  // clocks
  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_ns)) clk_ns = 10.0;
    forever begin
      #(clk_ns / 2.0) clk = 1'b1;
      #(clk_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("ring_ns=%f", ring_ns)) ring_ns = 50.0;
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #(ring_ns / 2.0) ring_clk = 1'b0;
      #(ring_ns / 2.0);
    end
  end

  // Counts per kind of access: reply header after the idle cycle, and the
  // whole transaction from the request header to the last reply word.
  string kind;
  int    header_count[string][int];
  int    span_count[string][int];
  longint cycle = 0;
  longint first_word = -1;
  longint idle_cycle = -1;
  logic   previous_in = 1'b0;
  logic   previous_out = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && !previous_in) first_word = cycle;
    if (previous_in && !ring_in_valid) idle_cycle = cycle;
    if (ring_out_valid && !previous_out && ring_out_data[15:11] == 5'b00111) begin
      header_count[kind][int'(cycle - idle_cycle)]++;
    end
    if (previous_out && !ring_out_valid && first_word >= 0) begin
      span_count[kind][int'(cycle - first_word)]++;
      first_word = -1;
    end
    previous_in = ring_in_valid;
    previous_out = ring_out_valid;
    cycle++;
  end

  task automatic send(input string name, input logic [15:0] words[$]);
    kind = name;
    foreach (words[index]) begin
      @(posedge ring_clk);
      #1 ring_in_valid = 1'b1;
      ring_in_data = words[index];
    end
    @(posedge ring_clk);
    #1 ring_in_valid = 1'b0;
    repeat (30 + $urandom % 17) @(posedge ring_clk);
  endtask

  function automatic logic [15:0] header(input logic write, input logic [9:0] address);
    return {4'h3, 1'b0, write, address};
  endfunction

  function automatic string counts(input int table_of[int]);
    string text = "";
    foreach (table_of[value]) text = {text, $sformatf(" %0d:%0d", value, table_of[value])};
    return text;
  endfunction

  // After the core reset RUN is 0 and STOPPED 1, so table accesses are
  // performed until RUN is written, and refused after.
  initial begin
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 2000;
    #500 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2000;
    for (int round = 0; round < rounds; round++) begin
      send("register read", '{header(1'b0, 10'h002)});
      send("register write", '{header(1'b1, 10'h003), 16'h0000, 16'h0001});
      send("no register", '{header(1'b0, 10'h006)});
      send("table read", '{header(1'b0, 10'h105)});
      send("table write", '{header(1'b1, 10'h105), 16'h1234, 16'h5678});
    end
    send("run", '{header(1'b1, 10'h000), 16'h0000, 16'h0001});
    for (int round = 0; round < rounds; round++) begin
      send("refused read", '{header(1'b0, 10'h105)});
      send("refused write", '{header(1'b1, 10'h105), 16'h1234, 16'h5678});
    end
    foreach (header_count[name]) begin
      if (name != "run") begin
        $display("clk %0.3f ns ring %0.3f ns %s, header%s span%s", clk_ns, ring_ns, name,
                 counts(header_count[name]), counts(span_count[name]));
      end
    end
    $finish;
  end
endmodule
