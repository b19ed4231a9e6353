#!/usr/bin/env python3
# Scan shift testbench generator

import argparse
import re
import sys

BANKS_PER_CHAIN = 4
SNAPSHOTS = 4
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;")


def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "inverted", "register"]:
            sys.exit(f"scan_bench: {path} has the header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"scan_bench: {path}:{number} does not have four fields")
            chain, position, inverted = (int(field) for field in fields[:3])
            stages = chains.setdefault(chain, [])
            if position != len(stages):
                sys.exit(f"scan_bench: {path}:{number} gives position {position} where {len(stages)} was due")
            stages.append((int(inverted), fields[3].replace("\\", "")))
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan_bench: {path} lists chains {sorted(chains)}")
    return chains


def read_ports(path, module):
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = PORT_LINE.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = int(msb) - int(lsb) + 1 if msb is not None else 1
                ports.append((direction, name, width, msb, lsb))
            elif ports and re.match(r"^\s*wire\b", line):
                break
    if not ports:
        sys.exit(f"scan_bench: no ports of {module} in {path}")
    return ports


def flop_path(scope, register):
    # Registers are escaped identifiers in the netlist, so each needs a space after it
    return f"{scope}.\\{register} .QN"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["llc_bank", "llc_slice"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bank-chains")
    parser.add_argument("--window", type=int, default=0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Lay out every chain as (scope, position, inverted, register) stages
    own = read_chains(args.chains)
    chains = [[("dut", position, inverted, register) for position, (inverted, register) in enumerate(own[c])]
              for c in sorted(own)]
    if args.level == "llc_slice":
        if not args.bank_chains:
            sys.exit("scan_bench: the slice needs --bank-chains")
        bank = read_chains(args.bank_chains)
        if len(own) != 2 or len(bank) != 2:
            sys.exit(f"scan_bench: expected two top and two bank chains, found {len(own)} and {len(bank)}")
        for first in (0, BANKS_PER_CHAIN):
            stages = []
            for index in range(first, first + BANKS_PER_CHAIN):
                for bank_chain in (0, 1):
                    for inverted, register in bank[bank_chain]:
                        stages.append((f"dut.u_bank{index}", len(stages), inverted, register))
            chains.append(stages)
    lengths = [len(stages) for stages in chains]
    windows = [min(length, args.window) if args.window > 0 else length for length in lengths]
    cycles = max(length + max(window, SNAPSHOTS) for length, window in zip(lengths, windows))

    ports = read_ports(args.netlist, args.level)
    names = {name for _, name, _, _, _ in ports}
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit(f"scan_bench: {args.level} has no port {needed}")
    scan_width = next(width for _, name, width, _, _ in ports if name == "scan_in")
    if scan_width != len(chains):
        sys.exit(f"scan_bench: scan_in has {scan_width} bits for {len(chains)} chains")

    out = []
    emit = out.append
    emit("// Scan shift testbench")
    emit("`timescale 1ns/1ps")
    emit("module scan_shift_tb;")
    emit("")
    emit(f"  localparam int CHAINS = {len(chains)};")
    emit(f"  localparam int CYCLES = {cycles};")
    emit(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};")
    emit(f"  localparam int WINDOW [CHAINS] = '{{{', '.join(map(str, windows))}}};")
    emit(f"  localparam int SNAPSHOTS = {SNAPSHOTS};")
    emit("  localparam real PERIOD_NS = 10.0;")
    emit("")

    # Ports
    for direction, name, width, msb, lsb in ports:
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        emit(f"  logic {vector}{name};")
    emit("")
    emit(f"  {args.level} dut (")
    emit(",\n".join(f"    .{name}({name})" for _, name, _, _, _ in ports))
    emit("  );")
    emit("")

    # Shift mode at the port
    emit("  // Hold shift mode with the resets released and every other input low")
    emit("  initial begin")
    for direction, name, width, msb, lsb in ports:
        if direction != "input" or name == "scan_in":
            continue
        if name in ("scan_en", "rst_n", "reg_rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        emit(f"    {name} = {value};")
    emit("    scan_in = '0;")
    emit("  end")
    emit("")
    emit("  // Turn off the SRAM models' pin checks, because their pins see shifted data in this mode")
    emit("  initial $assertoff(0, dut);")
    emit("")
    clocks = [name for _, name, _, _, _ in ports if name in ("clk", "reg_clk")]
    emit("  // Shift clocks in phase at 100 MHz")
    emit("  always begin")
    emit("    #(PERIOD_NS / 2);")
    for name in clocks:
        emit(f"    {name} = ~{name};")
    emit("  end")
    emit("")

    # Pattern
    emit("""  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int stage_errors [CHAINS];
  int checked [CHAINS];
  int failures;

  // Build each chain's pattern: alternating runs of 2 to 9, a marker, then an LFSR
  // Every bit comes at least twice in a row. With the stage inversions, two
  // neighbouring stages then hold equal values in one of two cycles in a row,
  // so no swap of neighbours escapes the stage checks.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int t;
      logic [15:0] lfsr;
      t = 0;
      for (int run = 2; run <= 9; run++) begin
        for (int level = 1; level >= 0; level--) begin
          for (int k = 0; k < run; k++) begin
            if (t < CYCLES) pattern[chain][t] = bit'(level);
            t++;
          end
        end
      end
      for (int k = 0; k < 64; k++) begin
        if (t < CYCLES) pattern[chain][t] = (k == 5 + 7 * chain || k == 6 + 7 * chain);
        t++;
      end
      lfsr = 16'hace1 ^ 16'(chain);
      for (; t < CYCLES; t++) begin
        pattern[chain][t] = lfsr[0];
        if (t % 2)
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // Compare one stage in cycle t with the bit that entered the chain t - 1 - position cycles ago
  // Stage QN holds that bit inverted on even stages, because every stage inverts.
  task automatic stage(input int chain, input int t, input int position, input bit inverted, input logic qn,
                       input string name);
    logic expected;
    expected = pattern[chain][t - 1 - position] ^ !inverted;
    if (qn !== expected) begin
      stage_errors[chain]++;
      if (stage_errors[chain] <= 10)
        $display("SCAN ERROR chain %0d cycle %0d stage %0d (%s): QN is %b, expected %b", chain, t, position, name,
                 qn, expected);
    end
  endtask
""")

    for c, stages in enumerate(chains):
        emit(f"  task automatic check_stages_{c}(input int t);")
        for scope, position, inverted, register in stages:
            label = register if scope == "dut" else f"{scope[4:]}.{register}"
            label = label.replace('"', '')
            emit(f"    stage({c}, t, {position}, 1'b{inverted}, {flop_path(scope, register)}, \"{label}\");")
        emit("  endtask")
        emit("")

    emit("  task automatic check_all_stages(input int chain, input int t);")
    emit("    case (chain)")
    for c in range(len(chains)):
        emit(f"      {c}: check_stages_{c}(t);")
    emit("    endcase")
    emit("  endtask")
    emit("")

    emit("""  // Shift the patterns in and compare every output bit LENGTH cycles later
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d stages, checking %0d bits out", chain, LENGTH[chain], WINDOW[chain]);
    @(negedge clk);
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= LENGTH[chain] && t < LENGTH[chain] + SNAPSHOTS) begin
          check_all_stages(chain, t);
          $display("chain %0d: cycle %0d, %0d stage mismatches so far in %0d stages",
                   chain, t, stage_errors[chain], LENGTH[chain]);
        end
        if (t >= LENGTH[chain] && t < LENGTH[chain] + WINDOW[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][t - LENGTH[chain]]) begin
            errors[chain]++;
            if (errors[chain] <= 10)
              $display("SCAN ERROR chain %0d cycle %0d: scan_out is %b, expected bit %0d of the pattern, %b",
                       chain, t, scan_out[chain], t - LENGTH[chain], pattern[chain][t - LENGTH[chain]]);
          end
        end
        scan_in[chain] = pattern[chain][t];
      end
      if (t % 5000 == 0)
        $display("cycle %0d of %0d", t, CYCLES);
      @(negedge clk);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] || stage_errors[chain] || checked[chain] != WINDOW[chain]) begin
        failures++;
        $display("chain %0d: FAIL, length %0d, %0d stage mismatches, %0d of %0d output bits wrong",
                 chain, LENGTH[chain], stage_errors[chain], errors[chain], checked[chain]);
      end else begin
        $display("chain %0d: pass, length %0d, every stage in order in %0d cycles, %0d output bits after %0d cycles",
                 chain, LENGTH[chain], SNAPSHOTS, checked[chain], LENGTH[chain]);
      end
    end
    if (failures) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d of %0d chains failed", failures, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule""")

    with open(args.output, "w") as bench:
        bench.write("\n".join(out) + "\n")
    print(f"scan_bench: {args.output}: {len(chains)} chains of {', '.join(map(str, lengths))} stages, {cycles} cycles")


if __name__ == "__main__":
    main()
