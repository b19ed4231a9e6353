# LLC bank constraints

# Select the mode
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
# The layout flow reads a third mode, flow: the functional clock with
# scan_en left free, so that hold repair also sees the shift paths.
if {$sdc_mode ni {func shift flow}} {
  error "SIGNOFF_MODE is $sdc_mode, expected func, shift or flow"
}

# Leave out the port drivers for timing views
set sdc_for_views 0
if {[info exists ::SDC_FOR_VIEWS]} {
  set sdc_for_views $::SDC_FOR_VIEWS
} elseif {[info exists ::env(SDC_FOR_VIEWS)]} {
  set sdc_for_views $::env(SDC_FOR_VIEWS)
}

# Core clock
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1111.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_max_transition -clock_path 70 [get_clocks clk]

# Scan enable is low in functional mode and high while the chains shift.
if {$sdc_mode ne "flow"} {
  set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Slew limit on data
set_max_transition 120 [current_design]

# Drivers and loads
# A driver on the clock port is counted into every arc of a written timing
# model, so views are written with SDC_FOR_VIEWS set to 1.
if {!$sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays take 10% either way.
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Bank link
# Every bank input is captured by a register at its pin and every output is
# launched by one, so the wire between the levels belongs to the top, which
# launches and captures in its own spine registers. Input delay 400 ps: the
# top's clock to output (80 ps), up to 450 um of buffered spine wire (250 ps)
# and 50 ps of skew between the levels' registers, 380 ps derated by 5%.
# Output delay 500 ps: the same wire and skew, up to two levels of merge
# select (100 ps) and the top's setup (30 ps), 430 ps derated by 5% and
# rounded up. The bank keeps 681 ps after an input and 581 ps before an
# output, against about 200 ps that a register at the pin needs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# In the flow mode only: scan_en switches at the shift clock's period, so
# its setup at the functional period is no target of repair there.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
