// Register file
module llc_top_register_file (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              access_write,
  input  logic [15:0]       access_address,
  input  logic [15:0]       access_write_data,
  output logic [15:0]       access_read_data,

  output logic [15:0]       epoch_length,
  output logic [15:0][13:0] target,
  input  logic [15:0][13:0] occupancy,
  input  logic [15:0][7:0]  factor,

  input  logic [7:0]        bank_evt_parity,
  output logic [7:0]        bank_inj_arm,
  input  logic [7:0]        bank_inj_done
);

  localparam logic [15:0] EPOCH_LENGTH_RESET = 16'd1024;
  localparam logic [13:0] TARGET_RESET = 14'd512;

  logic        in_page;
  logic        select_epoch;
  logic        select_parity;
  logic        select_inject;
  logic        select_target;
  logic        select_factor;
  logic        select_occupancy;
  logic [3:0]  class_index;
  logic [7:0]  parity;
  logic [3:0]  parity_count;
  logic [3:0]  parity_count_next;
  logic [15:0] parity_errors;
  logic [16:0] parity_sum;
  logic [2:0]  inject_bank;
  logic [7:0]  inject_pending;
  logic [7:0]  inject_done;
  logic [7:0]  inject_arm_next;

  // Decode the address
  always_comb begin
    in_page = access_address[15:8] == '0 && access_address[1:0] == 2'b00;
    class_index = access_address[5:2];
    select_epoch = in_page && access_address[7:2] == 6'h00;
    select_parity = in_page && access_address[7:2] == 6'h01;
    select_inject = in_page && access_address[7:2] == 6'h02;
    select_target = in_page && access_address[7:6] == 2'b01;
    select_factor = in_page && access_address[7:6] == 2'b10;
    select_occupancy = in_page && access_address[7:6] == 2'b11;
  end

  // Read
  always_comb begin
    access_read_data = '0;
    if (select_epoch) begin
      access_read_data = epoch_length;
    end
    if (select_parity) begin
      access_read_data = parity_errors;
    end
    if (select_inject) begin
      access_read_data[3:0] = {inject_bank, inject_pending[inject_bank]};
    end
    if (select_target) begin
      access_read_data[13:0] = target[class_index];
    end
    if (select_factor) begin
      access_read_data[7:0] = factor[class_index];
    end
    if (select_occupancy) begin
      access_read_data[13:0] = occupancy[class_index];
    end
  end

  // Write the feedback settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_length <= EPOCH_LENGTH_RESET;
      target <= {16{TARGET_RESET}};
    end else if (access_write) begin
      if (select_epoch) begin
        epoch_length <= access_write_data[15:0];
      end
      if (select_target) begin
        target[class_index] <= access_write_data[13:0];
      end
    end
  end

  // Count removed parity errors, saturating
  always_comb begin
    parity_count_next = '0;
    for (int bank = 0; bank < 8; bank++) begin
      parity_count_next = parity_count_next + 4'(parity[bank]);
    end
    parity_sum = {1'b0, parity_errors} + {13'd0, parity_count};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= '0;
      parity_count <= '0;
      parity_errors <= '0;
    end else begin
      parity <= bank_evt_parity;
      parity_count <= parity_count_next;
      parity_errors <= parity_sum[16] ? '1 : parity_sum[15:0];
    end
  end

  // Arm parity injection in one bank until it reports the injection done
  always_comb begin
    inject_arm_next = '0;
    inject_arm_next[access_write_data[3:1]] = access_write && select_inject && access_write_data[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_bank <= '0;
      inject_pending <= '0;
      inject_done <= '0;
      bank_inj_arm <= '0;
    end else begin
      if (access_write && select_inject) begin
        inject_bank <= access_write_data[3:1];
      end
      inject_done <= bank_inj_done;
      inject_pending <= (inject_pending & ~inject_done) | inject_arm_next;
      bank_inj_arm <= inject_arm_next;
    end
  end

endmodule
