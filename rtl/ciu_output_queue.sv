// Output queue: packs the lane's bin magnitudes three to a word with the cell's tag, keeps the
// words in a queue and hands them to the detector from an output register. The address
// generator starts a cell only when the queue has room for that cell's 11 words on top of the
// words already stored and those still owed by cells in flight. det_ready reaches only the
// enables of the output register and of the read pointer.
module ciu_output_queue #(
  parameter int DEPTH = 44
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_valid,
  input  logic        lane_first,
  input  logic [15:0] lane_mag,
  input  logic [11:0] lane_tag,
  input  logic        cell_start,
  output logic        room_for_cell,
  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready
);

  localparam int WORDS_PER_CELL = 11;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // packing
  logic [4:0]  bin;
  logic [1:0]  slot;
  logic [3:0]  word;
  logic [4:0]  bin_now;
  logic [1:0]  slot_now;
  logic [3:0]  word_now;
  logic [15:0] slot0;
  logic [15:0] slot1;
  logic        push;
  logic [63:0] push_word;

  assign bin_now = lane_first ? 5'd0 : bin;
  assign slot_now = lane_first ? 2'd0 : slot;
  assign word_now = lane_first ? 4'd0 : word;
  assign push = lane_valid & ((slot_now == 2'd2) | (bin_now == 5'd31));

  always_comb begin
    if (bin_now == 5'd31) begin
      push_word = {lane_tag, word_now, 16'd0, lane_mag, slot0};
    end else begin
      push_word = {lane_tag, word_now, lane_mag, slot1, slot0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= 5'd0;
      slot <= 2'd0;
      word <= 4'd0;
    end else if (lane_valid) begin
      bin <= bin_now + 5'd1;
      if (slot_now == 2'd2) begin
        slot <= 2'd0;
        word <= word_now + 4'd1;
      end else begin
        slot <= slot_now + 2'd1;
        word <= word_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid && slot_now == 2'd0) begin
      slot0 <= lane_mag;
    end
    if (lane_valid && slot_now == 2'd1) begin
      slot1 <= lane_mag;
    end
  end

  // pointers
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     write_lap;
  logic [DEPTH-1:0]         read_row;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     read_lap;
  logic                     not_empty;
  logic                     load_output;
  logic                     pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_lap <= 1'b0;
    end else if (push) begin
      if (write_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
        write_pointer <= '0;
        write_lap <= ~write_lap;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // The read pointer is one-hot. A binary pointer with det_ready as its enable is folded by
  // synthesis into an incrementer with det_ready on the carry, which misses the port budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= DEPTH'(1);
      read_lap <= 1'b0;
    end else if (pop) begin
      read_row <= {read_row[DEPTH-2:0], read_row[DEPTH-1]};
      read_lap <= read_lap ^ read_row[DEPTH-1];
    end
  end

  always_comb begin
    read_pointer = '0;
    for (int row = 0; row < DEPTH; row++) begin
      if (read_row[row]) begin
        read_pointer = read_pointer | POINTER_WIDTH'(row);
      end
    end
  end

  assign not_empty = (write_pointer != read_pointer) | (write_lap != read_lap);
  assign load_output = det_ready | ~det_valid;
  assign pop = load_output & not_empty;

  // storage, one gated row per word
  logic [DEPTH-1:0][63:0] storage;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic        row_clk;
    logic [63:0] row_word;

    ciu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_WIDTH'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= push_word;
    end

    assign storage[row] = row_word;
  end

  // output register
  logic [63:0] head_word;

  always_comb begin
    head_word = 64'd0;
    for (int row = 0; row < DEPTH; row++) begin
      if (read_row[row]) begin
        head_word = head_word | storage[row];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else if (load_output) begin
      det_valid <= not_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      det_data <= head_word;
    end
  end

  // credits
  logic [COUNT_WIDTH-1:0] stored;
  logic [COUNT_WIDTH-1:0] owed;
  logic [COUNT_WIDTH:0]   committed;

  always_comb begin
    if (write_lap == read_lap) begin
      stored = COUNT_WIDTH'(write_pointer) - COUNT_WIDTH'(read_pointer);
    end else begin
      stored = COUNT_WIDTH'(DEPTH) + COUNT_WIDTH'(write_pointer) - COUNT_WIDTH'(read_pointer);
    end
  end

  logic [COUNT_WIDTH-1:0] owed_added;
  logic [COUNT_WIDTH-1:0] owed_paid;

  assign owed_added = cell_start ? COUNT_WIDTH'(WORDS_PER_CELL) : '0;
  assign owed_paid = push ? COUNT_WIDTH'(1) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + owed_added - owed_paid;
    end
  end

  assign committed = (COUNT_WIDTH + 1)'(stored) + (COUNT_WIDTH + 1)'(owed);
  assign room_for_cell = (committed <= (COUNT_WIDTH + 1)'(DEPTH - WORDS_PER_CELL));

  // checks
  never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    committed <= (COUNT_WIDTH + 1)'(DEPTH));
  no_word_without_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> owed != '0);
  start_only_with_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cell_start |-> room_for_cell);
  bins_arrive_whole: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lane_valid && !lane_first |-> $past(lane_valid) && bin != 5'd0);
  read_pointer_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot(read_row) |=> $onehot(read_row));
  output_holds_without_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    det_valid && !det_ready |=> det_valid && $stable(det_data));

endmodule
