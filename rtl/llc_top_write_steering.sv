// Write data steering
module llc_top_write_steering (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         banks_swept,

  input  logic         core_wd_valid,
  output logic         core_wd_ready,
  input  logic [255:0] core_wd_data,

  input  logic         write_accept,
  input  logic [2:0]   write_accept_bank,
  output logic [3:0]   write_free,

  output logic [7:0]   bank_wd_valid,
  output logic [255:0] bank_wd_data,
  input  logic [7:0]   bank_wd_credit
);

  localparam int WRITE_DEPTH = 8;

  logic         transfer;
  logic         beat_valid;
  logic [255:0] beat;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         write_valid;
  logic [2:0]   write_bank;
  logic [3:0]   write_count;
  logic [4:0]   owed;
  logic [4:0]   owed_next;
  logic         second_beat;
  logic [7:0]   credit_return;
  logic [7:0][1:0] credits;
  logic [7:0]   launch_bank;
  logic [7:0]   credit_take;
  logic         launch;
  logic         write_done;

  // Accept beats only while a write is owed them
  always_comb begin
    transfer = core_wd_valid && core_wd_ready;
    owed_next = owed + (write_accept ? 5'd2 : 5'd0) - 5'(transfer);
    beat_count_next = beat_count + 2'(transfer) - 2'(launch);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_wd_ready <= 1'b0;
      owed <= '0;
    end else begin
      core_wd_ready <= banks_swept && owed_next != '0 && beat_count_next != 2'd2;
      owed <= owed_next;
    end
  end

  llc_top_fifo #(
    .WIDTH(256),
    .DEPTH(2)
  ) u_beats (
    .clk(clk),
    .rst_n(rst_n),
    .push(transfer),
    .push_data(core_wd_data),
    .pop(launch),
    .head_valid(beat_valid),
    .head_data(beat),
    .count(beat_count)
  );

  // Banks of accepted writes in acceptance order
  llc_top_fifo #(
    .WIDTH(3),
    .DEPTH(WRITE_DEPTH)
  ) u_writes (
    .clk(clk),
    .rst_n(rst_n),
    .push(write_accept),
    .push_data(write_accept_bank),
    .pop(write_done),
    .head_valid(write_valid),
    .head_data(write_bank),
    .count(write_count)
  );

  always_comb begin
    write_free = 4'(WRITE_DEPTH) - write_count - 4'(write_accept) + 4'(write_done);
  end

  // Send the head beat once its bank has a line slot
  always_comb begin
    launch = beat_valid && write_valid && (second_beat || credits[write_bank] != 2'd0 || credit_return[write_bank]);
    write_done = launch && second_beat;
    launch_bank = '0;
    launch_bank[write_bank] = launch;
    credit_take = second_beat ? '0 : launch_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      credit_return <= '0;
      credits <= {8{2'd2}};
      bank_wd_valid <= '0;
    end else begin
      if (launch) begin
        second_beat <= !second_beat;
      end
      credit_return <= bank_wd_credit;
      for (int bank = 0; bank < 8; bank++) begin
        credits[bank] <= credits[bank] + {1'b0, credit_return[bank]} - {1'b0, credit_take[bank]};
      end
      bank_wd_valid <= launch_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      bank_wd_data <= beat;
    end
  end

endmodule
