# CONSTRAINTS AFTER THE TREE
# Port budgets count from the built tree's mean arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_mode func
