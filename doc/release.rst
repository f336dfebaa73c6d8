Releases
========

Release 1.4
-----------

Release 1.4 of Giau-PACD holds the three macros of release 1.3, each revised
by a second functional ECO on its release 1.3 layout (revision 2, CONFIG
bits 31 to 16 read 2). It mends two faults that releases 1.2 and 1.3 share.
A transfer whose address phase fell while both domains were in reset was
dropped and answered OKAY, and it is now answered ERROR with no effect in
every order of the two resets. A core reset at a commit's or a reload's
acknowledge could let a queued commit stage a mix of two masks (design
review M6), and a core reset no longer takes back an acknowledge. The
interface now requires ``fab_rst_n`` low for at least 8 ``fab_clk`` cycles,
and both resets together as long at power-up. The design of all three is
commit 6cf4cf1, which holds the patches, the bench run, the ECO stage of
revision 2 and each macro's sign-off configuration. ``make ECO=2`` builds
release 1.2's layout, revision 1 on it and revision 2 on that, and the flow
of 6cf4cf1 still builds the layouts of releases 1.2 and 1.3 bit for bit.

==================  ======================  ===================================
Macro               Design commit           Starts from
==================  ======================  ===================================
giau_pacd 1g10      6cf4cf1, ``ECO=2``      release 1.3's layout (run 14c)
giau_pacd 1g25      6cf4cf1, ``ECO=2        release 1.3's layout (run 14d)
                    GRADE=1g25``
giau_pacd_s2        6cf4cf1, ``ECO=2        release 1.3's layout (run 14b)
                    VARIANT=s2``
==================  ======================  ===================================

From clean checkouts with empty build folders, on 8 threads, one sign-off
at a time (``runs/r15_release_1_4.rst``):

- ``make ECO=2 signoff VARIANT=s2 THREADS=8 SIGNOFF_ARGS="-j 4 --record"``
  (run 16e) gave SIGNOFF PASS for ``giau_pacd_s2-eco2`` with 28 checks
  passed and goals 14 of 14. Nine target scripts passed and the final
  equivalence ran out of its budget; with the fix of 363eb97, which changes
  no input of the flow or of sign-off, it passed in the same clone in 29 s.
  122 minutes with the build.
- ``make ECO=2 signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record"`` (run 16f)
  gave SIGNOFF PASS for ``giau_pacd-eco2`` with 28 checks passed, goals 12
  of 12, and all 10 target scripts passed: 66 minutes with the build. The
  clone moved to 363eb97 before the target scripts.
- ``make ECO=2 signoff GRADE=1g25 THREADS=8 SIGNOFF_ARGS=--record`` (run
  16g, a clean clone moved to 363eb97 before sign-off) gave SIGNOFF PASS for
  ``giau_pacd-1g25-eco2`` with 28 checks passed, goals 12 of 12, and all 10
  target scripts passed: 32 minutes with the build.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

- Revision 2 of the AHB slave's answer in a reset and of the handshakes
  over a core reset, with the review of its first draft (design review N1
  to N5) and the second payload take that the review and the crossing skew
  bench asked for.
- ``eco/revision2/``: the RTL and bench patches, applied after revision 1's,
  and the one bench run of revision 2, which holds revision 1's reload cases
  too. ``make ECO=2`` builds, checks and signs off the revised macros in
  their own build folders on revision 1's databases.
- The crossing skew bench runs revision 2 with no listed miss, with two new
  kinds and revision 1 as a fault copy. The candidate fix of M6 and the list
  of known misses are gone.
- ``make equiv-final`` on an ECO'd macro gives the flops that the ECO kept
  under the layout's names their synthesized names first.
- CI builds revision 2 of each macro after revision 1, checks its routing and
  runs revision 2's bench at both sizes.
- Documents: the interface's reset rules, first-output latency, CONFIG bits
  1 and 0, the commit's sampling point and the frame error count.

Figures of the three revised macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  =================  =================  =====================
Figure                               1g10, run 16f      1g25, run 16g      giau_pacd_s2, run 16e
===================================  =================  =================  =====================
Setup slack, worst of modes, SS      +28.9 ps           +11.9 ps           +24.2 ps
Hold slack, worst of modes, FF       +8.8 ps            +7.8 ps            +6.1 ps
core_clk insertion delay SS / FF     330.6 / 195.2 ps   344.0 / 207.4 ps   306.3 / 189.9 ps
core_clk skew SS / FF                30.1 / 26.8 ps     44.7 / 28.9 ps     35.4 / 21.3 ps
Metric loop at SS                    +59.2 ps           +37.0 ps           +28.3 ps
Static IR drop VDD / VSS             1.51% / 1.53%      1.90% / 1.49%      1.21% / 1.52%
Workload power at SS                 37.8 mW            41.4 mW            48.1 mW
Placed cells                         72,449             74,675             138,579
Cells added, removed, nets rerouted  11, 9, 41          13, 8, 42          12, 9, 44
Flops behind a clock gate            96.3%              96.3%              96.6%
Lines, branches covered              99.6%, 99.5%       99.6%, 99.5%       98.9%, 98.9%
Mutants caught, all and control      96.7%, 80%         96.7%, 80%         96.7%, 85%
DRC markers, LVS                     0, clean           0, clean           0, clean
Views against the flat design        300 values, 0 out  300 values, 0 out  300 values, 0 out
Pins against release 1.3's abstract  0 differences      0 differences      0 differences
===================================  =================  =================  =====================

Open items and known weaknesses of 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The minimum width of ``fab_rst_n`` rests on the review's cycle model and
  on hand reasoning. No project test drives a shorter reset into the AHB
  slave, and the crossing skew bench's fault case shows the snapshot fault
  below it.
- The worst first beat after a reload, under software that waits for
  COMMIT_BUSY, came 42 ps inside the bound of 20.9 ns in the crossing skew
  bench (run 16b).
- Sign-off's mutant draws left the second payload take stuck at its first
  term alive on all three macros (runs 16e to 16g). The sign-off bench does not reach that case,
  and the crossing skew bench fails the first draft, which is that mutant,
  in every timed run.
- The sign-off bench holds revision 2's transfer cases and revision 1's
  reload cases in one run with one seed.
- The carried items of 1.3: the 1g25 grade's thin setup and IR drop,
  typical-only SRAM views, sampled DRC, equivalence with ``scan_en`` low,
  the locked bench's AHB task, and CI without a whole sign-off.

Release 1.3
-----------

Release 1.3 of Giau-PACD holds the three macros of release 1.2, each revised
by one functional ECO on its released layout: after a core reset alone the
core gets its last committed mask back, and no codeword starts before it is
back (:doc:`interface`, section Revision 1; CONFIG bits 31 to 16 read 1). The
design of all three is commit 35df87c, which holds the RTL patch, the bench
patch, the ECO stage and each ECO'd macro's sign-off configuration. Each
ECO starts from its macro's frozen release 1.2 layout, which the flow of
35df87c still builds bit for bit:

==================  ======================  ===================================
Macro               Design commit           Starts from
==================  ======================  ===================================
giau_pacd 1g10      35df87c, ``ECO=1``      release 1.2's layout (run 13b),
                                            release 1.0's bit for bit
giau_pacd 1g25      35df87c, ``ECO=1        release 1.2's layout (run 13c),
                    GRADE=1g25``            release 1.1's bit for bit
giau_pacd_s2        35df87c, ``ECO=1        release 1.2's layout (run 13a)
                    VARIANT=s2``
==================  ======================  ===================================

From a clean checkout of 35df87c with an empty build folder, on 8 threads,
one sign-off at a time (``runs/r14_release_1_3.rst``):

- ``make ECO=1 signoff VARIANT=s2 THREADS=8 SIGNOFF_ARGS="-j 4 --record"``
  (run 14b) gave SIGNOFF PASS for ``giau_pacd_s2-eco`` with 28 checks
  passed, goals 14 of 14 (the locked outline and the ECO's size), and all
  10 target scripts passed: 104 minutes.
- ``make ECO=1 gds views``, then ``make ECO=1 signoff THREADS=8
  SIGNOFF_ARGS="-j 4 --record"`` (run 14c) gave SIGNOFF PASS for
  ``giau_pacd-eco`` with 28 checks passed, goals 12 of 12, and all 10
  target scripts passed: 55 minutes.
- ``make ECO=1 GRADE=1g25 gds views``, then ``make ECO=1 GRADE=1g25 signoff
  THREADS=8 SIGNOFF_ARGS=--record`` (run 14d) gave SIGNOFF PASS for
  ``giau_pacd-1g25-eco`` with 28 checks passed, goals 12 of 12, and all 10 target scripts passed: 23 minutes.

A first release run of the derivative at f3f3e4a (run 14a) failed
sign-off's electrical check, on the slew of a new flop's net. The fix,
twice the drive for the ECO's new cells, is the last change of 35df87c.

Each run built the released layout first, and its final DEF had release
1.2's MD5 sum. Each run wrote its macro's rows of ``runs/signoff.csv`` with
``--record``, since the ECO'd macros had none. Later commits add records and
documents, and change no input of the flow or of sign-off.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- Revision 1 of the reset behaviour and the revision field of CONFIG, with
  the review of the change (design review M1 to M5) and its three fixes.
- ``eco/``: the RTL and bench patches, the bench run that the ECO adds and
  the chain places of the new flops. ``make ECO=1`` builds, checks and signs
  off an ECO'd macro in its own build folder, and ``doc/flow.rst`` describes
  the ECO stage.
- Each ECO'd macro has its own sign-off configuration with its release
  limits, a ``[frozen]`` table on the released final DEF (ports, pins, pin
  order, outline, placement, clock tree and the M8 and M9 grid) and goals
  on its size.
- ``make unannotated-nets`` classifies the nets that the sign-off SPEF
  leaves out, and the report scripts name their inputs from the project
  root.
- CI builds each ECO through routing with its routed check, and runs the
  patched bench at both sizes. It refuses to start on a file system with
  less than 25 GB free and stops when a step's result can't be written (a
  full disk ended the first CI run of the release after 10,807 s). A CI
  trial of be947ba from a fresh clone passed all 51 steps in 1,068 s (run
  15a).

Figures of the three revised macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  =================  =================  =====================
Figure                               1g10, run 14c      1g25, run 14d      giau_pacd_s2, run 14b
===================================  =================  =================  =====================
Setup slack, worst of modes, SS      +28.9 ps           +11.9 ps           +24.2 ps
Hold slack, worst of modes, FF       +8.8 ps            +7.8 ps            +6.6 ps
core_clk insertion delay SS / FF     330.6 / 195.2 ps   344.0 / 207.4 ps   306.3 / 189.9 ps
core_clk skew SS / FF                30.1 / 26.8 ps     44.7 / 28.9 ps     35.4 / 21.3 ps
Metric loop at SS                    +59.2 ps           +37.0 ps           +28.3 ps
Static IR drop VDD / VSS             1.51% / 1.53%      1.90% / 1.49%      1.21% / 1.52%
Workload power at SS                 37.8 mW            41.4 mW            48.1 mW
Placed cells                         72,447             74,670             138,576
Cells added, removed, nets rerouted  28, 3, 79          32, 5, 76          29, 7, 77
Flops behind a clock gate            96.3%              96.3%              96.6%
Lines, branches covered              99.6%, 99.5%       99.6%, 99.5%       98.9%, 98.9%
Mutants caught, all and control      96.7%, 85%         96.7%, 85%         96.7%, 85%
DRC markers, LVS                     0, clean           0, clean           0, clean
Views against the flat design        300 values, 0 out  300 values, 0 out  300 values, 0 out
Pins against release 1.2's abstract  0 differences      0 differences      0 differences
===================================  =================  =================  =====================

Open items and known weaknesses of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The fault of design review M3 is closed by the fix, but neither it nor
  M2 can show in RTL simulation, whose crossings have no delay. Both rest on
  the review's cycle model, which the project does not keep.
- Sign-off allows 12 bench runs, and the released bench has 11, so the ECO
  adds one run that holds all 18 reset cases with one seed. 64 more seeds in
  Verilator and 120 in Poppy passed while the bench was written, outside
  sign-off.
- The locked bench's AHB task fills shared transfer arrays before it takes
  the bus lock, so two threads that use the bus at once can swap transfers.
  The ECO's run uses the bus from one thread at a time.
- The ECO'd layouts carry the open items of 1.2: the derivative's hold
  margin at FF, the 1g25 grade's thin setup and IR drop, typical-only SRAM
  views, sampled DRC, equivalence with ``scan_en`` low, and mutant scores
  that depend on the draw.
- Design review M6, found after the release by a bench that models
  synchronizer skew, is open in releases 1.2 and 1.3: a core reset that
  starts while a commit is acknowledged, with a second COMMIT queued, can
  stage a mix of the two masks for one codeword. No software rule avoids
  it in release 1.3, where the hardware starts a reload, and release 1.4
  mends it.
- CI builds the ECOs through routing, but runs the whole sign-off of none
  of the macros.

Release 1.2
-----------

Release 1.2 of Giau-PACD is the design of commit 6c4e251, and it holds three
macros: ``giau_pacd`` at the 1g10 grade (909 ps) and the 1g25 grade
(800 ps), whose layouts are release 1.1's, and the two-survivor derivative
``giau_pacd_s2`` at 909 ps, released here for the first time. The derivative
has the ports, registers, constraints and port budgets of ``giau_pacd`` on a
larger outline with pins of its own (:doc:`integration`, Two-survivor
derivative). Its RTL is that of 2d12bb3, and its layout is run 12e's, whose
DEF files a rebuild from the committed pin map repeats.

From a clean checkout of 6c4e251 with an empty build folder, on 8 threads,
one run at a time (``runs/r13_release_1_2.rst``):

- ``make signoff VARIANT=s2 SIGNOFF_ARGS="-j 4"`` (run 13a) gave SIGNOFF
  PASS for ``giau_pacd_s2`` with 28 checks passed, the goals of its locked
  outline met and its record of 17 figures equal, and all 10 target scripts
  passed, among them ``make lef-pins VARIANT=s2``: 89 minutes.
- ``make signoff`` (run 13b) gave SIGNOFF PASS for ``giau_pacd``, the 1g10
  grade, with its record of 16 figures equal, and all 9 target scripts
  passed: 20 minutes.
- ``make signoff GRADE=1g25`` (run 13c) gave SIGNOFF PASS for
  ``giau_pacd-1g25`` with its record of 16 figures equal, and all 10 target
  scripts passed: 19 minutes.

Each release run's figures equal those of the run that first signed off its
layout (runs 8, 11a and 12e), and every figure of the README is a release
run's. The memory in use peaked at 24.0, 26.7 and 33.5 GB, with smaller runs
alongside (``runs/r13_release_1_2.rst``).

The derivative's bump file was written again after 6c4e251 to correct its
header, which named the die before the freeze. Its bump points are the
same. No other commit after 6c4e251 changes an input of the flow or of
sign-off: they add records, documents, tests and CI steps, and the SLVT cost
report's clock power.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

- The derivative ``giau_pacd_s2`` (``make ... VARIANT=s2``), with its own
  top, floorplan, pin map, bumps, sign-off configuration and locked limits,
  which fix its outline as goals.
- ``make lef-pins VARIANT=s2`` compares the derivative's abstract with its
  pin map. ``make stage-loop`` times the metric loop by stage, and
  ``doc/flow.rst`` names the clock tree stage as the gauge of a change.
- ``make slvt-cost`` reports the clock network's power and the SLVT cells'
  own power.
- CI runs in lanes, with the derivative's flow, views, pins and proofs.
- ``giau_pacd``'s RTL and netlist are unchanged, so are both grades'
  layouts.

Figures of the three macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ====================  ====================  ======================
Figure                                 1g10, run 13b         1g25, run 13c         giau_pacd_s2, run 13a
=====================================  ====================  ====================  ======================
core_clk period                        909 ps                800 ps                909 ps
Die                                    251.424 x 157.140 um  the same              287.280 x 179.550 um
Setup slack, worst of modes, SS        +28.9 ps              +13.9 ps              +24.2 ps
Hold slack, worst of modes, FF         +8.8 ps               +7.8 ps               +5.3 ps
core_clk insertion delay SS / FF       330.6 / 195.2 ps      344.0 / 207.4 ps      306.3 / 189.9 ps
core_clk skew SS / FF                  30.0 / 26.8 ps        44.7 / 28.9 ps        35.4 / 21.4 ps
Metric loop at SS                      +59.2 ps              +37.0 ps              +28.3 ps
Static IR drop VDD / VSS               1.51% / 1.53%         1.90% / 1.48%         1.21% / 1.52%
Workload power at SS                   37.8 mW               41.4 mW               48.1 mW
Placed cells                           72,422                74,643                138,554
SLVT share                             0%                    2.5%                  1.6%, clock buffers
Flops behind a clock gate              96.3%                 96.3%                 96.6%
Cycles a codeword                      771                   771                   1,037
DRC markers, LVS                       0, clean              0, clean              0, clean
Lines, branches covered                99.6%, 99.5%          99.6%, 99.5%          98.9%, 98.9%
Mutants caught, all and control        93%, 85%              93%, 85%              96.7%, 85%
Views against the flat design          300 values, 0 out     300 values, 0 out     300 values, 0 out
Pins                                   release 1.0's map     0 differences         0 from its own map
=====================================  ====================  ====================  ======================

Open items and known weaknesses of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative's hold margin at FF is +5.3 ps, from ``scan_in[8]`` into a
  leaf flop's scan input. It is the port budget's, met by the hold repair's
  5 ps target.
- The derivative's mutant score depends on the draw (96.7% on the release
  draw, 86.7% on seed 3), and its chip-level bench misses a pair compare
  fault that the trellis unit bench catches.
- CI builds all three layouts through routing but runs the whole sign-off
  of none of them.
- The clock tree stage's reading of the metric loop is a measured margin of
  3.7 to 10.2 ps on three layouts, not a bound.
- The SLVT buffers' share of the derivative's clock power was measured at the
  default activity, not under the workload.
- Carried over from 1.1: the 1g25 grade's thin setup (+13.9 ps) and IR drop
  (1.90% on VDD), typical-only SRAM views with a 10% derate, DRC on a sample
  of windows, and equivalence proofs that hold ``scan_en`` low.

Release 1.1
-----------

Release 1.1 of Giau-PACD is the design of commit a1ab040. It adds a second
speed grade of the same macro: ``1g25``, with ``core_clk`` at 800 ps
(1.25 GHz), beside ``1g10`` at 909 ps (1.1 GHz), which stays the default.
Both grades have the same RTL, outline, pins, macro placement, supply pins
and port budgets in picoseconds, so they are swapped at the top level
without other change (:doc:`integration`, Speed grades). Later commits add
records, documents and a report of the SLVT cost. One, c1aa893, has the
build folder follow ``GRADE`` instead of the environment, which CI's nested
make calls need; with it, ``make gds views`` of either grade in run 11's
build folder found every stage up to date, so no stage input changed.

From a clean checkout of a1ab040 with an empty build folder, on 8 threads
(``runs/r11_release_1_1.rst``):

- ``make signoff GRADE=1g25 SIGNOFF_ARGS=--record`` (run 11a) gave SIGNOFF
  PASS for ``giau_pacd-1g25`` with 28 checks passed, wrote the grade's rows
  of ``runs/signoff.csv``, and all 10 target scripts passed, among them
  ``make lef-pins``: 45 minutes.
- ``make signoff`` (run 11b) gave SIGNOFF PASS for ``giau_pacd``, the 1g10
  grade, against release 1.0's record, and all 9 target scripts passed. Its
  layout is release 1.0's bit for bit.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- The constraints take the ``core_clk`` period from ``CORE_PERIOD_PS``,
  with the scan port budgets of a quarter period and the crossing and reset
  bounds of one period; ``make GRADE=1g25`` and the grade's sign-off
  configuration (``signoff/grades/``) set 800 ps, and the 1g25 workload runs
  at that period. The view SDCs carry the period at their head.
- Every grade places its signal pins from ``flow/pin_map.tcl``, taken from
  release 1.0's floorplan, in place of the pin placer, and ``make lef-pins``
  compares the two grades' abstracts.
- Timing repair frees SLVT cells only where setup still misses, under a cap
  of 20% (``SLVT_CAP_PCT``). The 1g25 grade holds 1,849 (2.5%); the 1g10
  grade none.
- Each stage summary sorts the failing setup ends by class; global routing
  can be run as a stage of its own (``make global-route``).
- ``make python-packages`` installs ``requirements.txt`` for ``make
  signoff`` and CI, and ``make signoff`` runs every target script even
  where one fails. ``make slvt-cost`` reports the SLVT cells' leakage and
  slack.
- No RTL, testbench or test vector changed.

Figures of both grades
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================  ==========================
Figure                                 1g10, run 8 (= run 11b)     1g25, run 11a
=====================================  ==========================  ==========================
core_clk period                        909 ps                      800 ps
Setup slack, worst of modes, SS        +28.9 ps                    +13.9 ps
Hold slack, worst of modes, FF         +8.8 ps                     +7.8 ps
core_clk insertion delay SS / FF       330.6 / 195.2 ps            344.0 / 207.4 ps
core_clk skew SS / FF                  30.0 / 26.8 ps              44.7 / 28.9 ps
Metric loop at SS                      +59.2 ps                    +37.0 ps
Static IR drop VDD / VSS               1.51% / 1.53%               1.90% / 1.48%
Workload power at SS                   37.8 mW                     41.4 mW
Placed cells                           72,422                      74,643
SLVT share                             0%                          2.5%
Flops behind a clock gate              10,654 of 11,062 (96.3%)    the same
Cycles a codeword                      771                         771
DRC markers, LVS                       0, clean                    0, clean
Lines, branches covered                99.6%, 99.5%                99.6%, 99.5%
Mutants caught, all and control        93%, 85%                    93%, 85%
Views against the flat design          300 values, 0 outside       300 values, 0 outside
Pins against the 1g10 abstract         -                           0 differences
=====================================  ==========================  ==========================

Open items and known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No item is open in ``signoff/pending``. Those of release 1.0 below hold for
both grades. The 1g25 grade adds these:

* Its margins are small: setup +13.9 ps at SS, on the paths from
  ``m_axis_tready`` to the traceback's clock gate enables; static IR drop
  on VDD 1.90% against 2%; hold +7.8 ps at FF.
* Its DRC was checked on three draws of 84 windows: the release run's and
  seeds 2 and 3 (runs drc1g25s2 and drc1g25s3), all clean.
* The mutant draw of seed 3 fails on its build as on the 1g10 build, at 80%
  against 85%, with the same seven survivors (run mut1g25s3); the release
  draw passes at 93% and 85%.

Release 1.0
-----------

Release 1.0 of Giau-PACD is the design of commit 1a247b9. Later commits
add only records, documents, unit tests and the ``fab_clk`` part of the
clock report, and change no input of the flow or of sign-off. It is the
flat ``giau_pacd`` macro as the top-level owner receives it: the RTL, the
constraints of both modes, the flow that builds the layout and its views
from them, and the records of its sign-off. Sign-off run 8 made it from a clean checkout with
an empty build folder and gave SIGNOFF PASS, and its figures are recorded in
``runs/signoff.csv`` (``runs/r08_release.rst``).

Hand-off
~~~~~~~~

You build every view from the release commit with ``make views``, which
places them in ``build/giau_pacd/views`` (the 1g25 grade's, with ``make
views GRADE=1g25``, in ``build/giau_pacd-1g25/views``). None of them is committed, and
:doc:`integration` describes each.

=======================  ======================================================
File                     Content
=======================  ======================================================
giau_pacd.gds            the routed layout merged with the standard cells, the
                         SRAMs as empty cells of their masters' names
giau_pacd.lef            the abstract: outline, signal pins, VDD and VSS on M8
                         and M9, obstructions on M1 to M7
giau_pacd_ss.lib,        timing models of the routed design with its extracted
giau_pacd_ff.lib         parasitics
giau_pacd.v              the final netlist
giau_pacd_ss.spef,       the extracted parasitics
giau_pacd_ff.spef
giau_pacd_func.sdc,      the sign-off constraints of each mode
giau_pacd_shift.sdc
=======================  ======================================================

The documents that go with them are :doc:`specification`, :doc:`interface`
and :doc:`integration`.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===========================================
Figure                                 Run 8
=====================================  ===========================================
Setup slack, worst of modes, SS        +28.9 ps
Hold slack, worst of modes, FF         +8.8 ps
core_clk insertion delay SS / FF       330.6 / 195.2 ps (at most 380)
core_clk skew SS / FF                  30.0 / 26.8 ps (at most 60)
Metric loop at SS                      +59.2 ps, one cycle, no exception
Static IR drop VDD / VSS               1.51% / 1.53% (at most 2%)
Workload power at SS                   37.8 mW
Placed cells                           72,422
Flops behind a clock gate              10,654 of 11,062 (96.3%), all SRAM clocks
Cycles a codeword                      771 (at most 1,200)
DRC markers, LVS                       0, clean
Lines, branches covered                99.6%, 99.5%
Mutants caught, all and control        93%, 85%
=====================================  ===========================================

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No item is open in ``signoff/pending``. These weaknesses remain:

* The SRAM models of the kit have a typical view only, so the timing of
  every path at an SRAM pin, the SRAM clock arrivals, the power and the IR
  drop are estimates. The SRAMs have no layout, so DRC, LVS and the GDS take
  them as black boxes.
* Each sign-off run checks DRC on 84 of the die's 416 windows. Six more
  draws (seeds 2 to 7) were clean on the same layout. Windows repeat between
  draws, and the number of distinct windows checked is not known.
* The equivalence proofs hold ``scan_en`` low, so no proof covers the shift
  path. It is checked only by the scan shift simulation, which shifts one
  pattern through every chain, and by the timing of sign-off's shift mode.
* ``scan_en`` is constrained against ``core_clk`` alone, and at the
  ``fab_clk`` flops it is bounded only by the 909 ps crossing bound.
* The release run's mutant draw leaves five mutants alive: two leaf lane
  faults, a fault in the egress packing, bit 19 of the codeword counter and
  the reset of the trellis result scan. The unit benches catch each of them on a
  mutated copy of the RTL (``tests/unit``). By a reading of the RTL, not a
  proof, the packing fault and the scan reset cannot show at the ports, so
  the chip-level bench cannot catch them.
* Sign-off draws 30 mutants of all kinds and 20 control mutants a run, and
  the chip-level bench's score depends on the draw. Two more draws on the
  release build passed at 90% (``--seed 2``) and failed at 80% against the
  85% bar (``--seed 3``), with 95% of control mutants in both. Over the
  three draws the bench caught 79 of 90 (88%) and 55 of 60 control mutants
  (92%). The unit benches catch nine of the eleven new survivors. The other
  two are equivalent: ``leaf_end`` in any phase, and the last flag of the
  ingress skid buffer's second slot, which is never written and so is dead
  logic (``runs/r09_after_release.rst``).
* The design is built with one survivor per state. The planned value of two
  doubles the size and is kept working in the RTL and the testbench only.
* The RTL changed twice after freeze, for the SRAM and leaf state clock
  gates. Both changes were read by reviewers who had no part in them, and
  :doc:`design_review` lists their findings.
