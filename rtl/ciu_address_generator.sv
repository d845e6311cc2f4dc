// Address generator: steps hypothesis, cell and pulse, accumulates the range, slow-time and
// phase positions and turns them into per-bank read addresses, weights and a table address.
// Cells start only on the boundary of a free-running 32-cycle frame, and only when the output
// queue has room for them, so a cell always issues its 32 points back to back. The start of the
// next frame is decided in frame cycle 30 and registered, so the accumulators load from registers.
module ciu_address_generator (
  input  logic              clk,
  input  logic              rst_n,

  // control and active configuration
  input  logic              run,
  input  logic [4:0]        active_hypotheses,
  input  logic [4:0]        active_scale,
  output logic [4:0]        window_index,
  input  logic [15:0]       window,
  output logic [4:0]        step_index,
  input  logic [15:0]       range_step,
  input  logic [15:0]       slow_step,
  input  logic [15:0]       phase_step,
  input  logic [15:0]       staged_range_step,
  input  logic [15:0]       staged_slow_step,
  input  logic [15:0]       staged_phase_step,
  input  logic              commit_pending,
  input  logic              commit_apply,
  output logic              decision,
  output logic              boundary,
  output logic              idle_apply_allowed,
  output logic              stopped,

  // sets and output queue
  input  logic              next_plane_full,
  input  logic              read_next_set,
  output logic              plane_start,
  input  logic              room_for_cell,
  output logic              cell_start,
  input  logic              capture_pending,

  // bank and table reads
  output logic [3:0]        read_select_a,
  output logic [3:0][8:0]   read_address_a,
  output logic [3:0]        read_select_b,
  output logic [3:0][8:0]   read_address_b,
  output logic              table_read_select,
  output logic [7:0]        table_read_address,

  // point information, aligned with the read addresses
  output logic              point_valid,
  output logic              point_first,
  output logic              point_last,
  output logic              point_set,
  output logic              point_cell_parity,
  output logic              point_pulse_parity,
  output logic [3:0]        point_in_range,
  output logic [7:0]        point_fx,
  output logic [7:0]        point_fy,
  output logic [15:0]       point_window,
  output logic [4:0]        point_scale,
  output logic [10:0]       point_tag
);

  // frame counter
  logic [4:0] frame;
  logic       decide;
  logic       frame_end;

  assign decide = (frame == 5'd30);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 5'd0;
      frame_end <= 1'b0;
    end else begin
      frame <= frame + 5'd1;
      frame_end <= decide;
    end
  end

  // position in the plane
  logic       issuing;
  logic       plane_open;
  logic [4:0] hypothesis;
  logic [5:0] range_cell;
  logic       read_set;
  logic       last_hypothesis;
  logic       last_cell_of_plane;
  logic       more_in_plane;

  assign last_hypothesis = (hypothesis == active_hypotheses);
  assign last_cell_of_plane = (range_cell == 6'd63) & last_hypothesis;
  assign more_in_plane = plane_open & ~last_cell_of_plane;

  // start decision
  logic       want_start;
  logic       start_pending;
  logic       start_hypothesis;
  logic       start_plane;
  logic [5:0] start_range_cell;

  always_comb begin
    if (more_in_plane) begin
      want_start = (range_cell != 6'd63) | run;
    end else begin
      want_start = run & next_plane_full;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_hypothesis <= 1'b0;
      start_plane <= 1'b0;
      start_range_cell <= 6'd0;
    end else begin
      start_pending <= decide & want_start & room_for_cell;
      if (decide) begin
        start_hypothesis <= more_in_plane & (range_cell == 6'd63);
        start_plane <= ~more_in_plane;
        if (more_in_plane && range_cell != 6'd63) begin
          start_range_cell <= range_cell + 6'd1;
        end else begin
          start_range_cell <= 6'd0;
        end
      end
    end
  end

  assign cell_start = frame_end & start_pending;
  assign plane_start = cell_start & start_plane;
  assign boundary = issuing & frame_end & last_cell_of_plane;
  assign idle_apply_allowed = ~plane_open & ~(start_pending & start_plane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      plane_open <= 1'b0;
      hypothesis <= 5'd0;
      range_cell <= 6'd0;
      read_set <= 1'b0;
    end else if (frame_end) begin
      issuing <= start_pending;
      if (start_pending) begin
        range_cell <= start_range_cell;
        if (start_hypothesis) begin
          hypothesis <= hypothesis + 5'd1;
        end
        if (start_plane) begin
          hypothesis <= 5'd0;
          read_set <= read_next_set;
        end
      end
      if (start_pending && start_plane) begin
        plane_open <= 1'b1;
      end else if (boundary) begin
        plane_open <= 1'b0;
      end
    end
  end

  // hypothesis steps
  logic               first_point;
  logic signed [15:0] next_range_step;
  logic signed [15:0] next_slow_step;
  logic        [15:0] next_phase_step;
  logic signed [15:0] range_step_now;
  logic signed [15:0] slow_step_now;
  logic        [15:0] phase_step_now;

  assign first_point = issuing & (frame == 5'd0) & (range_cell == 6'd0);
  assign decision = first_point & last_hypothesis;
  assign step_index = (plane_open & ~last_hypothesis) ? hypothesis + 5'd1 : 5'd0;

  // The steps of the next hypothesis are fetched at the first point of the current one. At the
  // first point of the last hypothesis this is the commit decision for the next plane.
  always_ff @(posedge clk) begin
    if (first_point) begin
      if (decision && commit_pending) begin
        next_range_step <= staged_range_step;
        next_slow_step <= staged_slow_step;
        next_phase_step <= staged_phase_step;
      end else begin
        next_range_step <= range_step;
        next_slow_step <= slow_step;
        next_phase_step <= phase_step;
      end
    end else if (!plane_open) begin
      if (commit_apply) begin
        next_range_step <= staged_range_step;
        next_slow_step <= staged_slow_step;
        next_phase_step <= staged_phase_step;
      end else begin
        next_range_step <= range_step;
        next_slow_step <= slow_step;
        next_phase_step <= phase_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end && start_pending && (start_hypothesis || start_plane)) begin
      range_step_now <= next_range_step;
      slow_step_now <= next_slow_step;
      phase_step_now <= next_phase_step;
    end
  end

  // accumulators
  logic signed [21:0] range_position;
  logic signed [21:0] slow_position;
  logic        [15:0] phase;

  always_ff @(posedge clk) begin
    if (frame_end) begin
      range_position <= {6'd0, start_range_cell, 10'd0};
      slow_position <= 22'sd0;
      phase <= 16'd0;
    end else begin
      range_position <= range_position + 22'(range_step_now);
      slow_position <= slow_position + 22'(slow_step_now);
      phase <= phase + phase_step_now;
    end
  end

  // registered copies
  logic               copy_valid;
  logic               copy_first;
  logic               copy_last;
  logic               copy_set;
  logic signed [11:0] copy_cell_index;
  logic signed [11:0] copy_pulse_index;
  logic [7:0]         copy_fx;
  logic [7:0]         copy_fy;
  logic [7:0]         copy_table_index;
  logic [15:0]        copy_window;
  logic [4:0]         copy_scale;
  logic [10:0]        copy_tag;

  assign window_index = frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_first <= 1'b0;
      copy_last <= 1'b0;
    end else begin
      copy_valid <= issuing;
      copy_first <= issuing & (frame == 5'd0);
      copy_last <= boundary;
    end
  end

  always_ff @(posedge clk) begin
    copy_set <= read_set;
    copy_cell_index <= range_position[21:10];
    copy_pulse_index <= slow_position[21:10];
    copy_fx <= range_position[9:2];
    copy_fy <= slow_position[9:2];
    copy_table_index <= phase[15:8];
    copy_window <= window;
    copy_scale <= active_scale;
    copy_tag <= {hypothesis, range_cell};
  end

  // neighbour per bank parity class
  logic [3:0]       in_range;
  logic [3:0][8:0]  bank_address;
  logic [3:0]       select_a;
  logic [3:0]       select_b;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic signed [12:0] cell_of_bank;
      logic signed [12:0] pulse_of_bank;
      cell_of_bank = 13'(copy_cell_index);
      pulse_of_bank = 13'(copy_pulse_index);
      if (copy_cell_index[0] != bank[1]) begin
        cell_of_bank = cell_of_bank + 13'sd1;
      end
      if (copy_pulse_index[0] != bank[0]) begin
        pulse_of_bank = pulse_of_bank + 13'sd1;
      end
      in_range[bank] = (cell_of_bank[12:6] == 7'd0) & (pulse_of_bank[12:5] == 8'd0);
      bank_address[bank] = {pulse_of_bank[4:1], cell_of_bank[5:1]};
      select_a[bank] = copy_valid & ~copy_set & in_range[bank];
      select_b[bank] = copy_valid & copy_set & in_range[bank];
    end
  end

  // Each bank gets its own address register so that it can be placed at the macro. The
  // register holds while its bank is idle, which also keeps the macro inputs quiet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_a <= 4'b0000;
      read_select_b <= 4'b0000;
      point_valid <= 1'b0;
      point_first <= 1'b0;
      point_last <= 1'b0;
    end else begin
      read_select_a <= select_a;
      read_select_b <= select_b;
      point_valid <= copy_valid;
      point_first <= copy_first;
      point_last <= copy_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (select_a[bank]) begin
        read_address_a[bank] <= bank_address[bank];
      end
      if (select_b[bank]) begin
        read_address_b[bank] <= bank_address[bank];
      end
    end
    if (copy_valid) begin
      table_read_address <= copy_table_index;
    end
  end

  always_ff @(posedge clk) begin
    point_set <= copy_set;
    point_cell_parity <= copy_cell_index[0];
    point_pulse_parity <= copy_pulse_index[0];
    point_in_range <= in_range;
    point_fx <= copy_fx;
    point_fy <= copy_fy;
    point_window <= copy_window;
    point_scale <= copy_scale;
    point_tag <= copy_tag;
  end

  // Every point reads the table, so the point's valid flag is the table's select.
  assign table_read_select = point_valid;

  // stop at a hypothesis boundary once the last table read is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b1;
    end else begin
      stopped <= ~run & ~issuing & ~start_pending & (~plane_open | (range_cell == 6'd63))
               & ~copy_valid & ~point_valid & ~capture_pending;
    end
  end

  // checks
  cells_start_on_frames: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $changed(issuing) |-> frame == 5'd0);
  accumulators_start_clean: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issuing && frame == 5'd0 |->
      range_position == {6'd0, range_cell, 10'd0} && slow_position == 22'sd0 && phase == 16'd0);
  one_plane_per_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    plane_start |-> next_plane_full);
  no_read_of_both_sets: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(|read_select_a && |read_select_b));

endmodule
