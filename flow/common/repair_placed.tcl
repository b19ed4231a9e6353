# Setup repair after placement

# Size and buffer for setup at the slow corner once the cells are legal,
# so that the placed database, its views and its report start the clock
# tree from met paths. Synthesis leaves weak cells on long wires that only
# this step resizes. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
