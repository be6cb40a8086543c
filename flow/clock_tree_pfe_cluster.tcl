# Partition clock tree

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer
report_cts
