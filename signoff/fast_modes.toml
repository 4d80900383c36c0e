# MODES

[[mode]]
name = "func"
sdc = ["constraints/fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast_shift.sdc"]
