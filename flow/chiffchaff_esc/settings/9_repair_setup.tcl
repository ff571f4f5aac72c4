# From here on the SDC is read with the tree built, and its port budgets follow the tree.
set clock_tree_built 1
set setup_margin 10
