# LLC slice constraints

# Select the mode
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
# The layout flow reads a third mode, flow: the functional clocks with
# scan_en left free, so that hold repair also sees the shift paths.
if {$sdc_mode ni {func shift flow}} {
  error "SIGNOFF_MODE is $sdc_mode, expected func, shift or flow"
}

# Core clock
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1111.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_max_transition -clock_path 70 [get_clocks clk]

# Register port clock
set reg_clk_period 10000.0
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 5 [get_clocks reg_clk]
set_max_transition -clock_path 70 [get_clocks reg_clk]

# Scan enable is low in functional mode and high while the chains shift.
if {$sdc_mode ne "flow"} {
  set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Slew limit on data
set_max_transition 120 [current_design]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Core side
set core_in [expr {$sdc_mode ne "shift" ? 500 : 0.2 * $clk_period}]
set core_out [expr {$sdc_mode ne "shift" ? 550 : 0.2 * $clk_period}]
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$outside -max $core_in $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_out $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Memory side
set mem_in [expr {$sdc_mode ne "shift" ? 450 : 0.2 * $clk_period}]
set mem_out [expr {$sdc_mode ne "shift" ? 450 : 0.2 * $clk_period}]
set mem_inputs [get_ports -filter "direction == input" mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max $mem_in $mem_inputs
set_input_delay {*}$outside -min 0 $mem_inputs
set_output_delay {*}$outside -max $mem_out $mem_outputs
set_output_delay {*}$outside -min 0 $mem_outputs

# Register port
set reg_inputs [delete_from_list [get_ports -filter "direction == input" reg_*] [get_ports reg_clk]]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan
# Chain 1 holds the register port's own flip-flops and shifts on reg_clk.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[2] scan_in[3]}]
set scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3]}]
set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.2 * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$reg_outside -max [expr {0.2 * $reg_clk_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$reg_outside -max [expr {0.2 * $reg_clk_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[1]}]

# Core reset
set rst_in [expr {0.2 * $clk_period}]
set_input_delay {*}$outside -max $rst_in [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Asynchronous resets
# Both resets assert asynchronously at the pin, so hold is not checked from
# them. Each must reach its two-flop synchronizers within one core cycle
# after its own outside delay.
# An outside delay counts from its reference register's clock arrival,
# which -ignore_clock_latency leaves in, so each bound adds that arrival.
proc reference_arrival {outside} {
  set at [lsearch -exact $outside -reference_pin]
  if {$at < 0} {
    return 0.0
  }
  set arrival [get_property [lindex $outside [expr {$at + 1}]] arrival_max_rise]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}
set core_cycle 1111
set rst_reference [reference_arrival $outside]
set reg_rst_reference [reference_arrival $reg_outside]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$rst_reference + $rst_in + $core_cycle}]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] [expr {$reg_rst_reference + 4000 + $core_cycle}]
set_false_path -hold -from [get_ports reg_rst_n]

# The rst_n pin also forces the valid and ready outputs low without waiting
# for its synchronizer. Those paths get one core cycle between the input
# delay of rst_n and the output delay of each port, so each side's bound
# adds that side's own output delay.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_outputs [expr {$rst_reference + $rst_in + $core_out + $core_cycle}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $mem_outputs [expr {$rst_reference + $rst_in + $mem_out + $core_cycle}]

# Register port crossings
# The request, address and write data cross into clk behind a two-flop
# synchronizer of the request and are held until the acknowledge returns, so
# hold is not checked. One core cycle bounds their spread, so every bit is
# settled before the synchronized request can sample it.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_cycle
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge and read data cross into reg_clk behind a two-flop
# synchronizer of the acknowledge, and the read data are held while it is
# high, so hold is not checked. One core cycle bounds their spread.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $core_cycle
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# In the flow mode only: scan_en switches at the shift clock's period, so
# its setup at the functional period is no target of repair there.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
