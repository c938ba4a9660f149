# Clock tree settings

# Bound all skew, because the builder otherwise spends skew on data paths and the port registers must stay within 30 ps of the mean arrival.
lappend clock_tree_options -max_skew 40
