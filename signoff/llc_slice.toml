include = "signoff/llc_slice.limits.toml"
name = "llc_slice-$variant"
design = "designs/llc_slice.json"

[vars]
variant = "reva"

[files]
synth = "build/llc_slice/synth/llc_slice.v"
def = "build/llc_slice/final/llc_slice.def"
gds = "build/llc_slice/final/llc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice.sdc"]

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
lef = "build/llc_bank/views/llc_bank.lef"
gds = "build/llc_bank/final/llc_bank.gds"
lib = { slow = "build/llc_bank/views/llc_bank_SS.lib", typical = "build/llc_bank/views/llc_bank_TT.lib", fast = "build/llc_bank/views/llc_bank_FF.lib" }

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
