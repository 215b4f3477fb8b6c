# modes of the 143 MHz speed grade

[[mode]]
name = "func"
sdc = ["constraints/tsa_143_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa_143_shift.sdc"]
