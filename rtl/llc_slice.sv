// LLC slice top
module llc_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic [95:0]  core_req_data,
  input  logic         core_wd_valid,
  output logic         core_wd_ready,
  input  logic [255:0] core_wd_data,
  output logic         core_rsp_valid,
  input  logic         core_rsp_ready,
  output logic [255:0] core_rsp_data,
  output logic [31:0]  core_rsp_id,
  output logic         core_rsp_last,
  output logic         core_rsp_error,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [63:0]  mem_req_data,
  output logic         mem_wb_valid,
  input  logic         mem_wb_ready,
  output logic [255:0] mem_wb_data,
  output logic [53:0]  mem_wb_addr,
  output logic         mem_wb_last,
  input  logic         mem_fill_valid,
  output logic         mem_fill_ready,
  input  logic [255:0] mem_fill_data,
  input  logic [5:0]   mem_fill_tag,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic              core_rst_n;
  logic              reg_side_rst_n;
  logic              clk_reg_rst_n;
  logic              banks_swept;
  logic [7:0]        launch;
  logic [7:0]        bank_clk;
  logic [7:0]        bank_rst_n;
  logic [7:0][1:0]   bank_scan_out;

  logic              write_accept;
  logic [2:0]        write_accept_bank;
  logic [3:0]        write_free;

  logic              access_write;
  logic [15:0]       access_address;
  logic [15:0]       access_write_data;
  logic [15:0]       access_read_data;
  logic [15:0]       read_data;
  logic [15:0]       epoch_length;
  logic [15:0][13:0] target;
  logic [15:0][13:0] occupancy;
  logic [15:0][7:0]  factor;

  logic [7:0]        bank_req_valid;
  logic [7:0][87:0]  bank_req_data;
  logic [7:0]        bank_req_credit;
  logic [7:0]        bank_wd_valid;
  logic [255:0]      bank_wd_data;
  logic [7:0]        bank_wd_credit;
  logic [7:0]        bank_fill_valid;
  logic [255:0]      bank_fill_data;
  logic [2:0]        bank_fill_entry;
  logic [7:0]        bank_fill_credit;
  logic [7:0]        bank_rsp_valid;
  logic [7:0][255:0] bank_rsp_data;
  logic [7:0][31:0]  bank_rsp_id;
  logic [7:0]        bank_rsp_last;
  logic [7:0]        bank_rsp_error;
  logic [7:0]        bank_rsp_credit;
  logic [7:0]        bank_miss_valid;
  logic [7:0][53:0]  bank_miss_data;
  logic [7:0]        bank_miss_grant;
  logic [7:0]        bank_wb_valid;
  logic [7:0][255:0] bank_wb_data;
  logic [7:0][50:0]  bank_wb_addr;
  logic [7:0]        bank_wb_last;
  logic [7:0]        bank_wb_grant;
  logic              fac_valid;
  logic [3:0]        fac_class;
  logic [7:0]        fac_value;
  logic              fac_commit;
  logic [7:0]        bank_evt_fill_valid;
  logic [7:0][3:0]   bank_evt_fill_class;
  logic [7:0]        bank_evt_evict_valid;
  logic [7:0][3:0]   bank_evt_evict_class;
  logic [7:0]        bank_evt_parity;
  logic [7:0]        bank_inj_arm;
  logic [7:0]        bank_inj_done;
  logic [7:0]        bank_busy;
  logic [7:0]        bank_swept;

  logic              request_ready;
  logic              write_ready;
  logic              response_valid;
  logic              miss_valid;
  logic              writeback_valid;
  logic              fill_ready;
  logic              unused_pins;

  // Synchronize the resets
  llc_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  llc_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .rst_out_n(reg_side_rst_n)
  );

  llc_reset_sync u_clk_reg_reset (
    .clk(clk),
    .rst_in_n(reg_rst_n),
    .rst_out_n(clk_reg_rst_n)
  );

  // Core side
  llc_top_request_router u_request_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .banks_swept(banks_swept),
    .core_req_valid(core_req_valid),
    .core_req_ready(request_ready),
    .core_req_data(core_req_data[95:5]),
    .write_accept(write_accept),
    .write_accept_bank(write_accept_bank),
    .write_free(write_free),
    .bank_req_valid(bank_req_valid),
    .bank_req_data(bank_req_data),
    .bank_req_credit(bank_req_credit)
  );

  llc_top_write_steering u_write_steering (
    .clk(clk),
    .rst_n(core_rst_n),
    .banks_swept(banks_swept),
    .core_wd_valid(core_wd_valid),
    .core_wd_ready(write_ready),
    .core_wd_data(core_wd_data),
    .write_accept(write_accept),
    .write_accept_bank(write_accept_bank),
    .write_free(write_free),
    .bank_wd_valid(bank_wd_valid),
    .bank_wd_data(bank_wd_data),
    .bank_wd_credit(bank_wd_credit)
  );

  llc_top_response_merge u_response_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_data(bank_rsp_data),
    .bank_rsp_id(bank_rsp_id),
    .bank_rsp_last(bank_rsp_last),
    .bank_rsp_error(bank_rsp_error),
    .bank_rsp_credit(bank_rsp_credit),
    .core_rsp_valid(response_valid),
    .core_rsp_ready(core_rsp_ready),
    .core_rsp_data(core_rsp_data),
    .core_rsp_id(core_rsp_id),
    .core_rsp_last(core_rsp_last),
    .core_rsp_error(core_rsp_error)
  );

  // Memory side
  llc_top_memory_merge u_memory_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .bank_miss_valid(bank_miss_valid),
    .bank_miss_data(bank_miss_data),
    .bank_miss_grant(bank_miss_grant),
    .bank_wb_valid(bank_wb_valid),
    .bank_wb_data(bank_wb_data),
    .bank_wb_addr(bank_wb_addr),
    .bank_wb_last(bank_wb_last),
    .bank_wb_grant(bank_wb_grant),
    .mem_req_valid(miss_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_data(mem_req_data),
    .mem_wb_valid(writeback_valid),
    .mem_wb_ready(mem_wb_ready),
    .mem_wb_data(mem_wb_data),
    .mem_wb_addr(mem_wb_addr),
    .mem_wb_last(mem_wb_last)
  );

  llc_top_fill_router u_fill_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .banks_swept(banks_swept),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(fill_ready),
    .mem_fill_data(mem_fill_data),
    .mem_fill_tag(mem_fill_tag),
    .bank_fill_valid(bank_fill_valid),
    .bank_fill_data(bank_fill_data),
    .bank_fill_entry(bank_fill_entry),
    .bank_fill_credit(bank_fill_credit)
  );

  // Feedback and registers
  llc_top_feedback u_feedback (
    .clk(clk),
    .rst_n(core_rst_n),
    .bank_evt_fill_valid(bank_evt_fill_valid),
    .bank_evt_fill_class(bank_evt_fill_class),
    .bank_evt_evict_valid(bank_evt_evict_valid),
    .bank_evt_evict_class(bank_evt_evict_class),
    .epoch_length(epoch_length),
    .target(target),
    .occupancy(occupancy),
    .factor(factor),
    .fac_valid(fac_valid),
    .fac_class(fac_class),
    .fac_value(fac_value),
    .fac_commit(fac_commit)
  );

  llc_top_register_file u_register_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .epoch_length(epoch_length),
    .target(target),
    .occupancy(occupancy),
    .factor(factor),
    .bank_evt_parity(bank_evt_parity),
    .bank_inj_arm(bank_inj_arm),
    .bank_inj_done(bank_inj_done)
  );

  llc_top_register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_side_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[15:0]),
    .reg_ack(reg_ack),
    .reg_rdata(read_data),
    .clk(clk),
    .clk_reg_rst_n(clk_reg_rst_n),
    .clk_rst_n(core_rst_n),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  // Collect every launch toward each bank for its clock gate
  always_comb begin
    launch = bank_req_valid
           | bank_wd_valid
           | bank_fill_valid
           | bank_rsp_credit
           | bank_miss_grant
           | bank_wb_grant
           | bank_inj_arm
           | {8{fac_valid || fac_commit}};
  end

  llc_top_clock_control u_clock_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .launch(launch),
    .bank_busy(bank_busy),
    .bank_swept(bank_swept),
    .bank_clk(bank_clk),
    .bank_rst_n(bank_rst_n),
    .banks_swept(banks_swept)
  );

  // Banks
  llc_bank u_bank0 (
    .clk(bank_clk[0]),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[0][0], scan_in[2]}),
    .scan_out(bank_scan_out[0]),
    .req_valid(bank_req_valid[0]),
    .req_data(bank_req_data[0]),
    .req_credit(bank_req_credit[0]),
    .wd_valid(bank_wd_valid[0]),
    .wd_data(bank_wd_data),
    .wd_credit(bank_wd_credit[0]),
    .fill_valid(bank_fill_valid[0]),
    .fill_data(bank_fill_data),
    .fill_entry(bank_fill_entry),
    .fill_credit(bank_fill_credit[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_data(bank_rsp_data[0]),
    .rsp_id(bank_rsp_id[0]),
    .rsp_last(bank_rsp_last[0]),
    .rsp_error(bank_rsp_error[0]),
    .rsp_credit(bank_rsp_credit[0]),
    .miss_valid(bank_miss_valid[0]),
    .miss_data(bank_miss_data[0]),
    .miss_grant(bank_miss_grant[0]),
    .wb_valid(bank_wb_valid[0]),
    .wb_data(bank_wb_data[0]),
    .wb_addr(bank_wb_addr[0]),
    .wb_last(bank_wb_last[0]),
    .wb_grant(bank_wb_grant[0]),
    .fac_valid(fac_valid),
    .fac_class(fac_class),
    .fac_value(fac_value),
    .fac_commit(fac_commit),
    .evt_fill_valid(bank_evt_fill_valid[0]),
    .evt_fill_class(bank_evt_fill_class[0]),
    .evt_evict_valid(bank_evt_evict_valid[0]),
    .evt_evict_class(bank_evt_evict_class[0]),
    .evt_parity(bank_evt_parity[0]),
    .inj_arm(bank_inj_arm[0]),
    .inj_done(bank_inj_done[0]),
    .busy(bank_busy[0]),
    .swept(bank_swept[0])
  );

  llc_bank u_bank1 (
    .clk(bank_clk[1]),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[1][0], bank_scan_out[0][1]}),
    .scan_out(bank_scan_out[1]),
    .req_valid(bank_req_valid[1]),
    .req_data(bank_req_data[1]),
    .req_credit(bank_req_credit[1]),
    .wd_valid(bank_wd_valid[1]),
    .wd_data(bank_wd_data),
    .wd_credit(bank_wd_credit[1]),
    .fill_valid(bank_fill_valid[1]),
    .fill_data(bank_fill_data),
    .fill_entry(bank_fill_entry),
    .fill_credit(bank_fill_credit[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_data(bank_rsp_data[1]),
    .rsp_id(bank_rsp_id[1]),
    .rsp_last(bank_rsp_last[1]),
    .rsp_error(bank_rsp_error[1]),
    .rsp_credit(bank_rsp_credit[1]),
    .miss_valid(bank_miss_valid[1]),
    .miss_data(bank_miss_data[1]),
    .miss_grant(bank_miss_grant[1]),
    .wb_valid(bank_wb_valid[1]),
    .wb_data(bank_wb_data[1]),
    .wb_addr(bank_wb_addr[1]),
    .wb_last(bank_wb_last[1]),
    .wb_grant(bank_wb_grant[1]),
    .fac_valid(fac_valid),
    .fac_class(fac_class),
    .fac_value(fac_value),
    .fac_commit(fac_commit),
    .evt_fill_valid(bank_evt_fill_valid[1]),
    .evt_fill_class(bank_evt_fill_class[1]),
    .evt_evict_valid(bank_evt_evict_valid[1]),
    .evt_evict_class(bank_evt_evict_class[1]),
    .evt_parity(bank_evt_parity[1]),
    .inj_arm(bank_inj_arm[1]),
    .inj_done(bank_inj_done[1]),
    .busy(bank_busy[1]),
    .swept(bank_swept[1])
  );

  llc_bank u_bank2 (
    .clk(bank_clk[2]),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[2][0], bank_scan_out[1][1]}),
    .scan_out(bank_scan_out[2]),
    .req_valid(bank_req_valid[2]),
    .req_data(bank_req_data[2]),
    .req_credit(bank_req_credit[2]),
    .wd_valid(bank_wd_valid[2]),
    .wd_data(bank_wd_data),
    .wd_credit(bank_wd_credit[2]),
    .fill_valid(bank_fill_valid[2]),
    .fill_data(bank_fill_data),
    .fill_entry(bank_fill_entry),
    .fill_credit(bank_fill_credit[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_data(bank_rsp_data[2]),
    .rsp_id(bank_rsp_id[2]),
    .rsp_last(bank_rsp_last[2]),
    .rsp_error(bank_rsp_error[2]),
    .rsp_credit(bank_rsp_credit[2]),
    .miss_valid(bank_miss_valid[2]),
    .miss_data(bank_miss_data[2]),
    .miss_grant(bank_miss_grant[2]),
    .wb_valid(bank_wb_valid[2]),
    .wb_data(bank_wb_data[2]),
    .wb_addr(bank_wb_addr[2]),
    .wb_last(bank_wb_last[2]),
    .wb_grant(bank_wb_grant[2]),
    .fac_valid(fac_valid),
    .fac_class(fac_class),
    .fac_value(fac_value),
    .fac_commit(fac_commit),
    .evt_fill_valid(bank_evt_fill_valid[2]),
    .evt_fill_class(bank_evt_fill_class[2]),
    .evt_evict_valid(bank_evt_evict_valid[2]),
    .evt_evict_class(bank_evt_evict_class[2]),
    .evt_parity(bank_evt_parity[2]),
    .inj_arm(bank_inj_arm[2]),
    .inj_done(bank_inj_done[2]),
    .busy(bank_busy[2]),
    .swept(bank_swept[2])
  );

  llc_bank u_bank3 (
    .clk(bank_clk[3]),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[3][0], bank_scan_out[2][1]}),
    .scan_out(bank_scan_out[3]),
    .req_valid(bank_req_valid[3]),
    .req_data(bank_req_data[3]),
    .req_credit(bank_req_credit[3]),
    .wd_valid(bank_wd_valid[3]),
    .wd_data(bank_wd_data),
    .wd_credit(bank_wd_credit[3]),
    .fill_valid(bank_fill_valid[3]),
    .fill_data(bank_fill_data),
    .fill_entry(bank_fill_entry),
    .fill_credit(bank_fill_credit[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_data(bank_rsp_data[3]),
    .rsp_id(bank_rsp_id[3]),
    .rsp_last(bank_rsp_last[3]),
    .rsp_error(bank_rsp_error[3]),
    .rsp_credit(bank_rsp_credit[3]),
    .miss_valid(bank_miss_valid[3]),
    .miss_data(bank_miss_data[3]),
    .miss_grant(bank_miss_grant[3]),
    .wb_valid(bank_wb_valid[3]),
    .wb_data(bank_wb_data[3]),
    .wb_addr(bank_wb_addr[3]),
    .wb_last(bank_wb_last[3]),
    .wb_grant(bank_wb_grant[3]),
    .fac_valid(fac_valid),
    .fac_class(fac_class),
    .fac_value(fac_value),
    .fac_commit(fac_commit),
    .evt_fill_valid(bank_evt_fill_valid[3]),
    .evt_fill_class(bank_evt_fill_class[3]),
    .evt_evict_valid(bank_evt_evict_valid[3]),
    .evt_evict_class(bank_evt_evict_class[3]),
    .evt_parity(bank_evt_parity[3]),
    .inj_arm(bank_inj_arm[3]),
    .inj_done(bank_inj_done[3]),
    .busy(bank_busy[3]),
    .swept(bank_swept[3])
  );

  llc_bank u_bank4 (
    .clk(bank_clk[4]),
    .rst_n(bank_rst_n[4]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[4][0], scan_in[3]}),
    .scan_out(bank_scan_out[4]),
    .req_valid(bank_req_valid[4]),
    .req_data(bank_req_data[4]),
    .req_credit(bank_req_credit[4]),
    .wd_valid(bank_wd_valid[4]),
    .wd_data(bank_wd_data),
    .wd_credit(bank_wd_credit[4]),
    .fill_valid(bank_fill_valid[4]),
    .fill_data(bank_fill_data),
    .fill_entry(bank_fill_entry),
    .fill_credit(bank_fill_credit[4]),
    .rsp_valid(bank_rsp_valid[4]),
    .rsp_data(bank_rsp_data[4]),
    .rsp_id(bank_rsp_id[4]),
    .rsp_last(bank_rsp_last[4]),
    .rsp_error(bank_rsp_error[4]),
    .rsp_credit(bank_rsp_credit[4]),
    .miss_valid(bank_miss_valid[4]),
    .miss_data(bank_miss_data[4]),
    .miss_grant(bank_miss_grant[4]),
    .wb_valid(bank_wb_valid[4]),
    .wb_data(bank_wb_data[4]),
    .wb_addr(bank_wb_addr[4]),
    .wb_last(bank_wb_last[4]),
    .wb_grant(bank_wb_grant[4]),
    .fac_valid(fac_valid),
    .fac_class(fac_class),
    .fac_value(fac_value),
    .fac_commit(fac_commit),
    .evt_fill_valid(bank_evt_fill_valid[4]),
    .evt_fill_class(bank_evt_fill_class[4]),
    .evt_evict_valid(bank_evt_evict_valid[4]),
    .evt_evict_class(bank_evt_evict_class[4]),
    .evt_parity(bank_evt_parity[4]),
    .inj_arm(bank_inj_arm[4]),
    .inj_done(bank_inj_done[4]),
    .busy(bank_busy[4]),
    .swept(bank_swept[4])
  );

  llc_bank u_bank5 (
    .clk(bank_clk[5]),
    .rst_n(bank_rst_n[5]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[5][0], bank_scan_out[4][1]}),
    .scan_out(bank_scan_out[5]),
    .req_valid(bank_req_valid[5]),
    .req_data(bank_req_data[5]),
    .req_credit(bank_req_credit[5]),
    .wd_valid(bank_wd_valid[5]),
    .wd_data(bank_wd_data),
    .wd_credit(bank_wd_credit[5]),
    .fill_valid(bank_fill_valid[5]),
    .fill_data(bank_fill_data),
    .fill_entry(bank_fill_entry),
    .fill_credit(bank_fill_credit[5]),
    .rsp_valid(bank_rsp_valid[5]),
    .rsp_data(bank_rsp_data[5]),
    .rsp_id(bank_rsp_id[5]),
    .rsp_last(bank_rsp_last[5]),
    .rsp_error(bank_rsp_error[5]),
    .rsp_credit(bank_rsp_credit[5]),
    .miss_valid(bank_miss_valid[5]),
    .miss_data(bank_miss_data[5]),
    .miss_grant(bank_miss_grant[5]),
    .wb_valid(bank_wb_valid[5]),
    .wb_data(bank_wb_data[5]),
    .wb_addr(bank_wb_addr[5]),
    .wb_last(bank_wb_last[5]),
    .wb_grant(bank_wb_grant[5]),
    .fac_valid(fac_valid),
    .fac_class(fac_class),
    .fac_value(fac_value),
    .fac_commit(fac_commit),
    .evt_fill_valid(bank_evt_fill_valid[5]),
    .evt_fill_class(bank_evt_fill_class[5]),
    .evt_evict_valid(bank_evt_evict_valid[5]),
    .evt_evict_class(bank_evt_evict_class[5]),
    .evt_parity(bank_evt_parity[5]),
    .inj_arm(bank_inj_arm[5]),
    .inj_done(bank_inj_done[5]),
    .busy(bank_busy[5]),
    .swept(bank_swept[5])
  );

  llc_bank u_bank6 (
    .clk(bank_clk[6]),
    .rst_n(bank_rst_n[6]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[6][0], bank_scan_out[5][1]}),
    .scan_out(bank_scan_out[6]),
    .req_valid(bank_req_valid[6]),
    .req_data(bank_req_data[6]),
    .req_credit(bank_req_credit[6]),
    .wd_valid(bank_wd_valid[6]),
    .wd_data(bank_wd_data),
    .wd_credit(bank_wd_credit[6]),
    .fill_valid(bank_fill_valid[6]),
    .fill_data(bank_fill_data),
    .fill_entry(bank_fill_entry),
    .fill_credit(bank_fill_credit[6]),
    .rsp_valid(bank_rsp_valid[6]),
    .rsp_data(bank_rsp_data[6]),
    .rsp_id(bank_rsp_id[6]),
    .rsp_last(bank_rsp_last[6]),
    .rsp_error(bank_rsp_error[6]),
    .rsp_credit(bank_rsp_credit[6]),
    .miss_valid(bank_miss_valid[6]),
    .miss_data(bank_miss_data[6]),
    .miss_grant(bank_miss_grant[6]),
    .wb_valid(bank_wb_valid[6]),
    .wb_data(bank_wb_data[6]),
    .wb_addr(bank_wb_addr[6]),
    .wb_last(bank_wb_last[6]),
    .wb_grant(bank_wb_grant[6]),
    .fac_valid(fac_valid),
    .fac_class(fac_class),
    .fac_value(fac_value),
    .fac_commit(fac_commit),
    .evt_fill_valid(bank_evt_fill_valid[6]),
    .evt_fill_class(bank_evt_fill_class[6]),
    .evt_evict_valid(bank_evt_evict_valid[6]),
    .evt_evict_class(bank_evt_evict_class[6]),
    .evt_parity(bank_evt_parity[6]),
    .inj_arm(bank_inj_arm[6]),
    .inj_done(bank_inj_done[6]),
    .busy(bank_busy[6]),
    .swept(bank_swept[6])
  );

  llc_bank u_bank7 (
    .clk(bank_clk[7]),
    .rst_n(bank_rst_n[7]),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[7][0], bank_scan_out[6][1]}),
    .scan_out(bank_scan_out[7]),
    .req_valid(bank_req_valid[7]),
    .req_data(bank_req_data[7]),
    .req_credit(bank_req_credit[7]),
    .wd_valid(bank_wd_valid[7]),
    .wd_data(bank_wd_data),
    .wd_credit(bank_wd_credit[7]),
    .fill_valid(bank_fill_valid[7]),
    .fill_data(bank_fill_data),
    .fill_entry(bank_fill_entry),
    .fill_credit(bank_fill_credit[7]),
    .rsp_valid(bank_rsp_valid[7]),
    .rsp_data(bank_rsp_data[7]),
    .rsp_id(bank_rsp_id[7]),
    .rsp_last(bank_rsp_last[7]),
    .rsp_error(bank_rsp_error[7]),
    .rsp_credit(bank_rsp_credit[7]),
    .miss_valid(bank_miss_valid[7]),
    .miss_data(bank_miss_data[7]),
    .miss_grant(bank_miss_grant[7]),
    .wb_valid(bank_wb_valid[7]),
    .wb_data(bank_wb_data[7]),
    .wb_addr(bank_wb_addr[7]),
    .wb_last(bank_wb_last[7]),
    .wb_grant(bank_wb_grant[7]),
    .fac_valid(fac_valid),
    .fac_class(fac_class),
    .fac_value(fac_value),
    .fac_commit(fac_commit),
    .evt_fill_valid(bank_evt_fill_valid[7]),
    .evt_fill_class(bank_evt_fill_class[7]),
    .evt_evict_valid(bank_evt_evict_valid[7]),
    .evt_evict_class(bank_evt_evict_class[7]),
    .evt_parity(bank_evt_parity[7]),
    .inj_arm(bank_inj_arm[7]),
    .inj_done(bank_inj_done[7]),
    .busy(bank_busy[7]),
    .swept(bank_swept[7])
  );

  // Chains 2 and 3 run through the banks. Chains 0 and 1 hold the top's own
  // clk and reg_clk flip-flops and are stitched after placement.
  assign scan_out = {bank_scan_out[7][1], bank_scan_out[3][1], 2'b00};

  // Hold every handshake low while the rst_n pin is low. The synchronized
  // reset reaches the registers only two edges after the pin falls.
  assign core_req_ready = request_ready && rst_n;
  assign core_wd_ready = write_ready && rst_n;
  assign core_rsp_valid = response_valid && rst_n;
  assign mem_req_valid = miss_valid && rst_n;
  assign mem_wb_valid = writeback_valid && rst_n;
  assign mem_fill_ready = fill_ready && rst_n;

  // Registers are at most 16 bits wide and read 0 above
  assign reg_rdata = {16'd0, read_data};

  // Pins that no logic reads
  assign unused_pins = &{1'b0, scan_in[1:0], core_req_data[4:0], reg_wdata[31:16]};

endmodule
