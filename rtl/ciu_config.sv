// Configuration registers on the core side of the register ring. Ring writes go into a staged
// copy, and a commit moves the staged copy into the active copy at a plane boundary, or at once
// while no plane is being read. Writes to the staged copy wait while a decided commit is on its
// way to the boundary. The cosine and sine table is reached through its port 0 while stopped.
module ciu_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register access
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [9:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_code,

  // status sources
  input  logic        stopped,
  input  logic        framing_error,
  input  logic        reading,
  input  logic        write_full,

  // commit timing
  input  logic        decision,
  input  logic        boundary,
  input  logic        idle_apply_allowed,
  output logic        commit_pending,
  output logic        commit_apply,
  output logic        run,

  // active configuration
  output logic [4:0]  active_hypotheses,
  output logic [4:0]  active_scale,
  input  logic [4:0]  window_index,
  output logic [15:0] window,
  input  logic [4:0]  step_index,
  output logic [15:0] range_step,
  output logic [15:0] slow_step,
  output logic [15:0] phase_step,
  output logic [15:0] staged_range_step,
  output logic [15:0] staged_slow_step,
  output logic [15:0] staged_phase_step,

  // table port 0
  output logic        table_select,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data
);

  localparam logic [1:0] CODE_OK = 2'd0;
  localparam logic [1:0] CODE_REFUSED = 2'd2;
  localparam logic [1:0] CODE_NO_REGISTER = 2'd3;

  // Arrays are numbered by address / 32 - 1: window, range step, slow-time step, phase step.
  localparam int WINDOW = 0;
  localparam int RANGE = 1;
  localparam int SLOW = 2;
  localparam int PHASE = 3;

  // address decode
  logic       is_control;
  logic       is_status;
  logic       is_hypotheses;
  logic       is_scaling;
  logic       is_active;
  logic       is_array;
  logic       is_table;
  logic [1:0] array_group;
  logic [4:0] array_index;
  logic       is_staged;
  logic       is_register;

  assign is_control = (reg_address == 10'h000);
  assign is_status = (reg_address == 10'h001);
  assign is_hypotheses = (reg_address == 10'h002);
  assign is_scaling = (reg_address == 10'h003);
  assign is_active = (reg_address == 10'h004) | (reg_address == 10'h005);
  assign is_array = (reg_address[9:7] == 3'b000 && reg_address[6:5] != 2'b00)
                  | (reg_address[9:5] == 5'b00100);
  assign is_table = (reg_address[9:8] == 2'b01);
  assign array_group = 2'(reg_address[7:5] - 3'd1);
  assign array_index = reg_address[4:0];
  assign is_staged = is_hypotheses | is_scaling | is_array;
  assign is_register = is_control | is_status | is_staged | is_active;

  // access sequencing
  logic       access_busy;
  logic [1:0] table_step;
  logic       access_now;
  logic       commit_decided;
  logic       held;
  logic       table_allowed;
  logic       table_go;
  logic       refused;
  logic       register_done;
  logic       write_now;

  assign access_now = access_busy & ~reg_done & (table_step == 2'd0);
  // A staged write in the decision cycle itself is held too, since the hypothesis-0 steps are
  // taken from the staged copy in that cycle.
  assign held = reg_write & is_staged & (commit_decided | (decision & commit_pending));
  assign table_allowed = stopped & ~run;
  assign table_go = access_now & is_table & table_allowed;
  assign refused = access_now & is_table & ~table_allowed;
  assign register_done = access_now & ~is_table & ~held;
  assign write_now = register_done & reg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      table_step <= 2'd0;
      table_select <= 1'b0;
      reg_done <= 1'b0;
    end else begin
      if (reg_request) begin
        access_busy <= 1'b1;
      end else if (reg_done) begin
        access_busy <= 1'b0;
      end
      if (table_go || table_step != 2'd0) begin
        table_step <= table_step + 2'd1;
      end
      table_select <= table_go;
      reg_done <= register_done | refused | (table_step == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (table_go) begin
      table_write <= reg_write;
      table_address <= reg_address[7:0];
      table_write_data <= reg_write_data;
    end
  end

  // Port 0 read data comes after the falling edge, so it is captured with no logic in front.
  logic        table_capture_clk;
  logic [31:0] table_capture;

  ciu_clock_gate u_table_capture_gate (
    .clk       (clk),
    .enable    (table_step == 2'd2),
    .scan_en   (scan_en),
    .gated_clk (table_capture_clk)
  );

  always_ff @(posedge table_capture_clk) begin
    table_capture <= table_read_data;
  end

  // staged copy
  logic [3:0][31:0]       staged_write;
  logic [3:0][31:0][15:0] staged;
  logic [4:0]             staged_hypotheses;
  logic [4:0]             staged_scale;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int index = 0; index < 32; index++) begin
        staged_write[group][index] = write_now & is_array & (array_group == group[1:0])
                                   & (array_index == index[4:0]);
      end
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_staged_group
    for (genvar index = 0; index < 32; index++) begin : g_staged_word
      logic        word_clk;
      logic [15:0] word;

      ciu_clock_gate u_gate (
        .clk       (clk),
        .enable    (staged_write[group][index]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= 16'd0;
        end else begin
          word <= reg_write_data[15:0];
        end
      end

      assign staged[group][index] = word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_hypotheses <= 5'd0;
      staged_scale <= 5'd0;
    end else begin
      if (write_now && is_hypotheses) begin
        staged_hypotheses <= reg_write_data[4:0];
      end
      if (write_now && is_scaling) begin
        staged_scale <= reg_write_data[4:0];
      end
    end
  end

  // commit
  logic commit_again;
  logic commit_write;

  assign commit_write = write_now & is_control & reg_write_data[1];

  // An idle commit is not applied in a cycle that writes a register, so the active copy never
  // loads in the same cycle as a staged word.
  assign commit_apply = (boundary & commit_decided)
                      | (idle_apply_allowed & commit_pending & ~commit_decided & ~write_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_decided <= 1'b0;
      commit_again <= 1'b0;
    end else if (commit_apply) begin
      commit_pending <= commit_again | commit_write;
      commit_decided <= 1'b0;
      commit_again <= 1'b0;
    end else begin
      if (decision && commit_pending) begin
        commit_decided <= 1'b1;
      end
      if (commit_write) begin
        if (commit_decided) begin
          commit_again <= 1'b1;
        end else begin
          commit_pending <= 1'b1;
        end
      end
    end
  end

  // active copy
  logic [3:0][31:0][15:0] active;

  for (genvar group = 0; group < 4; group++) begin : g_active_group
    logic group_clk;

    ciu_clock_gate u_gate (
      .clk       (clk),
      .enable    (commit_apply),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar index = 0; index < 32; index++) begin : g_active_word
      logic [15:0] word;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= 16'd0;
        end else begin
          word <= staged[group][index];
        end
      end

      assign active[group][index] = word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_hypotheses <= 5'd0;
      active_scale <= 5'd0;
    end else if (commit_apply) begin
      active_hypotheses <= staged_hypotheses;
      active_scale <= staged_scale;
    end
  end

  assign window = active[WINDOW][window_index];
  assign range_step = active[RANGE][step_index];
  assign slow_step = active[SLOW][step_index];
  assign phase_step = active[PHASE][step_index];
  assign staged_range_step = staged[RANGE][0];
  assign staged_slow_step = staged[SLOW][0];
  assign staged_phase_step = staged[PHASE][0];

  // control and sticky status
  logic framing_error_seen;
  logic table_refused_seen;
  logic commit_status;

  assign commit_status = commit_pending | commit_again;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      framing_error_seen <= 1'b0;
      table_refused_seen <= 1'b0;
    end else begin
      if (write_now && is_control) begin
        run <= reg_write_data[0];
      end
      if (framing_error) begin
        framing_error_seen <= 1'b1;
      end else if (write_now && is_status && reg_write_data[2]) begin
        framing_error_seen <= 1'b0;
      end
      if (refused) begin
        table_refused_seen <= 1'b1;
      end else if (write_now && is_status && reg_write_data[3]) begin
        table_refused_seen <= 1'b0;
      end
    end
  end

  // reply
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (is_control) begin
      register_value = {30'd0, commit_status, run};
    end
    if (is_status) begin
      register_value = {26'd0, write_full, reading, table_refused_seen, framing_error_seen,
                        commit_status, table_allowed};
    end
    if (is_hypotheses) begin
      register_value = {27'd0, staged_hypotheses};
    end
    if (is_scaling) begin
      register_value = {27'd0, staged_scale};
    end
    if (reg_address == 10'h004) begin
      register_value = {27'd0, active_hypotheses};
    end
    if (reg_address == 10'h005) begin
      register_value = {27'd0, active_scale};
    end
    if (is_array) begin
      register_value = {16'd0, staged[array_group][array_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (table_step == 2'd3) begin
      reg_code <= CODE_OK;
      reg_read_data <= table_write ? 32'd0 : table_capture;
    end else if (refused) begin
      reg_code <= CODE_REFUSED;
      reg_read_data <= 32'd0;
    end else if (register_done) begin
      reg_code <= is_register ? CODE_OK : CODE_NO_REGISTER;
      reg_read_data <= reg_write ? 32'd0 : register_value;
    end
  end

  // checks
  no_staged_write_after_decision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    commit_decided |-> !(write_now && is_staged));
  no_staged_write_at_decision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    decision && commit_pending |-> !(write_now && is_staged));
  table_only_while_stopped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    table_select |-> stopped);
  one_access_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reg_request |-> !access_busy);

endmodule
