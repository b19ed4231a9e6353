// Memory merge
module llc_top_memory_merge (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        bank_miss_valid,
  input  logic [7:0][53:0]  bank_miss_data,
  output logic [7:0]        bank_miss_grant,
  input  logic [7:0]        bank_wb_valid,
  input  logic [7:0][255:0] bank_wb_data,
  input  logic [7:0][50:0]  bank_wb_addr,
  input  logic [7:0]        bank_wb_last,
  output logic [7:0]        bank_wb_grant,

  output logic              mem_req_valid,
  input  logic              mem_req_ready,
  output logic [63:0]       mem_req_data,
  output logic              mem_wb_valid,
  input  logic              mem_wb_ready,
  output logic [255:0]      mem_wb_data,
  output logic [53:0]       mem_wb_addr,
  output logic              mem_wb_last
);

  // Seven beats of writeback queue cover the grant loop, with its column and
  // half stages, at one line every two cycles.
  localparam int WB_DEPTH = 7;
  localparam int WB_WIDTH = 311;

  logic [7:0]               wb_seen;
  logic [7:0]               wb_granted;
  logic                     wb_first_beat;
  logic [7:0]               wb_request;
  logic [7:0]               wb_choice;
  logic [3:0]               wb_committed;
  logic                     wb_start;
  logic [3:0]               wb_column_valid;
  logic [3:0][WB_WIDTH-1:0] wb_column;
  logic [1:0]               wb_half_valid;
  logic [1:0][WB_WIDTH-1:0] wb_half;
  logic                     wb_column_last;
  logic [WB_WIDTH-1:0]      wb_beat;
  logic                     wb_push;
  logic [2:0]               wb_count;
  logic                     unused_wb_room;
  logic                     wb_done;
  logic [2:0]               lines_pending;
  logic [2:0]               lines_pending_next;

  logic [7:0]               miss_seen;
  logic [7:0]               miss_granted;
  logic [7:0]               miss_granted_earlier;
  logic [7:0]               miss_grant_next;
  logic [7:0]               miss_hold_valid;
  logic [7:0][53:0]         miss_hold;
  logic [7:0][2:0]          miss_blocked;
  logic [7:0]               miss_request;
  logic [7:0]               miss_choice;
  logic [7:0][56:0]         miss_word;
  logic [56:0]              miss_merged;
  logic [56:0]              miss_out;
  logic                     miss_room;
  logic                     miss_move;
  logic [7:0]               miss_pop;
  logic [1:0]               unused_miss_count;

  // Capture the request flags. The flag seen in the cycle after a grant
  // still shows the request that the grant took, so a bank is passed over
  // while its grant is on and for one cycle after. The bank registers
  // miss_grant at its pin and drops miss_valid a cycle later than wb_valid,
  // so a miss request is passed over for one more cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_seen <= '0;
      wb_granted <= '0;
      miss_seen <= '0;
      miss_granted <= '0;
      miss_granted_earlier <= '0;
    end else begin
      wb_seen <= bank_wb_valid;
      wb_granted <= bank_wb_grant;
      miss_seen <= bank_miss_valid;
      miss_granted <= bank_miss_grant;
      miss_granted_earlier <= miss_granted;
    end
  end

  // Grant writebacks one bank at a time for both beats, and only when the
  // queue has room for every beat already granted and the two new ones.
  always_comb begin
    wb_request = wb_seen & ~bank_wb_grant & ~wb_granted;
    wb_committed = 4'(bank_wb_grant != '0) + 4'(wb_column_valid != '0) + 4'(wb_half_valid != '0);
    wb_start = !wb_first_beat && wb_choice != '0
            && 4'(wb_count) + wb_committed <= 4'(WB_DEPTH - 2);
  end

  llc_top_tree_arbiter u_wb_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(wb_request),
    .advance(wb_start),
    .grant(wb_choice)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wb_grant <= '0;
      wb_first_beat <= 1'b0;
    end else if (wb_first_beat) begin
      wb_first_beat <= 1'b0;
    end else begin
      bank_wb_grant <= wb_start ? wb_choice : '0;
      wb_first_beat <= wb_start;
    end
  end

  // Capture the granted beat in its column's register between the facing
  // banks, then in its half's register, so that each stretch of the spine
  // carries one writeback bus. At most one bank holds a grant in any cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_column_valid <= '0;
      wb_half_valid <= '0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        wb_column_valid[column] <= (bank_wb_grant[column] && bank_wb_valid[column])
                                || (bank_wb_grant[column + 4] && bank_wb_valid[column + 4]);
      end
      for (int half = 0; half < 2; half++) begin
        wb_half_valid[half] <= wb_column_valid[2 * half] || wb_column_valid[2 * half + 1];
      end
    end
  end

  // Add the bank number to the line address
  for (genvar column = 0; column < 4; column++) begin : gen_wb_column
    always_ff @(posedge clk) begin
      if (bank_wb_grant[column + 4]) begin
        wb_column[column] <= {bank_wb_last[column + 4], bank_wb_addr[column + 4], 3'(column + 4), bank_wb_data[column + 4]};
      end else if (bank_wb_grant[column]) begin
        wb_column[column] <= {bank_wb_last[column], bank_wb_addr[column], 3'(column), bank_wb_data[column]};
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : gen_wb_half
    always_ff @(posedge clk) begin
      if (wb_column_valid[2 * half + 1]) begin
        wb_half[half] <= wb_column[2 * half + 1];
      end else if (wb_column_valid[2 * half]) begin
        wb_half[half] <= wb_column[2 * half];
      end
    end
  end

  always_comb begin
    wb_push = wb_half_valid != '0;
    wb_beat = wb_half_valid[1] ? wb_half[1] : wb_half[0];
  end

  llc_top_output_queue #(
    .WIDTH(WB_WIDTH),
    .DEPTH(WB_DEPTH),
    .HAS_ROOM(1'b0)
  ) u_wb_output (
    .clk(clk),
    .rst_n(rst_n),
    .push(wb_push),
    .push_data(wb_beat),
    .room(unused_wb_room),
    .count(wb_count),
    .out_valid(mem_wb_valid),
    .out_data({mem_wb_last, mem_wb_addr, mem_wb_data}),
    .out_ready(mem_wb_ready)
  );

  // Count lines that have left their bank but not yet been taken by the
  // memory, from the column stage on. A miss request waits for every such
  // line older than itself, so the memory never reads a line before its
  // writeback.
  always_comb begin
    wb_column_last = 1'b0;
    for (int column = 0; column < 4; column++) begin
      wb_column_last = wb_column_last || (wb_column_valid[column] && wb_column[column][WB_WIDTH-1]);
    end
    lines_pending_next = lines_pending + 3'(wb_column_last) - 3'(wb_done);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_done <= 1'b0;
      lines_pending <= '0;
    end else begin
      wb_done <= mem_wb_valid && mem_wb_ready && mem_wb_last;
      lines_pending <= lines_pending_next;
    end
  end

  // Grant a miss request to every bank whose landing register is free
  always_comb begin
    miss_grant_next = miss_seen & ~bank_miss_grant & ~miss_granted & ~miss_granted_earlier & ~miss_hold_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_miss_grant <= '0;
      miss_hold_valid <= '0;
      miss_blocked <= '0;
    end else begin
      bank_miss_grant <= miss_grant_next;
      miss_hold_valid <= (miss_hold_valid & ~miss_pop) | (bank_miss_grant & bank_miss_valid);
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_miss_grant[bank]) begin
          miss_blocked[bank] <= lines_pending_next;
        end else if (wb_done && miss_blocked[bank] != '0) begin
          miss_blocked[bank] <= miss_blocked[bank] - 3'd1;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_miss_hold
    always_ff @(posedge clk) begin
      if (bank_miss_grant[bank]) begin
        miss_hold[bank] <= bank_miss_data[bank];
      end
    end

    // Add the bank number, which goes out twice: in the fill tag and in the line address
    always_comb begin
      miss_word[bank] = {3'(bank), miss_hold[bank][49:47], miss_hold[bank][53:50], miss_hold[bank][46:0]};
    end
  end

  // Merge the held miss requests round robin
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      miss_request[bank] = miss_hold_valid[bank] && miss_blocked[bank] == '0;
    end
    miss_move = miss_room && miss_choice != '0;
    miss_pop = miss_choice & {8{miss_move}};
  end

  llc_top_tree_arbiter u_miss_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(miss_request),
    .advance(miss_move),
    .grant(miss_choice)
  );

  llc_top_tree_select #(
    .WIDTH(57)
  ) u_miss_select (
    .word(miss_word),
    .select(miss_choice),
    .merged(miss_merged)
  );

  llc_top_output_queue #(
    .WIDTH(57),
    .DEPTH(2)
  ) u_miss_output (
    .clk(clk),
    .rst_n(rst_n),
    .push(miss_move),
    .push_data(miss_merged),
    .room(miss_room),
    .count(unused_miss_count),
    .out_valid(mem_req_valid),
    .out_data(miss_out),
    .out_ready(mem_req_ready)
  );

  assign mem_req_data = {4'd0, miss_out, miss_out[56:54]};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((bank_wb_grant & ~bank_wb_valid) == '0);
      assert ((bank_miss_grant & ~bank_miss_valid) == '0);
    end
  end

endmodule
