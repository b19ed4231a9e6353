// Bank reset testbench
`timescale 1ns/1ps
module reset_bank_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_CYCLES = 16;
  localparam int AFTER_CYCLES = 150;
  localparam int CONTROLS = 12;
  localparam int QUALIFIERS = 3;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         req_valid;
  logic [87:0]  req_data;
  logic         req_credit;
  logic         wd_valid;
  logic [255:0] wd_data;
  logic         wd_credit;
  logic         fill_valid;
  logic [255:0] fill_data;
  logic [2:0]   fill_entry;
  logic         fill_credit;
  logic         rsp_valid;
  logic [255:0] rsp_data;
  logic [31:0]  rsp_id;
  logic         rsp_last;
  logic         rsp_error;
  logic         rsp_credit;
  logic         miss_valid;
  logic [53:0]  miss_data;
  logic         miss_grant;
  logic         wb_valid;
  logic [255:0] wb_data;
  logic [50:0]  wb_addr;
  logic         wb_last;
  logic         wb_grant;
  logic         fac_valid;
  logic [3:0]   fac_class;
  logic [7:0]   fac_value;
  logic         fac_commit;
  logic         evt_fill_valid;
  logic [3:0]   evt_fill_class;
  logic         evt_evict_valid;
  logic [3:0]   evt_evict_class;
  logic         evt_parity;
  logic         inj_arm;
  logic         inj_done;
  logic         busy;
  logic         swept;

  llc_bank dut (.*);

  // Control outputs, which must be known from the end of the reset on
  // The expected level holds while rst_n is low (2 means no level is given).
  wire [0:CONTROLS-1] controls = {req_credit, wd_credit, fill_credit, rsp_valid, miss_valid, wb_valid,
                                  evt_fill_valid, evt_evict_valid, evt_parity, inj_done, busy, swept};
  string control_names [CONTROLS] = '{"req_credit", "wd_credit", "fill_credit", "rsp_valid", "miss_valid",
                                      "wb_valid", "evt_fill_valid", "evt_evict_valid", "evt_parity", "inj_done",
                                      "busy", "swept"};
  int reset_levels [CONTROLS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0};

  // Payload qualifiers, reported but only read while their valid is high
  wire [0:QUALIFIERS-1] qualifiers = {rsp_last, rsp_error, wb_last};
  string qualifier_names [QUALIFIERS] = '{"rsp_last", "rsp_error", "wb_last"};

  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int level_errors [CONTROLS];
  int qualifier_unknown [QUALIFIERS];
  int swept_cycle;
  int failures;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  // Sample every control output in one cycle
  task automatic sample(input int cycle, input bit in_reset);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = cycle;
          $display("RESET ERROR cycle %0d: %s is %b", cycle, control_names[i], controls[i]);
        end
        unknown_count[i]++;
      end else if (in_reset && reset_levels[i] != 2 && controls[i] != reset_levels[i]) begin
        level_errors[i]++;
        $display("RESET ERROR cycle %0d: %s is %b in reset, expected %0d", cycle, control_names[i], controls[i],
                 reset_levels[i]);
      end
    end
    for (int i = 0; i < QUALIFIERS; i++)
      if ($isunknown(qualifiers[i]))
        qualifier_unknown[i]++;
  endtask

  initial begin
    // Start from X with the clock running, every valid and grant low
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_data = '0;
    wd_valid = 1'b0;
    wd_data = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_entry = '0;
    rsp_credit = 1'b0;
    miss_grant = 1'b0;
    wb_grant = 1'b0;
    fac_valid = 1'b0;
    fac_class = '0;
    fac_value = '0;
    fac_commit = 1'b0;
    inj_arm = 1'b0;
    $display("rst_n low for %0d cycles of %0.3f ns", RESET_CYCLES, PERIOD_NS);

    // Hold the reset for its minimum length
    @(negedge clk);
    $display("cycle 1: controls %b", controls);
    repeat (RESET_CYCLES - 1) @(negedge clk);
    sample(RESET_CYCLES, 1'b1);
    $display("cycle %0d: reset length reached, controls %b", RESET_CYCLES, controls);

    // Release it and watch the sweep
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      sample(RESET_CYCLES + cycle, 1'b0);
      if (swept_cycle == 0 && swept === 1'b1) begin
        swept_cycle = RESET_CYCLES + cycle;
        $display("cycle %0d: swept rises, %0d cycles after release", swept_cycle, cycle);
      end
      if (cycle % 50 == 0)
        $display("cycle %0d: %0d after release, controls %b", RESET_CYCLES + cycle, cycle, controls);
    end

    // Report each output
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] || level_errors[i]) begin
        failures++;
        $display("%s: FAIL, unknown in %0d of %0d cycles from cycle %0d, %0d wrong levels in reset",
                 control_names[i], unknown_count[i], AFTER_CYCLES + 1, first_unknown[i], level_errors[i]);
      end else begin
        $display("%s: pass, known from cycle %0d, now %b", control_names[i], RESET_CYCLES, controls[i]);
      end
    end
    for (int i = 0; i < QUALIFIERS; i++)
      $display("%s: qualifier, unknown in %0d of %0d cycles, now %b", qualifier_names[i], qualifier_unknown[i],
               AFTER_CYCLES + 1, qualifiers[i]);
    if (failures) begin
      $display("RESET FAIL");
      $fatal(1, "%0d of %0d control outputs failed", failures, CONTROLS);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
