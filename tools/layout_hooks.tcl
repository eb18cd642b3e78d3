# CLOCK TREES
# The tree builder keeps the registers of each clock within the skew limit; unbounded, it spends skew on data paths.
# Given nets, it builds on those alone and leaves the nets above them as they stand.
proc build_clock_trees {skew_limit {nets {}}} {
    if {[llength $nets]} {
        clock_tree_synthesis -max_skew $skew_limit -clk_nets $nets
    } else {
        clock_tree_synthesis -max_skew $skew_limit
    }
}
