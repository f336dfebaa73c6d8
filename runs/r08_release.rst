Run 8: release run
==================

The release run was made from a clean clone of commit 1a247b9 with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--record`` at the default 8
threads. Make built the layout and the views from the committed files, ran
the whole sign-off, which wrote ``runs/signoff.csv``, and then the project's
target scripts. It took 46 minutes and ended with exit 0. A first attempt
with ``--record --release`` stopped at the sign-off command, since sign-off
writes the record only in a run of its own, and the run was started again
from a new clone.

.. code-block:: none

   PASS  slack        36 of 36 items passed, 565 s
   PASS  gatesim      22 of 22 items passed, 1155 s
   PASS  power        4 of 4 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1553 s
   PASS  clocks       16 of 16 items passed, 1567 s
   PASS  mutants      2 of 2 items passed, 1584 s
   PASS  ir           2 of 2 items passed, 1608 s
   SIGNOFF PASS giau_pacd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock report: 2 passed, 0 failed
   metric loop SS: pass
   pass  SLVT 0.0% of 72422 cells, at most 28%
   floorplan check: 23 passed, 0 failed
   [  96.6 s] PASS worst drops within 5 % of the check
   check views: 3 passed, 0 failed
   equiv_final: PASS, equivalent in 27 s
   scan shift: 33 passed, 0 failed

Every figure but the RTL simulation time equals that of run 7d (sign-off
run full5 on the layout of c7bab93), whose flow inputs are the same. Each
figure in the README and in the integration notes was compared with this
run. The reports are in ``runs/reports/``.

=====================================  =====================  ============
Figure                                 Run 8                  Limit
=====================================  =====================  ============
Setup slack, worst, SS                 +28.9 ps               0
Hold slack, worst, FF                  +8.8 ps                0
core_clk insertion SS / FF             330.6 / 195.2 ps       380 ps
core_clk skew SS / FF                  30.0 / 26.8 ps         60 ps
Metric loop at SS                      +59.2 ps               0
Unannotated nets, paths / tree         0 of 110 / 0 of 2,749  0
Static IR drop VDD / VSS               1.51% / 1.53%          2%
Workload power                         37.80 mW               reported
Flops behind a gate                    96.3%                  reported
Placed cells                           72,422                 164,000
DRC markers (84 of 416 windows)        0                      0
Lines, branches covered                99.6%, 99.5%           90%
Mutants caught, all / control          93% / 85%              85% / 70%
Views against the flat design          300 values, 0 outside  see notes
=====================================  =====================  ============

With the record committed, ``signoff run signoff/giau_pacd.toml --release``
on the same build (run release_bars) applied the release bars, under which
nothing may be open, and compared every recorded figure:

.. code-block:: none

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS giau_pacd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked here: the DRC deck ran on one draw of 84 windows, and the other
two draws (drc5s2, drc5s3) were made on the layout of run 7d. The fault
cases of the project's checks run in CI and in ``tests/``, not in this run.
