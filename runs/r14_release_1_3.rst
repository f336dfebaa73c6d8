Run 14: the mask reload ECO and release 1.3
===========================================

Release 1.3 revises the three macros of release 1.2 by a functional ECO on
their released routed databases: after a core reset alone the core gets its
last committed mask back, and no codeword starts before it is back
(:doc:`../doc/interface`, section Revision 1). The RTL, bench and stage
scripts of release 1.2 are unchanged, and the change is ``eco/rtl.patch`` and
``eco/tb.patch`` on copies in each ECO's build folder. Every run used 8
layout threads.

Review and patch
----------------

The proposal went to a review before any patch (:doc:`../doc/design_review`,
M1 to M5). Its cycle model found that a core reset seen at one edge let the
first codeword bind the zero mask in every one of 1,419 such resets (M1),
that a fab reset while the core waited could do the same in 34 to 82 runs of
3,000 (M2), and that a commit just after a fab reset could load the payload
under a core acting on a withdrawn request (M3, also in release 1.2). The
patch took all three fixes: the core reset holds first beats too, ENABLE
clears a ``fab_clk`` cycle ahead in a fab reset, and no handshake starts in
the first cycle after one. It adds seven flops to ``pacd_cdc``.

The patched bench, written from the specification, passes at both sizes
(runs bench_eco and bench_eco_s2, ``signoff --only design,bench``), and its
new run ``core_reset_reload`` fails on release 1.2's RTL, where the first
beat comes at the fourth edge with the zero mask and CONFIG reads revision 0.
One released check changed its stimulus condition: the port monitor after a
core reset assumed that at least two edges sample the reset, and a reset
sampled at one edge closes the ports an edge later. For every reset of the
released runs the check is as before.

ECO stage
---------

The layout tool's netlist update was tried first on the patched synthesis
alone. It took the routed design onto it, but turned every scan flop back
into a plain flop, removed the hold buffers on the scan paths and added 999
tie cells (13,522 cells removed, 12,080 added). ``scripts/eco_netlist.py``
therefore gives the patched netlist the released scan flops, chains and
clock gate enables before the update. Synthesis had numbered 61 clock gates
anew and moved ``staged_mask[251]`` to the neighbouring gate, which at first
moved 364 flop clock pins between gates, so the script pairs each gate with
the released one that clocks the same flops and keeps every released flop on
its own gate. The update then changed only the patch's logic.

Three more faults were found on the ECO'd layouts and fixed in the stage:

- New flops first took the nearest leaf net that fed a clock gate, an earlier
  level of the tree, and the core skew at SS rose from 32.0 to 78.5 ps. Only
  nets that clock flops are leaves now, and a clock gate's own output counts
  as one where its gated tree has no buffer (the derivative's
  ``clockgate$_48``).
- The new fab flops took the scan enable of the nearest flop, which was a core
  flop, and the 1g25 grade's ``scan_en`` crossing to ``mask_held`` missed its
  800 ps bound by 21.0 ps. The scan enable now comes from the nearest flop of
  the same clock.
- Hold repair at a margin of 0 padded ten released ends that met hold
  narrowly on the derivative, and its worst setup at SS fell from +16.3 to
  +4.7 ps, on an SRAM path. The
  repair now runs at -0.01 ps, so it mends only misses, and none were left.
  The new gates are set to LVT, which took the 1g25 grade's ingress ready
  path from +2.6 ps back above the released worst path.
- The first release run of the derivative (run 14a, below) failed
  sign-off's ``electrical`` check on four pins: the new x1 flop
  ``reload_wait`` drove its chain neighbour ``staged_mask[191]`` and two new
  gates far apart, at 0.402 ns of slew against 0.32 ns at SS. The flow's
  estimate had not flagged it, and the electrical group had been run on the
  1g10 ECO alone. The new cells now get twice the drive of synthesis's
  choice (24 to 29 cells a macro).

=================  ========  ========  ========  ========  =========  =============
Macro              Added     Removed   Moved     Resized   Rerouted   Setup, hold
                                                                      at the stage
=================  ========  ========  ========  ========  =========  =============
giau_pacd 1g10     28        3         0         0         76         +15.1, +9.4
giau_pacd 1g25     32        5         0         0         78         +16.4, +7.1
giau_pacd_s2       29        7         0         0         84         +16.3, +7.7
=================  ========  ========  ========  ========  =========  =============

The counts are sign-off's ``frozen`` figures (runs eco_fg_giau_pacd,
eco_fg_giau_pacd-1g25 and eco_fg_giau_pacd_s2). Setup at SS and hold at FF
are the stage's own figures on extracted parasitics, equal to those of the
released final stage. The removed cells are gates whose function the new
gates take over, listed under the frozen table's exceptions.

On the 1g10 ECO, sign-off's groups other than the function group passed
(runs eco_rest_1g10 and eco_decks_1g10, the latter DRC and LVS after the
GDS was written again for the final database), and so did the function
group (run eco_func_1g10). The derivative's function group passed with its
mutants at 96.7% and 85%, the survivors of release 1.2's draw (run
eco_func_s2). All nine target scripts passed on the 1g10 ECO. A CI trial
of the eight ECO steps passed (run ci_eco_trial).

Released layouts
----------------

The released flow rebuilt all three macros in this work, because the tool
include file gained the ECO hook. Their final DEFs kept release 1.2's MD5
sums: ``33bf301c7f7103d8f3b0b54ed9a1d130`` (1g10),
``d3a00a69498af828fbd393eaa32ad0f1`` (1g25) and
``4f2d6433328058d6d977f29032c57aa9`` (giau_pacd_s2).

Findings on release 1.2
-----------------------

The SLVT cost reports of the 1g25 grade and the derivative named their DEF
and SPEF by absolute paths of the machine on which they were run, because
the script printed whatever path it was given. The report scripts now name
every input from the project root and refuse an input outside it. The four
reports were written again with ``make slvt-cost GRADE=1g25`` and ``make
slvt-cost VARIANT=s2`` on the release 1.2 layouts and sign-off parasitics of
runs 13c and 13a, and every figure equals the one committed before. The 1g25
reports also gain the clock network's power and the SLVT cells' own power,
which the script has reported since f763e2d. No other committed report or
document named such a path.

``make unannotated-nets`` lists the drivers that the sign-off SPEF leaves
out, by class, and fails if a timed path in the functional mode at SS passes
through any of them. On the release 1.2 layouts they are 459 on both grades
and 395 on the derivative, and every one drives a net with no load: 384 bank
SRAM read-data bits (``rd_out[255:192]`` of banks 0 to 5), 64 decision SRAM
bits on the grades (``rd_out[63:32]``) and 11 input ports that the RTL
ignores (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``s_axis_tdata[31:24]``). The
router draws no wire for such a net and the extractor writes no parasitics
for it, so they are exactly the difference between the DEF's nets and the
SPEF's. No timing arc leaves them, and no timed path passes through any of
them. With the parasitics of ``ahb_haddr[2]`` taken out of the 1g10 SPEF,
the check failed on that net (hold +71.9 ps, setup +352.2 ps), as
``tests/unannotated_nets_faults.sh`` shows with four other cases. The check
ran in the functional mode at SS only, and the SS and FF sign-off SPEFs of
each macro are the same file.

Release runs
------------

Each run started from a clean clone of its commit with an empty build folder
and an empty HOME, one sign-off at a time, while the memory in use was
logged every 30 s. Each first built its released layout and then the ECO.

=====  ==========================================  ===================================  =======  ===========
Run    Command                                     Verdict                              Time     Memory peak
=====  ==========================================  ===================================  =======  ===========
14a    ``make ECO=1 signoff VARIANT=s2 THREADS=8   SIGNOFF FAIL giau_pacd_s2-eco, 27    82 min   see below
       SIGNOFF_ARGS="-j 4 --record"`` at f3f3e4a   passed, electrical failed (slew at
                                                   4 pins); stopped in its target
                                                   scripts
14b    the same at 35df87c                         SIGNOFF PASS giau_pacd_s2-eco, 28    104 min  36.6 GB
                                                   passed, goals 14 of 14, all 10
                                                   target scripts passed
14c    ``make ECO=1 gds views THREADS=8``, then    SIGNOFF PASS giau_pacd-eco, 28       55 min   27.7 GB
       ``make ECO=1 signoff THREADS=8              passed, goals 12 of 12, all 10
       SIGNOFF_ARGS="-j 4 --record"``              target scripts passed
14d    ``make ECO=1 GRADE=1g25 gds views           SIGNOFF PASS giau_pacd-1g25-eco, 28  23 min     27.7 GB
       THREADS=8``, then ``make ECO=1 GRADE=1g25   passed, goals 12 of 12, all 10
       signoff THREADS=8 SIGNOFF_ARGS=--record``   target scripts passed
=====  ==========================================  ===================================  =======  ===========

The time runs from the start of ``make`` to the end of the last target
script, and for runs 14c and 14d it adds the build (130 and 152 s), which
ran during run 14b. The memory peak is the machine's memory in use, with
other runs beside. Run 14c's sign-off started while run 14b's target
scripts ran, and run 14d's sign-off started two minutes before run 14c's
mutant check ended, so two sign-off commands overlapped for those minutes,
at under 28 GB in all. Run 14a's target scripts were stopped when run 14b
started its flow. Runs 14b and 14c gave sign-off 4 jobs, and run 14d its
default, as in release 1.2's runs.

Every run wrote its macro's rows of ``runs/signoff.csv`` (``--record``),
since no ECO'd macro had any, so the record check was not applicable. In the
project tree, ``signoff run --only lock`` passed for all six configurations
(runs lock_1g10_r14, lock_1g25_r14 and lock_*_eco).

In each run the released layout's final DEF had release 1.2's MD5 sum, so
``make``, ``make GRADE=1g25`` and ``make VARIANT=s2`` still build release
1.2's layouts bit for bit.

The ECO'd figures against release 1.2's, from sign-off and the target
reports of each run:

=====================================  ==================  ==================  ==================
Figure                                 1g10, 13b / 14c     1g25, 13c / 14d     s2, 13a / 14b
=====================================  ==================  ==================  ==================
Setup slack at SS                      +28.9 / +28.9 ps    +13.9 / +11.9 ps    +24.2 / +24.2 ps
Hold slack at FF                       +8.8 / +8.8 ps      +7.8 / +7.8 ps      +5.3 / +6.6 ps
core_clk insertion SS                  330.6 / 330.6 ps    344.0 / 344.0 ps    306.3 / 306.3 ps
core_clk skew SS / FF                  30.0 / 30.1,        44.7 / 44.7,        35.4 / 35.4,
                                       26.8 / 26.8 ps      28.9 / 28.9 ps      21.4 / 21.3 ps
Metric loop at SS                      +59.2 / +59.2 ps    +37.0 / +37.0 ps    +28.3 / +28.3 ps
Static IR drop VDD                     1.51 / 1.51%        1.90 / 1.90%        1.21 / 1.21%
Workload power at SS                   37.80 / 37.80 mW    41.39 / 41.39 mW    48.08 / 48.08 mW
Synthesized cells                      61,738 / 61,766     63,230 / 63,223     120,923 / 121,787
Placed cells                           72,422 / 72,447     74,643 / 74,670     138,554 / 138,576
Mutants, all and control               93%, 85% /          93%, 85% /          96.7%, 85% /
                                       96.7%, 85%          96.7%, 85%          96.7%, 85%
=====================================  ==================  ==================  ==================

The synthesized counts are sign-off's count of the synthesis netlist: the
patched RTL is synthesized whole, so its count moves by more than the
ECO's 28 to 32 layout cells. The 1g25 grade lost 2.0 ps of setup at SS
and the derivative gained 1.3 ps of hold at FF. Both mutant draws changed
with the RTL, and each took two mutants of the new logic, which the bench
caught.

The two changed margins
-----------------------

The worst paths were read from sign-off's timing reports
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``) of four runs
in the working build folder, each on a final DEF named by its SHA-256 sum in
the run's report: two ``--only`` runs with the slack check on the ECO'd
layouts (eco_elec_giau_pacd-1g25 and eco_elec_giau_pacd_s2, whose setup and
hold slack equal run 14d's and run 14b's), and two on the released layouts,
whose DEFs carry release 1.2's MD5 sums (the whole 1g25 sign-off
giau_pacd-1g25, +13.9 and +7.8 ps, and the derivative's timing run
s2_timing12e, +24.2 and +5.3 ps). Neither margin moved on a path that the
ECO touched:

- **1g25 setup, +13.9 to +11.9 ps.** In both layouts the worst path runs
  from ``m_axis_tready`` through the same six cells to the enable of
  ``clockgate$_60``. Its data path takes 178.3 and 178.4 ps, and its capture
  clock arrives at 1,017.1 ps in both. The input delay counts from the mean
  clock arrival at the registers, taken at the register nearest the mean in
  every corner (the constraints' port budgets). That register was
  ``u_leaf_array.g_path[1].u_leaf.l2_q[1]`` at 321.0 ps in release 1.2 and is
  ``u_banks.g_set[3].g_path[13].value_q[4]`` at 322.9 ps after the ECO. The
  launch moved 1.9 ps later, and the rest is 0.1 ps of data path. The ECO's
  flops and the load they put on their leaf nets changed the arrivals that
  the mean is taken over; which of them moved the choice was not looked
  into.
- **Derivative hold, +5.3 to +6.6 ps.** In both layouts the worst path is
  release 1.2's finding 3, ``scan_in[8]`` through its port buffer and one
  hold buffer to the SI pin of ``u_leaf_array.g_path[2].u_leaf.sum_a_q[3]``,
  with the same cells and delays. The reference register for the minimum
  input delay moved from ``u_trellis.metric[17]`` at 154.2 ps to
  ``u_trellis.metric[280]`` at 155.5 ps at FF, so the data arrives 1.3 ps
  later against the same capture clock.

So both figures come from the port budgets' reference register, which the
ECO moved by one register, and not from a change of the paths.

CI at the landing
-----------------

CI failed on the landing of fda92e1 after 10,807 s. From the steps'
last lines: ``No space left on device`` in ``bench_eco``, ``bench_eco_s2``
and both function sign-offs, and a bench build that failed in
``units_periph``. The build folder's file system was full. Once a step's
result file could not be written, the steps that needed it polled for it
until the run's limit, which is where the 10,807 s went.
``scripts/ci.sh`` now (commit be947ba):

- refuses to start with less than ``CI_MIN_FREE_GB`` free under
  the build folder, and fails where ``df`` gives no figure; with
  ``CI_MIN_FREE_GB=1000`` it stopped at once with exit 2;
- stops every lane when a result can't be written, and fails each step
  left without a result. ``CI_FAIL_RECORD=step`` fails a step's record on
  purpose. With ``CI_ONLY=flow,routed,variant_sources``, ``flow`` forced
  to fail and its record failed, the run ended in 0.2 s with all three
  steps failed, where the waiting ``routed`` used to poll without end;
- prints the build folder's size and the free space at the start.

Run 15a, a CI trial of be947ba: a fresh clone, ``.ci/run`` with an empty
HOME and build folder at 8 layout threads, alone on the machine. **51
passed, 0 failed, lanes ended after 1,068 s (17.8 minutes)**, inside the
30-minute aim. Peak memory in use was 14.2 GB and the clone with its build
folder grew to 16.1 GB, each logged every 20 to 30 s. The trial ran with a floor of 40 GB; after it
the floor became 25 GB, one and a half times the trial's clone, so
that CI does not refuse a file system that would hold a run.
The trial's six final DEFs had the MD5 sums of the working build's:
release 1.2's for the released layouts (33bf301c…, d3a00a69…, 4f2d6433…)
and 685d973a… (1g10), 2e80ea37… (1g25) and fdefd251… (s2) for the ECO'd
ones. On those three ECO'd DEFs, ``--only`` runs with the slack check in
the working build gave the setup and hold slack of runs 14c, 14d and 14b:
+28.9 and +8.8 ps (run eco15_1g10, after the trial, with the frozen and
electrical checks, which passed), +11.9 and +7.8 ps
(eco_elec_giau_pacd-1g25) and +24.2 and +6.6 ps (eco_elec_giau_pacd_s2).

Run 15c, the same trial of dd67d8a with the crossing skew bench in CI
(below): 52 passed, 0 failed, lanes ended after 1,111 s (18.5 minutes), at
13.6 GB of memory and 16.2 GB of clone and build folder, with the same six
MD5 sums. The crossing skew step took 83 s.

Crossing skew bench
-------------------

RTL simulation gives every two-flop synchronizer exactly two edges and every
crossing wire no delay, so the sign-off bench could not show the faults of
design review M2 and M3. ``tests/run_crossing_skew.sh`` runs the mask
reload's units (``pacd_ahb``, ``pacd_cdc`` and ``pacd_ingress``, with the
top's reset synchronizers) under a model of ``pacd_sync`` that delays each
input change by up to one core period (909 ps, the constraints' bound) and
then passes it in two or three edges at random, half of them late. Each bit
of the commit payload gets its own delay of up to one core period too. Six
kinds of scenario, with random clock phases and an always-valid stream,
are checked from the specification at every first beat, every channel
load and every change of the staged mask.

Run 15b, at a7f32f5, 8 seeds of 3,000 scenarios for each build, 67 s:

=======================================  ===========================================
Build                                    Result
=======================================  ===========================================
Patched RTL, skew model                  30 of 24,000 failed, all "core reset at an
                                         acknowledge" (design review M6), a listed
                                         miss in every seed
Patched RTL, plain synchronizers         0 of 24,000
Patched RTL, skew model, every COMMIT    0 of 24,000 (about 255 commits a seed
after COMMIT_BUSY reads 0                dropped while COMMIT_BUSY stayed 1)
Patched RTL with the candidate fix of    0 of 24,000
M6, skew model
Without the fix of M2, skew model        209 failed, 103 of them in "fab reset
                                         during the reload", in 8 of 8 seeds
Without the fix of M2, plain             0 of 24,000
Without the fix of M3, skew model        118 failed, 95 of them in "commit after a
                                         fab reset", in 8 of 8 seeds
Without the fix of M3, plain             0 of 24,000
Wrong reference (``+break``)             fails, as it must
Released RTL, skew model                 69 failed: 47 in "commit after a fab
                                         reset" (M3) and 22 in "core reset at an
                                         acknowledge" (M6), judged by revision 0's
                                         rules
=======================================  ===========================================

In each of the 30 failures a core reset cleared the acknowledge of commit A
about 4 ns after the core raised it. The fab domain saw the acknowledge for
one cycle and dropped A's request, and commit B, queued behind it, started
in the next cycle and loaded its payload. The core left reset 0.8 ns later,
still saw A's request, took the payload before all of B's bits had arrived,
and staged a mix (seed 1, scenario 2155: 110 bits set, first beat bound at
494,773.948 ns). Each failure binds one codeword. With synchronizers that
always take two edges, the path delays alone gave 3 of 24,000 (run late0,
``+late_percent=0``). The fault copies' and the candidate fix's patches are
in ``tests/cases/``, and the listed miss in
``tests/cases/crossing_skew_misses.txt``. The script fails where a listed
miss is not seen, where a failure falls outside the listed kinds, and where
the list is missing, which was tried with a wrong list, an empty one and a
missing one.

The bench also ran by hand in the project's simulator at two seeds, where a
seed's draws differ from Verilator's: the patched RTL failed only in the
same kind, and the copy without M3's fix in "commit after a fab reset".
The candidate fix was not reviewed, synthesized or placed, and no released
macro has it.

Two of the bench's rules are its own, since the specification gives no
figure for them. A first beat may still be accepted up to 10 ns after the
fab edge that clears CTRL.ENABLE in a fab reset. And the reload's bound on
the first beat, three ``fab_clk`` plus ten ``core_clk`` periods (16.6 ns at
1g10), counts two edges for each synchronizer. The patched RTL kept that
bound with path delays alone (worst 16.07 ns, run late0), but with half of
the changes resolving late it exceeded it (worst 20.46 ns, run 15b), so
the bench allows one more edge at each of the three crossings on the
reload's path (20.9 ns). The interface's section Revision 1 now gives
both figures.
