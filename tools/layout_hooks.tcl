# CLOCK TREES
# The tree builder keeps the registers of each clock within the skew limit; unbounded, it spends skew on data paths.
proc build_clock_trees {skew_limit} {
    clock_tree_synthesis -max_skew $skew_limit
}
