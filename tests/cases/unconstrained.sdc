source constraints/func.sdc

# the level outputs lose their budget
unset_output_delay -clock clk [get_ports {lvl_valid lvl_data* lvl_cand* lvl_last}]
