# the tree below the trunk keeps skew for the router in hand
lappend ::tree_options -max_skew 50

# A slew aim of 5/3 of the libraries' lets each buffer drive more, which takes about 10 ps of insertion delay out of
# the tree for slews of 55 ps at the registers.
lappend ::tree_options -load_ratio 1.0
