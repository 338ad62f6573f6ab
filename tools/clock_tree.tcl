# CLOCK TREE
# The tree builder spends skew on timing unless a limit bounds it. Both commands take laypnr's own options.
proc build_clock_trees {max_skew} {
    clock_tree_synthesis -max_skew $max_skew
}

# Evens out a standing tree by skew alone, after cells have been hung on it by hand.
proc even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew -judge_by skew
}
