# Pair order proof of the trellis unit at SURV = 2

# Elaborate the copy with its assertions, and turn them into assert cells
prep -top pacd_trellis
chformal -lower
flatten
opt_clean

# Temporal induction from the reset state, where every register is 0
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 6 -show-inputs -verify
