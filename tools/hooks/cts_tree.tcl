# the trunk stays on M6 and M7, and the tree below it keeps skew for the router in hand
set_net_routing -layers M6-M7 clock_trunk
lappend ::tree_options -max_skew 50
