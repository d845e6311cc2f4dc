// Input stage: takes the pulse-compressor stream and writes each plane into the writing set.
// Sample (pulse, cell) goes to bank 2 * (cell & 1) + (pulse & 1) at address
// (pulse >> 1) * 32 + (cell >> 1), two register stages after its transfer. After reset we discard
// samples up to the first pc_last, and a plane whose pc_last comes at the wrong count is dropped.
module ciu_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pc_valid,
  input  logic [31:0] pc_data,
  input  logic        pc_last,
  input  logic        pc_ready,
  input  logic        write_set,
  output logic        plane_done,
  output logic        framing_error,
  output logic [3:0]  write_select_a,
  output logic [8:0]  write_address_a,
  output logic [31:0] write_data_a,
  output logic [3:0]  write_select_b,
  output logic [8:0]  write_address_b,
  output logic [31:0] write_data_b
);

  logic       accept;
  logic       discard;
  logic [4:0] sample_pulse;
  logic [5:0] sample_cell;
  logic       last_sample;
  logic       write_sample;

  // framing
  assign accept = pc_valid & pc_ready;
  assign last_sample = (sample_pulse == 5'd31) & (sample_cell == 6'd63);
  assign write_sample = accept & ~discard & (pc_last == last_sample);
  assign plane_done = write_sample & last_sample;
  assign framing_error = accept & ~discard & (pc_last != last_sample);

  // Pulse and cell count separately, which keeps the carry chain behind pc_valid short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b1;
      sample_pulse <= 5'd0;
      sample_cell <= 6'd0;
    end else if (accept) begin
      if (discard) begin
        discard <= ~pc_last;
      end else begin
        discard <= last_sample & ~pc_last;
        if (last_sample || pc_last) begin
          sample_pulse <= 5'd0;
          sample_cell <= 6'd0;
        end else begin
          sample_cell <= sample_cell + 6'd1;
          if (sample_cell == 6'd63) begin
            sample_pulse <= sample_pulse + 5'd1;
          end
        end
      end
    end
  end

  // transfer register
  logic        transfer_write;
  logic        transfer_set;
  logic [1:0]  transfer_bank;
  logic [8:0]  transfer_address;
  logic [31:0] transfer_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_write <= 1'b0;
    end else begin
      transfer_write <= write_sample;
    end
  end

  always_ff @(posedge clk) begin
    transfer_set <= write_set;
    transfer_bank <= {sample_cell[0], sample_pulse[0]};
    transfer_address <= {sample_pulse[4:1], sample_cell[5:1]};
    transfer_data <= pc_data;
  end

  // per-set write registers
  logic write_a;
  logic write_b;

  assign write_a = transfer_write & ~transfer_set;
  assign write_b = transfer_write & transfer_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_a <= 4'b0000;
      write_select_b <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_select_a[bank] <= write_a & (transfer_bank == bank[1:0]);
        write_select_b[bank] <= write_b & (transfer_bank == bank[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_a) begin
      write_address_a <= transfer_address;
      write_data_a <= transfer_data;
    end
    if (write_b) begin
      write_address_b <= transfer_address;
      write_data_b <= transfer_data;
    end
  end

  // checks
  one_write_per_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({write_select_a, write_select_b}));

endmodule
