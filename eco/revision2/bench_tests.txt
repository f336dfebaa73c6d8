# Bench runs that revision 2 adds to the released ones. Sign-off allows twelve runs, so one run holds
# the transfers across a fab reset and then revision 1's reload cases.

+test=reset_transfers_reload +seed=21
