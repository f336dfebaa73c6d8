Run 10: the 1.25 GHz grade
==========================

Run 10 builds the same macro with ``core_clk`` at 800 ps (1.25 GHz), as the
grade ``1g25`` beside the 1.1 GHz grade ``1g10``. The RTL, the outline, the
pins and the macro placement are those of release 1.0. Only the
constraints' ``core_clk`` period and the bounds that follow it change, so
both grades build from one set of files (commit 2951bb4):

- ``make GRADE=1g25`` builds in ``build/giau_pacd-1g25``; ``GRADE=1g10``, the
  default, builds in ``build/giau_pacd``. Each grade's flow and sign-off get
  the period from ``CORE_PERIOD_PS`` (909 or 800 ps), which the constraints
  read: the ``core_clk`` period, the scan port budgets of a quarter period
  and the crossing and reset bounds of one period. The port budgets in
  picoseconds, the uncertainties, the derates and ``fab_clk`` are the same.
- Sign-off names the grade ``giau_pacd-1g25`` through ``-D grade=1g25``,
  which includes ``signoff/grades/1g25.toml`` with its name and the modes'
  period.
- With the constraints changed to read the period, the ``1g10`` flow
  rebuilt release 1.0's synthesized netlist, placement, clock tree, routed
  DEF and final netlist bit for bit (run 10a, 8 threads), and did so again
  with the pin map of run 10d. A first try with
  global and detailed routing in two sessions gave a routed DEF that
  differed by up to 1 ps of slack; the route stage now runs both in one
  session again, as release 1.0 did, and ``make global-route`` runs the
  first half on its own to judge a change.

Every stage summary now sorts the failing setup ends at SS by class, from
the start and end register of the worst path to each end (not by tracing
the choice logic, which ``make metric-loop`` does):

=================  ==============================================================
Class              Worst path to the end
=================  ==============================================================
loop_metric,       metric loop: from a penalty, metric or valid register into a
loop_valid,        trellis metric, a valid bit, a leaf state field or a stage
loop_state,        pointer
loop_pointer
leaf_datapath      from a leaf state field other than the penalties into leaf
                   state: the leaf units' own f and g datapath
control_fanout     from a control unit register: the leaf-op and bit-index
                   fan-out across the leaf units
sram               to or from an SRAM pin
port               to or from a port
crossing           between ``core_clk`` and ``fab_clk``
other              the rest (tree engine, traceback, reset)
=================  ==============================================================

Baseline (run 10b)
------------------

The baseline is the RTL and flow of release 1.0 at 800 ps with SLVT barred
(``make global-route GRADE=1g25 SLVT_CAP_PCT=0``, 8 threads, 4 min 20 s),
with the pins where the pin placer set them for this netlist. Synthesis at
800 ps gave 63,242 cells (61,738 at 909 ps) with 11,062 registers.
Placement times ideal clocks after design repair only; the clock tree and
global routing stages time propagated clocks and repair setup and hold at
both corners.

.. list-table:: Run 10b, failing setup ends at SS, count and worst slack (ps)
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree, repaired
     - Global route, before repair
     - Global route, repaired
   * - loop_metric, loop_valid, loop_pointer
     - 0
     - 0
     - 0
     - 0
   * - loop_state
     - 20, -31.2
     - 0
     - 0
     - 0
   * - leaf_datapath
     - 102, -59.0
     - 0
     - 96, -43.2
     - 0
   * - control_fanout
     - 14, -42.4
     - 0
     - 131, -56.1
     - 0
   * - sram, port, crossing
     - 0
     - 0
     - 0
     - 0
   * - other
     - 3, -4.3
     - 0
     - 7, -27.9
     - 0
   * - Worst setup at SS / hold at FF
     - -59.0 / not timed
     - +2.4 / +6.6
     - -56.1 / -9.2
     - +18.1 / +8.3
   * - Cells, SLVT share
     - 68,303 placed
     - 74,101, 0%
     - 74,101, 0%
     - 75,462, 0%

At 909 ps the same flow left no failing end at placement, 5 ends of the
leaf datapath (worst -25.4 ps) and 8 of the control fan-out (-13.4 ps) on
the global routes before repair, and none after it.

The failing ends at 800 ps are the leaf units' datapath (from the LLR
fields ``l8`` and ``l16`` into ``pen0``, ``pen1``, ``l2`` and ``l8``) and the
control unit's fan-out (``leaf_op_q`` and ``bit_index_q`` copies into every
leaf's state). The metric loop has 20 ends at placement, from the penalty
fields into the leaf state, and none after repair. Both large classes are
wire-heavy on the global routes, where the control fan-out grows from 14 to
131 ends. The repair at the clock tree and on the global routes, with SLVT
still barred, closed every class.

First layout and sign-off (run 10c)
-----------------------------------

The baseline's flow, routed with SLVT allowed under the cap, used none and
kept +27.5 ps at SS on the flow's extraction. A whole sign-off run on it
(``make signoff GRADE=1g25``, 45 minutes) gave SIGNOFF FAIL with 26 checks
passed: setup +35.8 ps, hold +8.3 ps, metric loop +67.7 ps. Two failures
came from the configuration, and one from the pins:

- ``power`` failed, and ``ir`` could not run, because sign-off ran the
  workload with ``core_clk`` at the bench's default period of 909 ps. The
  grade's configuration now gives the workload ``+period_ns=0.8``. On the
  same layout ``--only power,ir`` then passed (run pw1g25): 41.1 mW and
  1.59% drop.
- ``make lef-pins`` failed with 186 of the 225 signal pins elsewhere than in
  release 1.0: the pin placer orders the south and stream pins by the
  synthesized netlist, which the period changes. ``flow/pin_map.tcl``,
  written by ``scripts/write_pin_map.py`` from release 1.0's floorplan DEF,
  now places every signal pin in every grade with ``place_pin``. The
  ``1g10`` grade's layout stays bit for bit that of release 1.0 with it.

The grade's layout (run 10d)
----------------------------

With release 1.0's pins the 1g25 netlist places worse. The AHB, stream and
scan pins no longer sit where this netlist would have them, and the
traceback's egress packing (``mask_shift`` into ``word``) joins the failing
ends:

.. list-table:: Run 10d, failing setup ends at SS, count and worst slack (ps)
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree, repaired
     - Global route, before repair
     - Global route, repaired
     - Routed
   * - loop_state
     - 3, -16.6
     - 0
     - 0
     - 0
     - 0
   * - loop_pointer
     - 5, -11.5
     - 0
     - 0
     - 0
     - 0
   * - leaf_datapath
     - 214, -82.5
     - 0
     - 51, -29.9
     - 0
     - 0
   * - control_fanout
     - 13, -64.1
     - 0
     - 36, -24.3
     - 0
     - 0
   * - port
     - 1, -2.5
     - 0
     - 0
     - 0
     - 0
   * - other (traceback packing)
     - 46, -79.4
     - 0
     - 0
     - 0
     - 0
   * - Worst setup at SS / hold at FF
     - -82.5 / not timed
     - +12.7 / +6.0
     - -29.9 / -19.9
     - +11.8 / +8.2
     - +16.4 / +7.1
   * - Cells, SLVT share
     - 68,192 placed
     - 72,955, 6.2%
     - 72,955, 6.2%
     - 74,643, 2.5%
     - 74,643, 2.5%
   * - core_clk insertion / skew at SS
     - ideal
     - 365.1 / 35.6
     - 374.7 / 49.1
     - 374.5 / 49.0
     - 342.7 / 40.8

The repair at the clock tree missed setup without SLVT, so the flow freed
SLVT for 220 cells under the 20% cap, as the first lever asks. The clock
tree stage ended with 4,508 SLVT cells (6.2%) and +12.7 ps; the repair on
the global routes then took back 2,659 of them where it sized cells down,
leaving 1,849 (2.5%). The routed layout keeps +16.4 ps at SS and +7.1 ps at
FF on the flow's extraction, with no router violation. The clock figures on
global routes are the flow's estimates; on the routed layout with sign-off's
parasitics the clock report gives 344.0 ps insertion and 44.7 ps skew at SS.

Levers
------

The order follows the baselines. Only the first lever was taken, by the
flow itself:

- SLVT in repair: 1,849 SLVT cells (2.5% of 74,643), under the flow's cap of
  20% and the specification's 28% (``make slvt-share``). On the release
  layout with sign-off's parasitics (``make slvt-cost``,
  ``runs/reports/1g25/slvt_cost_*.rpt``) they add 0.154 mW of leakage at SS
  (2.055 against 1.902 mW with every SLVT cell swapped for its LVT twin,
  macros included) and 0.016 mW at FF, buy 18.9 ps of setup at SS, and move
  worst hold at FF by +0.09 ps, so they cost no hold margin.
- Placement regions, bounds or channel widths: not tried. The wire-heavy
  classes (leaf datapath, control fan-out) close in repair at every stage.
- RTL: unchanged. The rate stays 771 cycles a codeword.
- The clock tree: the same script and skew bound (30 ps) as release 1.0. The
  useful skew that repair takes stays within the caps: 344.0 / 207.4 ps
  insertion and 44.7 / 28.9 ps skew at SS / FF (``make clock-report``).

No end failed after detailed routing, on the flow's extraction or at
sign-off, so no ECO on the routed database was needed, and the flow still
has no ECO stage.

What limits the grade
---------------------

The grade meets every target with little to spare in three places, all
from the release run (run 11a):

- Setup at SS: +13.9 ps. The worst paths run from ``m_axis_tready`` to
  the enables of the traceback's clock gates. The 410 ps port budget counts
  from the mean register arrival (321 ps), and a gate's clock pin arrives
  about 105 ps earlier (217 ps), so the path has 390 ps less the gate's
  66 ps setup (sign-off's ``timing/func/SS/setup.rpt``).
- Static IR drop on VDD: 1.90% against 2%, the macros with the limits'
  added powers drawing 24.7 of the 41.4 mW.
- Hold at FF: +7.8 ps.
