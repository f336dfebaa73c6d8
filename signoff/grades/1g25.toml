# Speed grade 1g25: core_clk at 800 ps (1.25 GHz), the same macro as the 1g10 grade

[[mode]]
name = "func"
sdc = ["constraints/giau_pacd_func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/giau_pacd_shift.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# The workload runs core_clk at the grade's period; the bench takes the first +period_ns it is given
[power]
workload = "test=workload +period_ns=0.8"
