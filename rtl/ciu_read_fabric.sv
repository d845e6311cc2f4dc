// Read fabric: captures the read data of the eight banks and the table, then steers the four
// banks of the point's set into the lane's neighbours s00, s01, s10 and s11 by the parity of the
// point's cell and pulse, with out-of-range neighbours forced to zero. The capture registers sit
// at the macros' read pins, and the steering register sits at the lane's input, so the long
// buses get a whole cycle. Point information follows the reads through the same stages.
module ciu_read_fabric (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // point information at the read address stage
  input  logic             point_valid,
  input  logic             point_first,
  input  logic             point_last,
  input  logic             point_set,
  input  logic             point_cell_parity,
  input  logic             point_pulse_parity,
  input  logic [3:0]       point_in_range,
  input  logic [7:0]       point_fx,
  input  logic [7:0]       point_fy,
  input  logic [15:0]      point_window,
  input  logic [4:0]       point_scale,
  input  logic [10:0]      point_tag,
  input  logic [3:0]       read_select_a,
  input  logic [3:0]       read_select_b,

  // macro read ports
  input  logic [3:0][31:0] bank_data_a,
  input  logic [3:0][31:0] bank_data_b,
  input  logic [31:0]      table_data,

  // set release and stop tracking
  output logic             capture_pending,
  output logic             release_valid,
  output logic             release_set,

  // lane input
  output logic             lane_valid,
  output logic             lane_first,
  output logic [31:0]      lane_s00,
  output logic [31:0]      lane_s01,
  output logic [31:0]      lane_s10,
  output logic [31:0]      lane_s11,
  output logic [7:0]       lane_fx,
  output logic [7:0]       lane_fy,
  output logic [31:0]      lane_trig,
  output logic [15:0]      lane_window,
  output logic [4:0]       lane_scale,
  output logic [11:0]      lane_tag
);

  // macro access stage
  logic        access_valid;
  logic        access_first;
  logic        access_last;
  logic        access_set;
  logic        access_cell_parity;
  logic        access_pulse_parity;
  logic [3:0]  access_in_range;
  logic [7:0]  access_fx;
  logic [7:0]  access_fy;
  logic [15:0] access_window;
  logic [4:0]  access_scale;
  logic [10:0] access_tag;
  logic [3:0]  capture_a;
  logic [3:0]  capture_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_last <= 1'b0;
      capture_a <= 4'b0000;
      capture_b <= 4'b0000;
    end else begin
      access_valid <= point_valid;
      access_first <= point_first;
      access_last <= point_last;
      capture_a <= read_select_a;
      capture_b <= read_select_b;
    end
  end

  always_ff @(posedge clk) begin
    access_set <= point_set;
    access_cell_parity <= point_cell_parity;
    access_pulse_parity <= point_pulse_parity;
    access_in_range <= point_in_range;
    access_fx <= point_fx;
    access_fy <= point_fy;
    access_window <= point_window;
    access_scale <= point_scale;
    access_tag <= point_tag;
  end

  assign capture_pending = access_valid;

  // Capture registers take dout1 with nothing in front: the data settles only about 4 ns
  // after the falling edge. Each is clocked only in the cycle after its bank was read.
  logic [3:0][31:0] captured_a;
  logic [3:0][31:0] captured_b;
  logic [31:0]      captured_table;

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    logic        capture_a_clk;
    logic        capture_b_clk;
    logic [31:0] word_a;
    logic [31:0] word_b;

    ciu_clock_gate u_gate_a (
      .clk       (clk),
      .enable    (capture_a[bank]),
      .scan_en   (scan_en),
      .gated_clk (capture_a_clk)
    );

    ciu_clock_gate u_gate_b (
      .clk       (clk),
      .enable    (capture_b[bank]),
      .scan_en   (scan_en),
      .gated_clk (capture_b_clk)
    );

    always_ff @(posedge capture_a_clk) begin
      word_a <= bank_data_a[bank];
    end

    always_ff @(posedge capture_b_clk) begin
      word_b <= bank_data_b[bank];
    end

    assign captured_a[bank] = word_a;
    assign captured_b[bank] = word_b;
  end

  logic capture_table_clk;

  ciu_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_table_clk)
  );

  always_ff @(posedge capture_table_clk) begin
    captured_table <= table_data;
  end

  // capture stage
  logic        held_valid;
  logic        held_first;
  logic        held_last;
  logic        held_set;
  logic        held_cell_parity;
  logic        held_pulse_parity;
  logic [3:0]  held_in_range;
  logic [7:0]  held_fx;
  logic [7:0]  held_fy;
  logic [15:0] held_window;
  logic [4:0]  held_scale;
  logic [10:0] held_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_last <= 1'b0;
    end else begin
      held_valid <= access_valid;
      held_first <= access_first;
      held_last <= access_last;
    end
  end

  always_ff @(posedge clk) begin
    held_set <= access_set;
    held_cell_parity <= access_cell_parity;
    held_pulse_parity <= access_pulse_parity;
    held_in_range <= access_in_range;
    held_fx <= access_fx;
    held_fy <= access_fy;
    held_window <= access_window;
    held_scale <= access_scale;
    held_tag <= access_tag;
  end

  // The set's last read is in its capture register now, so the set can be refilled.
  assign release_valid = held_valid & held_last;
  assign release_set = held_set;

  // steering
  logic [3:0][31:0] set_data;
  logic [3:0][31:0] neighbour;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!held_in_range[bank]) begin
        set_data[bank] = 32'd0;
      end else if (held_set) begin
        set_data[bank] = captured_b[bank];
      end else begin
        set_data[bank] = captured_a[bank];
      end
    end

    // Bank number is 2 * cell parity + pulse parity. Neighbour s01 is one cell up and s10
    // one pulse up, so they come from the banks of opposite cell and pulse parity.
    neighbour[0] = set_data[{held_cell_parity, held_pulse_parity}];
    neighbour[1] = set_data[{~held_cell_parity, held_pulse_parity}];
    neighbour[2] = set_data[{held_cell_parity, ~held_pulse_parity}];
    neighbour[3] = set_data[{~held_cell_parity, ~held_pulse_parity}];
  end

  // Planes alternate between the sets from set A on, so the set bit is also the least bit of
  // the plane count in the tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      lane_valid <= held_valid;
      lane_first <= held_first;
    end
  end

  always_ff @(posedge clk) begin
    lane_s00 <= neighbour[0];
    lane_s01 <= neighbour[1];
    lane_s10 <= neighbour[2];
    lane_s11 <= neighbour[3];
    lane_fx <= held_fx;
    lane_fy <= held_fy;
    lane_trig <= captured_table;
    lane_window <= held_window;
    lane_scale <= held_scale;
    lane_tag <= {held_set, held_tag};
  end

  // checks
  cell_enters_whole: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lane_valid && !lane_first |-> $past(lane_valid));
  reads_match_point: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (|capture_a || |capture_b) |-> access_valid);

endmodule
