include = ["signoff/llc_bank.limits.toml", "signoff/llc_bank.power.toml"]
name = "llc_bank-$variant"
design = "designs/llc_bank.json"

[vars]
variant = "reva"

[files]
synth = "build/llc_bank/synth/llc_bank.v"
def = "build/llc_bank/final/llc_bank.def"
gds = "build/llc_bank/final/llc_bank.gds"

# Bank port budgets, from the top's wire budget to the bank pins
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/llc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank.sdc"]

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
