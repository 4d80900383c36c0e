# CLOCK TREE

# The tree builder's own aims, from the flow settings: slew at the register
# clock pins and skew over the whole tree. It builds with buffers alone and
# makes no copies of the clock gates, so the scan and gate structure stays as
# synthesis left it.
set clock_tree_options [list -no_inverters -no_gate_clones -max_slew $clock_max_slew -max_skew $clock_max_skew]

# A level may let a leaf buffer's registers span more than the tree
# builder's own default.
if {[info exists clock_leaf_span]} {
    lappend clock_tree_options -sink_clustering_max_diameter $clock_leaf_span
}

# HOLD REPAIR AFTER ROUTING

# Only the ends under the margin are repaired. Without the option, ends that
# meet it narrowly are padded too: 803 buffers where three ends missed.
set hold_repair_options [list -hold_missed_only]
