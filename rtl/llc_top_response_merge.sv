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
  logic [7:0]            grant_next;
  logic [7:0]            grant;
  logic [WIDTH-1:0]      beat;
  logic                  room;
  logic                  move;
  logic                  move_last;
  logic                  locked;
  logic [7:0]            lock_grant;
  logic [1:0]            unused_count;

  // Buffer four beats per bank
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

  llc_top_tree_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .advance(move && move_last),
    .grant(grant_next)
  );

  // Hold the grant on one bank until the last beat of its response has
  // moved. The bank sends a read's second beat in the cycle after the first.
  always_comb begin
    grant = locked ? lock_grant : grant_next;
    move = room && (grant & head_valid) != '0;
    pop = grant & {8{move}};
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

  llc_top_tree_select #(
    .WIDTH(WIDTH)
  ) u_select (
    .word(head),
    .select(grant),
    .merged(beat)
  );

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
