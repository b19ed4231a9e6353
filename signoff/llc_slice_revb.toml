include = "signoff/llc_slice.limits.toml"
name = "llc_slice-$variant"
design = "designs/llc_slice.json"

[vars]
variant = "revb"

[files]
synth = "build/llc_slice/synth/llc_slice.v"
def = "build/llc_slice/revb/final/llc_slice.def"
gds = "build/llc_slice/revb/final/llc_slice.gds"

# Revision B: 10 ps of hold uncertainty at every corner, setup as in
# Revision A; the 90 ps data transition is set by constraints/revb.sdc
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
uncertainty_ns = [0.010, 0.030]

# Revision B is a repair of the routed Revision A layout
[frozen]
start = "build/llc_slice/final/llc_slice.def"
# Placement is left out: upsized buffers move where their row is full, up to
# 3% of the instances with those added (make eco-count)
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "Revision B keeps Revision A's RTL, macros, pins, floorplan, clock tree and gates and scan chains, and changes only buffers, sizes and threshold voltages"

[[mode]]
name = "func"
sdc = ["constraints/llc_slice.sdc", "constraints/revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice.sdc", "constraints/revb.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "llc_bank"
lef = "build/llc_bank/revb/views/llc_bank.lef"
gds = "build/llc_bank/revb/final/llc_bank.gds"
lib = { slow = "build/llc_bank/revb/views/llc_bank_SS.lib", typical = "build/llc_bank/revb/views/llc_bank_TT.lib", fast = "build/llc_bank/revb/views/llc_bank_FF.lib" }
report = "build/signoff/llc_bank-revb/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flip-flops are swapped in and stitched after placement"

# Clock and reset crossings (LLC slice interface, Register port and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge"]
reason = "the register port's request toggles into clk and its acknowledge into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_first"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clk_reg_reset.sync_first", "u_reg_reset.sync_first"]
modes = ["func"]
reason = "reg_rst_n asserts asynchronously and is released through one synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_write_data", "u_register_port.hold_address"]
to = ["u_register_port.pending_write", "u_register_port.access_write_data", "u_register_port.access_address"]
reason = "the access is held in reg_clk until its acknowledge returns, and clk takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "the read data are held in clk while the acknowledge is high, and reg_clk takes them only after the synchronized acknowledge"

# Ports that the interface leaves unused (LLC slice interface, Ports,
# Requests and Registers)
[[allow]]
what = "unread_input"
names = ["core_req_data[0]", "core_req_data[1]", "core_req_data[2]", "core_req_data[3]", "core_req_data[4]",
         "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "address bits [4:0] of a request are not read, since the slice moves whole beats, and no register is wider than 16 bits"

[[allow]]
what = "constant_output"
names = ["mem_req_data[60]", "mem_req_data[61]", "mem_req_data[62]", "mem_req_data[63]",
         "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]",
         "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]",
         "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "bits [63:60] of a miss request are reserved zero, and unused register bits read 0"

# Coverage (runs/function.rst)
[[coverage.exclude]]
module = "llc_top_feedback"
text = ["if (occupancy_sum[class_index][14]) begin"]
reason = "an occupancy counter falls only on the eviction of a line whose fill it counted; rst_n clears the counters and the tags together, and parity injection inverts only the parity bit, never the class, so no input takes a counter below 0"
