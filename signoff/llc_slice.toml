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
