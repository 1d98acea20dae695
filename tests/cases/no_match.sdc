source constraints/func.sdc

# a port that the design lacks
set_false_path -from [get_ports res_parity]
