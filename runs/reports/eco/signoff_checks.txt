Generated from the log of run 14c (make ECO=1 signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record", a clean checkout of commit 35df87c, release 1.3): the check lines and verdict of sign-off, less the lock line, since a clean checkout has no lock beside it to compare; do not edit.
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  size         2 of 2 items passed, 35 s
N/A   antenna      the kit has no antenna rules
PASS  placement    4 of 4 items passed, 70 s
PASS  structure    7 of 7 items passed, 77 s
PASS  design       14 of 14 items passed, 79 s
PASS  grid         7 of 7 items passed, 92 s
PASS  frozen       11 of 11 items passed, 216 s
PASS  equiv        6 of 6 items passed, 217 s
PASS  lvs          7 of 7 items passed, 319 s
PASS  crossings    8 of 8 items passed, 381 s
PASS  rtl          6 of 6 items passed, 437 s
PASS  electrical   13 of 13 items passed, 806 s
PASS  parasitics   3 of 3 items passed, 809 s
PASS  slack        36 of 36 items passed, 811 s
PASS  corners      11 of 11 items passed, 811 s
PASS  macros       15 of 15 items passed, 997 s
PASS  coverage     3 of 3 items passed, 1130 s
PASS  bench        16 of 16 items passed, 1189 s
PASS  power        4 of 4 items passed, 1251 s
PASS  routing      6 of 6 items passed, 1252 s
PASS  ir           2 of 2 items passed, 1479 s
PASS  constrained  19 of 19 items passed, 1613 s
PASS  exceptions   3 of 3 items passed, 1613 s
PASS  clocks       16 of 16 items passed, 1613 s
PASS  sdc          21 of 21 items passed, 1613 s
PASS  gatesim      24 of 24 items passed, 2126 s
PASS  drc          3 of 3 items passed, 2444 s
PASS  mutants      2 of 2 items passed, 2704 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        12 of 12 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
N/A   record       14 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS giau_pacd-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
