// Request router
module llc_top_request_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             banks_swept,

  input  logic             core_req_valid,
  output logic             core_req_ready,
  input  logic [95:5]      core_req_data,

  output logic             write_accept,
  output logic [2:0]       write_accept_bank,
  input  logic [3:0]       write_free,

  output logic [7:0]       bank_req_valid,
  output logic [7:0][87:0] bank_req_data,
  input  logic [7:0]       bank_req_credit
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;

  logic        transfer;
  logic        transfer_write;
  logic        head_valid;
  logic [90:0] head;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [2:0]  head_bank;
  logic [87:0] head_request;
  logic        move;
  logic [7:0]  queue_push;
  logic [7:0]  queue_room;
  logic        write_room;

  // Accept from the core, reformatted for the bank link
  always_comb begin
    transfer = core_req_valid && core_req_ready;
    transfer_write = transfer && core_req_data[95:92] == OPCODE_WRITE;
  end

  llc_top_fifo #(
    .WIDTH(91),
    .DEPTH(2)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .push(transfer),
    .push_data({core_req_data[8:6], core_req_data[95:56], core_req_data[55:15], core_req_data[14:9], core_req_data[5]}),
    .pop(move),
    .head_valid(head_valid),
    .head_data(head),
    .count(count)
  );

  // Keep room for the write in flight to the steering and one more
  always_comb begin
    count_next = count + 2'(transfer) - 2'(move);
    write_room = write_free > {3'd0, transfer_write};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req_ready <= 1'b0;
      write_accept <= 1'b0;
    end else begin
      core_req_ready <= banks_swept && count_next != 2'd2 && write_room;
      write_accept <= transfer_write;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_write) begin
      write_accept_bank <= core_req_data[8:6];
    end
  end

  // Send the head to its bank queue
  always_comb begin
    head_bank = head[90:88];
    head_request = head[87:0];
    move = head_valid && queue_room[head_bank];
    queue_push = '0;
    queue_push[head_bank] = move;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_queue
    llc_top_bank_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(queue_push[bank]),
      .push_data(head_request),
      .room(queue_room[bank]),
      .req_valid(bank_req_valid[bank]),
      .req_data(bank_req_data[bank]),
      .req_credit(bank_req_credit[bank])
    );
  end

endmodule
