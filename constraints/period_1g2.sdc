# core period of the 1.2 GHz speed grade in ps, read ahead of the mode's own constraints, which take the period of
# the core clock and the bound of every crossing and reset from this one variable
set ::core_period 833.3
