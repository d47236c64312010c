# modes of the 1.125 GHz levels, whose constraints keep the default core period of 888.9 ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
