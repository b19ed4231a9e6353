// Response merge
module llc_top_response_merge (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        bank_rsp_valid,
  input  logic [7:0][255:0] bank_rsp_data,
  input  logic [7:0][31:0]  bank_rsp_id,
  input  logic [7:0]        bank_rsp_last,
  input  logic [7:0]        bank_rsp_error,
  output logic [7:0]        bank_rsp_credit,

  output logic              core_rsp_valid,
  input  logic              core_rsp_ready,
  output logic [255:0]      core_rsp_data,
  output logic [31:0]       core_rsp_id,
  output logic              core_rsp_last,
  output logic              core_rsp_error
);

  localparam int WIDTH = 290;
  localparam int LAST = 288;

  logic [7:0][WIDTH-1:0] head;
  logic [7:0]            head_valid;
  logic [7:0]            pop;
  logic [3:0]            column_request;
  logic [3:0]            column_south;
  logic [1:0]            half_request;
  logic [1:0]            half_odd;
  logic                  east;
  logic [7:0]            grant;
  logic [7:0]            grant_tree;
  logic                  grant_valid;
  logic [3:0][WIDTH-1:0] column_beat;
  logic [1:0][WIDTH-1:0] half_beat;
  logic [WIDTH-1:0]      beat;
  logic                  room;
  logic                  move;
  logic                  move_last;
  logic                  locked;
  logic [7:0]            lock_grant;
  logic [3:0]            column_priority;
  logic [1:0]            half_priority;
  logic                  top_priority;
  logic [1:0]            unused_count;

  // Buffer two beats per bank
  for (genvar bank = 0; bank < 8; bank++) begin : gen_buffer
    llc_top_response_buffer #(
      .WIDTH(WIDTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .push(bank_rsp_valid[bank]),
      .push_data({bank_rsp_error[bank], bank_rsp_last[bank], bank_rsp_id[bank], bank_rsp_data[bank]}),
      .credit(bank_rsp_credit[bank]),
      .pop(pop[bank]),
      .head_valid(head_valid[bank]),
      .head_data(head[bank])
    );
  end

  // Arbitrate between facing banks, then columns, then halves. Bank c of the
  // north row faces bank c + 4 of the south row. A priority bit set to 1
  // favours the south bank, the odd column or the east half.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_request[column] = head_valid[column] || head_valid[column + 4];
      column_south[column] = head_valid[column + 4] && (!head_valid[column] || column_priority[column]);
    end
    for (int half = 0; half < 2; half++) begin
      half_request[half] = column_request[2 * half] || column_request[2 * half + 1];
      half_odd[half] = column_request[2 * half + 1] && (!column_request[2 * half] || half_priority[half]);
    end
    east = half_request[1] && (!half_request[0] || top_priority);
    grant_tree = '0;
    for (int bank = 0; bank < 8; bank++) begin
      grant_tree[bank] = (bank[1] == east)
                      && (bank[0] == half_odd[bank / 2 % 2])
                      && (bank[2] == column_south[bank % 4]);
    end
    grant_tree = grant_tree & {8{half_request != 2'b00}};
  end

  // Hold the grant on one bank until the last beat of its response has moved
  always_comb begin
    grant = locked ? lock_grant : grant_tree;
    grant_valid = (grant & head_valid) != '0;
    move = room && grant_valid;
    pop = grant & {8{move}};
  end

  // Merge the beats in the same order
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_beat[column] = grant[column + 4] ? head[column + 4] : head[column];
    end
    for (int half = 0; half < 2; half++) begin
      half_beat[half] = (grant[2 * half + 1] || grant[2 * half + 5]) ? column_beat[2 * half + 1] : column_beat[2 * half];
    end
    beat = (grant[3:2] != '0 || grant[7:6] != '0) ? half_beat[1] : half_beat[0];
    move_last = beat[LAST];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_grant <= '0;
      column_priority <= '0;
      half_priority <= '0;
      top_priority <= 1'b0;
    end else if (move) begin
      locked <= !move_last;
      lock_grant <= grant;
      if (move_last) begin
        for (int column = 0; column < 4; column++) begin
          if (grant[column] || grant[column + 4]) begin
            column_priority[column] <= grant[column];
          end
        end
        for (int half = 0; half < 2; half++) begin
          if (grant[2 * half] || grant[2 * half + 4] || grant[2 * half + 1] || grant[2 * half + 5]) begin
            half_priority[half] <= grant[2 * half] || grant[2 * half + 4];
          end
        end
        top_priority <= grant[1:0] != '0 || grant[5:4] != '0;
      end
    end
  end

  // Register the merged beat for the core
  llc_top_output_queue #(
    .WIDTH(WIDTH),
    .DEPTH(2)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .push(move),
    .push_data(beat),
    .room(room),
    .count(unused_count),
    .out_valid(core_rsp_valid),
    .out_data({core_rsp_error, core_rsp_last, core_rsp_id, core_rsp_data}),
    .out_ready(core_rsp_ready)
  );

endmodule
