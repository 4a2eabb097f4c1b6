source constraints/mcr_top.sdc

# a bound that no path through the request pin of a partition can meet
set_max_delay 20 -through [get_pins u_partition0/request_valid]
