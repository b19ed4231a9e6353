// Data command executor
module llc_bank_data_exec (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [2:0]   head_kind,
  input  logic [5:0]   head_set,
  input  logic [3:0]   head_way,
  input  logic         head_beat,
  input  logic [31:0]  head_id,
  input  logic         head_error,
  input  logic         head_slot,
  input  logic         head_victim_dirty,
  input  logic         head_wb_line,
  input  logic [2:0]   queue_count_next,
  output logic         pop,
  output logic         cmd_done,

  input  logic         dh_valid,
  input  logic [5:0]   dh_set,
  input  logic [3:0]   dh_way,
  input  logic         dh_beat,
  input  logic [31:0]  dh_id,
  input  logic         dh_error,
  output logic         dh_ok,

  input  logic         rsp_credit,

  output logic [7:0]   array_ce,
  output logic         array_we,
  output logic [7:0]   array_addr,
  output logic [255:0] array_wdata,

  output logic         slot_read,
  output logic         slot_beat,
  input  logic [255:0] slot_data,
  output logic         slot_free,
  output logic         fill_write_beat,
  input  logic [255:0] fill_write_data,
  output logic         fill_free,
  output logic         wb_address_write,

  output logic [2:0]   read_pair,
  output logic         rsp_beat,
  output logic         rsp_from_fill,
  output logic         rsp_zero,
  output logic         rsp_fill_beat,
  output logic [31:0]  rsp_id,
  output logic         rsp_last,
  output logic         rsp_error,
  output logic         wb_store,
  output logic         wb_store_line,
  output logic         wb_store_beat,

  output logic         busy
);

  localparam logic [2:0] READ_HIT = 3'd0;
  localparam logic [2:0] WRITE = 3'd1;
  localparam logic [2:0] FLUSH = 3'd2;
  localparam logic [2:0] FILL = 3'd3;

  localparam logic [1:0] VICTIM_FIRST = 2'd0;
  localparam logic [1:0] VICTIM_SECOND = 2'd1;
  localparam logic [1:0] MAIN_FIRST = 2'd2;
  localparam logic [1:0] MAIN_SECOND = 2'd3;

  logic [1:0]   step_q;
  logic [1:0]   step;
  logic         victim_read;
  logic         two_beat_response;
  logic         step_read;
  logic         step_write;
  logic         step_to_wb;
  logic         step_rsp;
  logic         step_last;
  logic         step_final;
  logic         step_beat;
  logic [2:0]   credits_needed;
  logic         issue;
  logic [2:0]   credits;
  logic [2:0]   credits_available;
  logic [2:0]   credits_next;
  logic         rsp_credit_q;
  logic         cmd_done_q;
  logic         dh_ok_q;
  logic         dh_valid_q;
  logic [5:0]   dh_set_q;
  logic [3:0]   dh_way_q;
  logic         dh_beat_q;
  logic [31:0]  dh_id_q;
  logic         dh_error_q;
  logic [7:0]   held_ce;
  logic         held_active;
  logic [7:0]   held_addr;

  logic         array_active_q;
  logic [7:0]   array_ce_q;
  logic         array_we_q;
  logic [7:0]   array_addr_q;
  logic [255:0] array_wdata_q;

  logic         d0_read;
  logic         d0_to_wb;
  logic         d0_wb_line;
  logic         d0_beat;
  logic         d0_rsp;
  logic         d0_from_fill;
  logic         d0_zero;
  logic [2:0]   d0_pair;
  logic [31:0]  d0_id;
  logic         d0_last;
  logic         d0_error;
  logic         d0_fill_free;

  logic         d1_to_wb;
  logic         d1_wb_line;
  logic         d1_beat;
  logic         d1_rsp;
  logic         d1_from_fill;
  logic         d1_zero;
  logic [2:0]   d1_pair;
  logic [31:0]  d1_id;
  logic         d1_last;
  logic         d1_error;
  logic         d1_fill_free;

  // Decode the head command step
  always_comb begin
    victim_read = head_victim_dirty && (head_kind == WRITE || head_kind == FLUSH || head_kind == FILL);
    two_beat_response = head_kind == READ_HIT || head_kind == FILL;
    if (step_q == VICTIM_FIRST && !victim_read) begin
      step = MAIN_FIRST;
    end else begin
      step = step_q;
    end

    step_read = 1'b0;
    step_write = 1'b0;
    step_to_wb = 1'b0;
    step_rsp = 1'b0;
    step_last = 1'b0;
    step_final = 1'b0;
    step_beat = 1'b0;
    case (step)
      VICTIM_FIRST: begin
        step_read = 1'b1;
        step_to_wb = 1'b1;
      end
      VICTIM_SECOND: begin
        step_read = 1'b1;
        step_to_wb = 1'b1;
        step_beat = 1'b1;
        step_rsp = head_kind == FLUSH;
        step_last = head_kind == FLUSH;
        step_final = head_kind == FLUSH;
      end
      MAIN_FIRST: begin
        step_read = head_kind == READ_HIT;
        step_write = head_kind == WRITE || head_kind == FILL;
        step_rsp = head_kind != WRITE;
        step_last = !two_beat_response && head_kind != WRITE;
        step_final = step_last;
        step_beat = two_beat_response && head_beat;
      end
      MAIN_SECOND: begin
        step_read = head_kind == READ_HIT;
        step_write = head_kind == WRITE || head_kind == FILL;
        step_rsp = 1'b1;
        step_last = 1'b1;
        step_final = 1'b1;
        step_beat = !(two_beat_response && head_beat);
      end
    endcase
  end

  // Hold two credits before the first beat of a two-beat response. A credit
  // counts from the cycle after its pulse, one cycle ahead of the counter.
  always_comb begin
    if (!step_rsp) begin
      credits_needed = 3'd0;
    end else if (step == MAIN_FIRST && two_beat_response) begin
      credits_needed = 3'd2;
    end else begin
      credits_needed = 3'd1;
    end
    credits_available = credits + {2'b0, rsp_credit_q};
    issue = head_valid && credits_available >= credits_needed;
    pop = issue && step_final;
  end

  // Select write data for the next beat
  always_comb begin
    slot_read = head_slot;
    slot_beat = step_beat;
    fill_write_beat = step_beat;
    slot_free = pop && head_kind == WRITE;
    wb_address_write = issue && step == VICTIM_FIRST;
  end

  // Count response credits
  always_comb begin
    credits_next = credits_available;
    if (dh_valid) begin
      credits_next = credits_next - 3'd2;
    end else if (issue && step_rsp) begin
      credits_next = credits_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= VICTIM_FIRST;
      credits <= 3'd4;
      rsp_credit_q <= 1'b0;
      cmd_done_q <= 1'b0;
      dh_ok_q <= 1'b0;
    end else begin
      if (issue) begin
        step_q <= step_final ? VICTIM_FIRST : step + 2'd1;
      end
      credits <= credits_next;
      rsp_credit_q <= rsp_credit;
      cmd_done_q <= pop;
      dh_ok_q <= queue_count_next == 3'd0 && !issue && !dh_valid && credits_next >= 3'd2;
    end
  end

  // Load the array controls for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_active_q <= 1'b0;
      array_ce_q <= '0;
      array_we_q <= 1'b0;
      d0_read <= 1'b0;
      d0_to_wb <= 1'b0;
      d0_rsp <= 1'b0;
      d0_fill_free <= 1'b0;
    end else if (issue) begin
      array_active_q <= step_read || step_write;
      array_ce_q <= (step_read || step_write) ? 8'd1 << head_way[2:0] : 8'd0;
      array_we_q <= step_write;
      d0_read <= step_read;
      d0_to_wb <= step_to_wb;
      d0_rsp <= step_rsp;
      d0_fill_free <= step_final && head_kind == FILL;
    end else begin
      array_active_q <= 1'b0;
      array_ce_q <= '0;
      array_we_q <= 1'b0;
      d0_read <= 1'b0;
      d0_to_wb <= 1'b0;
      d0_rsp <= 1'b0;
      d0_fill_free <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      array_addr_q <= {head_set, head_way[3], step_beat};
      d0_pair <= head_way[2:0];
      d0_wb_line <= head_wb_line;
      d0_beat <= step_beat;
      d0_from_fill <= head_kind == FILL;
      d0_zero <= head_kind != READ_HIT && head_kind != FILL;
      d0_id <= head_id;
      d0_last <= step_last;
      d0_error <= head_error;
      if (step_write) begin
        array_wdata_q <= head_kind == FILL ? fill_write_data : slot_data;
      end
    end
  end

  // Capture the direct hit for its second beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dh_valid_q <= 1'b0;
    end else begin
      dh_valid_q <= dh_valid;
    end
  end

  always_ff @(posedge clk) begin
    dh_set_q <= dh_set;
    dh_way_q <= dh_way;
    dh_beat_q <= dh_beat;
    dh_id_q <= dh_id;
    dh_error_q <= dh_error;
  end

  // Merge the registered array controls
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      held_ce[p] = array_ce_q[p] || (dh_valid_q && dh_way_q[2:0] == 3'(p));
    end
    held_active = array_active_q || dh_valid_q;
    held_addr = array_active_q ? array_addr_q : {dh_set_q, dh_way_q[3], !dh_beat_q};
  end

  // Drive the array. The first beat of a direct hit passes from the tag
  // compare through one gate to the SRAM pins, which is the bank's critical path.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      array_ce[p] = held_ce[p] || (dh_valid && dh_way[2:0] == 3'(p));
    end
    array_addr = held_active ? held_addr : {dh_set, dh_way[3], dh_beat};
    array_we = array_we_q;
    array_wdata = array_wdata_q;
  end

  // Register the beat selection, the second beat of a direct hit included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_to_wb <= 1'b0;
      d1_rsp <= 1'b0;
      d1_fill_free <= 1'b0;
    end else if (dh_valid_q) begin
      d1_to_wb <= 1'b0;
      d1_rsp <= 1'b1;
      d1_fill_free <= 1'b0;
    end else begin
      d1_to_wb <= d0_to_wb;
      d1_rsp <= d0_rsp;
      d1_fill_free <= d0_fill_free;
    end
  end

  always_ff @(posedge clk) begin
    if (dh_valid_q) begin
      d1_pair <= dh_way_q[2:0];
      d1_from_fill <= 1'b0;
      d1_zero <= 1'b0;
      d1_id <= dh_id_q;
      d1_last <= 1'b1;
      d1_error <= dh_error_q;
    end else if (d0_read || d0_rsp) begin
      d1_pair <= d0_pair;
      d1_wb_line <= d0_wb_line;
      d1_beat <= d0_beat;
      d1_from_fill <= d0_from_fill;
      d1_zero <= d0_zero;
      d1_id <= d0_id;
      d1_last <= d0_last;
      d1_error <= d0_error;
    end
  end

  // Present the first beat of a direct hit from its capture registers
  always_comb begin
    if (dh_valid_q) begin
      read_pair = dh_way_q[2:0];
      rsp_beat = 1'b1;
      rsp_from_fill = 1'b0;
      rsp_zero = 1'b0;
      rsp_id = dh_id_q;
      rsp_last = 1'b0;
      rsp_error = dh_error_q;
    end else begin
      read_pair = d1_pair;
      rsp_beat = d1_rsp;
      rsp_from_fill = d1_from_fill;
      rsp_zero = d1_zero;
      rsp_id = d1_id;
      rsp_last = d1_last;
      rsp_error = d1_error;
    end
  end

  always_comb begin
    rsp_fill_beat = d1_beat;
    wb_store = d1_to_wb;
    wb_store_line = d1_wb_line;
    wb_store_beat = d1_beat;
    fill_free = d1_fill_free;
    dh_ok = dh_ok_q;
    cmd_done = cmd_done_q;
    busy = array_active_q || d0_rsp || dh_valid_q || d1_to_wb || d1_rsp || d1_fill_free || rsp_credit_q || cmd_done_q;
  end

  // The lookup takes the direct path only when offered, and the top returns no more credits than it holds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dh_valid && !dh_ok_q));
      assert (!(dh_valid && (head_valid || array_active_q || dh_valid_q)));
      assert (!(rsp_credit_q && credits == 3'd4));
    end
  end

endmodule
