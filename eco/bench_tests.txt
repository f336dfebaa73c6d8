# Bench runs that the ECO adds to the released ones

+test=core_reset_reload +seed=21
