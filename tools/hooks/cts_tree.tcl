# the tree below the trunk keeps skew for the router in hand
lappend ::tree_options -max_skew 50
