Run 13: release 1.2, three macros from one commit
=================================================

Release 1.2 holds ``giau_pacd`` at 1g10 (909 ps) and 1g25 (800 ps) and the
two-survivor derivative ``giau_pacd_s2`` at 909 ps, all from commit 6c4e251.
The derivative's outline is now fixed in its locked limits as goals (die
287.270 to 287.290 um wide, 179.540 to 179.560 um high, 51,575 to 51,590 um2)
and its cells ceiling is 280,000. Every run used 8 layout threads.

Release runs
------------

Each run started from a clean clone of 6c4e251 with an empty build folder
and an empty HOME, one at a time, while the memory in use was logged every
30 s.

=====  ========================================  ==================================  =======  ===========
Run    Command                                   Verdict                             Time     Memory peak
=====  ========================================  ==================================  =======  ===========
13a    ``make signoff VARIANT=s2 THREADS=8       SIGNOFF PASS giau_pacd_s2, 28       89 min   24.0 GB
       SIGNOFF_ARGS="-j 4"``                     passed, goals 9 of 9, record 17 of
                                                 17, 10 target scripts passed
13b    ``make signoff THREADS=8``                SIGNOFF PASS giau_pacd, 28 passed,  20 min   26.7 GB
                                                 record 16 of 16, 9 target scripts
                                                 passed
13c    ``make signoff GRADE=1g25 THREADS=8``     SIGNOFF PASS giau_pacd-1g25, 28     19 min   33.5 GB
                                                 passed, record 16 of 16, 10 target
                                                 scripts passed
=====  ========================================  ==================================  =======  ===========

The time runs from the start of ``make`` to the end of the last target
script. The memory peak is the machine's memory in use, and other runs went
on beside each release run: the stage-loop runs 13e and 13f during run 13a,
and the two SLVT cost runs of run 13h during the end of run 13b and most of
run 13c. The release runs themselves never ran side by side.

Runs 13b and 13c repeat the figures of runs 8 and 11a to the last digit
(setup +28.9 and +13.9 ps, hold +8.8 and +7.8 ps, workload power 37.80 and
41.39 mW), and their target reports equal the committed ones in
``runs/reports/`` and ``runs/reports/1g25/`` below their headers. Neither
grade's layout changed: each grade's final DEF from the clean checkout has
the MD5 sum of the build folder on which the stage-loop runs were made.

The clean checkout has no lock beside it, so sign-off's lock check was not
applicable there. In the project tree, ``signoff run --only lock`` passed for
all three configurations (runs lock_giau_pacd, lock_1g25 and
lock_giau_pacd_s2, at ab33b59, whose locked files are those of 6c4e251).

Run 13a gave ``giau_pacd_s2`` the figures of run 12e to the last digit. The
derivative's layout did not move: its floorplan, placed, clock tree, routed
and final DEF files have the MD5 sums of the build made from run 12e's
inputs at fe3d3fd, on which the DRC draws drcs2s2 and drcs2s3 ran (final DEF
``4f2d6433328058d6d977f29032c57aa9``), so its record stands, and
sign-off's record check compared 17 figures with it. The goals check held
the die to the locked outline (9 of 9 goals).

Pins of the derivative
----------------------

Run 12e took the derivative's pins from the pin placer, so a later rebuild
could have moved them. ``flow/pin_map_s2.tcl`` now holds every signal pin's
layer, centre and size. ``scripts/write_pin_map.py`` wrote it from the
floorplan DEF of run 12e, and with ``--data-flow`` it writes no map unless
the ingress pins lie in bit order on the west edge within 10 um of the
ingress SRAMs, the egress pins in bit order on the east edge between the
decision SRAMs, every other pin on the south edge between the south bank
pairs, and ``core_clk`` within one column step of the die's centre. The pin
placer had met all of these. ``make lef-pins VARIANT=s2`` compares the LEF
abstract with the map and is one of the derivative's sign-off target scripts.
It passed in run 13a with 225 pins and no difference.

Rebuilt from the map, the layout kept every DEF's MD5 sum, so the pins of
run 12e and its sign-off stand. The generator's rules fail on five fault
cases (``tests/pin_map_faults.sh``), and the LEF comparison against the map
on four (``tests/lef_pins_faults.sh --map``). CI writes the map again from
its own floorplan and compares it with the committed one.

Which stage gauges a change
---------------------------

The placement stage read the derivative's metric loop at -78.6 ps (run
12d), against +28.3 ps signed off. ``make stage-loop`` times the loop at SS
on the placed and the clock tree databases with parasitics estimated from
the placement, and sets them against the loop of the last sign-off (runs
13e to 13g, on the build folders of the released layouts, whose final DEF
files are those of the release runs).

=========  ==============  =====================  =====================  ====================
Run        Macro           Placement, estimated   Clock tree, estimated  Signed off, extracted
=========  ==============  =====================  =====================  ====================
13e        giau_pacd 1g10  +79.3 ps               +65.5 ps               +59.2 ps
13f        giau_pacd 1g25  -12.0 ps               +47.2 ps               +37.0 ps
13g        giau_pacd_s2    -78.0 ps               +32.0 ps               +28.3 ps
=========  ==============  =====================  =====================  ====================

The worst setup of the flow's own summaries tells the same: on the
derivative -78.6 ps at placement, +28.9 ps after the clock tree, +16.3 ps on
the routed design with the flow's estimate, and +24.2 ps signed off.

Placement repairs design rules only, and on the derivative it builds trees
of up to 334 ps for the survivor selects, which the repair after the clock
tree rebuilds for timing. The clock tree stage runs that repair, and its
reading lies 3.7 to 10.2 ps above the signed-off loop on every macro.
Placement was therefore left as it is, and the flow's document
(``doc/flow.rst``) names the clock tree stage as the gauge of a change to
the floorplan, placement or clock tree, with about 10 ps of loop slack to
keep there. The released layouts did not change.

Hold at FF on the derivative
----------------------------

The worst hold path of the derivative at FF, in both modes, runs from
``scan_in[8]`` to the scan input of ``sum_a_q[3]`` in leaf path 2 (run
13a, +5.3 ps):

::

   0.1542  input external delay (the mean clock arrival)
   0.1755  scan_in_buffer_8/Y (BUFx2_ASAP7_75t_R)     at (159.9, 8.6) um
   0.2030  hold25840/Y (BUFx4_ASAP7_75t_R)            at (159.8, 57.5) um
   0.2030  u_leaf_array.g_path[2].u_leaf.sum_a_q[3]$_SDFF_PP0_/SI
   0.1809  capture clock at the flop, behind the leaf's group 4 gate
   0.1977  required, with 8.0 ps uncertainty and 8.7 ps hold time
   0.0053  slack

The pin sits at x = 168.780 um on the south edge. The port buffer stands in
the south gap, 49 um of wire below the flop, and the one hold buffer of the
path stands beside the flop. The port budget counts the input from the mean
clock arrival (154.2 ps at FF), and this flop's clock arrives 26.7 ps later,
behind a leaf clock gate at the late end of the tree. With uncertainty and
hold time the data must arrive 43.5 ps after the mean arrival, and the port
buffer and wire give 21.3 ps of it. The hold repair adds the rest, 27.4 ps in
one buffer, up to its margin of 5 ps. On the flow's own estimate of the
wires every hold path at FF had +7.7 ps or more (``6_final.hold.rpt``), so
extraction took at least 2.4 ps of this path's margin. The margin is therefore the port budget's, met
by the repair's target, and nothing else takes it. The layout was left as
it is. A larger hold margin in the repair would lift every hold path of the
die, not this one, and was not tried.

Cost of the SLVT clock tree
---------------------------

The derivative's 2,263 SLVT cells are its clock trees' buffers (2,107 on
``core_clk``, 156 on ``fab_clk``). ``scripts/slvt_cost.tcl`` now also
reports the clock network's power and the SLVT cells' own power, at the
clocks' rates and the default activity of other nets, as built and with
every SLVT cell swapped for its LVT twin. ``make slvt-cost VARIANT=s2`` on
run 13a's parasitics (run 13h):

===========================================  ================  ==================
Figure                                       SS                FF
===========================================  ================  ==================
Leakage, as built / with LVT                 2.455 / 2.183 mW  1.609 / 1.582 mW
Clock network power, as built / with LVT     11.98 / 10.23 mW  18.47 / 16.90 mW
SLVT cells' own power, share of the network  10.62 mW, 88.7%   16.23 mW, 87.9%
Worst setup, as built / with LVT             +24.2 / +22.0 ps  +234.2 / +240.4 ps
Worst hold, as built / with LVT              +24.4 / +20.1 ps  +6.9 / +3.2 ps
===========================================  ================  ==================

Sign-off's power check of run 13a puts the clock network at 6.73 mW of the
workload's 48.08 mW at SS (14%), with the workload's activity, under which
most clock gates stay closed. The SLVT buffers' part of that figure was not
measured; at the default activity they draw 88.7% of the network. Their
leakage, 0.27 mW at SS, is 0.6% of the workload power.

Mutant draws of the derivative
------------------------------

Both draws ran ``signoff run signoff/giau_pacd_s2.toml --only mutants -j 4``
on the RTL and bench of 2d12bb3.

=============  ====================  ====================  =======
Draw           All mutants (85%)     Control (70%)         Time
=============  ====================  ====================  =======
seed 0         96.7%, 29 of 30       85%, 17 of 20         578 s
seed 3         86.7%, 26 of 30       95%, 19 of 20         730 s
=============  ====================  ====================  =======

Seed 0 is run 12e's and run 13a's draw (runs muts2s0 and 13a), whose four
survivors were already answered. Seed 3 (run muts2s3) passes the bar for
all mutants by one and left five alive. Over both draws the chip-level bench
caught 55 of 60 mutants (92%) and 36 of 40 control mutants (90%).

==========  ===================================================  ===========================================
Survivor    Change                                               Answer
==========  ===================================================  ===========================================
8           ``core_rst`` stuck at 0 in ``decoder_busy ||         ports bench at ``SURV = 2``, mutant
            core_rst`` of the top                                ``decoder_gated_in_reset``
22          bit 5 of ``~mi`` dropped from the first carry word   trellis bench at ``SURV = 2``, new mutant
            of the compare of candidates 1 and 3 in state 15     ``trellis_pair_carry_bit5``
27          the root f compare of values 1 and 2 stuck at 1 in   leaf array bench at ``SURV = 2``, mutant
            path 14                                              ``leaf_f4_root_tie``
28          ``next_position[3]`` stuck at 0 in the control unit  control bench at ``SURV = 2``, mutant
                                                                 ``control_bit_index_11``
111         the write select of the skid buffer's slot 1 stuck   equivalent, ``tests/prove_skid_slot.sh``
            at 0
==========  ===================================================  ===========================================

Survivor 22 is a real gap of the chip-level bench. It takes 64 from the
difference of paths 31 and 29 whenever bit 5 of path 31's metric is 1 and
that of path 29 is 0, so that a small positive difference reads as negative
and the two candidates swap ranks. The workload never brings the two that
close with that bit pattern, and the trellis bench deposits such metrics at
once. Each new check was run on a copy of the RTL with its mutant applied and
failed there (the trellis bench at step 65, path 31's choice, on seeds 1 to
3; the leaf array bench at step 88, path 14's penalties; the control bench on
the bit index; the ports bench on the decoder reset), and the three unit
scripts passed on the RTL (run_core_a.sh again in 8 minutes after the new
mutant joined the shared table). Survivor 111 is
equivalent: a beat goes into slot 1 only while the ingress is full, when its
ready is already low, so slot 1 is never written. The proof holds by
induction from reset and from any state after a reset cycle, and fails with
a counterexample on two broken copies. CI runs it. The locked bench and the
RTL were not changed.

CI in lanes
-----------

CI took 55 minutes in run 12h, one step after another. ``scripts/ci.sh``
now runs its 43 steps in six lanes: three of function steps at 4 cores each,
one that runs the three flows one after another at 8 threads, and two of
checks that each wait for the flow of their design. A step whose flow failed
is counted as failed, not skipped. ``CI_ONLY`` runs a subset and
``CI_FAIL_STEP`` makes a step fail. Both were tried on a cheap step and on
the flows, whose checks then failed as not run.

Run 13d cloned 5a62cd8 into an empty folder and ran ``.ci/run`` with an
empty HOME and no build folder, at 8 threads for the flows. It gave **43
passed, 0 failed in 995 s** (16.6 minutes), against 3,282 s for the 36
serial steps of run 12h. The machine's memory in use peaked at 13.5 GB. The
longest steps, each slower than alone because the lanes share the cores:

=======================  ======
Step                     Time
=======================  ======
signoff_function_s2      682 s
signoff_function         595 s
units_core_a             499 s
bench_other_size         333 s
signoff_early_s2         332 s
flow_s2                  283 s
=======================  ======

The function lane that ends with the derivative's sign-off function groups
is now the critical path.

Not checked
-----------

- The draw of seed 3 was not run again on the grades' builds in this
  release; their RTL and bench are those of the draws in
  ``runs/r09_after_release.rst`` and of run mut1g25s3.
- The ports bench instantiates ``giau_pacd``, so survivor 8 is checked on
  ``giau_pacd`` built at ``SURV = 2``, which differs from ``giau_pacd_s2``
  in its name alone.
- The SLVT cost of the derivative uses default switching activity for
  non-clock nets, not the workload's.
- The clock tree stage's reading is a measured margin on three layouts, not
  a bound.
