// LLC slice testbench

`timescale 1ns / 1ps

module llc_slice_tb;
  import llc_tb_pkg::*;

  // Clocks, resets and test
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0;
  wire [3:0] scan_out;

  // Core side
  logic core_req_valid = 1'b0;
  wire core_req_ready;
  logic [95:0] core_req_data = '0;
  logic core_wd_valid = 1'b0;
  wire core_wd_ready;
  logic [255:0] core_wd_data = '0;
  wire core_rsp_valid;
  logic core_rsp_ready = 1'b1;
  wire [255:0] core_rsp_data;
  wire [31:0] core_rsp_id;
  wire core_rsp_last;
  wire core_rsp_error;

  // Memory side
  wire mem_req_valid;
  logic mem_req_ready = 1'b1;
  wire [63:0] mem_req_data;
  wire mem_wb_valid;
  logic mem_wb_ready = 1'b1;
  wire [255:0] mem_wb_data;
  wire [53:0] mem_wb_addr;
  wire mem_wb_last;
  logic mem_fill_valid = 1'b0;
  wire mem_fill_ready;
  logic [255:0] mem_fill_data = '0;
  logic [5:0] mem_fill_tag = '0;

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  llc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_data(core_req_data),
    .core_wd_valid(core_wd_valid),
    .core_wd_ready(core_wd_ready),
    .core_wd_data(core_wd_data),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_ready(core_rsp_ready),
    .core_rsp_data(core_rsp_data),
    .core_rsp_id(core_rsp_id),
    .core_rsp_last(core_rsp_last),
    .core_rsp_error(core_rsp_error),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_data(mem_req_data),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_ready(mem_wb_ready),
    .mem_wb_data(mem_wb_data),
    .mem_wb_addr(mem_wb_addr),
    .mem_wb_last(mem_wb_last),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_data(mem_fill_data),
    .mem_fill_tag(mem_fill_tag),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Run settings
  string test_name = "basic";
  int unsigned seed = 1;
  real period_ns = 1.111;
  longint cycle_limit = 400000;
  int max_failures = 1;

  // Generate clk in whole picoseconds, so that the period is exact
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // Hold the design's assertions off until the first reset ends. Before
  // the first clock edge a registered reset can start high over any state,
  // as a gate-level run from all ones shows.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // Start reg_clk off an odd phase, since it is asynchronous to clk
  initial begin
    #3.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Failure reporting
  int failures = 0;
  bit stopping = 1'b0;
  bit trace = 1'b0;

  // Stay silent once a stop is requested, since $finish takes effect at the end of the time step
  function automatic void finish_fail();
    if (stopping)
      return;
    stopping = 1'b1;
    $display("[cycle %0d] test %s stopped after %0d error(s)", cycle, test_name, failures);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (stopping)
      return;
    failures++;
    $display("[cycle %0d] ERROR %s", cycle, message);
    if (failures >= max_failures)
      finish_fail();
  endfunction

  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void note(string message);
    if (stopping)
      return;
    $display("[cycle %0d] %s: %s", cycle, test_name, message);
  endfunction

  // Stall settings
  int req_gap_percent = 0;
  int wd_gap_percent = 0;
  int rsp_stall_percent = 0;
  int mem_req_stall_percent = 0;
  int wb_stall_percent = 0;
  int fill_gap_percent = 0;
  bit mem_req_hold = 1'b0;
  int mem_req_period = 0;
  bit wb_hold = 1'b0;
  int wb_beat_budget = -1;
  bit fill_hold = 1'b0;
  int round_trip_min = 20;
  int round_trip_max = 40;
  bit checks_on = 1'b0;

  // Draw a ready for the next cycle. One cycle in 50 starts a stall of up to 40
  // cycles, so that buffers behind the port fill up.
  function automatic bit ready_draw(int percent, ref int burst);
    if (percent == 0)
      return 1'b1;
    if (burst > 0) begin
      burst--;
      return 1'b0;
    end
    if (random_percent(2)) begin
      burst = random_below(40);
      return 1'b0;
    end
    return !random_percent(percent);
  endfunction

  // Scoreboard
  request_t req_queue[$];
  request_t pending[logic [31:0]];
  logic [31:0] line_order[line_t][$];
  int reads_pending[line_t];
  bit hit_lines[line_t];
  bit completed[logic [31:0]];
  line_data_t shadow[line_t];
  line_data_t mem_image[line_t];
  line_data_t versions[line_t][$];
  int version_floor[line_t];
  int writebacks_of[line_t];
  int miss_requests_of[line_t];
  logic [3:0] class_choice[line_t];
  longint fill_done_cycle[line_t];
  logic [31:0] id_counter = 32'h0;

  function automatic logic [3:0] class_of(line_t line);
    if (class_choice.exists(line))
      return class_choice[line];
    return default_class(line);
  endfunction

  function automatic line_data_t memory_data(line_t line);
    if (mem_image.exists(line))
      return mem_image[line];
    return background(line);
  endfunction

  function automatic line_data_t expected_data(line_t line);
    if (shadow.exists(line))
      return shadow[line];
    return memory_data(line);
  endfunction

  // Statistics
  longint count_requests = 0;
  longint count_wd_beats = 0;
  longint count_misses = 0;
  longint count_fill_beats = 0;
  longint count_wb_beats = 0;
  longint count_writebacks = 0;
  longint count_req_stalled = 0;
  longint count_req_idle = 0;
  longint count_wd_stalled = 0;
  longint count_read_lines = 0;
  longint last_response_cycle = 0;
  int hit_latency_max = 0;
  int hit_latency_limit = 8;

  // Request construction
  function automatic request_t make_request(logic [3:0] opcode, line_t line, bit beat = 1'b0, int gap = 0);
    request_t request;
    request.opcode = opcode;
    request.line_class = class_of(line);
    id_counter = id_counter + 1;
    request.id = id_counter * 32'h9E37_79B1;
    request.address = {line, beat, 5'(random32())};
    request.data = (opcode == OP_WRITE) ? random_data() : '0;
    request.gap = gap;
    request.expect_error = (opcode > OP_FLUSH) ? ERROR_YES : ERROR_NO;
    request.expect_hit = 1'b0;
    request.must_hit = 1'b0;
    request.accept_cycle = 0;
    return request;
  endfunction

  function automatic logic [31:0] send(logic [3:0] opcode, line_t line, bit beat = 1'b0, int gap = 0);
    request_t request;
    request = make_request(opcode, line, beat, gap);
    req_queue.push_back(request);
    return request.id;
  endfunction

  function automatic void send_request(request_t request);
    req_queue.push_back(request);
  endfunction

  // Fresh lines, never used before in the run, with random tags so that every tag bit toggles.
  // Traffic tags stay below 2^26, so a fresh tag keeps a bit set above that.
  bit fresh_used[line_t];

  function automatic line_t fresh_line(int bank, int set_index);
    logic [40:0] tag;
    line_t line;
    do begin
      tag = {9'(random32()), random32()};
      tag[30 + random_below(11)] = 1'b1;
      line = make_line(tag, 6'(set_index), 3'(bank));
    end while (fresh_used.exists(line));
    fresh_used[line] = 1'b1;
    return line;
  endfunction

  function automatic void accept_request(request_t request);
    line_t line;
    line = line_of(request.address);
    request.accept_cycle = cycle;
    if (request.opcode == OP_READ) begin
      request.data = expected_data(line);
      reads_pending[line] = reads_pending.exists(line) ? reads_pending[line] + 1 : 1;
      if (request.expect_hit || request.must_hit)
        hit_lines[line] = 1'b1;
    end else if (request.opcode == OP_WRITE) begin
      shadow[line] = request.data;
      versions[line].push_back(request.data);
      if (!version_floor.exists(line))
        version_floor[line] = 0;
    end
    if (pending.size() == 0)
      last_response_cycle = cycle;
    pending[request.id] = request;
    line_order[line].push_back(request.id);
    count_requests++;
  endfunction

  function automatic void complete_request(request_t request);
    line_t line;
    line = line_of(request.address);
    pending.delete(request.id);
    completed[request.id] = 1'b1;
    void'(line_order[line].pop_front());
    if (line_order[line].size() == 0)
      line_order.delete(line);
    if (request.opcode == OP_READ) begin
      if (request.must_hit)
        hit_lines.delete(line);
      reads_pending[line] = reads_pending[line] - 1;
      if (reads_pending[line] == 0)
        reads_pending.delete(line);
      count_read_lines++;
    end
  endfunction

  // Core side agent
  request_t req_current;
  bit req_busy = 1'b0;
  int req_wait = -1;
  logic [255:0] wd_queue[$];
  bit wd_busy = 1'b0;
  int wd_wait = 0;
  bit rsp_in_line = 1'b0;
  bit rsp_first_prev = 1'b0;
  request_t rsp_request;
  bit rsp_stalled = 1'b0;
  logic [289:0] rsp_payload = '0;
  int rsp_burst = 0;

  function automatic void check_response_beat();
    request_t request;
    line_t line;
    bit beat;
    int latency;
    logic [255:0] expected;

    if (!rsp_in_line) begin
      if (!pending.exists(core_rsp_id)) begin
        fail($sformatf("response with ID %h, which no outstanding request has (duplicate, or from before a reset)", core_rsp_id));
        return;
      end
      request = pending[core_rsp_id];
      line = line_of(request.address);
      if (line_order[line][0] != request.id)
        fail($sformatf("response to %s ID %h of line %h overtook ID %h, accepted earlier to the same line", opcode_name(request.opcode), request.id, line, line_order[line][0]));

      // Check the hit latency from the transfer edge
      latency = int'(cycle - request.accept_cycle);
      if (request.expect_hit) begin
        if (latency > hit_latency_max)
          hit_latency_max = latency;
        if (latency > hit_latency_limit)
          fail($sformatf("read hit ID %h of line %h took %0d cycles to its first beat, more than %0d", request.id, line, latency, hit_latency_limit));
      end

      if (core_rsp_error !== request.expect_error[0])
        fail($sformatf("%s ID %h of line %h: core_rsp_error %b, expected %0d", opcode_name(request.opcode), request.id, line, core_rsp_error, request.expect_error));

      if (request.opcode == OP_READ) begin
        beat = request.address[5];
        expected = request.data[beat*256 +: 256];
        if (core_rsp_data !== expected)
          fail($sformatf("read ID %h of line %h, first beat (beat %0d): data %h, expected %h", request.id, line, beat, core_rsp_data, expected));
        if (core_rsp_last !== 1'b0)
          fail($sformatf("read ID %h: core_rsp_last high on the first beat", request.id));
        rsp_in_line = 1'b1;
        rsp_request = request;
      end else begin
        if (core_rsp_data !== '0)
          fail($sformatf("%s ID %h: completion data %h, expected zero", opcode_name(request.opcode), request.id, core_rsp_data));
        if (core_rsp_last !== 1'b1)
          fail($sformatf("%s ID %h: core_rsp_last low on a completion", opcode_name(request.opcode), request.id));
        complete_request(request);
      end
    end else begin
      request = rsp_request;
      line = line_of(request.address);
      beat = !request.address[5];
      expected = request.data[beat*256 +: 256];
      if (core_rsp_id !== request.id)
        fail($sformatf("response beats not contiguous: ID %h arrived between the beats of read ID %h", core_rsp_id, request.id));
      else if (core_rsp_data !== expected)
        fail($sformatf("read ID %h of line %h, second beat (beat %0d): data %h, expected %h", request.id, line, beat, core_rsp_data, expected));
      if (core_rsp_last !== 1'b1)
        fail($sformatf("read ID %h: core_rsp_last low on the second beat", request.id));
      if (core_rsp_error !== request.expect_error[0])
        fail($sformatf("read ID %h: core_rsp_error %b on the second beat, expected %0d", request.id, core_rsp_error, request.expect_error));
      rsp_in_line = 1'b0;
      complete_request(request);
    end
  endfunction

  function automatic void core_side_step();
    bit first_beat_taken;
    int owed_beats;

    // Write beat rule, checked against beats owed before this edge
    owed_beats = wd_queue.size();
    if (core_wd_ready === 1'b1 && owed_beats == 0)
      fail("core_wd_ready high while no accepted write is waiting for beats");

    // Request transfer
    if (core_req_valid && core_req_ready !== 1'b1)
      count_req_stalled++;
    if (!core_req_valid)
      count_req_idle++;
    if (core_wd_valid && core_wd_ready !== 1'b1)
      count_wd_stalled++;
    if (core_req_valid && core_req_ready === 1'b1) begin
      if (trace)
        note($sformatf("core_req %s id %h address %h", opcode_name(req_current.opcode), req_current.id, req_current.address));
      accept_request(req_current);
      if (req_current.opcode == OP_WRITE) begin
        wd_queue.push_back(req_current.data[255:0]);
        wd_queue.push_back(req_current.data[511:256]);
      end
      req_busy = 1'b0;
    end

    // Write beat transfer
    if (core_wd_valid && core_wd_ready === 1'b1) begin
      void'(wd_queue.pop_front());
      count_wd_beats++;
      wd_busy = 1'b0;
    end

    // Response transfer and output rules
    first_beat_taken = 1'b0;
    if (rsp_stalled && (core_rsp_valid !== 1'b1 || {core_rsp_data, core_rsp_id, core_rsp_last, core_rsp_error} !== rsp_payload))
      fail("core_rsp dropped or changed while stalled by core_rsp_ready");
    if (rsp_first_prev && core_rsp_valid !== 1'b1)
      fail($sformatf("gap between the beats of read ID %h on core_rsp", rsp_request.id));
    if (core_rsp_valid === 1'b1 && core_rsp_ready) begin
      if (trace)
        note($sformatf("core_rsp id %h last %b error %b data %h", core_rsp_id, core_rsp_last, core_rsp_error, core_rsp_data));
      first_beat_taken = !rsp_in_line;
      last_response_cycle = cycle;
      check_response_beat();
      first_beat_taken = first_beat_taken && rsp_in_line;
    end
    rsp_first_prev = first_beat_taken;
    rsp_stalled = core_rsp_valid === 1'b1 && !core_rsp_ready;
    rsp_payload = {core_rsp_data, core_rsp_id, core_rsp_last, core_rsp_error};

    // Next request
    if (!req_busy && req_queue.size() > 0) begin
      if (req_wait < 0)
        req_wait = req_queue[0].gap + (random_percent(req_gap_percent) ? int'(random_below(6)) + 1 : 0);
      if (req_wait == 0) begin
        req_current = req_queue.pop_front();
        req_busy = 1'b1;
        req_wait = -1;
      end else begin
        req_wait--;
      end
    end

    // Next write beat
    if (!wd_busy && wd_queue.size() > 0) begin
      if (wd_wait > 0)
        wd_wait--;
      else begin
        wd_busy = 1'b1;
        wd_wait = random_percent(wd_gap_percent) ? int'(random_below(8)) + 1 : 0;
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req_valid <= 1'b0;
      core_wd_valid <= 1'b0;
      req_busy = 1'b0;
      req_wait = -1;
      wd_busy = 1'b0;
      rsp_in_line = 1'b0;
      rsp_first_prev = 1'b0;
      rsp_stalled = 1'b0;
      core_rsp_ready <= ready_draw(rsp_stall_percent, rsp_burst);
    end else begin
      core_side_step();
      core_req_valid <= req_busy;
      core_req_data <= {req_current.opcode, req_current.line_class, req_current.id, req_current.address};
      core_wd_valid <= wd_busy;
      core_wd_data <= wd_busy ? wd_queue[0] : '0;
      core_rsp_ready <= ready_draw(rsp_stall_percent, rsp_burst);
    end
  end

  // Memory side agent
  miss_t misses[int];
  bit miss_line_live[line_t];
  bit fill_busy = 1'b0;
  bit fill_beat = 1'b0;
  int fill_tag = 0;
  int fill_wait = 0;
  line_data_t fill_data = '0;
  bit mem_req_stalled = 1'b0;
  logic [63:0] mem_req_payload = '0;
  int mem_req_burst = 0;
  bit wb_beat1_due = 1'b0;
  bit wb_first_prev = 1'b0;
  logic [53:0] wb_first_addr;
  logic [255:0] wb_first_data;
  bit wb_stalled = 1'b0;
  logic [310:0] wb_payload = '0;
  int wb_burst = 0;

  // Bank of every miss request, in transfer order
  int miss_banks[$];

  function automatic void accept_miss(logic [63:0] data);
    miss_t miss;
    line_t line;
    int tag;
    line = data[49:0];
    tag = int'(data[59:54]);
    count_misses++;
    if (data[63:60] !== 4'b0)
      fail($sformatf("mem_req_data reserved bits [63:60] are %h", data[63:60]));
    if (data[59:57] !== line[2:0])
      fail($sformatf("miss request for line %h carries bank %0d in its fill tag", line, data[59:57]));
    if (misses.exists(tag))
      fail($sformatf("fill tag %h reused while its fill is outstanding (line %h)", tag, misses[tag].line));
    if (miss_line_live.exists(line))
      fail($sformatf("second miss request for line %h while its first is outstanding", line));
    if (!reads_pending.exists(line))
      fail($sformatf("miss request for line %h, which no outstanding read accepted since the last reset asks for", line));
    if (hit_lines.exists(line))
      fail($sformatf("miss request for line %h, which the test reads as a hit", line));
    if (data[53:50] !== class_of(line))
      fail($sformatf("miss request for line %h with class %0d, expected %0d", line, data[53:50], class_of(line)));
    miss_requests_of[line] = miss_requests_of.exists(line) ? miss_requests_of[line] + 1 : 1;
    miss_banks.push_back(int'(line[2:0]));
    miss.line = line;
    miss.line_class = data[53:50];
    miss.data = memory_data(line);
    miss.due_cycle = cycle + round_trip_min + random_below(round_trip_max - round_trip_min + 1);
    miss.sending = 1'b0;
    misses[tag] = miss;
    miss_line_live[line] = 1'b1;
  endfunction

  line_t wb_expect_lines[$];
  logic [3:0] wb_expect_classes[$];

  function automatic void accept_writeback(logic [53:0] address, line_data_t data);
    line_t line;
    int found;
    line = address[49:0];
    if (address[53:50] !== class_of(line))
      fail($sformatf("writeback of line %h with class %0d, expected %0d", line, address[53:50], class_of(line)));
    if (!versions.exists(line)) begin
      fail($sformatf("writeback of line %h, which no write since the last reset made dirty (data %h)", line, data));
    end else begin
      found = -1;
      for (int i = version_floor[line]; i < versions[line].size(); i++)
        if (found < 0 && versions[line][i] == data)
          found = i;
      if (found < 0)
        fail($sformatf("writeback of line %h: data %h matches no write accepted after its last writeback", line, data));
      else
        version_floor[line] = found + 1;
    end
    if (wb_expect_lines.size() > 0) begin
      if (line !== wb_expect_lines[0] || address[53:50] !== wb_expect_classes[0])
        fail($sformatf("writeback of line %h class %0d, expected the victim line %h class %0d", line, address[53:50], wb_expect_lines[0], wb_expect_classes[0]));
      void'(wb_expect_lines.pop_front());
      void'(wb_expect_classes.pop_front());
    end
    mem_image[line] = data;
    count_writebacks++;
    writebacks_of[line] = writebacks_of.exists(line) ? writebacks_of[line] + 1 : 1;
  endfunction

  function automatic void memory_side_step();
    int due[$];
    bit wb_first_taken;

    // Writebacks, taken before miss requests of the same edge
    wb_first_taken = 1'b0;
    if (wb_stalled && (mem_wb_valid !== 1'b1 || {mem_wb_data, mem_wb_addr, mem_wb_last} !== wb_payload))
      fail("mem_wb dropped or changed while stalled by mem_wb_ready");
    if (wb_first_prev && mem_wb_valid !== 1'b1)
      fail($sformatf("gap between the beats of the writeback of line %h", wb_first_addr[49:0]));
    if (mem_wb_valid === 1'b1 && mem_wb_ready) begin
      if (wb_beat_budget > 0)
        wb_beat_budget--;
      if (trace)
        note($sformatf("mem_wb address %h last %b data %h", mem_wb_addr, mem_wb_last, mem_wb_data));
      count_wb_beats++;
      if (!wb_beat1_due) begin
        if (mem_wb_last !== 1'b0)
          fail($sformatf("writeback of line %h starts with mem_wb_last high", mem_wb_addr[49:0]));
        wb_first_addr = mem_wb_addr;
        wb_first_data = mem_wb_data;
        wb_beat1_due = 1'b1;
        wb_first_taken = 1'b1;
      end else begin
        if (mem_wb_last !== 1'b1)
          fail($sformatf("second beat of the writeback of line %h has mem_wb_last low", wb_first_addr[49:0]));
        if (mem_wb_addr !== wb_first_addr)
          fail($sformatf("writeback beats not contiguous: line %h after beat 0 of line %h", mem_wb_addr[49:0], wb_first_addr[49:0]));
        else
          accept_writeback(mem_wb_addr, {mem_wb_data, wb_first_data});
        wb_beat1_due = 1'b0;
      end
    end
    wb_first_prev = wb_first_taken;
    wb_stalled = mem_wb_valid === 1'b1 && !mem_wb_ready;
    wb_payload = {mem_wb_data, mem_wb_addr, mem_wb_last};

    // Miss requests
    if (mem_req_stalled && (mem_req_valid !== 1'b1 || mem_req_data !== mem_req_payload))
      fail("mem_req dropped or changed while stalled by mem_req_ready");
    if (mem_req_valid === 1'b1 && mem_req_ready) begin
      if (trace)
        note($sformatf("mem_req %h", mem_req_data));
      accept_miss(mem_req_data);
    end
    mem_req_stalled = mem_req_valid === 1'b1 && !mem_req_ready;
    mem_req_payload = mem_req_data;

    // Fill beats, the two of a fill back to back
    if (mem_fill_valid && mem_fill_ready === 1'b1) begin
      if (trace)
        note($sformatf("mem_fill tag %h beat %0d data %h", mem_fill_tag, fill_beat, mem_fill_data));
      count_fill_beats++;
      if (!fill_beat)
        fill_beat = 1'b1;
      else begin
        fill_done_cycle[misses[fill_tag].line] = cycle;
        miss_line_live.delete(misses[fill_tag].line);
        misses.delete(fill_tag);
        fill_busy = 1'b0;
        fill_beat = 1'b0;
        fill_wait = random_percent(fill_gap_percent) ? int'(random_below(10)) + 1 : 0;
      end
    end

    // Next fill, in any order among those due
    if (!fill_busy && !fill_hold) begin
      if (fill_wait > 0)
        fill_wait--;
      else begin
        foreach (misses[tag])
          if (misses[tag].due_cycle <= cycle)
            due.push_back(tag);
        if (due.size() > 0) begin
          fill_tag = due[random_below(due.size())];
          misses[fill_tag].sending = 1'b1;
          fill_data = misses[fill_tag].data;
          fill_busy = 1'b1;
          fill_beat = 1'b0;
        end
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_fill_valid <= 1'b0;
      fill_busy = 1'b0;
      fill_beat = 1'b0;
      wb_beat1_due = 1'b0;
      wb_first_prev = 1'b0;
      wb_stalled = 1'b0;
      mem_req_stalled = 1'b0;
    end else begin
      memory_side_step();
      mem_fill_valid <= fill_busy;
      mem_fill_tag <= 6'(fill_tag);
      mem_fill_data <= !fill_busy ? '0 : fill_beat ? fill_data[511:256] : fill_data[255:0];
    end
    if (mem_req_period > 0)
      mem_req_ready <= !mem_req_hold && cycle % mem_req_period == 0;
    else
      mem_req_ready <= !mem_req_hold && ready_draw(mem_req_stall_percent, mem_req_burst);
    mem_wb_ready <= !wb_hold && wb_beat_budget != 0 && ready_draw(wb_stall_percent, wb_burst);
  end

  // Drop everything in flight when rst_n falls
  always @(negedge rst_n) begin
    if (checks_on && (pending.size() > 0 || misses.size() > 0))
      note($sformatf("rst_n asserted: dropping %0d outstanding requests and %0d outstanding misses", pending.size(), misses.size()));
    req_queue.delete();
    wd_queue.delete();
    pending.delete();
    line_order.delete();
    reads_pending.delete();
    hit_lines.delete();
    shadow.delete();
    versions.delete();
    version_floor.delete();
    misses.delete();
    miss_line_live.delete();
  end

  // Port rules in reset and unknown values
  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown({core_req_ready, core_wd_ready, core_rsp_valid, mem_req_valid, mem_wb_valid, mem_fill_ready}))
        fail("unknown value on a handshake output of the slice");
      if (core_rsp_valid === 1'b1 && $isunknown({core_rsp_id, core_rsp_last, core_rsp_error}))
        fail("unknown value on core_rsp_id, core_rsp_last or core_rsp_error");
      if (!rst_n) begin
        if (core_req_ready !== 1'b0 || core_wd_ready !== 1'b0 || mem_fill_ready !== 1'b0)
          fail($sformatf("a ready is high while rst_n is low (core_req %b, core_wd %b, mem_fill %b)", core_req_ready, core_wd_ready, mem_fill_ready));
        if (core_rsp_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_wb_valid !== 1'b0)
          fail($sformatf("a valid is high while rst_n is low (core_rsp %b, mem_req %b, mem_wb %b)", core_rsp_valid, mem_req_valid, mem_wb_valid));
      end
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: the test ran past %0d cycles", cycle_limit));
    if (pending.size() > 0 && cycle - last_response_cycle > 20000)
      fail($sformatf("watchdog: %0d requests outstanding and no response for 20000 cycles", pending.size()));
  end

  // Report what the bound monitors found
  always @(negedge clk) begin
    while (monitor_errors.size() > 0)
      fail(monitor_errors.pop_front());
  end

  // Root clock gates (Specification, Clocks and clock gating). Once no port has
  // moved for ROOT_GATE_CYCLES cycles and every outstanding read waits only for
  // its own fill, every bank is idle and its root gate must be closed.
  localparam int ROOT_GATE_CYCLES = 33;
  int quiet_cycles = 0;
  int quiet_open_longest = 0;
  longint quiet_checks = 0;

  function automatic bit ports_quiet();
    return rst_n === 1'b1 && core_req_ready === 1'b1 && !core_req_valid && !core_wd_valid && core_rsp_valid === 1'b0
        && mem_req_valid === 1'b0 && mem_wb_valid === 1'b0 && !mem_fill_valid && !reg_req && reg_ack === 1'b0;
  endfunction

  function automatic bit waiting_for_fills_only();
    if (req_queue.size() > 0 || req_busy || wd_queue.size() > 0 || wb_beat1_due)
      return 1'b0;
    foreach (pending[id]) begin
      line_t line;
      line = line_of(pending[id].address);
      if (pending[id].opcode != OP_READ || !miss_line_live.exists(line) || reads_pending[line] != 1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    bit open;
    quiet_cycles = (ports_quiet() && waiting_for_fills_only()) ? quiet_cycles + 1 : 0;
    if (monitors_on && quiet_cycles > 0) begin
      open = 1'b0;
      for (int bank = 0; bank < BANKS; bank++)
        if (root_gate_enable[bank] !== 1'b0)
          open = 1'b1;
      if (open && quiet_cycles > quiet_open_longest)
        quiet_open_longest = quiet_cycles;
      if (quiet_cycles == ROOT_GATE_CYCLES) begin
        quiet_checks++;
        for (int bank = 0; bank < BANKS; bank++)
          if (root_gate_enable[bank] !== 1'b0)
            fail($sformatf("root gate of bank %0d still open (enable %b) after %0d quiet cycles with %0d reads waiting for fills",
                           bank, root_gate_enable[bank], quiet_cycles, pending.size()));
      end
    end
  end

  // Turn the monitors on once the ports first open, and say which ones are bound.
  // The sign-off bench leaves the monitor file out, because its bench must not
  // reach inside the design, so these checks run only in the make targets.
  task automatic start_monitors();
    int found;
    found = 0;
    foreach (root_gate_found[bank])
      found += root_gate_found[bank];
    if (found == 0 && bank_monitors == 0 && !$test$plusargs("monitors")) begin
      note("no monitor is bound in this build, so the root gate and bank boundary checks do not run");
      return;
    end
    if (found != BANKS)
      fail($sformatf("found %0d of %0d root clock gates to monitor", found, BANKS));
    if (bank_monitors == 0)
      note("no llc_bank instance to bind the bank boundary checks to, so they do not run in this build");
    note($sformatf("bank boundary checks on %0d banks, root gate checks on %0d gates", bank_monitors, found));
    monitors_on = 1'b1;
  endtask

  // Register host
  typedef enum {REG_IDLE, REG_SETUP, REG_WAIT_ACK, REG_WAIT_RELEASE} reg_state_t;
  reg_state_t reg_state = REG_IDLE;
  bit reg_command = 1'b0;
  bit reg_command_write;
  logic [15:0] reg_command_address;
  logic [31:0] reg_command_wdata;
  bit reg_done = 1'b0;
  bit reg_aborted = 1'b0;
  logic [31:0] reg_result;
  int reg_timer = 0;
  int reg_cycles = 0;
  bit reg_ack_low_seen = 1'b0;
  bit reg_checks_on = 1'b0;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_req <= 1'b0;
      if (reg_state != REG_IDLE) begin
        reg_aborted = 1'b1;
        reg_done = 1'b1;
      end
      reg_state = REG_IDLE;
      reg_ack_low_seen = 1'b0;
      reg_timer = 0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (reg_ack === 1'b0) begin
            reg_ack_low_seen = 1'b1;
            reg_timer = 0;
          end else if (reg_ack_low_seen && reg_checks_on) begin
            fail("reg_ack rose with no register access in progress");
          end else begin
            reg_timer++;
            if (reg_timer > 50 && reg_checks_on)
              fail("reg_ack stays high with reg_req low");
          end
          if (reg_command && reg_ack_low_seen) begin
            reg_write <= reg_command_write;
            reg_addr <= reg_command_address;
            reg_wdata <= reg_command_wdata;
            reg_command = 1'b0;
            reg_state = REG_SETUP;
          end
        end
        REG_SETUP: begin
          reg_req <= 1'b1;
          reg_timer = 0;
          reg_state = REG_WAIT_ACK;
        end
        REG_WAIT_ACK: begin
          reg_timer++;
          if (reg_ack === 1'b1) begin
            reg_result = reg_rdata;
            reg_cycles = reg_timer;
            reg_req <= 1'b0;
            reg_state = REG_WAIT_RELEASE;
            if (!reg_command_write && $isunknown(reg_rdata))
              fail($sformatf("unknown reg_rdata %h from address %h", reg_rdata, reg_command_address));
          end else if (reg_timer > 500) begin
            fail($sformatf("no reg_ack for the access to address %h after 500 reg_clk cycles", reg_command_address));
          end
        end
        REG_WAIT_RELEASE: begin
          reg_timer++;
          if (reg_ack === 1'b1) begin
            if (!reg_command_write && reg_rdata !== reg_result)
              fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_result, reg_rdata));
            if (reg_timer > 500)
              fail("reg_ack stays high after reg_req fell");
          end else begin
            reg_ack_low_seen = 1'b1;
            reg_timer = 0;
            reg_done = 1'b1;
            reg_state = REG_IDLE;
          end
        end
      endcase
    end
  end

  task automatic reg_start(bit write, logic [15:0] address, logic [31:0] wdata);
    reg_done = 1'b0;
    reg_aborted = 1'b0;
    reg_command_write = write;
    reg_command_address = address;
    reg_command_wdata = wdata;
    reg_command = 1'b1;
  endtask

  task automatic reg_finish(output logic [31:0] rdata, output bit aborted);
    while (!reg_done)
      @(posedge reg_clk);
    rdata = reg_result;
    aborted = reg_aborted;
  endtask

  task automatic reg_write32(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    bit aborted;
    reg_start(1'b1, address, wdata);
    reg_finish(unused, aborted);
    if (aborted)
      fail($sformatf("register write to %h abandoned", address));
  endtask

  task automatic reg_read32(logic [15:0] address, output logic [31:0] rdata);
    bit aborted;
    reg_start(1'b0, address, '0);
    reg_finish(rdata, aborted);
    if (aborted)
      fail($sformatf("register read of %h abandoned", address));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read32(address, value);
    if (value !== expected)
      fail($sformatf("register %s (address %h) reads %h, expected %h", what, address, value, expected));
  endtask

  // Common sequences
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit core_idle();
    return req_queue.size() == 0 && !req_busy && wd_queue.size() == 0 && pending.size() == 0 && misses.size() == 0 && !wb_beat1_due;
  endfunction

  task automatic drain(string what, int limit = 30000);
    int waited;
    int quiet;
    waited = 0;
    while (!core_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        foreach (pending[id])
          note($sformatf("outstanding: %s ID %h line %h accepted at cycle %0d", opcode_name(pending[id].opcode), id, line_of(pending[id].address), pending[id].accept_cycle));
        foreach (misses[tag])
          note($sformatf("outstanding miss: tag %h line %h, fill sending %b", tag, misses[tag].line, misses[tag].sending));
        fail($sformatf("%s did not drain in %0d cycles (%0d queued, %0d outstanding, %0d write beats owed)", what, limit, req_queue.size(), pending.size(), wd_queue.size()));
      end
    end

    // Completions can leave before their writebacks, so wait for mem_wb to stay quiet
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      quiet = (mem_wb_valid === 1'b1 || wb_beat1_due) ? 0 : quiet + 1;
      waited++;
      if (waited > 2 * limit)
        fail($sformatf("%s: mem_wb did not go quiet", what));
    end
  endtask

  task automatic wait_request(logic [31:0] id, int limit = 20000);
    int waited;
    waited = 0;
    while (!completed.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("request ID %h got no response in %0d cycles", id, limit));
    end
  endtask

  task automatic wait_ports_open(string what, int limit = 300);
    int waited;
    waited = 0;
    while (core_req_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("core_req_ready still low %0d cycles after %s", limit, what));
    end
  endtask

  // Flush every line written since the last reset and compare the memory
  task automatic flush_and_check();
    line_t lines[$];
    foreach (shadow[line])
      lines.push_back(line);
    note($sformatf("flushing %0d written lines", lines.size()));
    foreach (lines[i])
      void'(send(OP_FLUSH, lines[i], 1'b0, 0));
    drain("final flush");
    foreach (lines[i])
      if (memory_data(lines[i]) !== shadow[lines[i]])
        fail($sformatf("after the final flush the memory holds %h for line %h, expected %h", memory_data(lines[i]), lines[i], shadow[lines[i]]));
  endtask

  task automatic core_reset(int cycles, bit report = 1'b1);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    if (report)
      note($sformatf("rst_n asserted for %0d cycles", cycles));
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int cycles, bit report = 1'b1);
    @(posedge reg_clk);
    #3.0;
    reg_rst_n = 1'b0;
    if (report)
      note($sformatf("reg_rst_n asserted for %0d reg_clk cycles", cycles));
    repeat (cycles) @(posedge reg_clk);
    #3.0;
    reg_rst_n = 1'b1;
  endtask

  // Random traffic
  bit traffic_on = 1'b0;
  int traffic_read_percent = 45;
  int traffic_write_percent = 40;
  int traffic_flush_percent = 12;
  int traffic_banks = 8;
  int traffic_sets = 4;
  int traffic_tags = 20;
  int traffic_set_base = 0;
  int traffic_tag_base = 7;
  int traffic_queue_depth = 3;
  int traffic_gap_max = 2;

  function automatic line_t traffic_line();
    int bank;
    int set_index;
    int tag;
    bank = random_below(traffic_banks);
    set_index = (traffic_set_base + random_below(traffic_sets)) % SETS;
    tag = traffic_tag_base + random_below(traffic_tags);
    return make_line(41'(tag) << 20 | 41'(tag), 6'(set_index), 3'(bank));
  endfunction

  function automatic void traffic_one();
    int draw;
    logic [3:0] opcode;
    line_t line;
    draw = random_below(100);
    line = traffic_line();
    if (draw < traffic_read_percent)
      opcode = OP_READ;
    else if (draw < traffic_read_percent + traffic_write_percent)
      opcode = OP_WRITE;
    else if (draw < traffic_read_percent + traffic_write_percent + traffic_flush_percent)
      opcode = OP_FLUSH;
    else
      opcode = 4'(3 + random_below(13));
    void'(send(opcode, line, 1'(random32()), int'(random_below(traffic_gap_max + 1))));
  endfunction

  task automatic traffic_count(int count);
    for (int i = 0; i < count; i++) begin
      while (req_queue.size() >= traffic_queue_depth)
        @(posedge clk);
      traffic_one();
    end
  endtask

  // Keep traffic going in the background until traffic_on falls
  always @(posedge clk) begin
    if (traffic_on && rst_n && req_queue.size() < traffic_queue_depth)
      traffic_one();
  end

  function automatic bit listed(int value, int list[$]);
    foreach (list[i])
      if (list[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Age every way of a set but one, as a hit or an install does
  function automatic void touch_rank(ref int rank[WAYS], input int way);
    for (int other = 0; other < WAYS; other++)
      rank[other] = other == way ? 0 : (rank[other] < 255 ? rank[other] + 1 : 255);
  endfunction

  // Specification, Victim choice and Rank bypass: fill an empty set with Modified lines, hit it
  // at spacings 1 to 5, and check that a write miss evicts the way of the highest scaled rank,
  // through the address of its writeback. Every other round flushes a way first, which
  // leaves the ranks as they are, so that the write takes that way instead.
  task automatic check_victims(int bank, int set_index, int rounds, int class_pool[4], int factors[CLASSES], bit count_feedback);
    line_t way_line[WAYS];
    int way_class[WAYS];
    int rank[WAYS];
    int recent[$];
    int writebacks_before_round[WAYS];
    int victim;
    int new_class;
    int written_back;
    line_t line;
    request_t request;

    for (int way = 0; way < WAYS; way++) begin
      rank[way] = 0;
      way_line[way] = fresh_line(bank, set_index);
      way_class[way] = class_pool[random_below(4)];
      class_choice[way_line[way]] = 4'(way_class[way]);
      void'(send(OP_WRITE, way_line[way], 1'b0, int'(random_below(5))));
      touch_rank(rank, way);
      if (count_feedback)
        model_install(way_class[way]);
    end
    drain("set fill for the victim check");

    for (int round = 0; round < rounds; round++) begin
      // Hit ways at random, none twice within five requests, so that no hit waits for another
      recent.delete();
      for (int i = 0; i < 6 + random_below(10); i++) begin
        int way;
        do
          way = random_below(WAYS);
        while (listed(way, recent));
        recent.push_back(way);
        if (recent.size() > 5)
          void'(recent.pop_front());
        request = make_request(OP_READ, way_line[way], 1'(random32()), int'(random_below(5)));
        request.must_hit = 1'b1;
        send_request(request);
        touch_rank(rank, way);
      end

      // Choose the victim as the specification does, or flush a way
      victim = 0;
      if (round % 2 == 1) begin
        do
          victim = random_below(WAYS);
        while (listed(victim, recent));
        void'(send(OP_FLUSH, way_line[victim], 1'b0, int'(random_below(5))));
      end else begin
        for (int way = 1; way < WAYS; way++)
          if (rank[way] * factors[way_class[way]] > rank[victim] * factors[way_class[victim]])
            victim = way;
      end
      for (int way = 0; way < WAYS; way++)
        writebacks_before_round[way] = writebacks_of.exists(way_line[way]) ? writebacks_of[way_line[way]] : 0;
      line = fresh_line(bank, set_index);
      new_class = class_pool[random_below(4)];
      class_choice[line] = 4'(new_class);
      void'(send(OP_WRITE, line, 1'b0, int'(random_below(5))));
      drain("victim check");

      // Expect one writeback, of the victim's line
      written_back = 0;
      for (int way = 0; way < WAYS; way++)
        if (writebacks_of.exists(way_line[way]) && writebacks_of[way_line[way]] != writebacks_before_round[way]) begin
          written_back++;
          if (way != victim)
            fail($sformatf("bank %0d set %0d: way %0d (line %h) left, expected way %0d (line %h)", bank, set_index, way, way_line[way], victim, way_line[victim]));
        end
      if (written_back != 1)
        fail($sformatf("bank %0d set %0d: %0d lines left the set, expected way %0d (line %h)", bank, set_index, written_back, victim, way_line[victim]));
      if (count_feedback) begin
        if (round % 2 == 1) begin
          model_evict(way_class[victim]);
          model_install(new_class);
        end else begin
          model_install(new_class, way_class[victim]);
        end
      end
      way_line[victim] = line;
      way_class[victim] = new_class;
      touch_rank(rank, victim);
    end
  endtask

  // Write a new line into a full set and expect exactly the given way to leave
  task automatic write_expecting_victim(int bank, int set_index, ref line_t way_line[WAYS], input int victim, string what);
    int writebacks_before[WAYS];
    int written_back;
    line_t line;

    for (int way = 0; way < WAYS; way++)
      writebacks_before[way] = writebacks_of.exists(way_line[way]) ? writebacks_of[way_line[way]] : 0;
    line = fresh_line(bank, set_index);
    void'(send(OP_WRITE, line, 1'b0, 0));
    drain(what);
    written_back = 0;
    for (int way = 0; way < WAYS; way++)
      if (writebacks_of.exists(way_line[way]) && writebacks_of[way_line[way]] != writebacks_before[way]) begin
        written_back++;
        if (way != victim)
          fail($sformatf("bank %0d set %0d, %s: way %0d (line %h) left, expected way %0d", bank, set_index, what, way, way_line[way], victim));
      end
    if (written_back != 1)
      fail($sformatf("bank %0d set %0d, %s: %0d lines left the set, expected way %0d", bank, set_index, what, written_back, victim));
    way_line[victim] = line;
  endtask

  // Specification, Ranks and Victim choice: ranks saturate at 255, and a tie goes to the lowest
  // way. Two ways of a full set are left alone while the other 14 are hit 260 times, so both
  // reach 255. The first write miss must take the lower of the two, and the next one the other.
  task automatic check_rank_saturation(int bank, int set_index);
    line_t way_line[WAYS];
    int rank[WAYS];
    int same_class[WAYS];
    int factors[CLASSES];
    int low;
    int high;
    int next;
    int victim;
    bit tie;
    request_t request;

    for (int c = 0; c < CLASSES; c++)
      factors[c] = FACTOR_RESET;
    for (int way = 0; way < WAYS; way++) begin
      rank[way] = 0;
      same_class[way] = 0;
      way_line[way] = fresh_line(bank, set_index);
      void'(send(OP_WRITE, way_line[way], 1'b0, 0));
      touch_rank(rank, way);
    end
    drain("set fill for the rank saturation");

    // Leave two ways in different groups alone and hit the others in turn
    low = int'(random_below(12));
    high = 4 * (low / 4 + 1) + int'(random_below(WAYS - 4 * (low / 4 + 1)));
    note($sformatf("bank %0d set %0d: ways %0d and %0d left alone until their ranks saturate", bank, set_index, low, high));
    next = 0;
    for (int k = 0; k < 260; k++) begin
      while (next == low || next == high)
        next = (next + 1) % WAYS;
      request = make_request(OP_READ, way_line[next], 1'(random32()), 0);
      request.must_hit = 1'b1;
      send_request(request);
      touch_rank(rank, next);
      next = (next + 1) % WAYS;
    end
    victim = scaled_victim(rank, same_class, factors, tie);
    if (victim != low || !tie || rank[low] != 255 || rank[high] != 255)
      fail($sformatf("bench sequence error: ways %0d and %0d are not tied at 255", low, high));

    // Expect the lower way on the tie, then the other saturated way
    write_expecting_victim(bank, set_index, way_line, low, "tie at rank 255");
    touch_rank(rank, low);
    write_expecting_victim(bank, set_index, way_line, high, "saturated way after the tie");
    touch_rank(rank, high);
  endtask

  // Specification, Victim choice: every ordered pair of ways of one 4-way group, and every
  // ordered pair of groups, as the oldest and the second oldest way of a full set. The
  // second is hit first and the oldest not at all, and the write miss after them must
  // evict the oldest.
  task automatic check_victim_pairs(int bank, int set_index);
    line_t way_line[WAYS];
    int rank[WAYS];
    int same_class[WAYS];
    int factors[CLASSES];
    int oldest[$];
    int second[$];
    int order[$];
    int writebacks_before[WAYS];
    int victim;
    int written_back;
    bit tie;
    line_t line;
    request_t request;

    for (int c = 0; c < CLASSES; c++)
      factors[c] = FACTOR_RESET;
    foreach (same_class[way])
      same_class[way] = 0;

    // List the pairs within each group, then the pairs of groups
    for (int group = 0; group < 4; group++)
      for (int first = 0; first < 4; first++)
        for (int next = 0; next < 4; next++)
          if (first != next) begin
            oldest.push_back(4 * group + first);
            second.push_back(4 * group + next);
          end
    for (int group = 0; group < 4; group++)
      for (int other = 0; other < 4; other++)
        if (group != other) begin
          oldest.push_back(4 * group + int'(random_below(4)));
          second.push_back(4 * other + int'(random_below(4)));
        end

    // Fill the empty set
    for (int way = 0; way < WAYS; way++) begin
      rank[way] = 0;
      way_line[way] = fresh_line(bank, set_index);
      class_choice[way_line[way]] = 4'(random_below(CLASSES));
      void'(send(OP_WRITE, way_line[way], 1'b0, 0));
      touch_rank(rank, way);
    end
    drain("set fill for the victim pairs");

    foreach (oldest[i]) begin
      // Hit the second oldest, then the other ways in random order
      order.delete();
      for (int way = 0; way < WAYS; way++)
        if (way != oldest[i] && way != second[i])
          order.insert(random_below(order.size() + 1), way);
      order.push_front(second[i]);
      foreach (order[k]) begin
        request = make_request(OP_READ, way_line[order[k]], 1'(random32()), int'(random_below(3)));
        request.must_hit = 1'b1;
        send_request(request);
        touch_rank(rank, order[k]);
      end

      // Write a new line and expect the oldest way to leave
      victim = scaled_victim(rank, same_class, factors, tie);
      if (victim != oldest[i] || tie)
        fail($sformatf("bench sequence error: pair case %0d leaves way %0d oldest, not way %0d", i, victim, oldest[i]));
      for (int way = 0; way < WAYS; way++)
        writebacks_before[way] = writebacks_of.exists(way_line[way]) ? writebacks_of[way_line[way]] : 0;
      line = fresh_line(bank, set_index);
      class_choice[line] = 4'(random_below(CLASSES));
      void'(send(OP_WRITE, line, 1'b0, int'(random_below(3))));
      drain("victim pair");
      written_back = 0;
      for (int way = 0; way < WAYS; way++)
        if (writebacks_of.exists(way_line[way]) && writebacks_of[way_line[way]] != writebacks_before[way]) begin
          written_back++;
          if (way != victim)
            fail($sformatf("bank %0d set %0d: way %0d (line %h) left, expected way %0d with way %0d second oldest",
                           bank, set_index, way, way_line[way], victim, second[i]));
        end
      if (written_back != 1)
        fail($sformatf("bank %0d set %0d: %0d lines left the set, expected way %0d", bank, set_index, written_back, victim));
      way_line[victim] = line;
      touch_rank(rank, victim);
    end
  endtask

  // Interface, Requests and Responses: every opcode on a hit and on a miss, beat order,
  // completions, reserved opcodes and dirty victims
  task automatic test_basic();
    line_t flushed[$];
    line_t written[$];
    line_t newer[$];
    int used_set[BANKS];
    int victim_set;
    int count;

    round_trip_min = 10;
    round_trip_max = 60;
    req_gap_percent = 20;

    // Run each opcode on a miss and on a hit in every bank
    note("opcodes on hits and misses in every bank");
    for (int bank = 0; bank < BANKS; bank++) begin
      line_t a;
      line_t b;
      line_t c;
      used_set[bank] = random_below(SETS);
      a = fresh_line(bank, used_set[bank]);
      b = fresh_line(bank, used_set[bank]);
      c = fresh_line(bank, used_set[bank]);
      flushed.push_back(a);
      void'(send(OP_READ, a, 1'b0, 2));
      void'(send(OP_READ, a, 1'b1, 2));
      void'(send(OP_WRITE, a, 1'b0, 2));
      void'(send(OP_READ, a, 1'b1, 2));
      void'(send(OP_FLUSH, a, 1'b0, 2));
      void'(send(OP_FLUSH, a, 1'b0, 2));
      void'(send(OP_READ, a, 1'b0, 2));
      void'(send(OP_FLUSH, a, 1'b1, 2));
      void'(send(OP_WRITE, b, 1'b0, 2));
      void'(send(OP_READ, b, 1'b1, 2));
      void'(send(4'(3 + bank), b, 1'b0, 2));
      void'(send(OP_READ, b, 1'b0, 2));
      void'(send(4'(15 - bank), c, 1'b0, 2));
      void'(send(OP_FLUSH, c, 1'b0, 2));
      void'(send(OP_READ, c, 1'b1, 2));
    end
    drain("opcodes");

    // Expect exactly one writeback, from the flush of the Modified copy
    foreach (flushed[i])
      if (!writebacks_of.exists(flushed[i]) || writebacks_of[flushed[i]] != 1)
        fail($sformatf("line %h was flushed once while Modified, and written back %0d times", flushed[i], writebacks_of.exists(flushed[i]) ? writebacks_of[flushed[i]] : 0));

    // Send every reserved opcode
    note("every reserved opcode");
    for (int code = 3; code < 16; code++)
      void'(send(4'(code), fresh_line(random_below(BANKS), random_below(SETS)), 1'(code), 1));
    drain("reserved opcodes");

    // Fill one set with Modified lines, so that every later install evicts a dirty line
    victim_set = (used_set[3] + 1) % SETS;
    note($sformatf("dirty victims in bank 3, set %0d", victim_set));
    for (int way = 0; way < WAYS; way++) begin
      written.push_back(fresh_line(3, victim_set));
      void'(send(OP_WRITE, written[way], 1'b0, 1));
    end
    drain("set fill");
    for (int i = 0; i < 6; i++) begin
      newer.push_back(fresh_line(3, victim_set));
      void'(send(i < 4 ? OP_READ : OP_WRITE, newer[i], 1'(i), 3));
    end
    drain("dirty victims");
    count = 0;
    foreach (written[i])
      if (writebacks_of.exists(written[i]))
        count += writebacks_of[written[i]];
    if (count != 6)
      fail($sformatf("six installs into a set of 16 Modified lines gave %0d writebacks", count));

    // Read every line back, from the cache or from the memory
    foreach (written[i])
      void'(send(OP_READ, written[i], 1'(i), 1));
    foreach (newer[i])
      void'(send(OP_READ, newer[i], 1'(i + 1), 1));
    drain("read back");
    flush_and_check();
  endtask

  // Interface, Ordering and collisions: requests to one line and to one set at spacings 1 to 5,
  // a read miss followed by writes of its line, and two misses of one line
  task automatic test_collide();
    logic [3:0] ops[3];
    logic [3:0] patterns[6][3];
    line_t lines[$];

    ops[0] = OP_READ;
    ops[1] = OP_WRITE;
    ops[2] = OP_FLUSH;
    patterns = '{'{OP_READ, OP_WRITE, OP_READ}, '{OP_WRITE, OP_READ, OP_WRITE}, '{OP_WRITE, OP_WRITE, OP_READ},
                 '{OP_FLUSH, OP_WRITE, OP_READ}, '{OP_WRITE, OP_FLUSH, OP_READ}, '{OP_READ, OP_FLUSH, OP_READ}};
    collide_victim_writeback();
    round_trip_min = 15;
    round_trip_max = 50;

    // Pairs on one line, absent and present
    for (int present = 0; present < 2; present++) begin
      for (int spacing = 1; spacing <= 5; spacing++) begin
        lines.delete();
        for (int pair = 0; pair < 9; pair++)
          lines.push_back(fresh_line(random_below(BANKS), random_below(SETS)));
        if (present) begin
          foreach (lines[i])
            void'(send(i % 2 ? OP_WRITE : OP_READ, lines[i], 1'b0, 0));
          drain("warm lines");
        end
        note($sformatf("pairs on one %s line at spacing %0d", pick(present != 0, "present", "absent"), spacing));
        foreach (lines[i]) begin
          void'(send(ops[i / 3], lines[i], 1'(random32()), 6));
          void'(send(ops[i % 3], lines[i], 1'(random32()), spacing - 1));
        end
        drain("pairs");
      end
    end

    // Three requests on one line
    for (int spacing = 1; spacing <= 5; spacing++) begin
      note($sformatf("three requests on one line at spacing %0d", spacing));
      for (int pattern = 0; pattern < 6; pattern++) begin
        line_t line;
        line = fresh_line(random_below(BANKS), random_below(SETS));
        for (int i = 0; i < 3; i++)
          void'(send(patterns[pattern][i], line, 1'(random32()), i == 0 ? 6 : spacing - 1));
      end
      drain("triples");
    end

    // Different lines of one set, three present and three absent
    for (int spacing = 1; spacing <= 5; spacing++) begin
      int bank;
      int set_index;
      bank = random_below(BANKS);
      set_index = random_below(SETS);
      lines.delete();
      for (int i = 0; i < 6; i++)
        lines.push_back(fresh_line(bank, set_index));
      void'(send(OP_WRITE, lines[0], 1'b0, 0));
      void'(send(OP_READ, lines[1], 1'b0, 0));
      void'(send(OP_WRITE, lines[2], 1'b0, 0));
      drain("warm set");
      note($sformatf("one set of bank %0d at spacing %0d", bank, spacing));
      void'(send(OP_READ, lines[0], 1'b1, spacing - 1));
      void'(send(OP_WRITE, lines[3], 1'b0, spacing - 1));
      void'(send(OP_READ, lines[1], 1'b0, spacing - 1));
      void'(send(OP_READ, lines[4], 1'b1, spacing - 1));
      void'(send(OP_WRITE, lines[0], 1'b0, spacing - 1));
      void'(send(OP_FLUSH, lines[1], 1'b0, spacing - 1));
      void'(send(OP_READ, lines[5], 1'b0, spacing - 1));
      void'(send(OP_WRITE, lines[2], 1'b0, spacing - 1));
      void'(send(OP_READ, lines[3], 1'b1, spacing - 1));
      void'(send(OP_FLUSH, lines[2], 1'b0, spacing - 1));
      void'(send(OP_READ, lines[0], 1'b0, spacing - 1));
      void'(send(OP_WRITE, lines[4], 1'b1, spacing - 1));
      void'(send(OP_READ, lines[2], 1'b1, spacing - 1));
      drain("one set");
    end

    // Read miss R1, write W2, the fill, then W3 and R4: R4 must see W3
    round_trip_min = 40;
    round_trip_max = 40;
    for (int offset = 0; offset < 10; offset++) begin
      line_t line;
      int waited;
      line = fresh_line(offset % BANKS, random_below(SETS));
      note($sformatf("R1 W2, fill, W3 R4 on line %h with W3 %0d cycles after the fill", line, offset));
      void'(send(OP_READ, line, 1'b0, 0));
      void'(send(OP_WRITE, line, 1'b0, offset % 3));
      waited = 0;
      while (!fill_done_cycle.exists(line)) begin
        @(posedge clk);
        waited++;
        if (waited > 2000)
          fail($sformatf("no fill for line %h", line));
      end
      wait_cycles(offset);
      void'(send(OP_WRITE, line, 1'b0, 0));
      void'(send(OP_READ, line, 1'b1, 0));
      drain("R1 W2 W3 R4");
      void'(send(OP_FLUSH, line, 1'b0, 0));
      drain("flush after R4");
      if (memory_data(line) !== shadow[line])
        fail($sformatf("memory holds %h for line %h after the flush, expected W3's data %h", memory_data(line), line, shadow[line]));
    end

    // Two misses of one line at spacings 1 to 5 must install it once, in every bank, with a
    // tag and then its complement so that every tag bit is set in one of them
    round_trip_min = 15;
    round_trip_max = 50;
    for (int bank = 0; bank < BANKS; bank++) begin
      line_t first;
      first = fresh_line(bank, random_below(SETS));
      note($sformatf("two read misses of one line at spacings 1 to 5 in bank %0d", bank));
      for (int spacing = 1; spacing <= 5; spacing++) begin
        for (int complement = 0; complement < 2; complement++) begin
          line_t line;
          line = complement ? make_line(~first[49:9], 6'(random_below(SETS)), 3'(bank)) : fresh_line(bank, random_below(SETS));
          if (!complement)
            first = line;
          void'(send(OP_READ, line, 1'b0, 0));
          void'(send(OP_READ, line, 1'b1, spacing - 1));
          drain("two misses");
          void'(send(OP_WRITE, line, 1'b0, 0));
          drain("write after two misses");
          void'(send(OP_FLUSH, line, 1'b0, 0));
          drain("flush after two misses");
          if (!writebacks_of.exists(line) || writebacks_of[line] != 1)
            fail($sformatf("line %h: %0d writebacks after one write and a flush", line, writebacks_of.exists(line) ? writebacks_of[line] : 0));
          void'(send(OP_READ, line, 1'b0, 0));
          void'(send(OP_FLUSH, line, 1'b0, 0));
          void'(send(OP_READ, line, 1'b1, 2));
          drain("read after two misses");
        end
      end
    end
    collide_directed();
    collide_writeback_lines();
    collide_replay_order();
    collide_replay_behind_writeback();
    flush_and_check();
  endtask

  // Specification, Counterexamples and bench tests: the directed cases of the models
  task automatic collide_directed();
    line_t a;
    line_t b;
    line_t other;
    int bank;
    int waited;

    // A line in the writeback buffer, then a miss whose fill returns before its line is read again
    round_trip_min = 15;
    round_trip_max = 30;
    for (int round = 0; round < BANKS; round++) begin
      bank = round;
      a = fresh_line(bank, random_below(SETS));
      b = fresh_line(bank, random_below(SETS));
      note($sformatf("mem_wb held: write and flush %h, read it, read %h twice around its fill, then write it", a, b));
      wb_hold = 1'b1;
      void'(send(OP_WRITE, a, 1'b0, 0));
      void'(send(OP_FLUSH, a, 1'b0, 0));
      void'(send(OP_READ, a, 1'b1, round % 4));
      void'(send(OP_READ, b, 1'b0, round % 4));
      waited = 0;
      while (!fill_done_cycle.exists(b)) begin
        @(posedge clk);
        waited++;
        if (waited > 2000)
          fail($sformatf("no fill for line %h", b));
      end
      wait_cycles(round % 4);
      void'(send(OP_READ, b, 1'b1, 0));
      void'(send(OP_WRITE, b, 1'b0, 0));
      wait_cycles(60);
      if (miss_requests_of.exists(a))
        fail($sformatf("miss request for line %h while its writeback waits on mem_wb", a));
      wb_hold = 1'b0;
      drain("writeback buffer and replay queue");
    end

    // A write miss, then reads of its line and of another line of the set
    for (int spacing = 1; spacing <= 4; spacing++) begin
      bank = random_below(BANKS);
      a = fresh_line(bank, spacing);
      b = fresh_line(bank, spacing);
      note($sformatf("write miss of %h, then reads of it and of %h at spacing %0d", a, b, spacing));
      void'(send(OP_WRITE, a, 1'b0, 0));
      void'(send(OP_READ, a, 1'b1, spacing - 1));
      void'(send(OP_READ, b, 1'b0, 0));
      drain("write miss and reads");
      void'(send(OP_FLUSH, a, 1'b0, 0));
      drain("flush after the write miss");
      if (!writebacks_of.exists(a) || writebacks_of[a] != 1)
        fail($sformatf("line %h: %0d writebacks after one write and a flush", a, writebacks_of.exists(a) ? writebacks_of[a] : 0));
    end

    // Tag writes followed by lookups to another set of the bank
    for (int spacing = 1; spacing <= 5; spacing++) begin
      bank = random_below(BANKS);
      a = fresh_line(bank, 20);
      b = fresh_line(bank, 21);
      other = fresh_line(bank, 22);
      void'(send(OP_READ, a, 1'b0, 0));
      void'(send(OP_WRITE, b, 1'b0, 0));
      void'(send(OP_READ, other, 1'b0, 0));
      drain("lines for the tag writes");
      note($sformatf("write hit, flush hit and fill in bank %0d, each followed by a lookup to another set at spacing %0d", bank, spacing));
      void'(send(OP_WRITE, a, 1'b0, 4));
      void'(send(OP_READ, other, 1'b1, spacing - 1));
      void'(send(OP_FLUSH, b, 1'b0, 4));
      void'(send(OP_READ, other, 1'b0, spacing - 1));
      drain("tag writes and lookups");
      fill_done_cycle.delete(b);
      void'(send(OP_READ, b, 1'b0, 0));
      waited = 0;
      while (!fill_done_cycle.exists(b)) begin
        @(posedge clk);
        waited++;
        if (waited > 2000)
          fail($sformatf("no fill for line %h", b));
      end
      wait_cycles(spacing);
      void'(send(OP_READ, other, 1'b1, 0));
      void'(send(OP_READ, a, 1'b0, 0));
      drain("fill and lookups");
    end

    // mem_wb held: reads of two flushed Modified lines wait for their writebacks, in every bank
    for (bank = 0; bank < BANKS; bank++) begin
      a = fresh_line(bank, random_below(SETS));
      b = fresh_line(bank, random_below(SETS));
      void'(send(OP_WRITE, a, 1'b0, 0));
      void'(send(OP_WRITE, b, 1'b0, 0));
      drain("writes before the held flushes");
      note($sformatf("mem_wb held: flush %h and %h, then read them", a, b));
      wb_hold = 1'b1;
      void'(send(OP_FLUSH, a, 1'b0, 0));
      void'(send(OP_FLUSH, b, 1'b0, 0));
      void'(send(OP_READ, b, 1'b1, 2));
      void'(send(OP_READ, a, 1'b0, 0));
      wait_cycles(200);
      if (miss_requests_of.exists(a) || miss_requests_of.exists(b))
        fail($sformatf("miss request for line %h or %h before its writeback left on mem_wb", a, b));
      wb_hold = 1'b0;
      drain("held flushes and reads");
    end
  endtask

  // Interface, Ordering and collisions: reads of lines that wait in their bank's writeback
  // buffer. Two writebacks of another bank and the first flushed line fill the top's
  // writeback queue, so that the next two flushed lines stay in the bank, the later one in
  // the buffer line that the first left. Then mem_wb takes exactly the three lines ahead of
  // them and stops, and the reads of the two lines must still wait. The first line is not
  // read, because its miss would hold the bank's place at the top's miss merge. A line and
  // its complement (every tag and set bit inverted) take turns in each buffer line, so that
  // every address bit of both lines is compared at 0 and at 1.
  task automatic collide_writeback_lines();
    line_t pair[2];
    line_t third[2];
    line_t first;
    line_t held[2];
    line_t filler[$];
    logic [31:0] ids[$];
    int other;
    int waited;

    round_trip_min = 15;
    round_trip_max = 30;
    for (int bank = 0; bank < BANKS; bank++) begin
      other = (bank + 3) % BANKS;
      pair[0] = fresh_line(bank, random_below(SETS));
      pair[1] = make_line(~pair[0][49:9], ~set_of(pair[0]), 3'(bank));
      third[0] = fresh_line(bank, random_below(SETS));
      third[1] = make_line(~third[0][49:9], ~set_of(third[0]), 3'(bank));
      fresh_used[pair[1]] = 1'b1;
      fresh_used[third[1]] = 1'b1;
      note($sformatf("bank %0d: reads of lines held in the writeback buffer behind a full writeback queue", bank));
      for (int round = 0; round < 2; round++) begin
        first = pair[round];
        held[0] = pair[1 - round];
        held[1] = third[round];

        // Make the lines and two lines of the other bank Modified
        filler.delete();
        for (int i = 0; i < 2; i++)
          filler.push_back(fresh_line(other, random_below(SETS)));
        foreach (filler[i])
          void'(send(OP_WRITE, filler[i], 1'b0, 0));
        void'(send(OP_WRITE, first, 1'b0, 0));
        void'(send(OP_WRITE, held[0], 1'b0, 0));
        void'(send(OP_WRITE, held[1], 1'b0, 0));
        drain("writes before the held writebacks");

        // Hold mem_wb, queue the other bank's lines, then flush the first two lines together
        wb_hold = 1'b1;
        ids.delete();
        foreach (filler[i])
          ids.push_back(send(OP_FLUSH, filler[i], 1'b0, 0));
        foreach (ids[i])
          wait_request(ids[i]);
        wait_cycles(40);
        ids.delete();
        ids.push_back(send(OP_FLUSH, first, 1'b0, 0));
        ids.push_back(send(OP_FLUSH, held[0], 1'b0, 0));
        foreach (ids[i])
          wait_request(ids[i]);
        wait_cycles(40);

        // Flush the third line into the buffer line that the first left for the top's queue
        wait_request(send(OP_FLUSH, held[1], 1'b0, 0));
        wait_cycles(10);
        void'(send(OP_READ, held[0], 1'(random32()), 0));
        void'(send(OP_READ, held[1], 1'(random32()), 1));
        wait_cycles(100);

        // Let exactly the three lines ahead of the held ones out on mem_wb
        wb_beat_budget = 6;
        wb_hold = 1'b0;
        waited = 0;
        while (wb_beat_budget != 0) begin
          @(posedge clk);
          waited++;
          if (waited > 500) begin
            fail("the three lines ahead of the held ones did not leave on mem_wb");
            break;
          end
        end
        wait_cycles(150);
        foreach (held[i])
          if (miss_requests_of.exists(held[i]))
            fail($sformatf("miss request for line %h while its writeback waits (bank %0d)", held[i], bank));
        wb_beat_budget = -1;
        drain("reads behind the writeback buffer");
        foreach (held[i])
          if (!writebacks_of.exists(held[i]) || writebacks_of[held[i]] != (held[i] == third[round] ? 1 : round + 1))
            fail($sformatf("line %h: %0d writebacks, expected one for each flush", held[i], writebacks_of.exists(held[i]) ? writebacks_of[held[i]] : 0));
        foreach (pair[i])
          miss_requests_of.delete(pair[i]);
      end
    end
  endtask

  // Reads of a full set while the dirty victim of a write miss waits in the bank's writeback
  // buffer. Three lines of another bank fill the top's writeback queue while mem_wb is held, so
  // that the victim cannot leave the bank. Every line of the set is then read, and mem_wb takes
  // exactly the three lines ahead of the victim. The victim's read must still wait and then
  // return the written data, and the others hit. This runs first in its test, while every set
  // is empty and every factor is at its reset value, so that the set holds only the lines
  // written here.
  task automatic collide_victim_writeback();
    line_t way_line[WAYS];
    line_t filler[$];
    line_t line;
    logic [31:0] ids[$];
    int other;
    int set_index;
    int waiting;
    int waited;
    int written_back;

    round_trip_min = 15;
    round_trip_max = 30;
    for (int bank = 0; bank < BANKS; bank++) begin
      other = (bank + 4) % BANKS;
      set_index = random_below(SETS);
      note($sformatf("bank %0d set %0d: reads of a full set while the victim of a write miss waits in the writeback buffer", bank, set_index));

      // Fill the set with Modified lines, and make three lines of the other bank Modified
      for (int way = 0; way < WAYS; way++) begin
        way_line[way] = fresh_line(bank, set_index);
        void'(send(OP_WRITE, way_line[way], 1'b0, 0));
      end
      filler.delete();
      for (int i = 0; i < 3; i++) begin
        filler.push_back(fresh_line(other, random_below(SETS)));
        void'(send(OP_WRITE, filler[i], 1'b0, 0));
      end
      drain("writes before the held victim");

      // Hold mem_wb and fill the top's writeback queue with the other bank's lines
      wb_hold = 1'b1;
      ids.delete();
      foreach (filler[i])
        ids.push_back(send(OP_FLUSH, filler[i], 1'b0, 0));
      foreach (ids[i])
        wait_request(ids[i]);
      wait_cycles(40);

      // Evict one line of the set with a write miss, then read every line of the set
      line = fresh_line(bank, set_index);
      wait_request(send(OP_WRITE, line, 1'b0, 0));
      wait_cycles(10);
      for (int way = 0; way < WAYS; way++)
        void'(send(OP_READ, way_line[way], 1'(random32()), 0));
      wait_cycles(150);

      // Let exactly the other bank's three lines out on mem_wb
      wb_beat_budget = 6;
      wb_hold = 1'b0;
      waited = 0;
      while (wb_beat_budget != 0) begin
        @(posedge clk);
        waited++;
        if (waited > 500) begin
          fail("the three lines ahead of the victim did not leave on mem_wb");
          break;
        end
      end
      wait_cycles(150);

      // Expect the hits done and only the victim's read waiting, with no miss request
      waiting = 0;
      foreach (way_line[way]) begin
        if (miss_requests_of.exists(way_line[way]))
          fail($sformatf("bank %0d: miss request for line %h while the victim's writeback waits on mem_wb", bank, way_line[way]));
        if (reads_pending.exists(way_line[way]))
          waiting++;
      end
      if (waiting != 1)
        fail($sformatf("bank %0d: %0d reads of the set wait behind the held writeback, expected only the victim's", bank, waiting));
      wb_beat_budget = -1;
      drain("reads behind the held victim");

      // Expect exactly one line of the set written back
      written_back = 0;
      foreach (way_line[way])
        if (writebacks_of.exists(way_line[way]))
          written_back += writebacks_of[way_line[way]];
      if (written_back != 1)
        fail($sformatf("bank %0d set %0d: %0d writebacks from the set after one write miss, expected 1", bank, set_index, written_back));
    end
  endtask

  // A write behind a read of its line in the replay queue. Every miss entry of the bank is taken
  // by a read whose fill is held back, so that further reads queue in the replay queue in order.
  // A write of the line of the first, second or third queued read must queue behind that read,
  // so that the read returns the memory's data and the write's completion comes after it.
  task automatic collide_replay_order();
    line_t queued[$];

    round_trip_min = 15;
    round_trip_max = 30;
    for (int bank = 0; bank < BANKS; bank++) begin
      note($sformatf("bank %0d: a write behind a read of its line at each of the first three places of the replay queue", bank));
      for (int place = 0; place < 3; place++) begin
        // Take every miss entry with fills held back
        fill_hold = 1'b1;
        for (int i = 0; i < 8; i++)
          void'(send(OP_READ, fresh_line(bank, random_below(SETS)), 1'(random32()), 0));

        // Queue reads behind them, then write the line of the last one
        queued.delete();
        for (int i = 0; i <= place; i++) begin
          queued.push_back(fresh_line(bank, random_below(SETS)));
          void'(send(OP_READ, queued[i], 1'(random32()), 0));
        end
        void'(send(OP_WRITE, queued[place], 1'b0, 0));
        wait_cycles(100);
        fill_hold = 1'b0;
        drain("reads and a write in the replay queue");
      end
    end
  endtask

  // Interface, Ordering and collisions: a read that waits in the replay queue behind an
  // older request to its line must not also wait for a writeback of another line. Three
  // lines of another bank fill the top's writeback queue while mem_wb is held, so that two
  // flushed lines of the bank stay in both lines of its writeback buffer, since each line
  // has its own compare with the replay head. Three reads of a present line
  // then follow each other on consecutive cycles, so that the later ones find the first in
  // the pipeline and queue for replay, and all must hit while mem_wb is still held. No read
  // may miss here, since the top holds miss requests behind the queued writebacks.
  task automatic collide_replay_behind_writeback();
    line_t filler[$];
    line_t held[2];
    line_t line;
    logic [31:0] ids[$];
    int other;
    int waited;

    round_trip_min = 15;
    round_trip_max = 30;
    for (int bank = 0; bank < BANKS; bank++) begin
      other = (bank + 5) % BANKS;
      note($sformatf("bank %0d: reads in the replay queue while two other lines wait in the writeback buffer", bank));

      // Make the held lines and three lines of the other bank Modified, and the read line present
      filler.delete();
      for (int i = 0; i < 3; i++) begin
        filler.push_back(fresh_line(other, random_below(SETS)));
        void'(send(OP_WRITE, filler[i], 1'b0, 0));
      end
      foreach (held[i]) begin
        held[i] = fresh_line(bank, random_below(SETS));
        void'(send(OP_WRITE, held[i], 1'b0, 0));
      end
      line = fresh_line(bank, random_below(SETS));
      void'(send(OP_WRITE, line, 1'b0, 0));
      drain("writes before the held writeback");

      // Hold mem_wb, fill the top's writeback queue, then flush the held lines
      wb_hold = 1'b1;
      ids.delete();
      foreach (filler[i])
        ids.push_back(send(OP_FLUSH, filler[i], 1'b0, 0));
      foreach (ids[i])
        wait_request(ids[i]);
      wait_cycles(40);
      foreach (held[i])
        wait_request(send(OP_FLUSH, held[i], 1'b0, 0));
      wait_cycles(10);

      // Read the present line three times back to back
      ids.delete();
      for (int i = 0; i < 3; i++) begin
        request_t request;
        request = make_request(OP_READ, line, 1'(random32()), 0);
        request.must_hit = 1'b1;
        send_request(request);
        ids.push_back(request.id);
      end
      waited = 0;
      foreach (ids[i]) begin
        while (!completed.exists(ids[i]) && waited <= 200) begin
          @(posedge clk);
          waited++;
        end
        if (!completed.exists(ids[i])) begin
          fail($sformatf("bank %0d: read %0d of line %h not done after %0d cycles, while lines %h and %h wait for mem_wb",
                         bank, i, line, waited, held[0], held[1]));
          break;
        end
      end
      foreach (held[i])
        if (writebacks_of.exists(held[i]))
          fail($sformatf("bank %0d: line %h left on mem_wb while mem_wb was held", bank, held[i]));

      wb_hold = 1'b0;
      drain("reads behind the held writeback");
      foreach (held[i])
        if (!writebacks_of.exists(held[i]) || writebacks_of[held[i]] != 1)
          fail($sformatf("line %h: %0d writebacks after one write and a flush", held[i], writebacks_of.exists(held[i]) ? writebacks_of[held[i]] : 0));
    end
  endtask

  // Design review R5 and Specification, Rank bypass: the victims that same-set hits at
  // spacings 1 to 4 leave, seen through the writeback address of each eviction
  localparam int VICTIM_STEPS = 2048;
  logic [79:0] victim_steps[VICTIM_STEPS];

  task automatic test_victims();
    int file;
    int cases;
    bit ended;
    request_t request;
    line_t line;
    logic [79:0] item;
    int factors[CLASSES];

    file = $fopen("tests/cases/victim_cases.hex", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/victim_cases.hex");
      return;
    end
    $fclose(file);
    for (int i = 0; i < VICTIM_STEPS; i++)
      victim_steps[i] = {4'hF, 76'h0};
    $readmemh("tests/cases/victim_cases.hex", victim_steps);

    round_trip_min = 20;
    round_trip_max = 30;
    cases = 0;
    ended = 1'b0;
    for (int i = 0; i < VICTIM_STEPS && !ended; i++) begin
      item = victim_steps[i];
      if ($isunknown(item)) begin
        fail($sformatf("victim case step %0d could not be read", i));
        return;
      end
      case (item[79:76])
        4'd0, 4'd1, 4'd2: begin
          line = line_of(item[55:0]);
          class_choice[line] = item[75:72];
          request = make_request(item[79:76], line, item[5], int'(item[71:64]));
          request.address = item[55:0];
          request.must_hit = item[79:76] == 4'd0;
          send_request(request);
        end
        4'd4: begin
          wb_expect_lines.push_back(item[55:6]);
          wb_expect_classes.push_back(item[75:72]);
          cases++;
          note($sformatf("case %0d expects the eviction of line %h", cases, item[55:6]));
        end
        4'd5: drain("victim case");
        4'd15: ended = 1'b1;
        default: fail($sformatf("victim case step %0d has unknown kind %0d", i, item[79:76]));
      endcase
    end
    drain("victim cases");
    if (!ended)
      fail("the victim cases have no end step");
    if (cases == 0)
      fail("the victim case file holds no case");
    if (wb_expect_lines.size() > 0)
      fail($sformatf("%0d expected evictions never showed on mem_wb", wb_expect_lines.size()));
    note($sformatf("%0d victim cases checked", cases));

    // Random cases in every bank, with every factor at 64
    for (int c = 0; c < CLASSES; c++)
      factors[c] = FACTOR_RESET;
    for (int bank = 0; bank < BANKS; bank++) begin
      note($sformatf("random hits and victims in bank %0d", bank));
      check_victims(bank, 24 + bank, 4, '{0, 5, 10, 15}, factors, 1'b0);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      note($sformatf("every pair of ways and of groups as the two oldest in bank %0d", bank));
      check_victim_pairs(bank, 36);
    end
    for (int bank = 0; bank < BANKS; bank++)
      check_rank_saturation(bank, 37);
    flush_and_check();
  endtask

  // Specification, Top (memory merge): miss requests of all eight banks are granted round
  // robin. Four read misses wait in every bank while mem_req_ready is low, then mem_req_ready
  // rises once every eight cycles, so that every bank has its next request held again before
  // each grant. The first two requests were queued before all banks asked, and from then on
  // each group of eight requests must name all eight banks.
  task automatic stress_miss_round_robin();
    int first;
    int waited;
    bit seen[BANKS];
    string order;

    note("read misses of all eight banks granted round robin on mem_req");
    mem_req_hold = 1'b1;
    for (int i = 0; i < 4; i++)
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(OP_READ, fresh_line(bank, random_below(SETS)), 1'(random32()), 0));
    waited = 0;
    while (req_queue.size() > 0 || req_busy) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("the round robin reads were not accepted with mem_req_ready low");
    end
    wait_cycles(150);
    first = miss_banks.size();
    mem_req_period = 8;
    mem_req_hold = 1'b0;
    waited = 0;
    while (miss_banks.size() < first + 4 * BANKS) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("only %0d of %0d miss requests in 2000 cycles", miss_banks.size() - first, 4 * BANKS));
    end
    mem_req_period = 0;
    order = "";
    for (int i = 0; i < 4 * BANKS; i++)
      order = {order, $sformatf(" %0d", miss_banks[first + i])};
    note($sformatf("banks in request order:%s", order));
    for (int group = 0; group < 2; group++) begin
      foreach (seen[bank])
        seen[bank] = 1'b0;
      for (int i = 0; i < BANKS; i++)
        seen[miss_banks[first + 2 + BANKS * group + i]] = 1'b1;
      foreach (seen[bank])
        if (!seen[bank])
          fail($sformatf("miss requests %0d to %0d passed over bank %0d, which had misses waiting", 3 + BANKS * group,
                         2 + BANKS * (group + 1), bank));
    end
    drain("round robin misses");
  endtask

  // Interface, Memory side and Write data: random traffic with stalls on every channel,
  // more misses than one bank has entries, and writebacks while mem_req is held
  task automatic test_stress();
    line_t dirty[$];
    line_t reads[$];
    logic [31:0] ids[$];
    longint writebacks_before;
    longint hold_start;

    round_trip_min = 5 + random_below(40);
    round_trip_max = round_trip_min + random_below(101 - round_trip_min);
    req_gap_percent = 25;
    wd_gap_percent = 35;
    rsp_stall_percent = 30;
    mem_req_stall_percent = 30;
    wb_stall_percent = 30;
    fill_gap_percent = 30;
    note($sformatf("memory round trip %0d to %0d cycles", round_trip_min, round_trip_max));
    stress_miss_round_robin();

    // Random traffic over a few hot sets per bank
    traffic_sets = 3;
    traffic_tags = 20;
    traffic_set_base = random_below(SETS);
    traffic_queue_depth = 4;
    note("random traffic, 3000 requests");
    traffic_count(3000);
    drain("random traffic");

    // More read misses to one bank than it has miss entries
    round_trip_min = 90;
    round_trip_max = 100;
    begin
      int bank;
      bank = random_below(BANKS);
      note($sformatf("16 read misses to bank %0d and traffic to the others", bank));
      for (int i = 0; i < 16; i++) begin
        void'(send(OP_READ, fresh_line(bank, random_below(SETS)), 1'(i), 0));
        if (i % 4 == 3)
          void'(send(OP_WRITE, fresh_line((bank + 1 + i) % BANKS, random_below(SETS)), 1'b0, 0));
      end
      drain("miss entries");
    end

    // Fill two sets of bank 5 with Modified lines
    round_trip_min = 20;
    round_trip_max = 60;
    for (int i = 0; i < 2 * WAYS; i++) begin
      dirty.push_back(fresh_line(5, i < WAYS ? 9 : 10));
      void'(send(OP_WRITE, dirty[i], 1'b0, 0));
    end
    drain("dirty sets");

    // Hold mem_req_ready low with misses waiting, and write over the dirty sets
    note("mem_req_ready held low and fills held back for 500 cycles while write misses evict dirty lines");
    mem_req_hold = 1'b1;
    fill_hold = 1'b1;
    hold_start = cycle;
    for (int i = 0; i < 4; i++) begin
      reads.push_back(fresh_line(i, 30 + i));
      void'(send(OP_READ, reads[i], 1'b0, 0));
    end
    writebacks_before = count_writebacks;
    for (int i = 0; i < 24; i++)
      ids.push_back(send(OP_WRITE, fresh_line(5, i % 2 ? 9 : 10), 1'b0, 1));
    foreach (ids[i])
      wait_request(ids[i], 450);
    while (cycle - hold_start < 500)
      @(posedge clk);
    if (count_writebacks - writebacks_before < 24)
      fail($sformatf("only %0d writebacks while mem_req_ready was low, expected 24", count_writebacks - writebacks_before));
    if (mem_req_valid !== 1'b1)
      fail("no miss request waits on mem_req after 500 cycles of mem_req_ready low");
    foreach (reads[i])
      if (!reads_pending.exists(reads[i]))
        fail($sformatf("read of line %h finished while mem_req_ready was low", reads[i]));
    note($sformatf("%0d writebacks drained while mem_req_ready was low", count_writebacks - writebacks_before));
    mem_req_hold = 1'b0;
    fill_hold = 1'b0;
    drain("after the hold");
    flush_and_check();
  endtask

  // Expected feedback state
  int model_occupancy[CLASSES];
  int model_factor[CLASSES];
  int model_target[CLASSES];
  int model_epoch_count;
  int model_epoch_length;
  int install_slot = 0;

  function automatic void model_feedback_reset();
    for (int c = 0; c < CLASSES; c++) begin
      model_occupancy[c] = 0;
      model_factor[c] = FACTOR_RESET;
      model_target[c] = TARGET_RESET;
    end
    model_epoch_count = 0;
    model_epoch_length = EPOCH_LENGTH_RESET;
  endfunction

  function automatic void model_evict(int line_class);
    if (model_occupancy[line_class] > 0)
      model_occupancy[line_class]--;
  endfunction

  // Specification, Feedback: step each factor by 8 toward its target, within 1 to 255
  function automatic void model_install(int line_class, int evicted_class = -1);
    int length;
    if (evicted_class >= 0)
      model_evict(evicted_class);
    if (model_occupancy[line_class] < OCCUPANCY_MAX)
      model_occupancy[line_class]++;
    model_epoch_count++;
    length = model_epoch_length == 0 ? 65536 : model_epoch_length;
    if (model_epoch_count < length)
      return;

    // The install that ends an epoch may or may not be counted in its class by then
    if (model_target[line_class] == model_occupancy[line_class] || model_target[line_class] == model_occupancy[line_class] - 1)
      fail($sformatf("bench sequence error: the epoch ends on class %0d at its target", line_class));
    model_epoch_count = 0;
    for (int c = 0; c < CLASSES; c++) begin
      if (model_occupancy[c] > model_target[c])
        model_factor[c] = model_factor[c] + FACTOR_STEP > FACTOR_MAX ? FACTOR_MAX : model_factor[c] + FACTOR_STEP;
      else if (model_occupancy[c] < model_target[c])
        model_factor[c] = model_factor[c] - FACTOR_STEP < FACTOR_MIN ? FACTOR_MIN : model_factor[c] - FACTOR_STEP;
    end
  endfunction

  // Install one line in a set of its own, waiting for its response
  task automatic install_line(logic [3:0] opcode, int line_class, output line_t line);
    logic [31:0] id;
    line = fresh_line(install_slot % BANKS, (install_slot / BANKS) % SETS);
    install_slot++;
    class_choice[line] = 4'(line_class);
    id = send(opcode, line, 1'b0, 0);
    wait_request(id);
    model_install(line_class);
  endtask

  task automatic check_feedback(string when);
    wait_cycles(40);
    note($sformatf("checking OCCUPANCY and FACTOR %s", when));
    for (int c = 0; c < CLASSES; c++) begin
      reg_expect(REG_OCCUPANCY + 16'(4 * c), 32'(model_occupancy[c]), $sformatf("OCCUPANCY[%0d] %s", c, when));
      reg_expect(REG_FACTOR + 16'(4 * c), 32'(model_factor[c]), $sformatf("FACTOR[%0d] %s", c, when));
    end
  endtask

  task automatic write_target(int line_class, logic [31:0] value);
    reg_write32(REG_TARGET + 16'(4 * line_class), value);
    model_target[line_class] = value[13:0];
  endtask

  task automatic write_epoch_length(logic [31:0] value);
    reg_write32(REG_EPOCH_LENGTH, value);
    model_epoch_length = value[15:0];
  endtask

  // Send one request to each line and wait for every response, so that steps never overlap
  task automatic step_lines(logic [3:0] opcode, line_t lines[$]);
    logic [31:0] ids[$];
    request_t request;
    foreach (lines[i]) begin
      request = make_request(opcode, lines[i], 1'b0, 0);
      request.must_hit = opcode == OP_READ;
      send_request(request);
      ids.push_back(request.id);
    end
    foreach (ids[i])
      wait_request(ids[i]);
  endtask

  task automatic step_line(logic [3:0] opcode, line_t line);
    line_t lines[$];
    lines.push_back(line);
    step_lines(opcode, lines);
  endtask

  function automatic int scaled_victim(int rank[WAYS], int way_class[WAYS], int factors[CLASSES], output bit tie);
    int victim;
    victim = 0;
    tie = 1'b0;
    for (int way = 1; way < WAYS; way++) begin
      if (rank[way] * factors[way_class[way]] > rank[victim] * factors[way_class[victim]]) begin
        victim = way;
        tie = 1'b0;
      end else if (rank[way] * factors[way_class[way]] == rank[victim] * factors[way_class[victim]]) begin
        tie = 1'b1;
      end
    end
    return victim;
  endfunction

  // Specification, Ranks: a flush hit leaves the ranks as they are. The case is drawn so that
  // the victim of the second write after the flush would change if the flush aged the set.
  // Every request waits for the one before, and the lines are indexed by the order of their
  // last hit, so that neither the order of work within a set nor the ranks left from before
  // the set was filled matter.
  task automatic check_flush_ranks(int bank, int set_index);
    int way_class[WAYS];
    int rank[WAYS];
    int aged[WAYS];
    int hits[$];
    int more_hits[$];
    int flushed;
    int new_class;
    int victim;
    int aged_victim;
    bit tie;
    bit aged_tie;
    int tries;
    int count;
    line_t way_line[WAYS];
    line_t first;
    line_t second;
    int writebacks_before[WAYS];
    int written_back;

    // Draw hits, a flushed way and more hits until the two rank rules disagree
    tries = 0;
    do begin
      tries++;
      hits.delete();
      more_hits.delete();
      for (int way = 0; way < WAYS; way++) begin
        way_class[way] = random_below(4);
        rank[way] = WAYS - 1 - way;
      end
      count = 3 + random_below(12);
      for (int i = 0; i < count; i++) begin
        hits.push_back(random_below(WAYS));
        touch_rank(rank, hits[i]);
      end
      flushed = random_below(WAYS);
      aged = rank;
      touch_rank(aged, flushed);
      count = random_below(5);
      for (int i = 0; i < count; i++) begin
        int way;
        do
          way = random_below(WAYS);
        while (way == flushed);
        more_hits.push_back(way);
        touch_rank(rank, way);
        touch_rank(aged, way);
      end
      new_class = random_below(4);
      way_class[flushed] = new_class;
      touch_rank(rank, flushed);
      touch_rank(aged, flushed);
      victim = scaled_victim(rank, way_class, model_factor, tie);
      aged_victim = scaled_victim(aged, way_class, model_factor, aged_tie);
    end while ((victim == aged_victim || tie || aged_tie) && tries < 1000);
    if (victim == aged_victim) begin
      fail("bench sequence error: no flush case found whose victim depends on the ranks after the flush");
      return;
    end
    note($sformatf("bank %0d set %0d: %0d hits, flush, %0d hits, two write misses, victim way %0d (way %0d if the flush aged the set)",
                   bank, set_index, hits.size(), more_hits.size(), victim, aged_victim));

    // Fill the set, then hit every way in order, so that way w is at rank 15 - w
    for (int way = 0; way < WAYS; way++) begin
      way_line[way] = fresh_line(bank, set_index);
      class_choice[way_line[way]] = 4'(way == flushed ? random_below(4) : way_class[way]);
      step_line(OP_WRITE, way_line[way]);
      model_install(int'(class_choice[way_line[way]]));
    end
    for (int way = 0; way < WAYS; way++)
      step_line(OP_READ, way_line[way]);

    // Hits, the flush and more hits
    foreach (hits[i])
      step_line(OP_READ, way_line[hits[i]]);
    step_line(OP_FLUSH, way_line[flushed]);
    model_evict(int'(class_of(way_line[flushed])));
    foreach (more_hits[i])
      step_line(OP_READ, way_line[more_hits[i]]);
    drain("hits around the flush");

    // The first write takes the flushed way, the second evicts by scaled rank
    for (int way = 0; way < WAYS; way++)
      writebacks_before[way] = writebacks_of.exists(way_line[way]) ? writebacks_of[way_line[way]] : 0;
    first = fresh_line(bank, set_index);
    class_choice[first] = 4'(new_class);
    step_line(OP_WRITE, first);
    model_install(new_class);
    way_line[flushed] = first;
    second = fresh_line(bank, set_index);
    class_choice[second] = 4'(random_below(4));
    step_line(OP_WRITE, second);
    model_install(int'(class_choice[second]), way_class[victim]);
    drain("writes after the flush");

    written_back = 0;
    for (int way = 0; way < WAYS; way++) begin
      int earlier;
      earlier = way == flushed ? 0 : writebacks_before[way];
      if (writebacks_of.exists(way_line[way]) && writebacks_of[way_line[way]] != earlier) begin
        written_back++;
        if (way != victim)
          fail($sformatf("bank %0d set %0d: way %0d (line %h) left after the flush, expected way %0d (line %h)",
                         bank, set_index, way, way_line[way], victim, way_line[victim]));
      end
    end
    if (written_back != 1)
      fail($sformatf("bank %0d set %0d: %0d lines left after the flush, expected way %0d (line %h)",
                     bank, set_index, written_back, victim, way_line[victim]));
  endtask

  // Specification, Feedback: a victim chosen while the factors are broadcast uses the old 16
  // factors or the new 16, never a mix. Each set holds an older class 15 line at rank 17 and a
  // younger class 0 line at rank 16, and both classes step up at the epoch end. Class 0 is
  // broadcast first, so only a mix of new and old factors evicts the younger line.
  task automatic check_factor_commit(int round);
    line_t set_lines[WAYS][$];
    line_t burst[$];
    line_t trigger;
    line_t line;
    int writebacks_before[WAYS][$];
    int written_back;

    write_epoch_length(0);
    write_target(0, 0);
    write_target(15, 0);
    note($sformatf("round %0d: factors of classes 0 and 15 at %0d and %0d", round, model_factor[0], model_factor[15]));

    // Four empty sets in every bank: install 16 lines, hit them in order, then hit slots 2 and 3
    for (int slot = 0; slot < WAYS; slot++) begin
      for (int k = 0; k < 4; k++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          line = fresh_line(bank, 4 * round + k);
          class_choice[line] = slot == 1 || (slot > 1 && slot % 2 == 0) ? 4'd0 : 4'd15;
          set_lines[slot].push_back(line);
          model_install(int'(class_choice[line]));
        end
      end
      step_lines(OP_WRITE, set_lines[slot]);
    end
    for (int slot = 0; slot < WAYS; slot++)
      step_lines(OP_READ, set_lines[slot]);
    step_lines(OP_READ, set_lines[2]);
    step_lines(OP_READ, set_lines[3]);
    drain("sets for the factor broadcast");
    for (int slot = 0; slot < WAYS; slot++)
      foreach (set_lines[slot][i])
        writebacks_before[slot].push_back(writebacks_of.exists(set_lines[slot][i]) ? writebacks_of[set_lines[slot][i]] : 0);

    // End the epoch with the next install, then write into every set while the factors move
    write_epoch_length(model_epoch_count + 1);
    trigger = fresh_line(round, 60);
    class_choice[trigger] = 4'd0;
    void'(send(OP_WRITE, trigger, 1'b0, 0));
    model_install(0);
    for (int i = 0; i < set_lines[0].size(); i++) begin
      line = fresh_line(bank_of(set_lines[0][i]), set_of(set_lines[0][i]));
      class_choice[line] = 4'd0;
      void'(send(OP_WRITE, line, 1'b0, i == 0 ? 8 * round : 0));
      model_install(0, 15);
    end
    drain("writes during the factor broadcast");

    // Expect the older line of every set to leave, and no other
    for (int i = 0; i < set_lines[0].size(); i++) begin
      written_back = 0;
      for (int slot = 0; slot < WAYS; slot++) begin
        line = set_lines[slot][i];
        if (writebacks_of.exists(line) && writebacks_of[line] != writebacks_before[slot][i]) begin
          written_back++;
          if (slot != 0)
            fail($sformatf("bank %0d set %0d: line %h of class %0d left during the factor broadcast, expected line %h of class 15",
                           bank_of(line), set_of(line), line, class_of(line), set_lines[0][i]));
        end
      end
      if (written_back != 1)
        fail($sformatf("bank %0d set %0d: %0d lines left during the factor broadcast, expected line %h",
                       bank_of(set_lines[0][i]), set_of(set_lines[0][i]), written_back, set_lines[0][i]));
    end
    check_feedback($sformatf("after the broadcast of round %0d", round));
  endtask

  // Specification, Victim choice and Feedback: with every factor stepped down to 1 the scaled
  // rank is the rank itself, so each bit of it decides a victim. Every way of a set holds its
  // own class, and each way in turn is left oldest at rank 63 with a way of another group one
  // younger, so that a way whose scaled rank loses any bit, or whose class loses its factor,
  // is passed over.
  task automatic check_factor_one_victims(int set_index);
    line_t way_line[WAYS];
    int way_class[WAYS];
    int rank[WAYS];
    int others[$];
    int writebacks_before[WAYS];
    int next;
    int victim;
    int written_back;
    int installs;
    bit all_one;
    bit tie;
    line_t line;
    request_t request;

    // Step every factor down to 1, one epoch per install
    for (int c = 0; c < CLASSES; c++)
      write_target(c, 32'd16383);
    write_epoch_length(1);
    installs = 0;
    do begin
      install_line(OP_WRITE, int'(random_below(CLASSES)), line);
      installs++;
      all_one = 1'b1;
      for (int c = 0; c < CLASSES; c++)
        all_one = all_one && model_factor[c] == FACTOR_MIN;
    end while (!all_one && installs < 40);
    write_epoch_length(0);
    check_feedback("with every factor at 1");

    for (int bank = 0; bank < BANKS; bank++) begin
      note($sformatf("bank %0d: each way oldest at rank 63 with every factor at 1", bank));
      for (int way = 0; way < WAYS; way++) begin
        rank[way] = 0;
        way_class[way] = way;
        way_line[way] = fresh_line(bank, set_index);
        class_choice[way_line[way]] = 4'(way);
        void'(send(OP_WRITE, way_line[way], 1'b0, 0));
        touch_rank(rank, way);
        model_install(way);
      end
      drain("set fill for the factor 1 victims");

      for (int step = 0; step < WAYS; step++) begin
        int oldest;
        int second;
        oldest = (step * 7 + bank) % WAYS;
        second = oldest < 4 ? 4 + int'(random_below(4)) : 4 * (oldest / 4 - 1) + int'(random_below(4));
        others.delete();
        for (int way = 0; way < WAYS; way++)
          if (way != oldest && way != second)
            others.insert(random_below(others.size() + 1), way);

        // Hit the oldest, the second and then the others 62 times
        for (int k = 0; k < 64; k++) begin
          next = k == 0 ? oldest : k == 1 ? second : others[(k - 2) % others.size()];
          request = make_request(OP_READ, way_line[next], 1'(random32()), int'(random_below(3)));
          request.must_hit = 1'b1;
          send_request(request);
          touch_rank(rank, next);
        end
        victim = scaled_victim(rank, way_class, model_factor, tie);
        if (victim != oldest || tie || rank[oldest] != 63)
          fail($sformatf("bench sequence error: way %0d at rank %0d is not alone oldest", oldest, rank[oldest]));

        // Write a line of the same class and expect the oldest to leave
        for (int way = 0; way < WAYS; way++)
          writebacks_before[way] = writebacks_of.exists(way_line[way]) ? writebacks_of[way_line[way]] : 0;
        line = fresh_line(bank, set_index);
        class_choice[line] = 4'(oldest);
        void'(send(OP_WRITE, line, 1'b0, int'(random_below(3))));
        drain("factor 1 victim");
        model_install(oldest, oldest);
        written_back = 0;
        for (int way = 0; way < WAYS; way++)
          if (writebacks_of.exists(way_line[way]) && writebacks_of[way_line[way]] != writebacks_before[way]) begin
            written_back++;
            if (way != victim)
              fail($sformatf("bank %0d set %0d: way %0d (line %h) left, expected way %0d at rank 63 (way %0d at 62)",
                             bank, set_index, way, way_line[way], victim, second));
          end
        if (written_back != 1)
          fail($sformatf("bank %0d set %0d: %0d lines left the set, expected way %0d", bank, set_index, written_back, victim));
        way_line[victim] = line;
        touch_rank(rank, victim);
      end
    end
    check_feedback("after the factor 1 victims");
  endtask

  // Specification, Feedback: the occupancy counters saturate at 8,192, the slice's line count.
  // After rst_n every line of the slice is written in class 7. A write miss of class 1 then
  // evicts one of them, and a flush removes another.
  task automatic check_occupancy_limit();
    line_t line;
    line_t other_line;
    longint writebacks_before;

    core_reset(16);
    wait_ports_open("rst_n");
    model_feedback_reset();
    note("every line of the slice written in class 7");
    for (int set_index = 0; set_index < SETS; set_index++)
      for (int way = 0; way < WAYS; way++)
        for (int bank = 0; bank < BANKS; bank++) begin
          line = fresh_line(bank, set_index);
          class_choice[line] = 4'd7;
          void'(send(OP_WRITE, line, 1'b0, 0));
          model_install(7);
        end
    drain("writes of every line");
    check_feedback("with every line in class 7");

    // Evict a class 7 line with a write miss of class 1
    note("write miss of class 1 into bank 0, set 0");
    writebacks_before = count_writebacks;
    other_line = fresh_line(0, 0);
    class_choice[other_line] = 4'd1;
    void'(send(OP_WRITE, other_line, 1'b0, 0));
    drain("write miss of class 1");
    model_install(1, 7);
    if (count_writebacks - writebacks_before != 1)
      fail($sformatf("%0d writebacks after the write miss of class 1, expected one of class 7", count_writebacks - writebacks_before));
    check_feedback("after a class 1 line replaced a class 7 line");

    // Flush one line of class 7
    wait_request(send(OP_FLUSH, line, 1'b0, 0));
    model_evict(7);
    check_feedback("after one line of class 7 left");
  endtask

  // Specification, Feedback and Interface, Registers: occupancy counters, epochs, the factor
  // step and its bounds, and the register file after rst_n
  task automatic test_feedback();
    line_t line;
    line_t class3_lines[$];
    line_t full_set[$];

    round_trip_min = 10;
    round_trip_max = 30;
    model_feedback_reset();

    // Targets around the classes under test
    write_epoch_length(8);
    write_target(1, 0);
    write_target(2, 1000);
    write_target(3, 5);
    write_target(4, 32'hFFFF_FFFF);
    for (int c = 0; c < CLASSES; c++)
      reg_expect(REG_TARGET + 16'(4 * c), 32'(model_target[c]), $sformatf("TARGET[%0d]", c));

    // First epoch: class 3 lands on its target, class 1 above, the rest below
    for (int i = 0; i < 5; i++) begin
      install_line(i % 2 ? OP_READ : OP_WRITE, 3, line);
      class3_lines.push_back(line);
    end
    for (int i = 0; i < 3; i++)
      install_line(i == 1 ? OP_READ : OP_WRITE, 1, line);
    check_feedback("after the first epoch");

    // Run factors into both bounds
    write_epoch_length(4);
    for (int i = 0; i < 100; i++) begin
      install_line(i % 5 == 4 ? OP_READ : OP_WRITE, i % 2 ? 2 : 1, line);
      if (i == 15)
        check_feedback("after five epochs");
    end
    check_feedback("after 30 epochs");

    // Fill one set with class 5, so that the seventeenth install evicts a class 5 line
    for (int i = 0; i < WAYS + 1; i++) begin
      logic [31:0] id;
      full_set.push_back(fresh_line(2, 60));
      class_choice[full_set[i]] = 4'd5;
      id = send(OP_WRITE, full_set[i], 1'b0, 0);
      wait_request(id);
      model_install(5, i == WAYS ? 5 : -1);
    end

    // A flush takes class 3 below its target, and class 2 gets a target of 0
    begin
      logic [31:0] id;
      id = send(OP_FLUSH, class3_lines[0], 1'b0, 0);
      wait_request(id);
      model_evict(3);
    end
    write_target(2, 0);

    // Shorten the epoch while it runs: it ends at the next install
    write_epoch_length(16);
    while (model_epoch_count < 6)
      install_line(OP_WRITE, 1, line);
    write_epoch_length(2);
    install_line(OP_WRITE, 1, line);
    if (model_epoch_count != 0)
      fail("bench sequence error: the shortened epoch did not end");
    check_feedback("after the shortened epoch");

    // EPOCH_LENGTH 0 stands for 65,536 and reads back as 0
    write_epoch_length(0);
    reg_expect(REG_EPOCH_LENGTH, 32'h0, "EPOCH_LENGTH");
    for (int i = 0; i < 12; i++)
      install_line(OP_WRITE, 6, line);
    check_feedback("with EPOCH_LENGTH 0");

    // Victims under factors of 1, 255, 9 and 56, whose evictions the counters must follow
    note($sformatf("victims with factors %0d, %0d, %0d and %0d", model_factor[0], model_factor[1], model_factor[2], model_factor[3]));
    for (int bank = 0; bank < BANKS; bank++)
      check_victims(bank, 40 + bank, 4, '{0, 1, 2, 3}, model_factor, 1'b1);
    for (int bank = 0; bank < BANKS; bank++)
      check_flush_ranks(bank, 52);
    check_feedback("after the victim checks");

    // rst_n returns every register to its reset value
    core_reset(16);
    wait_ports_open("rst_n");
    model_feedback_reset();
    reg_expect(REG_EPOCH_LENGTH, 32'(EPOCH_LENGTH_RESET), "EPOCH_LENGTH after rst_n");
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after rst_n");
    reg_expect(REG_PARITY_INJECT, 32'h0, "PARITY_INJECT after rst_n");
    for (int c = 0; c < CLASSES; c++)
      reg_expect(REG_TARGET + 16'(4 * c), 32'(TARGET_RESET), $sformatf("TARGET[%0d] after rst_n", c));
    check_feedback("after rst_n");

    // Victims during the factor broadcast, at two offsets from the epoch end
    for (int round = 0; round < 2; round++)
      check_factor_commit(round);
    check_factor_one_victims(48);
    check_occupancy_limit();
  endtask

  // Interface, Register port and Registers: reset values, read-back of every RW register,
  // writes to RO registers, unmapped addresses, with core traffic in the clk domain
  task automatic test_regs();
    logic [15:0] unmapped[$];
    logic [31:0] target_values[CLASSES];
    logic [31:0] value;
    logic [31:0] kept[CLASSES];

    round_trip_min = 10;
    round_trip_max = 60;
    rsp_stall_percent = 10;

    // Reset values
    note("reset values");
    reg_expect(REG_EPOCH_LENGTH, 32'(EPOCH_LENGTH_RESET), "EPOCH_LENGTH");
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS");
    reg_expect(REG_PARITY_INJECT, 32'h0, "PARITY_INJECT");
    for (int c = 0; c < CLASSES; c++) begin
      reg_expect(REG_TARGET + 16'(4 * c), 32'(TARGET_RESET), $sformatf("TARGET[%0d]", c));
      reg_expect(REG_FACTOR + 16'(4 * c), 32'(FACTOR_RESET), $sformatf("FACTOR[%0d]", c));
      reg_expect(REG_OCCUPANCY + 16'(4 * c), 32'h0, $sformatf("OCCUPANCY[%0d]", c));
    end
    note($sformatf("a register read takes %0d reg_clk cycles from reg_req to reg_ack", reg_cycles));

    // Read back every RW register while core traffic runs
    note("read-back of every RW register with traffic");
    traffic_sets = 16;
    traffic_tags = 24;
    traffic_on = 1'b1;
    foreach (target_values[c]) begin
      target_values[c] = random32();
      reg_write32(REG_TARGET + 16'(4 * c), target_values[c]);
    end
    foreach (target_values[c])
      reg_expect(REG_TARGET + 16'(4 * c), {18'h0, target_values[c][13:0]}, $sformatf("TARGET[%0d]", c));
    reg_write32(REG_EPOCH_LENGTH, 32'hFFFF_5A5A);
    reg_expect(REG_EPOCH_LENGTH, 32'h0000_5A5A, "EPOCH_LENGTH");
    reg_write32(REG_EPOCH_LENGTH, 32'h0000_A5A5);
    reg_expect(REG_EPOCH_LENGTH, 32'h0000_A5A5, "EPOCH_LENGTH");
    reg_write32(REG_PARITY_INJECT, 32'hFFFF_FFFE);
    reg_expect(REG_PARITY_INJECT, 32'h0000_000E, "PARITY_INJECT");
    reg_write32(REG_PARITY_INJECT, 32'h0000_0004);
    reg_expect(REG_PARITY_INJECT, 32'h0000_0004, "PARITY_INJECT");
    reg_write32(REG_PARITY_INJECT, 32'h0);
    reg_expect(REG_PARITY_INJECT, 32'h0, "PARITY_INJECT");

    // Writes to RO registers change nothing, checked with the traffic drained
    reg_write32(REG_EPOCH_LENGTH, 32'h0);
    traffic_on = 1'b0;
    drain("traffic");
    note("writes to RO registers");
    reg_write32(REG_PARITY_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS");
    for (int c = 0; c < CLASSES; c++) begin
      reg_read32(REG_FACTOR + 16'(4 * c), value);
      reg_write32(REG_FACTOR + 16'(4 * c), ~value);
      reg_expect(REG_FACTOR + 16'(4 * c), value, $sformatf("FACTOR[%0d]", c));
      reg_read32(REG_OCCUPANCY + 16'(4 * c), value);
      kept[c] = value;
      reg_write32(REG_OCCUPANCY + 16'(4 * c), ~value);
      reg_expect(REG_OCCUPANCY + 16'(4 * c), value, $sformatf("OCCUPANCY[%0d]", c));
    end

    // Unmapped and unaligned addresses read 0 and ignore writes
    note("unmapped addresses");
    unmapped = '{16'h000C, 16'h0010, 16'h0020, 16'h003C, 16'h0100, 16'h013C, 16'h0200, 16'h0400, 16'h1000,
                 16'h1040, 16'h10C0, 16'h8000, 16'h8008, 16'hFFFC, 16'h0001, 16'h0002, 16'h0003, 16'h0042,
                 16'h0081, 16'h00C3};
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, "unmapped");
      reg_write32(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped after a write");
    end
    reg_expect(REG_EPOCH_LENGTH, 32'h0, "EPOCH_LENGTH after writes to unmapped addresses");
    reg_expect(REG_PARITY_INJECT, 32'h0, "PARITY_INJECT after writes to unmapped addresses");
    foreach (target_values[c])
      reg_expect(REG_TARGET + 16'(4 * c), {18'h0, target_values[c][13:0]}, $sformatf("TARGET[%0d] after writes to unmapped addresses", c));
    for (int c = 0; c < CLASSES; c++)
      reg_expect(REG_OCCUPANCY + 16'(4 * c), kept[c], $sformatf("OCCUPANCY[%0d] after writes to unmapped addresses", c));
    reg_write32(REG_EPOCH_LENGTH, 32'(EPOCH_LENGTH_RESET));
    flush_and_check();
  endtask

  // Parity bookkeeping for OCCUPANCY
  int parity_occupancy[CLASSES];

  function automatic void parity_install(line_t line);
    parity_occupancy[class_of(line)]++;
  endfunction

  function automatic void parity_evict(line_t line);
    if (parity_occupancy[class_of(line)] > 0)
      parity_occupancy[class_of(line)]--;
  endfunction

  task automatic parity_access(logic [3:0] opcode, line_t line, int expect_error, bit must_hit = 1'b0);
    request_t request;
    request = make_request(opcode, line, 1'(random32()), 0);
    request.expect_error = expect_error;
    request.must_hit = must_hit;
    send_request(request);
    wait_request(request.id);
  endtask

  task automatic arm_injection(int bank);
    reg_write32(REG_PARITY_INJECT, 32'((bank << 1) | 1));
    reg_expect(REG_PARITY_INJECT, 32'((bank << 1) | 1), "PARITY_INJECT while armed");
    wait_cycles(20);
  endtask

  // Interface, Registers (PARITY_INJECT, PARITY_ERRORS) and Responses (core_rsp_error);
  // Specification, Victim choice: a way with a parity error is removed and counted once
  task automatic test_parity();
    line_t x;
    line_t x2;
    line_t w;
    line_t z;
    line_t y1;
    line_t y2;
    line_t v;
    line_t x3;
    line_t y3;
    request_t request;
    longint misses_before;

    round_trip_min = 20;
    round_trip_max = 40;
    foreach (parity_occupancy[c])
      parity_occupancy[c] = 0;

    // Clean line: the read fill stores its entry with the parity bit inverted
    note("injection on a read fill in bank 2");
    x = fresh_line(2, 12);
    arm_injection(2);
    parity_access(OP_READ, x, ERROR_NO);
    parity_install(x);
    wait_cycles(20);
    reg_expect(REG_PARITY_INJECT, 32'(2 << 1), "PARITY_INJECT after the injection");

    // The entry still reads Exclusive, so the line misses without an error and is removed once
    misses_before = count_misses;
    parity_access(OP_READ, x, ERROR_NO);
    parity_evict(x);
    parity_install(x);
    if (count_misses != misses_before + 1)
      fail($sformatf("a read of line %h, whose entry has a parity error, did not miss", x));
    parity_access(OP_READ, x, ERROR_NO, 1'b1);
    reg_expect(REG_PARITY_ERRORS, 32'h1, "PARITY_ERRORS after the clean line");

    // Modified line in every bank: the write hit stores its entry with the parity bit inverted
    for (int bank = 0; bank < BANKS; bank++) begin
      note($sformatf("injection on a write hit in bank %0d", bank));
      x2 = fresh_line(bank, 44);
      w = fresh_line(bank, 44);
      z = fresh_line(bank, 44);
      y1 = fresh_line(bank, 44);
      y2 = fresh_line(bank, 44);
      v = fresh_line(bank, 44);
      parity_access(OP_READ, x2, ERROR_NO);
      parity_install(x2);
      parity_access(OP_READ, w, ERROR_NO);
      parity_install(w);
      arm_injection(bank);
      parity_access(OP_WRITE, x2, ERROR_NO);
      shadow[x2] = memory_data(x2);
      wait_cycles(20);
      reg_expect(REG_PARITY_INJECT, 32'(bank << 1), "PARITY_INJECT after the injection");

      // A hit in the set is clean, a miss reports that Modified data may be lost
      parity_access(OP_READ, w, ERROR_NO, 1'b1);
      parity_access(OP_FLUSH, z, ERROR_YES);
      parity_access(OP_FLUSH, x2, ERROR_YES);

      // Two reads of other lines on consecutive cycles both see the error, which is counted once
      request = make_request(OP_READ, y1, 1'b0, 0);
      request.expect_error = ERROR_YES;
      send_request(request);
      request = make_request(OP_READ, y2, 1'b1, 0);
      request.expect_error = ERROR_YES;
      send_request(request);
      drain("two reads in the set");
      parity_evict(x2);
      parity_install(y1);
      parity_install(y2);
      if (writebacks_of.exists(x2))
        fail($sformatf("line %h, whose entry has a parity error, was written back", x2));
      reg_expect(REG_PARITY_ERRORS, 32'(2 + bank), "PARITY_ERRORS after two reads in the set");

      // The Modified data is lost, so the memory's copy comes back without an error
      parity_access(OP_READ, x2, ERROR_NO);
      parity_install(x2);
      parity_access(OP_WRITE, v, ERROR_NO);
      parity_install(v);
    end

    // A write miss removes an injected install and reports the error
    note("injection on a write miss in bank 7");
    x3 = fresh_line(7, 3);
    y3 = fresh_line(7, 3);
    arm_injection(7);
    parity_access(OP_WRITE, x3, ERROR_NO);
    parity_install(x3);
    shadow[x3] = memory_data(x3);
    parity_access(OP_WRITE, y3, ERROR_YES);
    parity_evict(x3);
    parity_install(y3);
    parity_access(OP_READ, x3, ERROR_NO);
    parity_install(x3);
    if (writebacks_of.exists(x3))
      fail($sformatf("line %h, whose entry has a parity error, was written back", x3));
    drain("parity cases");
    reg_expect(REG_PARITY_ERRORS, 32'(BANKS + 2), "PARITY_ERRORS after every injection");

    // Occupancy follows every install and removal and never wraps below zero
    wait_cycles(20);
    for (int c = 0; c < CLASSES; c++)
      reg_expect(REG_OCCUPANCY + 16'(4 * c), 32'(parity_occupancy[c]), $sformatf("OCCUPANCY[%0d]", c));

    // Flush the written lines, every one of them present, and count again
    flush_and_check();
    foreach (shadow[line])
      parity_evict(line);
    wait_cycles(20);
    for (int c = 0; c < CLASSES; c++)
      reg_expect(REG_OCCUPANCY + 16'(4 * c), 32'(parity_occupancy[c]), $sformatf("OCCUPANCY[%0d] after the flushes", c));
  endtask

  // A line written before a reset, else a traffic line
  function automatic line_t probe_line();
    foreach (shadow[line])
      return line;
    return traffic_line();
  endfunction

  task automatic check_first_access(logic [31:0] id, string what);
    @(posedge clk);
    #0.1;
    if (!pending.exists(id) && !completed.exists(id))
      fail($sformatf("the request waiting at core_req was not taken in the first cycle after %s", what));
  endtask

  // Interface, Resets: each reset alone in mid-traffic, both together at their minimum
  // lengths, and an access in the first cycle after each reset ends
  task automatic test_reset();
    line_t probe;
    logic [31:0] probe_id;
    logic [31:0] value;
    bit aborted;
    longint release_cycle;
    string release_order[3];

    release_order[0] = "rst_n released first";
    release_order[1] = "reg_rst_n released first";
    release_order[2] = "released together";
    round_trip_min = 10 + random_below(40);
    round_trip_max = round_trip_min + random_below(101 - round_trip_min);
    wd_gap_percent = 20;
    rsp_stall_percent = 20;
    mem_req_stall_percent = 20;
    wb_stall_percent = 20;
    fill_gap_percent = 20;
    traffic_sets = 8;
    traffic_tags = 24;
    traffic_set_base = random_below(SETS);

    for (int round = 0; round < 4; round++) begin
      // rst_n alone, with a read waiting at core_req when the ports reopen
      reg_write32(REG_EPOCH_LENGTH, 32'(100 + round));
      traffic_on = 1'b1;
      wait_cycles(150 + random_below(400));
      traffic_on = 1'b0;
      probe = probe_line();
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      note("rst_n asserted for 16 cycles in mid-traffic");
      #0.1;
      probe_id = send(OP_READ, probe, 1'b0, 0);
      repeat (16) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      release_cycle = cycle;
      wait_ports_open("rst_n");
      note($sformatf("ports open %0d cycles after rst_n rose", cycle - release_cycle));
      check_first_access(probe_id, "rst_n");
      wait_request(probe_id);
      reg_expect(REG_EPOCH_LENGTH, 32'(EPOCH_LENGTH_RESET), "EPOCH_LENGTH after rst_n");

      // reg_rst_n alone, with a register read waiting for its end
      reg_write32(REG_EPOCH_LENGTH, 32'(200 + round));
      traffic_on = 1'b1;
      wait_cycles(100 + random_below(300));
      @(posedge reg_clk);
      #3.0;
      reg_rst_n = 1'b0;
      note("reg_rst_n asserted for 4 reg_clk cycles in mid-traffic");
      reg_start(1'b0, REG_EPOCH_LENGTH, 32'h0);
      repeat (4) @(posedge reg_clk);
      #3.0;
      reg_rst_n = 1'b1;
      reg_finish(value, aborted);
      if (aborted || value !== 32'(200 + round))
        fail($sformatf("EPOCH_LENGTH reads %h after reg_rst_n, expected %h", value, 200 + round));
      wait_cycles(200);
      traffic_on = 1'b0;

      // Both resets together, released in either order or at once
      reg_write32(REG_TARGET + 16'(4 * round), 32'(77 + round));
      traffic_on = 1'b1;
      wait_cycles(100 + random_below(300));
      traffic_on = 1'b0;
      probe = probe_line();
      @(posedge reg_clk);
      #3.0;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      note($sformatf("rst_n and reg_rst_n asserted together, %s", release_order[round % 3]));
      #0.1;
      probe_id = send(OP_READ, probe, 1'b0, 0);
      reg_start(1'b0, REG_TARGET + 16'(4 * round), 32'h0);
      fork
        begin
          if (round % 3 == 0) begin
            repeat (17) @(posedge clk);
            #(period_ns * 0.3);
            rst_n = 1'b1;
          end else if (round % 3 == 1) begin
            repeat (60) @(posedge clk);
            #(period_ns * 0.3);
            rst_n = 1'b1;
          end
        end
        begin
          repeat (4) @(posedge reg_clk);
          #3.0;
          reg_rst_n = 1'b1;
          if (round % 3 == 2)
            rst_n = 1'b1;
        end
      join
      wait_ports_open("both resets");
      check_first_access(probe_id, "both resets");
      reg_finish(value, aborted);
      if (aborted || value !== 32'(TARGET_RESET))
        fail($sformatf("TARGET[%0d] reads %h after both resets, expected %h", round, value, TARGET_RESET));
      wait_request(probe_id);
    end

    // Run traffic after the last reset, so that the final flush has lines to write back
    traffic_on = 1'b1;
    wait_cycles(500);
    traffic_on = 1'b0;
    drain("traffic after the resets");
    flush_and_check();
  endtask

  // Interface, Resets and Register port: reg_rst_n, rst_n and both asserted in every reg_clk
  // cycle of one register access
  task automatic test_regreset();
    int span;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit aborted;
    bit allowed;
    string mode_name[3];

    mode_name[0] = "reg_rst_n";
    mode_name[1] = "rst_n";
    mode_name[2] = "both resets";
    address = REG_TARGET + 16'(4 * 5);

    // Measure one access
    reg_write32(address, 32'h123);
    span = 2 * reg_cycles + 2;
    note($sformatf("a register access holds reg_req for %0d reg_clk cycles, so the sweep covers %0d cycles", reg_cycles, span + 1));

    for (int mode = 0; mode < 3; mode++) begin
      note($sformatf("%s in every cycle of a register read and of a write", mode_name[mode]));
      for (int write = 0; write < 2; write++) begin
        for (int point = 0; point <= span; point++) begin
          old_value = 32'h100 + 32'(16 * mode + point);
          new_value = 32'h2000 + 32'(256 * write + 16 * mode + point);
          reg_write32(address, old_value);

          // Assert the resets 3 ns after the chosen reg_clk edge of the access
          reg_start(1'(write), address, new_value);
          do begin
            @(posedge reg_clk);
            #1.0;
          end while (reg_state != REG_WAIT_ACK && !reg_done);
          #(2.0 + 10.0 * point);
          if (mode != 1)
            reg_rst_n = 1'b0;
          if (mode != 0)
            rst_n = 1'b0;
          fork
            begin
              if (mode != 1) begin
                repeat (4) @(posedge reg_clk);
                #3.0;
                reg_rst_n = 1'b1;
              end
            end
            begin
              if (mode != 0) begin
                repeat (17) @(posedge clk);
                #(period_ns * 0.3);
                rst_n = 1'b1;
              end
            end
          join
          reg_finish(value, aborted);
          if (mode != 0)
            wait_ports_open(mode_name[mode]);

          // rst_n alone lets the access finish, and a read returns the value before or after the reset
          if (mode == 1 && aborted)
            fail($sformatf("rst_n at cycle %0d abandoned a register %s", point, pick(write != 0, "write", "read")));
          if (!aborted && !write) begin
            allowed = value === old_value || (mode != 0 && value === 32'(TARGET_RESET));
            if (!allowed)
              fail($sformatf("%s at cycle %0d: the read returned %h, expected %h", mode_name[mode], point, value, old_value));
          end

          // Check what the register holds afterwards
          reg_read32(address, value);
          case (mode)
            0: allowed = value === old_value || (write && value === new_value);
            1: allowed = value === 32'(TARGET_RESET) || (write && value === new_value);
            default: allowed = value === 32'(TARGET_RESET);
          endcase
          if (!allowed)
            fail($sformatf("%s at cycle %0d of a %s: TARGET[5] holds %h (before %h, written %h)", mode_name[mode], point, pick(write != 0, "write", "read"), value, old_value, new_value));
        end
      end
    end
  endtask

  function automatic void latency_send(line_t line, int gap);
    request_t request;
    request = make_request(OP_READ, line, 1'(random32()), gap);
    request.expect_hit = 1'b1;
    send_request(request);
  endfunction

  // Requirements, hit latency: at most 8 cycles from the core_req transfer edge to the
  // first response beat, on idle banks and on busy ones
  task automatic test_latency();
    line_t target[BANKS];
    line_t others[BANKS][4];

    round_trip_min = 20;
    round_trip_max = 30;
    for (int bank = 0; bank < BANKS; bank++) begin
      target[bank] = fresh_line(bank, random_below(SETS));
      void'(send(OP_READ, target[bank], 1'b0, 0));
      for (int i = 0; i < 4; i++) begin
        others[bank][i] = fresh_line(bank, random_below(SETS));
        void'(send(i % 2 ? OP_WRITE : OP_READ, others[bank][i], 1'b0, 0));
      end
    end
    drain("warm lines");

    // One hit to each idle bank, whose clock gate has been closed for a while
    note("hits to idle banks");
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_cycles(80);
      latency_send(target[bank], 0);
      drain("idle hit");
    end
    note($sformatf("hit latency on idle banks at most %0d cycles", hit_latency_max));

    // Hits to one bank among hits to the other banks
    note("hits among traffic to the other banks");
    for (int round = 0; round < 24; round++) begin
      int bank;
      bank = round % BANKS;
      latency_send(others[(bank + 1) % BANKS][round % 4], 2);
      latency_send(target[bank], 2);
      latency_send(others[(bank + 5) % BANKS][(round + 2) % 4], 2);
    end
    drain("hits among traffic");

    // Hits to five lines of one bank, four cycles apart
    note("hits four cycles apart to one bank");
    for (int i = 0; i < 20; i++)
      latency_send(i % 5 == 4 ? target[6] : others[6][i % 5], 3);
    drain("hits to one bank");
    note($sformatf("hit latency at most %0d cycles", hit_latency_max));
    flush_and_check();
  endtask

  // Requirements, throughput: one request and one line every two cycles in each direction,
  // under sustained reads and writes with a 100-cycle memory round trip
  task automatic test_workload();
    int warmup;
    int window;
    longint start_requests;
    longint start_wd;
    longint start_reads;
    longint start_fill;
    longint start_wb;
    longint start_stalled;
    longint start_idle;
    longint start_wd_stalled;
    real requests;
    real write_lines;
    real read_lines;
    real fill_lines;
    real writeback_lines;
    real cycles_per_request;
    real inbound;
    real outbound;
    line_t probe[BANKS];

    warmup = 6000;
    window = 4000;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    round_trip_min = 100;
    round_trip_max = 100;

    // Hit latency on idle banks
    for (int bank = 0; bank < BANKS; bank++) begin
      probe[bank] = fresh_line(bank, 40 + bank);
      void'(send(OP_READ, probe[bank], 1'b0, 0));
    end
    drain("latency lines");
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_cycles(40);
      latency_send(probe[bank], 0);
      drain("idle hit");
    end

    // Reads and writes over 16 sets of every bank, three times what those sets hold
    traffic_read_percent = 50;
    traffic_write_percent = 50;
    traffic_flush_percent = 0;
    traffic_sets = 16;
    traffic_set_base = 0;
    traffic_tags = 48;
    traffic_gap_max = 0;
    traffic_queue_depth = 4;
    note($sformatf("sustained traffic, %0d cycles of warm-up and %0d measured", warmup, window));
    traffic_on = 1'b1;
    wait_cycles(warmup);
    $display("FIGURE workload_start_ns %0.0f", $realtime);
    start_requests = count_requests;
    start_wd = count_wd_beats;
    start_reads = count_read_lines;
    start_fill = count_fill_beats;
    start_wb = count_wb_beats;
    start_stalled = count_req_stalled;
    start_idle = count_req_idle;
    start_wd_stalled = count_wd_stalled;
    wait_cycles(window);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    requests = real'(count_requests - start_requests);
    write_lines = real'(count_wd_beats - start_wd) / 2.0;
    read_lines = real'(count_read_lines - start_reads);
    fill_lines = real'(count_fill_beats - start_fill) / 2.0;
    writeback_lines = real'(count_wb_beats - start_wb) / 2.0;
    traffic_on = 1'b0;
    note($sformatf("core_req waited on core_req_ready in %0d cycles and was idle in %0d, core_wd waited in %0d", count_req_stalled - start_stalled, count_req_idle - start_idle, count_wd_stalled - start_wd_stalled));
    drain("sustained traffic");

    // Lines in are write data and fills, lines out are read responses and writebacks
    cycles_per_request = real'(window) / requests;
    inbound = real'(window) / (write_lines + fill_lines);
    outbound = real'(window) / (read_lines + writeback_lines);
    note($sformatf("%0.0f requests, %0.1f lines on core_wd, %0.1f on core_rsp, %0.1f on mem_fill, %0.1f on mem_wb in %0d cycles", requests, write_lines, read_lines, fill_lines, writeback_lines, window));
    note($sformatf("cycles per line: %0.2f in, %0.2f out", inbound, outbound));
    $display("FIGURE cycles_per_request %0.2f", cycles_per_request);
    $display("FIGURE cycles_per_line %0.2f", inbound > outbound ? inbound : outbound);
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
  endtask

  // Idle power: after reset the clock runs with no request on any port and no register access
  task automatic test_idle();
    int idle_cycles;
    int rises;

    idle_cycles = 3000;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if (idle_cycles < 2000)
      fail($sformatf("idle window of %0d cycles is shorter than 2000", idle_cycles));

    // Let the post-reset sweep settle before the window
    wait_cycles(200);
    note($sformatf("clk running with every port idle for %0d cycles", idle_cycles));
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    rises = 0;
    for (int i = 0; i < idle_cycles; i++) begin
      @(posedge clk);
      if (core_rsp_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_wb_valid !== 1'b0 || reg_ack !== 1'b0) begin
        rises++;
        fail($sformatf("idle slice raised an output (core_rsp_valid %b, mem_req_valid %b, mem_wb_valid %b, reg_ack %b)",
                       core_rsp_valid, mem_req_valid, mem_wb_valid, reg_ack));
      end
    end
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    note($sformatf("%0d idle cycles, %0d with an output raised", idle_cycles, rises));

    // Check afterwards that the registers still hold their reset values
    reg_expect(REG_EPOCH_LENGTH, 32'(EPOCH_LENGTH_RESET), "EPOCH_LENGTH after the idle window");
    reg_expect(REG_PARITY_ERRORS, 32'h0, "PARITY_ERRORS after the idle window");
    reg_expect(REG_PARITY_INJECT, 32'h0, "PARITY_INJECT after the idle window");
    for (int c = 0; c < CLASSES; c++) begin
      reg_expect(REG_TARGET + 16'(4 * c), 32'(TARGET_RESET), $sformatf("TARGET[%0d] after the idle window", c));
      reg_expect(REG_FACTOR + 16'(4 * c), 32'(FACTOR_RESET), $sformatf("FACTOR[%0d] after the idle window", c));
      reg_expect(REG_OCCUPANCY + 16'(4 * c), 32'h0, $sformatf("OCCUPANCY[%0d] after the idle window", c));
    end
    flush_and_check();
  endtask

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    trace = $test$plusargs("trace");
    random_seed(seed);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Power-on reset, long enough for both clocks
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    checks_on = 1'b1;
    repeat (6) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    #0.4;
    rst_n = 1'b1;
    reg_checks_on = 1'b1;
    wait_ports_open("power-on reset");
    note($sformatf("ports open at cycle %0d", cycle));
    start_monitors();

    case (test_name)
      "basic": test_basic();
      "collide": test_collide();
      "victims": test_victims();
      "stress": test_stress();
      "feedback": test_feedback();
      "regs": test_regs();
      "parity": test_parity();
      "reset": test_reset();
      "regreset": test_regreset();
      "latency": test_latency();
      "workload": test_workload();
      "idle": test_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures > 0 || stopping) begin
      finish_fail();
    end else begin
      note($sformatf("done: %0d requests, %0d misses, %0d writebacks, %0d cycles", count_requests, count_misses, count_writebacks, cycle));
      if (monitors_on)
        note($sformatf("root gates checked in %0d quiet stretches, open at most %0d cycles into one (limit %0d)", quiet_checks, quiet_open_longest, ROOT_GATE_CYCLES));
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
