// LLC bank partition
module llc_bank (
  input  logic         clk,
  input  logic         rst_n,

  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  input  logic         req_valid,
  input  logic [87:0]  req_data,
  output logic         req_credit,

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

  output logic         miss_valid,
  output logic [53:0]  miss_data,
  input  logic         miss_grant,

  output logic         wb_valid,
  output logic [255:0] wb_data,
  output logic [50:0]  wb_addr,
  output logic         wb_last,
  input  logic         wb_grant,

  input  logic         fac_valid,
  input  logic [3:0]   fac_class,
  input  logic [7:0]   fac_value,
  input  logic         fac_commit,

  output logic         evt_fill_valid,
  output logic [3:0]   evt_fill_class,
  output logic         evt_evict_valid,
  output logic [3:0]   evt_evict_class,
  output logic         evt_parity,

  input  logic         inj_arm,
  output logic         inj_done,

  output logic         busy,
  output logic         swept
);

  logic         rst_q;
  logic         busy_q;
  logic         lookup_busy;
  logic         data_busy;

  logic         cmd_valid;
  logic [2:0]   cmd_kind;
  logic [5:0]   cmd_set;
  logic [3:0]   cmd_way;
  logic         cmd_beat;
  logic [31:0]  cmd_id;
  logic         cmd_error;
  logic         cmd_slot;
  logic         cmd_victim_dirty;
  logic         cmd_wb_line;
  logic [50:0]  cmd_wb_addr;
  logic         cmd_done;

  logic         dh_ok;
  logic         dh_valid;
  logic [5:0]   dh_set;
  logic [3:0]   dh_way;
  logic         dh_beat;
  logic [31:0]  dh_id;
  logic         dh_error;

  logic         ws_valid;
  logic         ws_slot;
  logic         ws_take;
  logic         fb_valid;
  logic [2:0]   fb_entry;
  logic         fb_take;
  logic [1:0]   wb_free;

  // Register the reset from the top
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  llc_bank_lookup u_lookup (
    .clk              (clk),
    .rst_n            (rst_q),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_credit       (req_credit),
    .miss_valid       (miss_valid),
    .miss_data        (miss_data),
    .miss_grant       (miss_grant),
    .fac_valid        (fac_valid),
    .fac_class        (fac_class),
    .fac_value        (fac_value),
    .fac_commit       (fac_commit),
    .evt_fill_valid   (evt_fill_valid),
    .evt_fill_class   (evt_fill_class),
    .evt_evict_valid  (evt_evict_valid),
    .evt_evict_class  (evt_evict_class),
    .evt_parity       (evt_parity),
    .inj_arm          (inj_arm),
    .inj_done         (inj_done),
    .swept            (swept),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_set          (cmd_set),
    .cmd_way          (cmd_way),
    .cmd_beat         (cmd_beat),
    .cmd_id           (cmd_id),
    .cmd_error        (cmd_error),
    .cmd_slot         (cmd_slot),
    .cmd_victim_dirty (cmd_victim_dirty),
    .cmd_wb_line      (cmd_wb_line),
    .cmd_wb_addr      (cmd_wb_addr),
    .cmd_done         (cmd_done),
    .dh_ok            (dh_ok),
    .dh_valid         (dh_valid),
    .dh_set           (dh_set),
    .dh_way           (dh_way),
    .dh_beat          (dh_beat),
    .dh_id            (dh_id),
    .dh_error         (dh_error),
    .ws_valid         (ws_valid),
    .ws_slot          (ws_slot),
    .ws_take          (ws_take),
    .fb_valid         (fb_valid),
    .fb_entry         (fb_entry),
    .fb_take          (fb_take),
    .wb_free          (wb_free),
    .lookup_busy      (lookup_busy)
  );

  llc_bank_data u_data (
    .clk              (clk),
    .rst_n            (rst_q),
    .wd_valid         (wd_valid),
    .wd_data          (wd_data),
    .wd_credit        (wd_credit),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_entry       (fill_entry),
    .fill_credit      (fill_credit),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_id           (rsp_id),
    .rsp_last         (rsp_last),
    .rsp_error        (rsp_error),
    .rsp_credit       (rsp_credit),
    .wb_valid         (wb_valid),
    .wb_data          (wb_data),
    .wb_addr          (wb_addr),
    .wb_last          (wb_last),
    .wb_grant         (wb_grant),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_set          (cmd_set),
    .cmd_way          (cmd_way),
    .cmd_beat         (cmd_beat),
    .cmd_id           (cmd_id),
    .cmd_error        (cmd_error),
    .cmd_slot         (cmd_slot),
    .cmd_victim_dirty (cmd_victim_dirty),
    .cmd_wb_line      (cmd_wb_line),
    .cmd_wb_addr      (cmd_wb_addr),
    .cmd_done         (cmd_done),
    .dh_ok            (dh_ok),
    .dh_valid         (dh_valid),
    .dh_set           (dh_set),
    .dh_way           (dh_way),
    .dh_beat          (dh_beat),
    .dh_id            (dh_id),
    .dh_error         (dh_error),
    .ws_valid         (ws_valid),
    .ws_slot          (ws_slot),
    .ws_take          (ws_take),
    .fb_valid         (fb_valid),
    .fb_entry         (fb_entry),
    .fb_take          (fb_take),
    .wb_free          (wb_free),
    .data_busy        (data_busy)
  );

  // Register busy, high from reset until the sweep ends
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy_q <= 1'b1;
    end else begin
      busy_q <= lookup_busy || data_busy;
    end
  end

  always_comb begin
    busy = busy_q;
    scan_out = 2'b00;
  end

endmodule
