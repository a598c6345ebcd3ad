# Margin for the tag error counter, whose cells take leftover sites of the routed layout
set_path_margin -to [get_cells {u_error_log.tag_count_q*}] 100
