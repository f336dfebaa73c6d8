# Exceptions on the metric loop

# Give the metric registers two cycles
set_multicycle_path 2 -setup -to [get_pins u_trellis.metric*/D]

# Drop the paths to the leaf states of path 0
set_false_path -to [get_pins u_leaf_array.g_path?0?.*/D]
