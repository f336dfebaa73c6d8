Run 12: the two-survivor derivative giau_pacd_s2, first full pass
=================================================================

``giau_pacd_s2`` is ``giau_pacd`` with ``SURV = 2`` (32 paths), built with
``make ... VARIANT=s2`` in ``build/giau_pacd_s2`` on a floorplan of its own and
signed off by ``signoff/giau_pacd_s2.toml``. Every run below used 8 threads.
The failing setup ends are sorted into the classes of run 10.

Size (run 12a)
--------------

Synthesis of the release RTL at ``SURV = 2`` gave 123,477 cells, 15,370 of
them registers, and 30,023 um2 with the macros (run 1, on the RTL of that
time, gave 150,249). ``scripts/cells_by_unit.py`` counts the registers and
macros of each unit by name, and every other cell under the nearest register
or macro that it feeds.

==============  ===========  =========  ===========  =========
Unit            SURV = 2     Registers  SURV = 1     Registers
==============  ===========  =========  ===========  =========
u_leaf_array    77,017       7,104      32,016       3,552
u_tree          14,345       1,727      13,930       1,708
u_trellis       10,992       374        1,976        197
u_banks         5,603        800        1,979        400
u_decisions     3,826        75         364          27
other units     11,694       5,290      11,485       5,178
Total           123,477      15,370     61,750       11,062
==============  ===========  =========  ===========  =========

The leaf array and the trellis unit are 71% of the cells. There are twice
as many leaf units, and each grows from 2,000 to 2,400 cells, because its 222
state bits take a 4-to-1 survivor copy in place of a 2-to-1. The trellis unit
grows 5.6 times for the six pairwise compares of four candidates a state.
Placement added 12,657 cells (136,134 placed), and the clock tree and repairs
another 9,337 (145,471 on the global routes).

Floorplan
---------

The plan and its reasons are in the specification's section on the
derivative. The outline follows the netlist at 63% until RTL freeze: for the
baseline's netlist a die of 288.576 x 180.360 um (52,048 um2), core
284.256 x 176.040 um, 63.0% used (63.3% with taps).

Baseline (run 12b)
------------------

The baseline is the release RTL at ``SURV = 2`` on the derivative's floorplan
with SLVT barred, LVT clock buffers as in ``giau_pacd``, and the flow of
release 1.1 (``make global-route VARIANT=s2 SLVT_CAP_PCT=0`` with the tree
buffers of ``giau_pacd``, 2 min 20 s to placement and 2 min 17 s from there).
Placement times ideal clocks after design repair only; the later stages time
propagated clocks and repair setup and hold at both corners.

.. list-table:: Run 12b, failing setup ends at SS, count and worst slack (ps)
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree, repaired
     - Global route, before repair
     - Global route, repaired
   * - loop_metric
     - 0
     - 0
     - 3, -10.4
     - 0
   * - loop_valid
     - 0
     - 0
     - 4, -15.9
     - 0
   * - loop_state
     - 533, -76.6
     - 0
     - 623, -46.1
     - 0
   * - loop_pointer
     - 0
     - 0
     - 100, -27.3
     - 0
   * - leaf_datapath
     - 84, -38.1
     - 0
     - 271, -50.6
     - 0
   * - control_fanout
     - 31, -22.9
     - 0
     - 43, -41.2
     - 0
   * - sram, port, crossing
     - 0
     - 0
     - 0
     - 0
   * - other
     - 1, -20.6
     - 0
     - 0
     - 0
   * - Worst setup at SS / hold at FF
     - -76.6 / not timed
     - +5.6 / +7.0
     - -50.6 / +1.2
     - +7.0 / +8.3
   * - core_clk insertion at SS
     - ideal
     - 369.5 ps
     - 400.8 ps
     - 400.8 ps
   * - Cells, SLVT share
     - 136,134 placed
     - 142,948, 0%
     - 142,948, 0%
     - 145,471, 0%

Global routing ended without overflow, with 5.3% of the die above what
detailed routing can fill, the most at (173, 136) um beside the north-east
bank pair. No end of the traceback's clock-gate enables failed, so the
``m_axis_tready`` class of the 1.25 GHz grade does not appear here.

The worst path at placement runs through the metric loop
(``3_place.setup.rpt``):

.. code-block:: text

     69.2   u_trellis.metric[20]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
    534.5   _224795_/Y (XNOR2x1_ASAP7_75t_L)       top bit of the difference
    647.8   _231763_/Y (AND2x2_ASAP7_75t_L)        rank, choice, take decode
    838.7   load_slew17470/Y (BUFx3_ASAP7_75t_R)   18 loads of 250 on the take
    917.9   u_leaf_array.g_path[17].u_leaf.l16_q[5]$_SDFF_PP0_/D
    -76.6   slack (VIOLATED)

The compare of two candidates takes 465 ps from the metric register to the
top bit of the four-term difference, built by synthesis as adders in a row.
The rank then passes an OR encoding to the 2-bit choice, and each leaf
decodes it again into the take of its 4-to-1 copy before the fan-out tree.

Two things were measured apart from the table. With LVT clock buffers the
tree's insertion at SS rose from 349.6 ps in ``giau_pacd`` to 369.5 ps after
the tree and 400.8 ps on the global routes, against the limit of 380 ps.
And the leaf-op and bit-index copies are already one per path (run 3), so
every copy drives one leaf unit; the control class is the depth of the leaf's
penalty precompute behind ``bit_index``, not fan-out.

RTL changes (runs 12c and 12d)
------------------------------

Both changes alter the ``SURV = 2`` logic alone. A synthesis of ``giau_pacd``
after each gave a netlist identical byte for byte to release 1.0's, so the
released grades keep their layouts.

- **One-hot select of the survivor copy.** The trellis unit drives each leaf
  with the one-hot rank of its candidates (``select``, from ``first`` and
  ``second``) in place of the binary choice, which still feeds the decision
  word and the stage pointers. An OR level in the trellis and the decode
  level in every leaf leave the loop.
- **Compare of four candidates without a full difference.** The rank of
  candidate j over i is the top bit of ``(mj + pj) - (mi + pi)`` modulo 1024.
  It now comes from two carry-save levels of ``mj + ~mi + pj + ~pi`` and a
  parallel prefix of the carry into bit 9 (``difference_words`` and
  ``top_of_difference``). The spread guard's compares read one addition of
  the same two words (run 12d). Nothing is pipelined, and the loop stays one
  cycle.

.. list-table:: Failing setup ends at SS by class, count and worst slack (ps)
   :header-rows: 1

   * - Class
     - 12b placement
     - 12c placement (select, compare)
     - 12d placement (and guard)
     - 12d global route, before repair
   * - loop_valid
     - 0
     - 15, -35.5
     - 1, -1.0
     - 0
   * - loop_state
     - 533, -76.6
     - 23, -13.4
     - 68, -78.6
     - 45, -14.7
   * - leaf_datapath
     - 84, -38.1
     - 49, -22.2
     - 1, -7.8
     - 23, -12.3
   * - control_fanout
     - 31, -22.9
     - 2, -1.2
     - 0
     - 8, -16.5
   * - other
     - 1, -20.6
     - 0
     - 0
     - 7, -25.2
   * - Worst setup at SS
     - -76.6
     - -35.5
     - -78.6
     - -25.2

Run 12c moved the loop from 533 ends at -76.6 ps to 23 at -13.4 ps, and the
spread guard's valid bits became the worst class (15 ends, -35.5 ps): they
still read the full difference, which synthesis built from four terms. Run
12d gave them the carry-save words and closed that class, the leaf datapath
and the control class at placement. Its loop ends read worse at placement
(68, -78.6 ps), but the path differs from the baseline's in its fan-out
tree alone: the compare and rank take 456 ps to the select, and design repair
then built a tree of 334 ps (a BUFx6f with 51 loads, a BUFx3 with 35) for
the take of 222 flops. Placement repairs design rules only, and the repair at
the clock tree rebuilt these trees: after it no class failed and setup was
+28.9 ps. On the global routes before repair the loop had 45 ends at
-14.7 ps, against 623 at -46.1 ps in the baseline, and every class stayed
within 2.8% of the period.

.. list-table:: Baseline and run 12d through the global routes
   :header-rows: 1

   * - Figure
     - 12b baseline
     - 12d
   * - Synthesized cells
     - 123,477
     - 120,935
   * - Setup at SS after the clock tree
     - +5.6 ps
     - +28.9 ps
   * - Setup at SS on the global routes, before / after repair
     - -50.6 / +7.0 ps
     - -25.2 / +10.7 ps
   * - Hold at FF on the global routes, after repair
     - +8.3 ps
     - +8.1 ps
   * - core_clk insertion at SS, clock tree / global routes
     - 369.5 / 400.8 ps
     - 317.3 / 338.6 ps
   * - Cells on the global routes, SLVT share
     - 145,471, 0%
     - 138,554, 1.6%

Run 12d also built the clock tree from SLVT buffers (``CLOCK_TREE_VT=SL``), the
clock plan's lever for the larger die, which took 62 ps off the insertion on
the global routes. Its SLVT cells are the tree's. Run 12d's repair freed no
other SLVT cell.

First full pass and sign-off (run 12e)
--------------------------------------

``make gds views VARIANT=s2 THREADS=8`` took the RTL of run 12d through scan,
the clock tree, routing, fill and GDS in about 5 minutes. The outline was
then fixed in ``flow/floorplan_s2.tcl`` at the figures that 63% gave
(commit 2d12bb3, the derivative's RTL freeze); the floorplan DEF and the
routed DEF kept their MD5 sums, so no later stage changed.

``make signoff VARIANT=s2 THREADS=8 SIGNOFF_ARGS="-j 4 --record"`` at
2d12bb3 gave **SIGNOFF PASS giau_pacd_s2**, 28 passed, with frozen,
antenna, rebuilt, levels, faults and record not applicable (record wrote
the 15 figures of the variant's rows in ``runs/signoff.csv``). It took
81 minutes; the memory in use peaked at 22.8 GB. No check failed, so there
are no failing checks to sort by class. The check lines are in
``runs/reports/s2/signoff_checks.txt`` and the target reports in
``runs/reports/s2/``.

.. list-table:: Run 12e figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Placed cells, SLVT share
     - 138,554, 1.6% (2,263 SLVT, all clock tree buffers)
     - ``6_final.summary.rpt``, ``make slvt-share``
   * - Synthesized cells (sign-off's count)
     - 120,923
     - sign-off figure ``synth_cells``
   * - Setup at SS, func
     - +24.2 ps, leaf path 18 ``l4_q`` to leaf path 25 ``pen1_q``
     - sign-off ``slack``
   * - Hold at FF, func and shift
     - +5.3 ps, ``scan_in[8]`` to a leaf ``sum_a_q`` SI pin
     - sign-off ``slack``
   * - Metric loop at SS, extracted
     - +28.3 ps at ``u_trellis.valid[31]``, one cycle of 909 ps, no exception
     - ``make metric-loop``
   * - core_clk insertion and skew, SS / FF
     - 306.3 / 189.9 ps, 35.4 / 21.4 ps (3,191 tree nets annotated)
     - ``make clock-report``
   * - fab_clk insertion and skew, SS / FF
     - 153.5 / 91.7 ps, 5.5 / 9.1 ps
     - ``make clock-report``
   * - Static IR, VDD / VSS
     - 1.21% / 1.52% (limit 2%)
     - sign-off ``ir``, ``make ir-paths``
   * - Workload power at SS
     - 48.08 mW
     - sign-off ``power``
   * - Clock gating
     - 96.6% of 15,370 flops behind a gate, 12 of 12 SRAM clocks gated
     - ``make clock-gating``
   * - Rate
     - 1,037 cycles a codeword (at most 1,200)
     - sign-off ``goals``
   * - Scan
     - 32 chains of 337 to 490 flops; 33 of 33 passed the shift simulation
     - ``make check-floorplan``, ``make scan-shift``
   * - Mutants, all / control
     - 29 of 30 (96.7%), 17 of 20 (85%)
     - sign-off ``mutants``

The target scripts after the sign-off run passed except two, whose own
fault was the design name: ``check-views`` looked for
``giau_pacd_<corner>.lib`` and the scan shift bench instantiated
``giau_pacd``. Both take ``DESIGN_NAME`` since d779391; on run 12e's layout
the view check then gave 3 passed and the scan shift 33 passed.

The four mutants that survived the sign-off draw:

* 28, the result scan's ``~even_valid | ahead(odd_metric, even_metric)``
  stuck at 0. The core unit bench catches it at ``SURV = 1``
  (``trellis_odd_over_even_stuck``). At ``SURV = 2`` the unit bench passed
  on it: the scan's pair is the two slots of one state, and slot 1 is never
  valid without slot 0 nor ahead of it, so it is equivalent at this size.
  That was first a reading of the RTL. ``tests/prove_pair_order.sh``, added
  after run 12f, proves it by temporal induction from reset on the trellis
  unit at ``SURV = 2`` (induction length 1, about 100 s), and fails with a
  counterexample on its two broken copies (design review D8).
* 94, the egress packing's ``mask_shift[0]`` stuck at 1, 105, bit 19 of
  the codeword counter, and 108, the result scan's reset: the three known
  survivors of ``giau_pacd``, each caught by a unit bench
  (``frozen_bit_packed``, ``codeword_count_bit19``, ``scan_not_reset``).

The 1g10 grade after the derivative (run 12f)
---------------------------------------------

``make signoff THREADS=8`` of the 1g10 grade at 84bcc3d, from an empty
build folder, gave **SIGNOFF PASS giau_pacd**, 29 passed, record 16 of 16
against release 1.0's rows, and all 9 target scripts passed, ``check-views``
(3 passed) and ``scan-shift`` (33 passed) among them with the scripts of
d779391.

The 1g25 grade after the derivative (run 12g)
---------------------------------------------

``make signoff GRADE=1g25 THREADS=8``, started at a3e8f7f on a new machine
with an empty build folder (the commits made while it ran touched only
tests, CI and documents), gave **SIGNOFF PASS giau_pacd-1g25**, 29 passed (record
16 of 16 against run 11a's rows), and all 10 target scripts passed,
``check-views``, ``scan-shift`` and ``lef-pins`` among them. The whole make
call, synthesis and both grades' layouts included (``lef-pins`` builds the
1g10 grade's views), took 1,385 s; the sign-off run itself 815 s. Memory
sampled every 30 s peaked at 23.5 GB.

Its figures equal run 11a's to the digits that sign-off prints: setup
+13.9 ps at SS (``m_axis_tready`` to ``clockgate$_60/ENA``), hold +7.8 ps at
FF (``u_control.bit_index_q[3]`` to a leaf flop's SI), static IR 1.903% on
VDD and 1.492% on VSS, 41.39 mW at SS, 74,643 placed cells, 649,504 um of
wire, and 14 exceptions on 1,576 ends. Both released grades therefore still
give SIGNOFF PASS after the derivative's commits (runs 12f and 12g).

CI trial with the derivative's steps (run 12h)
----------------------------------------------

``.ci/run`` from a fresh clone of fe3d3fd, with an empty HOME and an empty
build folder, at 8 threads, gave 36 passed, 0 failed, exit 0, in 3,282 s (55
minutes), while the two DRC draws below ran beside it on 4 more cores. The
derivative's steps took 797 s of it: ``signoff run --only
lock,design,bench,coverage,mutants`` 324 s, the flow through detailed
routing 216 s, ``--early`` 228 s, the floorplan check 4 s and the final
equivalence proof 25 s. The pair order proof took 176 s and its two fault
cases 18 s. CI itself had passed on a3e8f7f in 2,673 s, before the
derivative's coverage and mutants and the pair order proof were added.

More DRC draws on the derivative (runs drcs2s2 and drcs2s3)
-----------------------------------------------------------

``make finish gds VARIANT=s2 THREADS=8`` at fe3d3fd rebuilt the
derivative's layout from the inputs of run 12e (138,554 cells; the flow
took 242 s). ``signoff run signoff/giau_pacd_s2.toml -D
layout=build/giau_pacd_s2 --only drc --seed N -j 4`` with seeds 2 and 3
passed, each on 105 of the die's 522 windows (1,322 s and 1,253 s).
Windows repeat between draws and sign-off does not say which it drew, so
the number of distinct windows checked is not known.

