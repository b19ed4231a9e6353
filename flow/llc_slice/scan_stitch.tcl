# Slice scan chains

# Chain 0 takes the top's clk registers and chain 1 its reg_clk registers.
# Chains 2 and 3 run through the banks and are wired in the RTL. Both
# resets are asynchronous at their pins, and the register port inputs
# belong to reg_clk, so registers that sample them are first stages.
source [file join [file dirname [info script]] .. common scan.tcl]
scan_stitch {clk reg_clk} {rst_n async reg_rst_n async reg_* reg_clk} $::env(RESULTS_DIR)/scan_chains.tsv
scan_enable_tree
