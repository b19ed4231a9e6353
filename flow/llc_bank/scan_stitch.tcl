# Bank scan chains

# Split the bank's single clock domain into two chains, west and east.
source [file join [file dirname [info script]] .. common scan.tcl]
scan_stitch {clk clk} {} $::env(RESULTS_DIR)/scan_chains.tsv
scan_enable_tree
