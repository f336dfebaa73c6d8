Run 9: reports and draws on the release layout
==============================================

Run 9 changes no input of the flow or of sign-off. It runs checks and
reports on the layout of the release run (run 8, commit 1a247b9, clean
checkout, the same build folder) that the release run left out or drew
only once. The layout's DEF equals that of run 7d.

fab_clk in the clock report
---------------------------

``make clock-report`` covered ``core_clk`` only, so the ``fab_clk`` figures
of the integration notes came from the flow's final report, which uses
the flow's own extraction. The clock report now runs both clocks at both
corners, four runs of two threads side by side. ``core_clk`` is judged
against the requirements' limits as before; ``fab_clk``, which the
requirements don't bound, is reported with the same checks of tree,
annotation and SRAM clock pins but without a limit on insertion or skew.
It fails where ``fab_clk`` reaches an SRAM clock pin, since every SRAM is
clocked by ``core_clk``.

Writing it showed a latent fault in the SRAM part of the script: the list
of clocks at an SRAM pin was built in the variable that records whether
the pin was found, so a clock pin that carried only another clock stopped
the script with a Tcl error instead of a FAIL line. It is fixed, and
``core_clk``'s reports are unchanged by it.

The run used the sign-off parasitics of run 8 (``parasitics/SS.spef`` and
``FF.spef``), on 8 threads:

.. code-block:: none

   clock report: SS pass
   clock report: FF pass
   clock report: fab_clk SS pass
   clock report: fab_clk FF pass
   clock report: 197 s, reports clock_SS.rpt, clock_FF.rpt (core_clk) and clock_fab_SS.rpt, clock_fab_FF.rpt (fab_clk) in build/reports_fab
   clock report: 4 passed, 0 failed

The ``core_clk`` reports are identical, line for line, to those of run 8 in
``runs/reports/``. The ``fab_clk`` reports are ``runs/reports/clock_fab_SS.rpt``
and ``clock_fab_FF.rpt``.

=============================  ================  ================  =================
Figure, fab_clk (ps)           SS, clock report  FF, clock report  flow's report, SS / FF
=============================  ================  ================  =================
Sinks                          674 flops         674 flops
Insertion delay (late edge)    219.0             129.9             221.8 / 131.2
Skew, wider of early and late  10.9              9.2               9.9 / 8.7
Tree nets, unannotated         0 of 258          0 of 258
=============================  ================  ================  =================

The flow's figures differ by up to 2.8 ps, as its extraction and its skew
measure differ. The integration notes now give the clock report's figures.

The fault cases of ``tests/report_faults.sh`` now expect the ``fab_clk``
lines too, and gained a case for an unknown clock. On the release build
they all behaved as they must (916 s):

.. code-block:: none

   pass  clock_no_tree: gives fail as it must (exit 1)
   pass  clock_no_layout: gives fail as it must (exit 1)
   pass  clock_skew_10ps: gives fail as it must (exit 1)
   pass  clock_unknown: gives fail as it must (exit 1)
   pass  clock_unannotated: gives fail as it must (exit 1)
   report faults: 10 passed, 0 failed

In ``clock_skew_10ps`` the 10 ps limit fails ``core_clk`` at both corners
while ``fab_clk`` passes, as it has no limit. No case makes ``fab_clk``
reach an SRAM clock pin, so that FAIL line has not been seen.

DRC on further draws of windows
-------------------------------

Each sign-off run checks the DRC deck on 84 of the die's 416 windows, and
``--seed`` draws others. Seeds 2 and 3 were drawn on layout 7d before the
release. Seeds 4 to 7 were drawn here on the release build, each by
``signoff run signoff/giau_pacd.toml --only drc --seed N -j 7`` (seed 7 with
``-j 3``) with its own ``--out``. Windows can repeat between draws, and
sign-off does not report which windows it drew, so these runs do not say
how many distinct windows were checked.

=========  ====  ========================  =======  =============  ======
Run        Seed  Layout                    Markers  Stock markers  Time s
=========  ====  ========================  =======  =============  ======
run 8      none  release build             0        48,009         1,553
drc5s2     2     layout 7d (DEF equal)     0        47,427         1,256
drc5s3     3     layout 7d (DEF equal)     0        45,965         848
drc8s4     4     release build             0        46,464         1,218
drc8s5     5     release build             0        48,239         1,301
drc8s6     6     release build             0        47,810         1,313
drc8s7     7     release build, 3 cores    0        47,746         2,620
=========  ====  ========================  =======  =============  ======

Every draw found no marker outside the 13 rules that stock blocks break too,
which sign-off does not judge. Seven draws of 84 windows were checked in all,
but not every window of the die.

Another draw of mutants
-----------------------

``signoff run signoff/giau_pacd.toml --only mutants --seed 2 -j 8`` (run
mut8s2) drew other mutants on the release RTL and chip-level bench. It
passed with 90% of all mutants caught (27 of 30, three proved equivalent
by sign-off) and 95% of the control mutants (19 of 20), against the bars of
85% and 70%. Four mutants survived the chip-level bench:

.. code-block:: none

   survivor 4 (all): rtl/pacd_leaf.sv:60: bit 5 of '{1'b0, a[4:0]} + {1'b0, b[4:0]}' stuck at 1 as the condition of 'sum[5] ? 5'd31 : sum[4:0]', in the logic of u_leaf_array.g_path[14].u_leaf.stage4_out
   survivor 10 (all): rtl/pacd_traceback.sv:121: 'walk_active && dec_rsel' stuck at 0 in '!(walk_active && dec_rsel)', in the logic of u_control.dsel_free
   survivor 20 (all): rtl/pacd_tree.sv:89: bit 0 of a constant inverted in 'sum < -7'sd31', in the logic of u_tree.result (Yosys's $lt, pin B, bit 0 of 6)
   survivor 109 (control): rtl/pacd_control.sv:174: 'phase_q == PHASE_LEAF' stuck at 1 in '(phase_q == PHASE_LEAF) && (position_q == 5'(LEAF_LAST))', in the logic of u_control.leaf_end

The lane of the first and third was read from the mutated netlist that a
second, stopped run of the same draw wrote (stage 4 lane 3 of path 14, and
tree lane 3).
``tests/cases/mutants/write_mutant.py`` now writes each as a mutated copy
of the RTL, confined to that lane, and the unit scripts require the unit
bench to fail on it:

============================  =====================  ===================================
Mutant                        Bench, sizes, seeds    First mismatch
============================  =====================  ===================================
leaf_g_always_saturated       leaf array, 1, 1       path 7 bit 6 penalties 19/0,
                                                     expected 13/0
decision_sram1_always_free    traceback, 1 and 2,    decision SRAM 1 free right after
                              1 and 2                the start
tree_g_floor_32               tree, 1, 1 and 7       bank 0 row 45 differs at batch 80
leaf_end_any_phase            none                   equivalent, not run
============================  =====================  ===================================

The existing benches caught all three without change. Each new mutant
step was also run once against the true RTL, where it reported a miss and
failed its script, so a bench that passes is never counted as a catch.

The fourth mutant cannot change the unit's behaviour. ``position_q``
counts only in the leaf phase and is cleared in every other, and the
phase leaves the leaf phase only on ``leaf_end``, so position 21 is
reached only in the leaf phase and the dropped term is always true there.
A one-off equivalence run in reset mode (not a committed script) proved the
mutated control unit equal to the original at both sizes, and a control
copy with a different phase in place of the leaf phase was shown unequal
by the same run. The mutant is written by ``write_mutant.py`` for the
record and left out of the unit scripts.

A third draw, ``--seed 3 -j 6`` (run mut8s3), failed the bar for all
mutants:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 591 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   survivor 0 (all): rtl/pacd_trellis.sv:119: bit 8 of 'parent_metric[1] + 10'(penalty[1]) - parent_metric[0]' stuck at 0 [...] u_trellis.g_state[13].g_one.difference
   survivor 8 (all): rtl/giau_pacd.sv:302: core_rst stuck at 0 in 'decoder_busy || core_rst', in the logic of decoder_enable
   survivor 18 (all): rtl/pacd_leaf.sv:97: 'value[m][4:0] <= value[n][4:0]' stuck at 1 [...] u_leaf_array.g_path[14].u_leaf.root
   survivor 22 (all): rtl/pacd_control.sv:126: u_control.next_position[3] stuck at 0 in '5'd11, 5'd12: return 4'd8;' [...]
   survivor 23 (all): rtl/pacd_leaf.sv:35: [...] 'value[5] ? 5'd0 - value[4:0] : value[4:0]', in the logic of u_leaf_array.g_path[11].u_leaf.loaded
   survivor 28 (all): rtl/pacd_traceback.sv:80: u_traceback.walk_active inverted
   survivor 111 (control): rtl/pacd_ingress.sv:123: bit 1 of 'skid_last[push_slot] <= s_axis_tlast' stuck at 0 [...]

The control mutants passed at 95% (19 of 20). Over the three draws the
chip-level bench caught 79 of 90 drawn mutants (88%) and 55 of 60 control
mutants (92%), but the score of a single draw ranges from 80% to 93%, so
the release run's pass of this check rests in part on its draw. The
survivors are mostly faults in one lane of one path, which the workload
vectors reach rarely, and interlocks that the fixed schedule never needs.

Six survivors are now caught by unit benches, each on a mutated copy of
the RTL confined to the instance that the tool mutated:

============================  =====================  ===================================
Mutant                        Bench, sizes, seeds    First mismatch
============================  =====================  ===================================
trellis_difference_bit8       trellis, 1, 1          path 13 choice 0, expected 1
decoder_gated_in_reset        top ports, 1, 1 and 2  decoder registers not reset by the
                                                     core reset
leaf_f4_root_tie              leaf array, 1, 1       path 14 bit 4 penalties 0/31,
                                                     expected 0/10
control_bit_index_11          control, 1, 1 and 7    bit index 5, expected 8
leaf_load_sign_lane1          leaf array, 1, 1       path 6 bit 2 penalties 0/5,
                                                     expected 0/1
walk_active_inverted          traceback, 1 and 2,    not ready after reset
                              1 and 2
skid_last_slot1_stuck         none                   equivalent, not run
============================  =====================  ===================================

Only ``decoder_gated_in_reset`` needed a stronger bench. The top-level
ports bench now deposits non-reset values in idle decoder registers before
the core reset alone, as a scan load could leave them, and requires the
reset to clear them and the decoder clock to run during it. The bit index
of position 11 cannot show at the ports, because the leaf units read the
bit index only on the steps that don't use it.

The skid buffer's second slot is never written: the ingress drops
``s_axis_tready`` before a beat could need it, so the skid count never
reaches two and the mutated write select has no effect. The equivalence
tool gave no answer on this mutant (exit 2) and is not counted. A one-off
model-checking run (SymbiYosys with PDR, not a committed script) proved from
reset that slot 1 is never written and that the mutated head flag equals
the original whenever it is read, and the same setup failed at step 2 on a
real fault in slot 0. The second slot is therefore dead logic. It stays in
the RTL, which changes after release only for a defect.

Not run: further mutant draws. Each new draw is likely to leave a few
survivors in single lanes, so the chip-level score should be read as about
88% with a spread of several points.
