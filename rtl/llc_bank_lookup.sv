// Bank lookup pipeline
module llc_bank_lookup (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic [87:0]  req_data,
  output logic         req_credit,

  output logic         miss_valid,
  output logic [53:0]  miss_data,
  input  logic         miss_grant,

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

  output logic         swept,

  output logic         cmd_valid,
  output logic [2:0]   cmd_kind,
  output logic [5:0]   cmd_set,
  output logic [3:0]   cmd_way,
  output logic         cmd_beat,
  output logic [31:0]  cmd_id,
  output logic         cmd_error,
  output logic         cmd_slot,
  output logic         cmd_victim_dirty,
  output logic         cmd_wb_line,
  output logic [50:0]  cmd_wb_addr,
  input  logic         cmd_done,

  input  logic         dh_ok,
  output logic         dh_valid,
  output logic [5:0]   dh_set,
  output logic [3:0]   dh_way,
  output logic         dh_beat,
  output logic [31:0]  dh_id,
  output logic         dh_error,

  input  logic         ws_valid,
  input  logic         ws_slot,
  output logic         ws_take,

  input  logic         fb_valid,
  input  logic [2:0]   fb_entry,
  output logic         fb_take,

  input  logic [1:0]   wb_free,

  output logic         lookup_busy
);

  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_FLUSH = 3'd2;
  localparam logic [2:0] KIND_FILL = 3'd3;
  localparam logic [2:0] KIND_OTHER = 3'd4;

  localparam logic [2:0] CMD_READ_HIT = 3'd0;
  localparam logic [2:0] CMD_WRITE = 3'd1;
  localparam logic [2:0] CMD_FLUSH = 3'd2;
  localparam logic [2:0] CMD_FILL = 3'd3;
  localparam logic [2:0] CMD_COMPLETE = 3'd4;

  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'b01;
  localparam logic [1:0] STATE_MODIFIED = 2'b10;

  localparam logic [2:0] PLACES = 3'd4;

  // Opcode to operation kind
  function automatic logic [2:0] kind_of(input logic [3:0] opcode);
    case (opcode)
      4'd0: kind_of = KIND_READ;
      4'd1: kind_of = KIND_WRITE;
      4'd2: kind_of = KIND_FLUSH;
      default: kind_of = KIND_OTHER;
    endcase
  endfunction

  function automatic logic writes_tags(input logic [2:0] kind);
    writes_tags = kind == KIND_WRITE || kind == KIND_FLUSH || kind == KIND_FILL;
  endfunction

  function automatic logic [3:0] way_index(input logic [15:0] way);
    way_index = '0;
    for (int w = 0; w < 16; w++) begin
      if (way[w]) begin
        way_index = way_index | 4'(w);
      end
    end
  endfunction

  // Sweep
  logic        sweeping;
  logic [5:0]  sweep_set;
  logic        sweep_write;

  // Input buffer and replay queue
  logic        input_valid;
  logic [87:0] input_head;
  logic        input_pop;
  logic        input_busy;
  logic [2:0]  input_kind;
  logic [46:0] input_line;
  logic        replay_valid;
  logic [88:0] replay_head;
  logic        replay_full;
  logic        replay_match;
  logic        replay_push;
  logic        replay_pop;
  logic        replay_busy;
  logic [2:0]  replay_kind;
  logic [46:0] replay_line;

  // Miss entries and writeback lines
  logic        miss_free;
  logic [2:0]  miss_entry;
  logic        miss_reserve;
  logic        miss_resolve;
  logic        miss_retire;
  logic [46:0] fill_line;
  logic [3:0]  fill_class;
  logic [31:0] fill_id;
  logic        fill_beat;
  logic        fill_error;
  logic        miss_match_input;
  logic        miss_match_replay;
  logic        miss_busy;
  logic        wb_free_any;
  logic        wb_line_free;
  logic        wb_reserve;
  logic        wb_release;
  logic        wb_hold;
  logic        wb_match_input;
  logic        wb_match_replay;
  logic        wb_busy;

  // Issue
  logic [2:0]  places;
  logic        place_free;
  logic        place_release;
  logic        port_busy;
  logic        flight_input;
  logic        flight_replay;
  logic [2:0]  writer;
  logic [5:0]  writer_set [3];
  logic        interlock_fill;
  logic        interlock_replay;
  logic        interlock_input;
  logic        fill_ok;
  logic        replay_ok;
  logic        input_ready;
  logic        input_blocked;
  logic        input_move;
  logic        input_ok;
  logic        can_issue;
  logic        issue_fill;
  logic        issue_replay;
  logic        issue_input;
  logic        issue;
  logic [2:0]  b0_kind;
  logic [46:0] b0_line;
  logic [3:0]  b0_class;
  logic [31:0] b0_id;
  logic        b0_beat;
  logic        b0_slot;
  logic [2:0]  b0_entry;
  logic        b0_error;

  // B1 register
  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [46:0] s1_line;
  logic [3:0]  s1_class;
  logic [31:0] s1_id;
  logic        s1_beat;
  logic        s1_slot;
  logic [2:0]  s1_entry;
  logic        s1_wb_line;
  logic        s1_error;
  logic [2:0]  s1_same_set;

  // B2
  logic [255:0] tag_rdata [3];
  logic [63:0]  rank_rdata [2];
  logic [767:0] b2_tag_row;
  logic [127:0] b2_rank_row;
  logic         b2_tag_hit;
  logic [15:0]  b2_tag_way;
  logic [15:0]  b2_parity_error;
  logic [15:0]  b2_invalid;
  logic         b2_suspect;
  logic         b2_lookup;
  logic         b2_hit;
  logic [15:0]  b2_hit_way;
  logic [127:0] b2_ranks;
  logic [127:0] b2_aged_row;
  logic [63:0]  b2_classes;
  logic [255:0] b2_scaled;
  logic         b2_error;
  logic [127:0] factors;
  logic         factors_busy;

  // B2 register
  logic         s2_valid;
  logic [2:0]   s2_kind;
  logic [46:0]  s2_line;
  logic [3:0]   s2_class;
  logic [31:0]  s2_id;
  logic         s2_beat;
  logic         s2_slot;
  logic [2:0]   s2_entry;
  logic         s2_wb_line;
  logic         s2_error;
  logic         s2_hit;
  logic         s2_direct;
  logic [15:0]  s2_hit_way;
  logic [15:0]  s2_parity_error;
  logic [15:0]  s2_invalid;
  logic [255:0] s2_scaled;
  logic [127:0] s2_rank_row;
  logic         s2_rank_hit;
  logic [767:0] s2_tag_row;

  // B3
  logic [15:0]  b3_victim;
  logic         b3_install;
  logic [15:0]  b3_way;
  logic [127:0] b3_rank_row;
  logic [3:0]   b3_hit_class;
  logic [3:0]   b3_class;
  logic [1:0]   b3_state;
  logic [46:0]  b3_body;

  // B3 register
  logic         s3_valid;
  logic [2:0]   s3_kind;
  logic [46:0]  s3_line;
  logic [3:0]   s3_class;
  logic [31:0]  s3_id;
  logic         s3_beat;
  logic         s3_slot;
  logic [2:0]   s3_entry;
  logic         s3_wb_line;
  logic         s3_error;
  logic         s3_hit;
  logic         s3_direct;
  logic         s3_install;
  logic         s3_victim_bad;
  logic [15:0]  s3_way;
  logic         s3_tag_we;
  logic         s3_rank_we;
  logic [127:0] s3_rank_row;
  logic [47:0]  s3_entry_new;
  logic [767:0] s3_tag_row;

  // B4
  logic [47:0]  b4_old;
  logic [1:0]   b4_old_state;
  logic         b4_dirty;
  logic         b4_evict;
  logic         b4_parity;
  logic         b4_tag_write;
  logic         b4_rank_write;
  logic         b4_qualify;
  logic         b4_inject;
  logic [47:0]  b4_entry;
  logic [767:0] b4_tag_row;
  logic [2:0]   b4_touch;
  logic         b4_command;
  logic [2:0]   b4_cmd_kind;
  logic         events_busy;
  logic         inject_busy;

  // B4 register, held for the bypass in B5
  logic         s4_rank_valid;
  logic [127:0] s4_rank_row;

  // SRAM ports
  logic [5:0]   tag_addr;
  logic [2:0]   tag_wr_en;
  logic [767:0] tag_wdata;
  logic         rank_wr_en;
  logic [5:0]   rank_wr_addr;
  logic [127:0] rank_wdata;

  llc_bank_sweep u_sweep (
    .clk       (clk),
    .rst_n     (rst_n),
    .sweeping  (sweeping),
    .sweep_set (sweep_set),
    .swept     (swept)
  );

  // Hold the arrays idle while the bank is in reset
  assign sweep_write = sweeping & rst_n;

  llc_bank_inbuf u_inbuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .head_valid (input_valid),
    .head_data  (input_head),
    .pop        (input_pop),
    .busy       (input_busy)
  );

  llc_bank_replay u_replay (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (replay_push),
    .push_data   ({ws_slot, input_head}),
    .pop         (replay_pop),
    .head_valid  (replay_valid),
    .head_data   (replay_head),
    .full        (replay_full),
    .check_line  (input_line),
    .check_match (replay_match),
    .busy        (replay_busy)
  );

  llc_bank_miss u_miss (
    .clk           (clk),
    .rst_n         (rst_n),
    .free_any      (miss_free),
    .free_entry    (miss_entry),
    .reserve       (miss_reserve),
    .reserve_line  (b0_line),
    .reserve_class (b0_class),
    .reserve_id    (b0_id),
    .reserve_beat  (b0_beat),
    .resolve       (miss_resolve),
    .resolve_miss  (!s3_hit),
    .resolve_entry (s3_entry),
    .resolve_error (s3_error),
    .retire        (miss_retire),
    .retire_entry  (s3_entry),
    .fill_entry    (fb_entry),
    .fill_line     (fill_line),
    .fill_class    (fill_class),
    .fill_id       (fill_id),
    .fill_beat     (fill_beat),
    .fill_error    (fill_error),
    .check_a       (input_line),
    .match_a       (miss_match_input),
    .check_b       (replay_line),
    .match_b       (miss_match_replay),
    .miss_valid    (miss_valid),
    .miss_data     (miss_data),
    .miss_grant    (miss_grant),
    .busy          (miss_busy)
  );

  llc_bank_wbtags u_wbtags (
    .clk          (clk),
    .rst_n        (rst_n),
    .free_any     (wb_free_any),
    .free_line    (wb_line_free),
    .reserve      (wb_reserve),
    .release_line (wb_release),
    .hold         (wb_hold),
    .line         (s3_wb_line),
    .hold_line    ({b4_old[40:0], s3_line[5:0]}),
    .wb_free      (wb_free),
    .check_a      (input_line),
    .match_a      (wb_match_input),
    .check_b      (replay_line),
    .match_b      (wb_match_replay),
    .busy         (wb_busy)
  );

  // Decode the heads in B0
  always_comb begin
    input_kind = kind_of(input_head[87:84]);
    input_line = input_head[47:1];
    replay_kind = kind_of(replay_head[87:84]);
    replay_line = replay_head[47:1];
  end

  // Compare lines with the operations that have read their rows
  always_comb begin
    flight_input = (s1_valid && s1_line == input_line) || (s2_valid && s2_line == input_line) || (s3_valid && s3_line == input_line);
    flight_replay = (s1_valid && s1_line == replay_line) || (s2_valid && s2_line == replay_line) || (s3_valid && s3_line == replay_line);
  end

  // Hold off a set whose tag row an older operation will write
  always_comb begin
    writer[0] = s1_valid && writes_tags(s1_kind);
    writer[1] = s2_valid && writes_tags(s2_kind);
    writer[2] = s3_valid && writes_tags(s3_kind);
    writer_set[0] = s1_line[5:0];
    writer_set[1] = s2_line[5:0];
    writer_set[2] = s3_line[5:0];
    interlock_fill = 1'b0;
    interlock_replay = 1'b0;
    interlock_input = 1'b0;
    for (int i = 0; i < 3; i++) begin
      interlock_fill = interlock_fill || (writer[i] && writer_set[i] == fill_line[5:0]);
      interlock_replay = interlock_replay || (writer[i] && writer_set[i] == replay_line[5:0]);
      interlock_input = interlock_input || (writer[i] && writer_set[i] == input_line[5:0]);
    end
  end

  // Choose the fill, the replay head or the input head
  assign place_free = places < PLACES;
  assign port_busy = s3_valid & s3_tag_we;
  assign can_issue = !sweeping && !port_busy && place_free;

  function automatic logic resources_free(input logic [2:0] kind, input logic entry_free, input logic line_free);
    if (kind == KIND_READ) begin
      resources_free = entry_free;
    end else if (kind == KIND_OTHER) begin
      resources_free = 1'b1;
    end else begin
      resources_free = line_free;
    end
  endfunction

  always_comb begin
    fill_ok = fb_valid && !interlock_fill && wb_free_any;
    replay_ok = replay_valid && !flight_replay && !miss_match_replay && !wb_match_replay && !interlock_replay && resources_free(replay_kind, miss_free, wb_free_any);
    input_ready = input_valid && (input_kind != KIND_WRITE || ws_valid) && !sweeping;
    input_blocked = flight_input || miss_match_input || wb_match_input || replay_match;
    input_move = input_ready && (input_blocked || (input_kind == KIND_READ && !miss_free)) && !replay_full;
    input_ok = input_ready && !input_blocked && !interlock_input && resources_free(input_kind, miss_free, wb_free_any);
    issue_fill = can_issue && fill_ok;
    issue_replay = can_issue && replay_ok && !fill_ok;
    issue_input = can_issue && input_ok && !fill_ok && !replay_ok;
    issue = issue_fill || issue_replay || issue_input;
  end

  // Take the chosen operation from its queue
  always_comb begin
    input_pop = issue_input || input_move;
    replay_push = input_move;
    replay_pop = issue_replay;
    ws_take = input_pop && input_kind == KIND_WRITE;
    fb_take = issue_fill;
    miss_reserve = issue && b0_kind == KIND_READ;
    wb_reserve = issue && writes_tags(b0_kind);
  end

  // Select by candidate alone, since the fields matter only when one issues
  always_comb begin
    if (fill_ok) begin
      b0_kind = KIND_FILL;
      b0_line = fill_line;
      b0_class = fill_class;
      b0_id = fill_id;
      b0_beat = fill_beat;
      b0_slot = 1'b0;
      b0_entry = fb_entry;
      b0_error = fill_error;
    end else if (replay_ok) begin
      b0_kind = replay_kind;
      b0_line = replay_line;
      b0_class = replay_head[83:80];
      b0_id = replay_head[79:48];
      b0_beat = replay_head[0];
      b0_slot = replay_head[88];
      b0_entry = miss_entry;
      b0_error = 1'b0;
    end else begin
      b0_kind = input_kind;
      b0_line = input_line;
      b0_class = input_head[83:80];
      b0_id = input_head[79:48];
      b0_beat = input_head[0];
      b0_slot = ws_slot;
      b0_entry = miss_entry;
      b0_error = 1'b0;
    end
  end

  // Count the data command queue lines held by issued operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places <= '0;
    end else begin
      places <= places + 3'(issue) - 3'(place_release) - 3'(cmd_done);
    end
  end

  // Register the operation and its set compares in B1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_kind <= b0_kind;
      s1_line <= b0_line;
      s1_class <= b0_class;
      s1_id <= b0_id;
      s1_beat <= b0_beat;
      s1_slot <= b0_slot;
      s1_entry <= b0_entry;
      s1_wb_line <= wb_line_free;
      s1_error <= b0_error;
      s1_same_set[0] <= s1_valid && s1_line[5:0] == b0_line[5:0];
      s1_same_set[1] <= s2_valid && s2_line[5:0] == b0_line[5:0];
      s1_same_set[2] <= s3_valid && s3_line[5:0] == b0_line[5:0];
    end
  end

  // Tag and rank arrays
  always_comb begin
    if (sweep_write) begin
      tag_addr = sweep_set;
    end else if (b4_tag_write) begin
      tag_addr = s3_line[5:0];
    end else begin
      tag_addr = b0_line[5:0];
    end
    tag_wr_en = {3{sweep_write}} | ({3{b4_tag_write}} & b4_touch);
    tag_wdata = sweep_write ? '0 : b4_tag_row;
    rank_wr_en = sweep_write | b4_rank_write;
    rank_wr_addr = sweep_write ? sweep_set : s3_line[5:0];
    rank_wdata = sweep_write ? '0 : s3_rank_row;
  end

  for (genvar k = 0; k < 3; k++) begin : g_tag
    llc_sram_tag u_sram (
      .clk   (clk),
      .rd_en (issue),
      .wr_en (tag_wr_en[k]),
      .addr  (tag_addr),
      .wdata (tag_wdata[k*256 +: 256]),
      .rdata (tag_rdata[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_rank
    llc_sram_rank u_sram (
      .clk     (clk),
      .rd_en   (issue),
      .rd_addr (b0_line[5:0]),
      .rdata   (rank_rdata[k]),
      .wr_en   (rank_wr_en),
      .wr_addr (rank_wr_addr),
      .wdata   (rank_wdata[k*64 +: 64])
    );
  end

  // Compare tags and check parity in B2
  assign b2_tag_row = {tag_rdata[2], tag_rdata[1], tag_rdata[0]};
  assign b2_rank_row = {rank_rdata[1], rank_rdata[0]};

  llc_bank_tagcheck u_tagcheck (
    .row          (b2_tag_row),
    .tag          (s1_line[46:6]),
    .hit          (b2_tag_hit),
    .hit_way      (b2_tag_way),
    .parity_error (b2_parity_error),
    .invalid      (b2_invalid),
    .suspect      (b2_suspect)
  );

  // A fill never looks for its own line, and a reserved opcode looks for nothing
  always_comb begin
    b2_lookup = s1_kind == KIND_READ || s1_kind == KIND_WRITE || s1_kind == KIND_FLUSH;
    b2_hit = b2_lookup && b2_tag_hit;
    b2_hit_way = b2_tag_way & {16{b2_lookup}};
    if (s1_kind == KIND_FILL) begin
      b2_error = s1_error;
    end else if (b2_lookup) begin
      b2_error = !b2_tag_hit && b2_suspect;
    end else begin
      b2_error = 1'b1;
    end
  end

  // Apply the rank bypass and age the set
  llc_bank_rank u_rank (
    .read_row (b2_rank_row),
    .use_b3   (s1_same_set[0] && s2_valid && s2_rank_hit),
    .use_b4   (s1_same_set[1] && s3_valid && s3_rank_we),
    .use_b5   (s1_same_set[2] && s4_rank_valid),
    .row_b3   (s2_rank_row),
    .row_b4   (s3_rank_row),
    .row_b5   (s4_rank_row),
    .hit_way  (b2_hit_way),
    .ranks    (b2_ranks),
    .aged_row (b2_aged_row)
  );

  // Scale each rank by its class factor
  llc_bank_factors u_factors (
    .clk        (clk),
    .rst_n      (rst_n),
    .fac_valid  (fac_valid),
    .fac_class  (fac_class),
    .fac_value  (fac_value),
    .fac_commit (fac_commit),
    .factors    (factors),
    .busy       (factors_busy)
  );

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      b2_classes[w*4 +: 4] = b2_tag_row[w*48 + 43 +: 4];
    end
  end

  llc_bank_scale u_scale (
    .classes (b2_classes),
    .ranks   (b2_ranks),
    .factors (factors),
    .scaled  (b2_scaled)
  );

  // Send a read hit straight to the data array when it is free
  always_comb begin
    dh_valid = s1_valid && s1_kind == KIND_READ && b2_hit && dh_ok;
    dh_set = s1_line[5:0];
    dh_way = way_index(b2_hit_way);
    dh_beat = s1_beat;
    dh_id = s1_id;
    dh_error = 1'b0;
  end

  // B2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_kind <= s1_kind;
      s2_line <= s1_line;
      s2_class <= s1_class;
      s2_id <= s1_id;
      s2_beat <= s1_beat;
      s2_slot <= s1_slot;
      s2_entry <= s1_entry;
      s2_wb_line <= s1_wb_line;
      s2_error <= b2_error;
      s2_hit <= b2_hit;
      s2_direct <= dh_valid;
      s2_hit_way <= b2_hit_way;
      s2_parity_error <= b2_parity_error;
      s2_invalid <= b2_invalid;
      s2_scaled <= b2_scaled;
      s2_rank_row <= b2_aged_row;
      s2_rank_hit <= b2_hit && s1_kind != KIND_FLUSH;
    end
  end

  // Keep the tag row only for operations that rewrite it
  always_ff @(posedge clk) begin
    if (s1_valid && writes_tags(s1_kind)) begin
      s2_tag_row <= b2_tag_row;
    end
  end

  // Choose the victim and form the new entry and rank row in B3
  llc_bank_victim u_victim (
    .scaled       (s2_scaled),
    .parity_error (s2_parity_error),
    .invalid      (s2_invalid),
    .victim       (b3_victim)
  );

  always_comb begin
    b3_install = s2_kind == KIND_FILL || (s2_kind == KIND_WRITE && !s2_hit);
    b3_way = b3_install ? b3_victim : s2_hit_way;
    for (int w = 0; w < 16; w++) begin
      if (b3_install && b3_victim[w]) begin
        b3_rank_row[w*8 +: 8] = 8'd0;
      end else begin
        b3_rank_row[w*8 +: 8] = s2_rank_row[w*8 +: 8];
      end
    end
  end

  always_comb begin
    b3_hit_class = '0;
    for (int w = 0; w < 16; w++) begin
      b3_hit_class = b3_hit_class | (s2_tag_row[w*48 + 43 +: 4] & {4{s2_hit_way[w]}});
    end
    b3_class = (s2_kind == KIND_WRITE && s2_hit) ? b3_hit_class : s2_class;
    b3_state = s2_kind == KIND_FILL ? STATE_EXCLUSIVE : STATE_MODIFIED;
    b3_body = s2_kind == KIND_FLUSH ? '0 : {b3_class, b3_state, s2_line[46:6]};
  end

  // B3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_kind <= s2_kind;
      s3_line <= s2_line;
      s3_class <= b3_class;
      s3_id <= s2_id;
      s3_beat <= s2_beat;
      s3_slot <= s2_slot;
      s3_entry <= s2_entry;
      s3_wb_line <= s2_wb_line;
      s3_error <= s2_error;
      s3_hit <= s2_hit;
      s3_direct <= s2_direct;
      s3_install <= b3_install;
      s3_victim_bad <= b3_install && |s2_parity_error;
      s3_way <= b3_way;
      s3_tag_we <= s2_kind == KIND_WRITE || s2_kind == KIND_FILL || (s2_kind == KIND_FLUSH && s2_hit);
      s3_rank_we <= s2_rank_hit || b3_install;
      s3_rank_row <= b3_rank_row;
      s3_entry_new <= {^b3_body, b3_body};
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && writes_tags(s2_kind)) begin
      s3_tag_row <= s2_tag_row;
    end
  end

  // Read the entry that the operation replaces in B4
  always_comb begin
    b4_old = '0;
    for (int w = 0; w < 16; w++) begin
      b4_old = b4_old | (s3_tag_row[w*48 +: 48] & {48{s3_way[w]}});
    end
    b4_old_state = b4_old[42:41];
  end

  // Decide writeback and events
  always_comb begin
    if (s3_install) begin
      b4_dirty = !s3_victim_bad && b4_old_state == STATE_MODIFIED;
      b4_evict = b4_old_state != STATE_INVALID;
    end else begin
      b4_dirty = s3_kind == KIND_FLUSH && s3_hit && b4_old_state == STATE_MODIFIED;
      b4_evict = s3_kind == KIND_FLUSH && s3_hit;
    end
    b4_parity = s3_install && s3_victim_bad;
  end

  // Write the tag row with one way changed
  always_comb begin
    b4_tag_write = s3_valid && s3_tag_we;
    b4_rank_write = s3_valid && s3_rank_we;
    b4_qualify = b4_tag_write && s3_kind != KIND_FLUSH;
    b4_entry = s3_entry_new ^ {b4_inject, 47'd0};
    for (int w = 0; w < 16; w++) begin
      b4_tag_row[w*48 +: 48] = s3_way[w] ? b4_entry : s3_tag_row[w*48 +: 48];
    end
    b4_touch = '0;
    for (int w = 0; w < 16; w++) begin
      b4_touch[(w*48)/256] = b4_touch[(w*48)/256] | s3_way[w];
      b4_touch[(w*48+47)/256] = b4_touch[(w*48+47)/256] | s3_way[w];
    end
  end

  llc_bank_inject u_inject (
    .clk      (clk),
    .rst_n    (rst_n),
    .inj_arm  (inj_arm),
    .qualify  (b4_qualify),
    .inject   (b4_inject),
    .inj_done (inj_done),
    .busy     (inject_busy)
  );

  llc_bank_events u_events (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill            (s3_valid && s3_install),
    .fill_class      (s3_class),
    .evict           (s3_valid && b4_evict),
    .evict_class     (b4_old[46:43]),
    .parity          (s3_valid && b4_parity),
    .evt_fill_valid  (evt_fill_valid),
    .evt_fill_class  (evt_fill_class),
    .evt_evict_valid (evt_evict_valid),
    .evt_evict_class (evt_evict_class),
    .evt_parity      (evt_parity),
    .busy            (events_busy)
  );

  // Settle the miss entry and the writeback line
  always_comb begin
    miss_resolve = s3_valid && s3_kind == KIND_READ;
    miss_retire = s3_valid && s3_kind == KIND_FILL;
    wb_hold = s3_valid && writes_tags(s3_kind) && b4_dirty;
    wb_release = s3_valid && writes_tags(s3_kind) && !b4_dirty;
  end

  // Queue the data command, or return the place of a read without one
  always_comb begin
    case (s3_kind)
      KIND_READ: b4_cmd_kind = CMD_READ_HIT;
      KIND_WRITE: b4_cmd_kind = CMD_WRITE;
      KIND_FLUSH: b4_cmd_kind = s3_hit ? CMD_FLUSH : CMD_COMPLETE;
      KIND_FILL: b4_cmd_kind = CMD_FILL;
      default: b4_cmd_kind = CMD_COMPLETE;
    endcase
    b4_command = s3_valid && !(s3_kind == KIND_READ && (!s3_hit || s3_direct));
    place_release = s3_valid && s3_kind == KIND_READ && (!s3_hit || s3_direct);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= b4_command;
    end
  end

  always_ff @(posedge clk) begin
    if (b4_command) begin
      cmd_kind <= b4_cmd_kind;
      cmd_set <= s3_line[5:0];
      cmd_way <= way_index(s3_way);
      cmd_beat <= s3_beat;
      cmd_id <= s3_id;
      cmd_error <= s3_error;
      cmd_slot <= s3_slot;
      cmd_victim_dirty <= b4_dirty;
      cmd_wb_line <= s3_wb_line;
      cmd_wb_addr <= {b4_old[46:43], b4_old[40:0], s3_line[5:0]};
    end
  end

  // Keep the written rank row in B5 for the bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_rank_valid <= 1'b0;
    end else begin
      s4_rank_valid <= b4_rank_write;
    end
  end

  always_ff @(posedge clk) begin
    if (b4_rank_write) begin
      s4_rank_row <= s3_rank_row;
    end
  end

  assign lookup_busy = sweeping || !swept || input_busy || replay_busy || s1_valid || s2_valid || s3_valid
                    || s4_rank_valid || cmd_valid || places != '0 || miss_busy || wb_busy
                    || factors_busy || events_busy || inject_busy;

  // Check the pipeline bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (places <= PLACES);
      assert (!issue || !port_busy);
      assert (!s3_valid || (s3_way & (s3_way - 16'd1)) == '0);
    end
  end

endmodule
