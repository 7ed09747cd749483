set ::clock_tree_built 1
