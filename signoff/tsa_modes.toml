# modes of the 117.5 MHz grade, the base and its ECO revisions

[[mode]]
name = "func"
sdc = ["constraints/tsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa_shift.sdc"]
