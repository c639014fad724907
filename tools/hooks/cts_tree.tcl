# Clock tree build

# The tree builder spends skew on the data paths unless -max_skew bounds
# it, and the port budgets count from the registers' mean arrival.
clock_tree_synthesis -buf_list $::cts_buffers -root_buf $::cts_root_buffer \
  -sink_clustering_size $::cts_cluster_size -max_skew $::cts_max_skew -max_slew $::cts_max_slew
