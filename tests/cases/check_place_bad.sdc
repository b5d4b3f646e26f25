# deliberately bad: no clocks, and a pattern that matches nothing
set_false_path -to [get_cells no_such_register*]
