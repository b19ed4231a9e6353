// LLC slice bench monitors

`timescale 1ns / 1ps

// Root clock gate
module llc_root_gate_monitor (
  input logic CLK,
  input logic ENA
);
  import llc_tb_pkg::*;

  int bank = -1;

  initial begin
    bank = root_gate_bank($sformatf("%m"));
    if (bank >= 0)
      root_gate_found[bank] = 1'b1;
  end

  always @(posedge CLK)
    if (bank >= 0)
      root_gate_enable[bank] = ENA;
endmodule

// Bank boundary
module llc_bank_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         busy,
  input logic         rsp_valid,
  input logic [255:0] rsp_data,
  input logic [31:0]  rsp_id,
  input logic         rsp_last,
  input logic         rsp_error,
  input logic         miss_valid,
  input logic         wb_valid,
  input logic         fac_valid,
  input logic [3:0]   fac_class,
  input logic         fac_commit
);
  import llc_tb_pkg::*;

  int reset_age = 0;
  logic [289:0] payload;
  logic [289:0] payload_before;
  logic [15:0] classes_loaded = '0;

  initial
    bank_monitors++;

  assign payload = {rsp_data, rsp_id, rsp_last, rsp_error};

  // The pin reset reaches the bank's registers two edges later
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_age = 0;
      classes_loaded = '0;
    end else if (reset_age < 4) begin
      reset_age++;
    end
    if (reset_age >= 4) begin
      // Keep busy high while a response beat, a miss request or a writeback waits
      if ((rsp_valid === 1'b1 || miss_valid === 1'b1 || wb_valid === 1'b1) && busy !== 1'b1)
        monitor_error($sformatf("%m: busy %b with rsp_valid %b, miss_valid %b, wb_valid %b", busy, rsp_valid, miss_valid, wb_valid));

      // Hold the response fields between beats
      if (rsp_valid !== 1'b1 && payload !== payload_before)
        monitor_error($sformatf("%m: response fields changed with rsp_valid %b (rsp_last %b to %b, rsp_error %b to %b, rsp_id %h to %h)",
                                rsp_valid, payload_before[1], rsp_last, payload_before[0], rsp_error, payload_before[33:2], rsp_id));

      // Expect all 16 classes in the shadow copy before each commit
      if (fac_commit === 1'b1) begin
        if (classes_loaded !== '1)
          monitor_error($sformatf("%m: factor commit after classes %b only", classes_loaded));
        classes_loaded = '0;
      end
      if (fac_valid === 1'b1)
        classes_loaded[fac_class] = 1'b1;
    end
    payload_before = payload;
  end
endmodule

bind ICGx1_ASAP7_75t_R llc_root_gate_monitor root_gate_monitor (.CLK(CLK), .ENA(ENA));

bind llc_bank llc_bank_monitor bank_monitor (
  .clk(clk), .rst_n(rst_n), .busy(busy),
  .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_id(rsp_id), .rsp_last(rsp_last), .rsp_error(rsp_error),
  .miss_valid(miss_valid), .wb_valid(wb_valid),
  .fac_valid(fac_valid), .fac_class(fac_class), .fac_commit(fac_commit)
);
