// Fill router
module llc_top_fill_router #(
  parameter int LINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         banks_swept,

  input  logic         mem_fill_valid,
  output logic         mem_fill_ready,
  input  logic [255:0] mem_fill_data,
  input  logic [5:0]   mem_fill_tag,

  output logic [7:0]   bank_fill_valid,
  output logic [255:0] bank_fill_data,
  output logic [2:0]   bank_fill_entry,
  input  logic [7:0]   bank_fill_credit
);

  localparam int SLOT_WIDTH = $clog2(LINES);

  logic                             transfer;
  logic [LINES-1:0][1:0][255:0]     slot_beat;
  logic [LINES-1:0][5:0]            slot_tag;
  logic [LINES-1:0]                 slot_used;
  logic [LINES-1:0]                 slot_used_next;
  logic [LINES-1:0]                 slot_ready;
  logic [LINES-1:0][LINES-1:0]      older;
  logic                             second_in;
  logic                             second_in_next;
  logic [SLOT_WIDTH-1:0]            in_slot;
  logic [SLOT_WIDTH-1:0]            free_slot;
  logic [SLOT_WIDTH-1:0]            write_slot;
  logic [LINES-1:0]                 candidate;
  logic [LINES-1:0]                 pick;
  logic [SLOT_WIDTH-1:0]            pick_slot;
  logic                             start;
  logic                             second_out;
  logic [SLOT_WIDTH-1:0]            out_slot;
  logic [7:0]                       launch_bank;
  logic [7:0]                       credit_take;
  logic [7:0]                       credit_return;
  logic [7:0]                       credits;

  // Hold whole lines, so that a line for a bank without its fill credit
  // does not stop lines for the other banks.
  always_comb begin
    transfer = mem_fill_valid && mem_fill_ready;
    free_slot = '0;
    for (int slot = LINES - 1; slot >= 0; slot--) begin
      if (!slot_used[slot]) begin
        free_slot = SLOT_WIDTH'(slot);
      end
    end
    write_slot = second_in ? in_slot : free_slot;
    second_in_next = second_in ^ transfer;
  end

  // Pick the oldest complete line whose bank has its credit
  always_comb begin
    for (int slot = 0; slot < LINES; slot++) begin
      candidate[slot] = slot_ready[slot]
                     && (credits[slot_tag[slot][5:3]] || credit_return[slot_tag[slot][5:3]]);
    end
    pick = '0;
    pick_slot = '0;
    for (int slot = 0; slot < LINES; slot++) begin
      pick[slot] = candidate[slot] && (candidate & older[slot]) == '0;
      if (pick[slot]) begin
        pick_slot = SLOT_WIDTH'(slot);
      end
    end
    start = !second_out && pick != '0;
  end

  // Send beat 0 and beat 1 on consecutive cycles
  always_comb begin
    launch_bank = '0;
    if (start) begin
      launch_bank[slot_tag[pick_slot][5:3]] = 1'b1;
    end
    if (second_out) begin
      launch_bank[slot_tag[out_slot][5:3]] = 1'b1;
    end
    credit_take = start ? launch_bank : '0;
    slot_used_next = slot_used;
    if (transfer && !second_in) begin
      slot_used_next[free_slot] = 1'b1;
    end
    if (second_out) begin
      slot_used_next[out_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      slot_ready <= '0;
      second_in <= 1'b0;
      second_out <= 1'b0;
      credit_return <= '0;
      credits <= '1;
      bank_fill_valid <= '0;
      mem_fill_ready <= 1'b0;
    end else begin
      slot_used <= slot_used_next;
      if (transfer && second_in) begin
        slot_ready[in_slot] <= 1'b1;
      end
      if (start) begin
        slot_ready[pick_slot] <= 1'b0;
      end
      second_in <= second_in_next;
      second_out <= start;
      credit_return <= bank_fill_credit;
      credits <= (credits | credit_return) & ~credit_take;
      bank_fill_valid <= launch_bank;
      mem_fill_ready <= banks_swept && (second_in_next || slot_used_next != '1);
    end
  end

  // Order the lines by arrival. Row k marks the slots that are older than slot k.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else if (transfer && !second_in) begin
      for (int slot = 0; slot < LINES; slot++) begin
        older[slot][free_slot] <= 1'b0;
      end
      for (int slot = 0; slot < LINES; slot++) begin
        older[free_slot][slot] <= slot != int'(free_slot);
      end
    end
  end

  // Store the beats
  always_ff @(posedge clk) begin
    if (transfer) begin
      slot_beat[write_slot][second_in] <= mem_fill_data;
    end
    if (transfer && !second_in) begin
      slot_tag[free_slot] <= mem_fill_tag;
      in_slot <= free_slot;
    end
    if (start) begin
      out_slot <= pick_slot;
    end
  end

  // Load the fill bus
  always_ff @(posedge clk) begin
    if (start) begin
      bank_fill_data <= slot_beat[pick_slot][0];
      bank_fill_entry <= slot_tag[pick_slot][2:0];
    end else if (second_out) begin
      bank_fill_data <= slot_beat[out_slot][1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((credit_return & credits) == '0);
      assert ((credit_take & ~(credits | credit_return)) == '0);
      assert (!(transfer && !second_in && slot_used == '1));
    end
  end

endmodule
