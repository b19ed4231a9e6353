# LLC bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_64x64 = 0.8

# Outline at RTL freeze: 211.68 x 190.08 um, standard cells at 53% of the
# core less the SRAMs
[[goal]]
figure = "die_area_um2"
max = 40237
