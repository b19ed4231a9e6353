# Block abstract of the hand-off

# Keep the shapes exact within 2 um of the edge and close the inside, as
# the bank's abstract is written for the slice. laypnr's -edge_detail does
# this; OpenROAD's writer has only growing and whole-layer closure, which
# joined neighbouring pins or shut them in on the bank.
proc write_block_abstract {path} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $path
}
