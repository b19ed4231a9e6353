// LLC slice testbench types

`timescale 1ns / 1ps

package llc_tb_pkg;

  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 16;
  localparam int CLASSES = 16;

  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_FLUSH = 4'd2;

  // Register map
  localparam logic [15:0] REG_EPOCH_LENGTH = 16'h000;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h004;
  localparam logic [15:0] REG_PARITY_INJECT = 16'h008;
  localparam logic [15:0] REG_TARGET = 16'h040;
  localparam logic [15:0] REG_FACTOR = 16'h080;
  localparam logic [15:0] REG_OCCUPANCY = 16'h0C0;

  // Feedback constants
  localparam int FACTOR_RESET = 64;
  localparam int FACTOR_STEP = 8;
  localparam int FACTOR_MIN = 1;
  localparam int FACTOR_MAX = 255;
  localparam int TARGET_RESET = 512;
  localparam int EPOCH_LENGTH_RESET = 1024;
  localparam int OCCUPANCY_MAX = 8192;

  // Error expectation of a response
  localparam int ERROR_NO = 0;
  localparam int ERROR_YES = 1;

  typedef logic [49:0] line_t;
  typedef logic [511:0] line_data_t;

  typedef struct {
    logic [3:0] opcode;
    logic [3:0] line_class;
    logic [31:0] id;
    logic [55:0] address;
    line_data_t data;
    int gap;
    int expect_error;
    bit expect_hit;
    bit must_hit;
    longint accept_cycle;
  } request_t;

  typedef struct {
    line_t line;
    logic [3:0] line_class;
    line_data_t data;
    longint due_cycle;
    bit sending;
  } miss_t;

  // Address fields
  function automatic line_t make_line(logic [40:0] tag, logic [5:0] set_index, logic [2:0] bank);
    return {tag, set_index, bank};
  endfunction

  function automatic logic [55:0] line_address(line_t line, bit beat);
    return {line, beat, 5'b0};
  endfunction

  function automatic line_t line_of(logic [55:0] address);
    return address[55:6];
  endfunction

  function automatic logic [2:0] bank_of(line_t line);
    return line[2:0];
  endfunction

  function automatic logic [5:0] set_of(line_t line);
    return line[8:3];
  endfunction

  // Mix a line address into a 32-bit word
  function automatic logic [31:0] mix32(logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  // Background memory content, different in every word of every line
  function automatic line_data_t background(line_t line);
    line_data_t data;
    for (int word = 0; word < 16; word++)
      data[word*32 +: 32] = mix32({line, 10'(word)});
    return data;
  endfunction

  // Class that the bench gives a line unless a test chooses one
  function automatic logic [3:0] default_class(line_t line);
    logic [31:0] hash;
    hash = mix32({14'h2A5, line});
    return hash[3:0];
  endfunction

  // Random numbers, xorshift64*, reproducible in every simulator
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = {32'h2545_F491, seed} ^ 64'h0000_0000_4F6C_DD1D;
    if (random_state == 0)
      random_state = 64'h1;
    for (int i = 0; i < 8; i++)
      void'(random32());
  endfunction

  function automatic int unsigned random32();
    logic [63:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return random32() % limit;
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic line_data_t random_data();
    line_data_t data;
    for (int word = 0; word < 16; word++)
      data[word*32 +: 32] = random32();
    return data;
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_READ: return "read";
      OP_WRITE: return "write";
      OP_FLUSH: return "flush";
      default: return $sformatf("reserved %0d", opcode);
    endcase
  endfunction

  // Monitors bound into the design. The bench turns them on after the first
  // reset and reports what they find through its own failure count.
  bit monitors_on = 1'b0;
  string monitor_errors[$];
  int bank_monitors = 0;

  function automatic void monitor_error(string message);
    if (monitors_on)
      monitor_errors.push_back(message);
  endfunction

  // Root clock gates, seen through monitors bound into the gate cells
  bit root_gate_found[BANKS];
  logic root_gate_enable[BANKS];

  // Name the bank of a root gate from its instance path, or -1 for any other gate
  function automatic int root_gate_bank(string path);
    int found;
    found = -1;
    for (int i = 0; i + 16 <= path.len(); i++)
      if (path.substr(i, i + 15) == "u_clock_control.") begin
        for (int j = i + 16; j + 7 <= path.len(); j++)
          if (path.substr(j, j + 5) == "u_gate" && path[j + 6] >= "0" && path[j + 6] <= "7")
            found = path[j + 6] - "0";
      end
    return found;
  endfunction

endpackage
