// Ping-pong state of the two sample sets and the pc_ready flag

module ciu_plane_control (
  input  logic clk,
  input  logic rst_n,
  input  logic plane_done,
  input  logic plane_start,
  input  logic release_valid,
  input  logic release_set,
  output logic pc_ready,
  output logic write_set,
  output logic read_next_set,
  output logic next_plane_full,
  output logic reading,
  output logic write_full
);

  // Set 0 is A and set 1 is B. A set is free when it is neither full nor being read.
  logic [1:0] full;
  logic [1:0] busy_reading;
  logic [1:0] full_next;
  logic [1:0] reading_next;
  logic [1:0] free_next;
  logic       write_set_next;
  logic       read_next_set_next;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      full_next[set] = (full[set] & ~(plane_start & (read_next_set == set[0])))
                     | (plane_done & (write_set == set[0]));
      reading_next[set] = (busy_reading[set] & ~(release_valid & (release_set == set[0])))
                        | (plane_start & (read_next_set == set[0]));
      free_next[set] = ~full_next[set] & ~reading_next[set];
    end
  end

  // The input stage moves to the other set as soon as its own is taken,
  // so a full set followed by a free one costs no idle cycle.
  always_comb begin
    write_set_next = write_set;
    if (!free_next[write_set] && free_next[~write_set]) begin
      write_set_next = ~write_set;
    end
  end

  assign read_next_set_next = read_next_set ^ plane_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      busy_reading <= 2'b00;
      write_set <= 1'b0;
      read_next_set <= 1'b0;
      pc_ready <= 1'b0;
    end else begin
      full <= full_next;
      busy_reading <= reading_next;
      write_set <= write_set_next;
      read_next_set <= read_next_set_next;
      pc_ready <= free_next[write_set_next];
    end
  end

  assign next_plane_full = full[read_next_set];
  assign reading = |busy_reading;
  assign write_full = full[write_set];

  // checks
  set_never_full_and_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (full & busy_reading) == 2'b00);
  ready_only_for_free_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pc_ready |-> !full[write_set] && !busy_reading[write_set]);
  done_only_into_free_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    plane_done |-> pc_ready);
  start_only_on_full_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    plane_start |-> full[read_next_set]);
  release_only_of_read_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    release_valid |-> busy_reading[release_set]);

endmodule
