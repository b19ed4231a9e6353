// Slice reset testbench
`timescale 1ns/1ps
module reset_slice_tb;

  localparam real PERIOD_NS = 1.111;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS = 3.3;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int AFTER_CYCLES = 200;
  localparam int SWEEP_CYCLES = 64;
  localparam int CONTROLS = 7;
  localparam int QUALIFIERS = 3;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         core_req_valid;
  logic         core_req_ready;
  logic [95:0]  core_req_data;
  logic         core_wd_valid;
  logic         core_wd_ready;
  logic [255:0] core_wd_data;
  logic         core_rsp_valid;
  logic         core_rsp_ready;
  logic [255:0] core_rsp_data;
  logic [31:0]  core_rsp_id;
  logic         core_rsp_last;
  logic         core_rsp_error;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [63:0]  mem_req_data;
  logic         mem_wb_valid;
  logic         mem_wb_ready;
  logic [255:0] mem_wb_data;
  logic [53:0]  mem_wb_addr;
  logic         mem_wb_last;
  logic         mem_fill_valid;
  logic         mem_fill_ready;
  logic [255:0] mem_fill_data;
  logic [5:0]   mem_fill_tag;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  llc_slice dut (.*);

  // Control outputs, which must be known from the end of their reset on
  // The expected level holds from the end of the minimum length until the
  // banks have swept, at least SWEEP_CYCLES after rst_n rises (2 means no
  // level is given). reg_ack is checked from the end of reg_rst_n's minimum
  // length, which comes later.
  wire [0:CONTROLS-1] controls = {core_req_ready, core_wd_ready, core_rsp_valid, mem_req_valid, mem_wb_valid,
                                  mem_fill_ready, reg_ack};
  string control_names [CONTROLS] = '{"core_req_ready", "core_wd_ready", "core_rsp_valid", "mem_req_valid",
                                      "mem_wb_valid", "mem_fill_ready", "reg_ack"};
  int reset_levels [CONTROLS] = '{0, 0, 0, 0, 0, 0, 2};

  // Payload qualifiers, reported but only read while their valid is high
  wire [0:QUALIFIERS-1] qualifiers = {core_rsp_last, core_rsp_error, mem_wb_last};
  string qualifier_names [QUALIFIERS] = '{"core_rsp_last", "core_rsp_error", "mem_wb_last"};

  int check_from [CONTROLS];
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int level_errors [CONTROLS];
  int qualifier_unknown [QUALIFIERS];
  int ready_cycle;
  int failures;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  // Run reg_clk apart from clk, at its own phase
  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // Sample every control output in one clk cycle
  task automatic sample(input int cycle, input bit in_reset);
    for (int i = 0; i < CONTROLS; i++) begin
      if (cycle < check_from[i])
        continue;
      if ($isunknown(controls[i])) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = cycle;
          $display("RESET ERROR cycle %0d: %s is %b", cycle, control_names[i], controls[i]);
        end
        unknown_count[i]++;
      end else if (in_reset && reset_levels[i] != 2 && controls[i] != reset_levels[i]) begin
        level_errors[i]++;
        $display("RESET ERROR cycle %0d: %s is %b before the sweep ends, expected %0d", cycle, control_names[i],
                 controls[i], reset_levels[i]);
      end
    end
    for (int i = 0; i < QUALIFIERS; i++)
      if (cycle >= RESET_CYCLES && $isunknown(qualifiers[i]))
        qualifier_unknown[i]++;
  endtask

  // Hold reg_rst_n for its minimum length of reg_clk cycles
  initial begin
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    check_from[CONTROLS - 1] = $rtoi($realtime / PERIOD_NS) + 1;
    $display("cycle %0d: reg_rst_n released after %0d reg_clk cycles", check_from[CONTROLS - 1] - 1, REG_RESET_CYCLES);
  end

  initial begin
    // Start from X with both clocks running and every valid and request low
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_req_valid = 1'b0;
    core_req_data = '0;
    core_wd_valid = 1'b0;
    core_wd_data = '0;
    core_rsp_ready = 1'b0;
    mem_req_ready = 1'b0;
    mem_wb_ready = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_data = '0;
    mem_fill_tag = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int i = 0; i < CONTROLS - 1; i++)
      check_from[i] = RESET_CYCLES;
    check_from[CONTROLS - 1] = RESET_CYCLES + AFTER_CYCLES + 1;
    $display("rst_n low for %0d cycles of %0.3f ns, reg_rst_n low for %0d cycles of %0.1f ns",
             RESET_CYCLES, PERIOD_NS, REG_RESET_CYCLES, REG_PERIOD_NS);

    // Hold rst_n for its minimum length
    @(negedge clk);
    $display("cycle 1: controls %b", controls);
    repeat (RESET_CYCLES - 1) @(negedge clk);
    sample(RESET_CYCLES, 1'b1);
    $display("cycle %0d: reset length reached, controls %b", RESET_CYCLES, controls);

    // Release it and watch the banks sweep
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      sample(RESET_CYCLES + cycle, cycle <= SWEEP_CYCLES);
      if (ready_cycle == 0 && core_req_ready === 1'b1) begin
        ready_cycle = RESET_CYCLES + cycle;
        $display("cycle %0d: core_req_ready rises, %0d cycles after release", ready_cycle, cycle);
      end
      if (cycle % 50 == 0)
        $display("cycle %0d: %0d after release, controls %b", RESET_CYCLES + cycle, cycle, controls);
    end

    // Report each output
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] || level_errors[i]) begin
        failures++;
        $display("%s: FAIL, unknown in %0d of %0d cycles from cycle %0d, %0d wrong levels before the sweep ended",
                 control_names[i], unknown_count[i], RESET_CYCLES + AFTER_CYCLES + 1 - check_from[i],
                 first_unknown[i], level_errors[i]);
      end else begin
        $display("%s: pass, known from cycle %0d, now %b", control_names[i], check_from[i], controls[i]);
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
