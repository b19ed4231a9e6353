// Bank data side
module llc_bank_data (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wd_valid,
  input  logic [255:0] wd_data,
  output logic         wd_credit,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic [2:0]   fill_entry,
  output logic         fill_credit,
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [31:0]  rsp_id,
  output logic         rsp_last,
  output logic         rsp_error,
  input  logic         rsp_credit,
  output logic         wb_valid,
  output logic [255:0] wb_data,
  output logic [50:0]  wb_addr,
  output logic         wb_last,
  input  logic         wb_grant,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_kind,
  input  logic [5:0]   cmd_set,
  input  logic [3:0]   cmd_way,
  input  logic         cmd_beat,
  input  logic [31:0]  cmd_id,
  input  logic         cmd_error,
  input  logic         cmd_slot,
  input  logic         cmd_victim_dirty,
  input  logic         cmd_wb_line,
  input  logic [50:0]  cmd_wb_addr,
  output logic         cmd_done,

  output logic         dh_ok,
  input  logic         dh_valid,
  input  logic [5:0]   dh_set,
  input  logic [3:0]   dh_way,
  input  logic         dh_beat,
  input  logic [31:0]  dh_id,
  input  logic         dh_error,

  output logic         ws_valid,
  output logic         ws_slot,
  input  logic         ws_take,

  output logic         fb_valid,
  output logic [2:0]   fb_entry,
  input  logic         fb_take,

  output logic [1:0]   wb_free,

  output logic         data_busy
);

  localparam int COMMAND_WIDTH = 101;

  logic [COMMAND_WIDTH-1:0] push_command;
  logic [COMMAND_WIDTH-1:0] head_command;
  logic                     head_valid;
  logic [2:0]               queue_count_next;
  logic                     pop;

  logic [2:0]   head_kind;
  logic [5:0]   head_set;
  logic [3:0]   head_way;
  logic         head_beat;
  logic [31:0]  head_id;
  logic         head_error;
  logic         head_slot;
  logic         head_victim_dirty;
  logic         head_wb_line;
  logic [50:0]  head_wb_addr;

  logic [7:0]   array_ce;
  logic         array_we;
  logic [7:0]   array_addr;
  logic [255:0] array_wdata;
  logic [255:0] pair_rdata [0:7];
  logic [255:0] array_rdata;
  logic [2:0]   read_pair;

  logic         slot_read;
  logic         slot_beat;
  logic [255:0] slot_data;
  logic         slot_free;
  logic         fill_write_beat;
  logic [255:0] fill_write_data;
  logic [255:0] fill_response_data;
  logic         fill_free;
  logic         wb_address_write;

  logic         rsp_beat;
  logic         rsp_from_fill;
  logic         rsp_zero;
  logic         rsp_fill_beat;
  logic [31:0]  rsp_beat_id;
  logic         rsp_beat_last;
  logic         rsp_beat_error;
  logic         wb_store;
  logic         wb_store_line;
  logic         wb_store_beat;

  logic         exec_busy;
  logic         slots_busy;
  logic         fill_busy;
  logic         wb_busy;

  // Queue commands
  always_comb begin
    push_command = {cmd_kind, cmd_set, cmd_way, cmd_beat, cmd_id, cmd_error, cmd_slot, cmd_victim_dirty, cmd_wb_line, cmd_wb_addr};
    {head_kind, head_set, head_way, head_beat, head_id, head_error, head_slot, head_victim_dirty, head_wb_line, head_wb_addr} = head_command;
  end

  llc_bank_data_cmdq #(
    .WIDTH (COMMAND_WIDTH)
  ) u_cmdq (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (cmd_valid),
    .push_command (push_command),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_command (head_command),
    .count_next   (queue_count_next)
  );

  // Run commands one beat a cycle
  llc_bank_data_exec u_exec (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_set          (head_set),
    .head_way          (head_way),
    .head_beat         (head_beat),
    .head_id           (head_id),
    .head_error        (head_error),
    .head_slot         (head_slot),
    .head_victim_dirty (head_victim_dirty),
    .head_wb_line      (head_wb_line),
    .queue_count_next  (queue_count_next),
    .pop               (pop),
    .cmd_done          (cmd_done),
    .dh_valid          (dh_valid),
    .dh_set            (dh_set),
    .dh_way            (dh_way),
    .dh_beat           (dh_beat),
    .dh_id             (dh_id),
    .dh_error          (dh_error),
    .dh_ok             (dh_ok),
    .rsp_credit        (rsp_credit),
    .array_ce          (array_ce),
    .array_we          (array_we),
    .array_addr        (array_addr),
    .array_wdata       (array_wdata),
    .slot_read         (slot_read),
    .slot_beat         (slot_beat),
    .slot_data         (slot_data),
    .slot_free         (slot_free),
    .fill_write_beat   (fill_write_beat),
    .fill_write_data   (fill_write_data),
    .fill_free         (fill_free),
    .wb_address_write  (wb_address_write),
    .read_pair         (read_pair),
    .rsp_beat          (rsp_beat),
    .rsp_from_fill     (rsp_from_fill),
    .rsp_zero          (rsp_zero),
    .rsp_fill_beat     (rsp_fill_beat),
    .rsp_id            (rsp_beat_id),
    .rsp_last          (rsp_beat_last),
    .rsp_error         (rsp_beat_error),
    .wb_store          (wb_store),
    .wb_store_line     (wb_store_line),
    .wb_store_beat     (wb_store_beat),
    .busy              (exec_busy)
  );

  // Data array, ways p and p + 8 in pair p
  for (genvar p = 0; p < 8; p++) begin : g_pair
    llc_sram_data u_lo (
      .clk   (clk),
      .ce    (array_ce[p]),
      .we    (array_we),
      .addr  (array_addr),
      .wdata (array_wdata[127:0]),
      .rdata (pair_rdata[p][127:0])
    );

    llc_sram_data u_hi (
      .clk   (clk),
      .ce    (array_ce[p]),
      .we    (array_we),
      .addr  (array_addr),
      .wdata (array_wdata[255:128]),
      .rdata (pair_rdata[p][255:128])
    );
  end

  // Select the read beat
  always_comb begin
    array_rdata = pair_rdata[read_pair];
  end

  llc_bank_data_wslots u_wslots (
    .clk       (clk),
    .rst_n     (rst_n),
    .wd_valid  (wd_valid),
    .wd_data   (wd_data),
    .wd_credit (wd_credit),
    .ws_valid  (ws_valid),
    .ws_slot   (ws_slot),
    .ws_take   (ws_take),
    .read_slot (slot_read),
    .read_beat (slot_beat),
    .read_data (slot_data),
    .free      (slot_free),
    .free_slot (head_slot),
    .busy      (slots_busy)
  );

  llc_bank_data_fillbuf u_fillbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_entry    (fill_entry),
    .fill_credit   (fill_credit),
    .fb_valid      (fb_valid),
    .fb_entry      (fb_entry),
    .fb_take       (fb_take),
    .write_beat    (fill_write_beat),
    .write_data    (fill_write_data),
    .response_beat (rsp_fill_beat),
    .response_data (fill_response_data),
    .free          (fill_free),
    .busy          (fill_busy)
  );

  llc_bank_data_wbbuf u_wbbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .address_write (wb_address_write),
    .address_line  (head_wb_line),
    .address       (head_wb_addr),
    .store         (wb_store),
    .store_line    (wb_store_line),
    .store_beat    (wb_store_beat),
    .store_data    (array_rdata),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_addr       (wb_addr),
    .wb_last       (wb_last),
    .wb_grant      (wb_grant),
    .wb_free       (wb_free),
    .busy          (wb_busy)
  );

  llc_bank_data_rsp u_rsp (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat       (rsp_beat),
    .from_fill  (rsp_from_fill),
    .zero       (rsp_zero),
    .array_data (array_rdata),
    .fill_data  (fill_response_data),
    .id         (rsp_beat_id),
    .last       (rsp_beat_last),
    .error      (rsp_beat_error),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_id     (rsp_id),
    .rsp_last   (rsp_last),
    .rsp_error  (rsp_error)
  );

  always_comb begin
    data_busy = head_valid || exec_busy || slots_busy || fill_busy || wb_busy || rsp_valid;
  end

endmodule
