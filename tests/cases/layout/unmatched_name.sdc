source constraints/func.sdc

# a port that the design does not have
set_false_path -hold -from [get_ports tt_count]
