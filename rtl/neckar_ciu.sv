// Neckar-CIU coherent integrator. The input stage fills one of two sets of four banks while the
// address generator reads the other set once per velocity hypothesis. The read fabric turns
// each read into a 2x2 neighbourhood for the lane, and the lane's bin magnitudes leave through
// the output queue. The register ring loads the configuration and the cosine and sine table.
module neckar_ciu #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        pc_valid,
  output logic        pc_ready,
  input  logic [31:0] pc_data,
  input  logic        pc_last,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  // Only LANES = 1 is built, and port 0 of the reading banks stays idle. The queue of 44 words
  // lets a lane of up to 88 cycles latency run without back-pressure and without a lost frame.
  localparam int QUEUE_DEPTH = 44;

  // The flow stitches the scan chains into these ports.
  assign scan_out = 8'd0;

  // core reset
  logic core_rst_n;

  ciu_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // register ring
  logic        reg_request;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [1:0]  reg_code;

  ciu_ring_node #(
    .NODE_ID (4'h3)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_code       (reg_code)
  );

  // configuration
  logic        stopped;
  logic        framing_error;
  logic        reading;
  logic        write_full;
  logic        decision;
  logic        boundary;
  logic        idle_apply_allowed;
  logic        commit_pending;
  logic        commit_apply;
  logic        run;
  logic [4:0]  active_hypotheses;
  logic [4:0]  active_scale;
  logic [4:0]  window_index;
  logic [15:0] window;
  logic [4:0]  step_index;
  logic [15:0] range_step;
  logic [15:0] slow_step;
  logic [15:0] phase_step;
  logic [15:0] staged_range_step;
  logic [15:0] staged_slow_step;
  logic [15:0] staged_phase_step;
  logic        table_access_select;
  logic        table_access_write;
  logic [7:0]  table_access_address;
  logic [31:0] table_access_write_data;
  logic [31:0] table_access_read_data;

  ciu_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_done           (reg_done),
    .reg_read_data      (reg_read_data),
    .reg_code           (reg_code),
    .stopped            (stopped),
    .framing_error      (framing_error),
    .reading            (reading),
    .write_full         (write_full),
    .decision           (decision),
    .boundary           (boundary),
    .idle_apply_allowed (idle_apply_allowed),
    .commit_pending     (commit_pending),
    .commit_apply       (commit_apply),
    .run                (run),
    .active_hypotheses  (active_hypotheses),
    .active_scale       (active_scale),
    .window_index       (window_index),
    .window             (window),
    .step_index         (step_index),
    .range_step         (range_step),
    .slow_step          (slow_step),
    .phase_step         (phase_step),
    .staged_range_step  (staged_range_step),
    .staged_slow_step   (staged_slow_step),
    .staged_phase_step  (staged_phase_step),
    .table_select       (table_access_select),
    .table_write        (table_access_write),
    .table_address      (table_access_address),
    .table_write_data   (table_access_write_data),
    .table_read_data    (table_access_read_data)
  );

  // input and sets
  logic             plane_done;
  logic             plane_start;
  logic             release_valid;
  logic             release_set;
  logic             write_set;
  logic             read_next_set;
  logic             next_plane_full;
  logic [3:0]       write_select_a;
  logic [8:0]       write_address_a;
  logic [31:0]      write_data_a;
  logic [3:0]       write_select_b;
  logic [8:0]       write_address_b;
  logic [31:0]      write_data_b;

  ciu_input_stage u_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pc_valid        (pc_valid),
    .pc_data         (pc_data),
    .pc_last         (pc_last),
    .pc_ready        (pc_ready),
    .write_set       (write_set),
    .plane_done      (plane_done),
    .framing_error   (framing_error),
    .write_select_a  (write_select_a),
    .write_address_a (write_address_a),
    .write_data_a    (write_data_a),
    .write_select_b  (write_select_b),
    .write_address_b (write_address_b),
    .write_data_b    (write_data_b)
  );

  ciu_plane_control u_plane (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .plane_done      (plane_done),
    .plane_start     (plane_start),
    .release_valid   (release_valid),
    .release_set     (release_set),
    .pc_ready        (pc_ready),
    .write_set       (write_set),
    .read_next_set   (read_next_set),
    .next_plane_full (next_plane_full),
    .reading         (reading),
    .write_full      (write_full)
  );

  // address generation
  logic             room_for_cell;
  logic             cell_start;
  logic             capture_pending;
  logic [3:0]       read_select_a;
  logic [3:0][8:0]  read_address_a;
  logic [3:0]       read_select_b;
  logic [3:0][8:0]  read_address_b;
  logic             table_read_select;
  logic [7:0]       table_read_address;
  logic             point_valid;
  logic             point_first;
  logic             point_last;
  logic             point_set;
  logic             point_cell_parity;
  logic             point_pulse_parity;
  logic [3:0]       point_in_range;
  logic [7:0]       point_fx;
  logic [7:0]       point_fy;
  logic [15:0]      point_window;
  logic [4:0]       point_scale;
  logic [10:0]      point_tag;

  ciu_address_generator u_address (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .run                (run),
    .active_hypotheses  (active_hypotheses),
    .active_scale       (active_scale),
    .window_index       (window_index),
    .window             (window),
    .step_index         (step_index),
    .range_step         (range_step),
    .slow_step          (slow_step),
    .phase_step         (phase_step),
    .staged_range_step  (staged_range_step),
    .staged_slow_step   (staged_slow_step),
    .staged_phase_step  (staged_phase_step),
    .commit_pending     (commit_pending),
    .commit_apply       (commit_apply),
    .decision           (decision),
    .boundary           (boundary),
    .idle_apply_allowed (idle_apply_allowed),
    .stopped            (stopped),
    .next_plane_full    (next_plane_full),
    .read_next_set      (read_next_set),
    .plane_start        (plane_start),
    .room_for_cell      (room_for_cell),
    .cell_start         (cell_start),
    .capture_pending    (capture_pending),
    .read_select_a      (read_select_a),
    .read_address_a     (read_address_a),
    .read_select_b      (read_select_b),
    .read_address_b     (read_address_b),
    .table_read_select  (table_read_select),
    .table_read_address (table_read_address),
    .point_valid        (point_valid),
    .point_first        (point_first),
    .point_last         (point_last),
    .point_set          (point_set),
    .point_cell_parity  (point_cell_parity),
    .point_pulse_parity (point_pulse_parity),
    .point_in_range     (point_in_range),
    .point_fx           (point_fx),
    .point_fy           (point_fy),
    .point_window       (point_window),
    .point_scale        (point_scale),
    .point_tag          (point_tag)
  );

  // sample banks
  logic [3:0][31:0] bank_data_a;
  logic [3:0][31:0] bank_data_b;

  ciu_bank u_bank_a0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_select  (write_select_a[0]),
    .write_address (write_address_a),
    .write_data    (write_data_a),
    .read_select   (read_select_a[0]),
    .read_address  (read_address_a[0]),
    .read_data     (bank_data_a[0])
  );

  ciu_bank u_bank_a1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_select  (write_select_a[1]),
    .write_address (write_address_a),
    .write_data    (write_data_a),
    .read_select   (read_select_a[1]),
    .read_address  (read_address_a[1]),
    .read_data     (bank_data_a[1])
  );

  ciu_bank u_bank_a2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_select  (write_select_a[2]),
    .write_address (write_address_a),
    .write_data    (write_data_a),
    .read_select   (read_select_a[2]),
    .read_address  (read_address_a[2]),
    .read_data     (bank_data_a[2])
  );

  ciu_bank u_bank_a3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_select  (write_select_a[3]),
    .write_address (write_address_a),
    .write_data    (write_data_a),
    .read_select   (read_select_a[3]),
    .read_address  (read_address_a[3]),
    .read_data     (bank_data_a[3])
  );

  ciu_bank u_bank_b0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_select  (write_select_b[0]),
    .write_address (write_address_b),
    .write_data    (write_data_b),
    .read_select   (read_select_b[0]),
    .read_address  (read_address_b[0]),
    .read_data     (bank_data_b[0])
  );

  ciu_bank u_bank_b1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_select  (write_select_b[1]),
    .write_address (write_address_b),
    .write_data    (write_data_b),
    .read_select   (read_select_b[1]),
    .read_address  (read_address_b[1]),
    .read_data     (bank_data_b[1])
  );

  ciu_bank u_bank_b2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_select  (write_select_b[2]),
    .write_address (write_address_b),
    .write_data    (write_data_b),
    .read_select   (read_select_b[2]),
    .read_address  (read_address_b[2]),
    .read_data     (bank_data_b[2])
  );

  ciu_bank u_bank_b3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_select  (write_select_b[3]),
    .write_address (write_address_b),
    .write_data    (write_data_b),
    .read_select   (read_select_b[3]),
    .read_address  (read_address_b[3]),
    .read_data     (bank_data_b[3])
  );

  // cosine and sine table
  logic [31:0] table_data;

  ciu_table u_table (
    .clk               (clk),
    .scan_en           (scan_en),
    .access_select     (table_access_select),
    .access_write      (table_access_write),
    .access_address    (table_access_address),
    .access_write_data (table_access_write_data),
    .access_read_data  (table_access_read_data),
    .read_select       (table_read_select),
    .read_address      (table_read_address),
    .read_data         (table_data)
  );

  // read fabric
  logic        lane_in_valid;
  logic        lane_in_first;
  logic [31:0] lane_in_s00;
  logic [31:0] lane_in_s01;
  logic [31:0] lane_in_s10;
  logic [31:0] lane_in_s11;
  logic [7:0]  lane_in_fx;
  logic [7:0]  lane_in_fy;
  logic [31:0] lane_in_trig;
  logic [15:0] lane_in_window;
  logic [4:0]  lane_in_scale;
  logic [11:0] lane_in_tag;

  ciu_read_fabric u_fabric (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .point_valid        (point_valid),
    .point_first        (point_first),
    .point_last         (point_last),
    .point_set          (point_set),
    .point_cell_parity  (point_cell_parity),
    .point_pulse_parity (point_pulse_parity),
    .point_in_range     (point_in_range),
    .point_fx           (point_fx),
    .point_fy           (point_fy),
    .point_window       (point_window),
    .point_scale        (point_scale),
    .point_tag          (point_tag),
    .read_select_a      (read_select_a),
    .read_select_b      (read_select_b),
    .bank_data_a        (bank_data_a),
    .bank_data_b        (bank_data_b),
    .table_data         (table_data),
    .capture_pending    (capture_pending),
    .release_valid      (release_valid),
    .release_set        (release_set),
    .lane_valid         (lane_in_valid),
    .lane_first         (lane_in_first),
    .lane_s00           (lane_in_s00),
    .lane_s01           (lane_in_s01),
    .lane_s10           (lane_in_s10),
    .lane_s11           (lane_in_s11),
    .lane_fx            (lane_in_fx),
    .lane_fy            (lane_in_fy),
    .lane_trig          (lane_in_trig),
    .lane_window        (lane_in_window),
    .lane_scale         (lane_in_scale),
    .lane_tag           (lane_in_tag)
  );

  // lane
  logic        lane_out_valid;
  logic        lane_out_first;
  logic [15:0] lane_out_mag;
  logic [11:0] lane_out_tag;

  ciu_lane u_lane0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_in_valid),
    .in_first  (lane_in_first),
    .in_s00    (lane_in_s00),
    .in_s01    (lane_in_s01),
    .in_s10    (lane_in_s10),
    .in_s11    (lane_in_s11),
    .in_fx     (lane_in_fx),
    .in_fy     (lane_in_fy),
    .in_trig   (lane_in_trig),
    .in_window (lane_in_window),
    .in_scale  (lane_in_scale),
    .in_tag    (lane_in_tag),
    .out_valid (lane_out_valid),
    .out_first (lane_out_first),
    .out_mag   (lane_out_mag),
    .out_tag   (lane_out_tag)
  );

  // output queue
  ciu_output_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_out_valid),
    .lane_first    (lane_out_first),
    .lane_mag      (lane_out_mag),
    .lane_tag      (lane_out_tag),
    .cell_start    (cell_start),
    .room_for_cell (room_for_cell),
    .det_valid     (det_valid),
    .det_data      (det_data),
    .det_ready     (det_ready)
  );

  // checks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    never_read_and_written_a: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      !(read_select_a[bank] && write_select_a[bank]));
    never_read_and_written_b: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      !(read_select_b[bank] && write_select_b[bank]));
  end

endmodule
