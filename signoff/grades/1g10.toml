# Speed grade 1g10: core_clk at 909 ps (1.1 GHz), release 1.0's grade and the default

[[mode]]
name = "func"
sdc = ["constraints/giau_pacd_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/giau_pacd_shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }
