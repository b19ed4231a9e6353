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

  logic [3:0][WIDTH-1:0] head;
  logic [3:0]            head_valid;
  logic [3:0]            pop;
  logic [7:0]            grant_next;
  logic [3:0]            grant;
  logic [WIDTH-1:0]      beat;
  logic                  room;
  logic                  move;
  logic                  move_last;
  logic                  locked;
  logic [3:0]            lock_grant;
  logic [1:0]            unused_count;
  logic [3:0]            unused_grant;

  // Merge the two facing banks of each column beside them, so that one
  // response bus per column runs along the spine to the output register.
  // Bank c of the north row faces bank c + 4 of the south row.
  for (genvar column = 0; column < 4; column++) begin : gen_column
    llc_top_response_buffer #(
      .WIDTH(WIDTH),
      .LAST(LAST)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .push({bank_rsp_valid[column + 4], bank_rsp_valid[column]}),
      .push_data({
        {bank_rsp_error[column + 4], bank_rsp_last[column + 4], bank_rsp_id[column + 4], bank_rsp_data[column + 4]},
        {bank_rsp_error[column], bank_rsp_last[column], bank_rsp_id[column], bank_rsp_data[column]}
      }),
      .credit({bank_rsp_credit[column + 4], bank_rsp_credit[column]}),
      .pop(pop[column]),
      .head_valid(head_valid[column]),
      .head_data(head[column])
    );
  end

  // Columns take the north inputs of the arbiter, which then alternates
  // between the columns of each half and between halves
  llc_top_tree_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request({4'd0, head_valid}),
    .advance(move && move_last),
    .grant(grant_next)
  );

  // Hold the grant on one column until the last beat of its response has
  // moved. The bank sends a read's second beat in the cycle after the first.
  always_comb begin
    unused_grant = grant_next[7:4];
    grant = locked ? lock_grant : grant_next[3:0];
    move = room && (grant & head_valid) != '0;
    pop = grant & {4{move}};
    beat = '0;
    for (int column = 0; column < 4; column++) begin
      beat = beat | (head[column] & {WIDTH{grant[column]}});
    end
    move_last = beat[LAST];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_grant <= '0;
    end else if (move) begin
      locked <= !move_last;
      lock_grant <= grant;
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
