# tree nets from the roots to the leaf drivers stay on M6 and M7, clock-gate inputs included
set_net_routing -layers M6-M7 [get_nets $clock_tree_nets]
