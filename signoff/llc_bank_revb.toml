include = ["signoff/llc_bank.limits.toml", "signoff/llc_bank.power.toml"]
name = "llc_bank-$variant"
design = "designs/llc_bank.json"

[vars]
variant = "revb"

[files]
synth = "build/llc_bank/synth/llc_bank.v"
def = "build/llc_bank/revb/final/llc_bank.def"
gds = "build/llc_bank/revb/final/llc_bank.gds"

# Bank port budgets, from the top's wire budget to the bank pins
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Revision B: 10 ps of hold uncertainty at every corner, setup as in
# Revision A; the 90 ps data transition is set by constraints/revb.sdc
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.030]

# Revision B is a repair of the routed Revision A layout
[frozen]
start = "build/llc_bank/final/llc_bank.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "Revision B keeps Revision A's RTL, macros, pins, floorplan, clock tree and gates and scan chains, and changes only buffers, sizes and threshold voltages"

[[mode]]
name = "func"
sdc = ["constraints/llc_bank.sdc", "constraints/revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank.sdc", "constraints/revb.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
