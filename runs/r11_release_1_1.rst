Run 11: release 1.1
===================

Both grades were signed off from one clean clone of commit a1ab040, with an
empty build folder, at the default 8 threads, one whole run at a time.

Run 11a: the 1g25 grade
-----------------------

``make signoff GRADE=1g25 SIGNOFF_ARGS=--record`` built the 1g25 layout and
its views from the committed files, ran the whole sign-off, which wrote the
grade's rows of ``runs/signoff.csv``, and then the target scripts. The
last, ``make lef-pins``, built the 1g10 layout and abstract too. It took 2,703
s (45 minutes) and ended with exit 0.

.. code-block:: none

   PASS  slack        36 of 36 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 655 s
   PASS  gatesim      22 of 22 items passed, 1212 s
   PASS  power        4 of 4 items passed, 1362 s
   PASS  clocks       16 of 16 items passed, 1390 s
   PASS  drc          3 of 3 items passed, 1469 s
   PASS  mutants      2 of 2 items passed, 1498 s
   PASS  ir           2 of 2 items passed, 1597 s
   SIGNOFF PASS giau_pacd-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock report: 4 passed, 0 failed
   metric loop SS: pass
   pass  SLVT 2.5% of 74643 cells, at most 28%
   floorplan check: 23 passed, 0 failed
   [  91.9 s] PASS worst drops within 5 % of the check
   check views: 3 passed, 0 failed
   equiv_final: PASS, equivalent in 21 s
   scan shift: 33 passed, 0 failed
   lef pins: PASS, 227 pins with 359 shapes and size 251.424 BY 157.14 compared, 0 differences
   signoff target: sign-off and all 10 target scripts passed

The layout is that of run 10d: the same synthesized netlist, 1,849 SLVT
cells and 74,643 placed cells. ``make picture GRADE=1g25`` drew
``doc/images/layout_1g25.png`` from it, and ``make slvt-cost`` (a later
commit, 4628929) measured its SLVT cells on its sign-off parasitics. The
reports are in ``runs/reports/1g25/``.

==========================================  ===================================
Figure                                      Run 11a
==========================================  ===================================
core_clk period                             800 ps
Setup slack, worst, SS (func)               +13.9 ps
Hold slack, worst, FF (func)                +7.8 ps
Hold slack at SS; setup at FF               +18.1 ps; +189.0 ps
Shift mode setup SS / hold FF               +316.1 ps / +7.8 ps
core_clk insertion SS / FF                  344.0 / 207.4 ps (limit 380)
core_clk skew SS / FF                       44.7 / 28.9 ps (limit 60)
fab_clk insertion SS / FF                   209.7 / 124.8 ps
fab_clk skew SS / FF                        12.6 / 9.4 ps
Metric loop at SS                           +37.0 ps (worst into a leaf state)
Unannotated nets, paths / tree              0 of 94 / 0 of 2,733
Static IR drop VDD / VSS                    1.90% / 1.48% (limit 2%)
Workload power at SS                        41.39 mW (24.69 mW macros)
Leakage at SS, macros included              2.07 mW
Placed cells, synthesized                   74,643; 63,230
SLVT share                                  2.5% (1,849 cells)
Flops behind a gate                         10,654 of 11,062 (96.3%)
DRC markers (84 of 416 windows)             0
LVS                                         clean
Lines, branches covered                     99.6%, 99.5%
Mutants caught, all / control               93% / 85%
Views against the flat design               300 values, 0 outside (worst 6.26 ps at SS)
LEF pins against the 1g10 grade             0 differences
==========================================  ===================================

The worst setup paths run from ``m_axis_tready`` to the enables of the
traceback's clock gates (sign-off's ``timing/func/SS/setup.rpt``): the
410 ps budget counts from the mean register arrival of 321 ps on that path,
and the gate's clock pin arrives at 217 ps.

Mutant draw of seed 3 on the 1g25 build
---------------------------------------

On the same build, ``signoff run signoff/giau_pacd.toml -D grade=1g25 -D
layout=build/giau_pacd-1g25 --only mutants --seed 3`` (run mut1g25s3, 385 s)
failed as on the 1g10 build in run 9, with the same seven survivors, since
the RTL and the bench are the same:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 385 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

The release draw (seed 0) passed within run 11a at 93% of all and 85% of
control mutants, with the five survivors of run 8.

Run 11b: the 1g10 grade
-----------------------

Then ``make signoff`` in the same clone built nothing new, since run 11a's
``make lef-pins`` had built the 1g10 layout and views from the same files,
ran the whole sign-off of ``giau_pacd`` against release 1.0's record, and the
target scripts. It took 2,068 s (34 minutes) and ended with exit 0.

.. code-block:: none

   PASS  slack        36 of 36 items passed, 444 s
   PASS  gatesim      22 of 22 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1376 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS giau_pacd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   metric loop SS: pass
   floorplan check: 23 passed, 0 failed
   check views: SS pass, 150 values compared, 0 failed
   check views: FF pass, 150 values compared, 0 failed
   equiv_final: PASS, equivalent in 23 s
   scan shift: 33 passed, 0 failed
   signoff target: sign-off and all 9 target scripts passed

The layout's synthesized netlist, DEF and final netlist equal those of run 8
(commit 1a247b9), and so does every recorded figure: setup +28.9 ps, hold
+8.8 ps, 37.80 mW, 1.53% IR drop, 72,422 placed cells. The clock, metric
loop and clock gating reports equal those of ``runs/reports/`` line for
line but for their first line, which names the run, so they were not copied
again.

Fault cases of the reports
--------------------------

The constraints now take the period from ``CORE_PERIOD_PS``, and the metric
loop's trial period sets that variable instead of rewriting the SDC. On the
1g10 build of the same clone, ``bash tests/report_faults.sh`` gave 10 passed,
0 failed, among them the metric loop at a trial period of 500 ps, which
fails as it must.

More DRC draws on the 1g25 layout
---------------------------------

On the 1g25 build of the same clone, ``--only drc`` with ``--seed 2`` and
``--seed 3`` (runs drc1g25s2 and drc1g25s3, 5 cores each) passed with no
judged marker, so three draws of 84 windows were checked on this layout.

The build folder after c1aa893
------------------------------

A CI trial of df31dbb showed that ``make ci`` exported its build folder to
the nested ``make GRADE=1g25`` calls, which then built the 1g25 grade in
``build/giau_pacd``. Commit c1aa893 has ``BUILD_DIR`` follow the grade
unless the command line sets it. With that commit checked out in the same
clone, ``make gds views GRADE=1g25`` and ``make gds views`` ran no tool and
only copied the mode SDCs, so every stage's inputs are those of runs 11a
and 11b.

CI trial
--------

``.ci/run`` from a fresh clone of f4dcb18 (the commit after c1aa893, which
adds only this record's fault-case section), with an empty HOME and an empty
build folder, gave 25 passed, 0 failed, exit 0, in 55 minutes. It built both
grades through detailed routing, and ``make lef-pins`` compared the two
abstracts in their own folders with 0 differences. Later commits change
only records and documents.

