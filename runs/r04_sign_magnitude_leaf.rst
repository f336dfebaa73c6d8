Run 4: sign-magnitude leaf unit
===============================

The changes of run 3 took the placed WNS at SS from -187.6 ps to -16.9 ps
and the TNS to -32 ps, with 64,745 synthesized cells (from 70,839), and no
timing repair in the placement stage. Four endpoints fail, all penalty
fields of leaf unit 0.

==========================  ==========  ==========
Figure                      Run 3       Run 4
==========================  ==========  ==========
Synthesized cells           70,839      64,745
Placed WNS at SS            -187.6 ps   -16.9 ps
Placed TNS at SS            -36,560 ps  -32.0 ps
Placed cell area            25,001 um2  24,196 um2
Die                         (not kept)  251.4 x 157.1 um
==========================  ==========  ==========

This is within 5% of the period (-45 ps). The clock tree, hold
repair, routing and timing repair have not been run.
