Run 7: SRAM and leaf clock gates, and a grid sized from its currents
====================================================================

Run 6 passed every sign-off check but the static IR drop, which read 4.44% on
VDD and 7.37% on VSS at the 50 um bump points (run ir_snap1), worst at the two
ingress SRAMs. Its power report gave two causes. The Liberty model of every
SRAM books 1.345 pJ at each edge of its clock pin whatever the access, so the
12 macros, clocked on every cycle, drew about 35 mW of the 65.5 mW workload
power, and each ingress SRAM drew 3.09 mW. Each macro also took its current
through M4 supply pins tapped only where three M5 straps crossed them, through
single V4 cuts. Run 7 is the sequence of layouts below, each built with
``make gds`` at 8 threads and judged by sign-off on a copy of its files.

==========  =======================================================  ==========
Layout      Change                                                   Commit
==========  =======================================================  ==========
7a          a clock gate in every SRAM wrapper, enabled on the       b97c49c
            macro's accesses, 2.7 um M5 straps over the macros
            with two-bar V4 vias, 2 um M8 and M9 straps at 6 um,
            and the SRAM gates hung on the tree once it is built
7b          the leaf state flops in five groups, each on its own     8498056
            gate, behind the decoder gate
7c          the leaf gates fed from ``core_clk`` with the decoder    672aee6
            enable folded into theirs
7d          two columns of cuts in the SRAM grid's M5 to M8 stacks   c7bab93
==========  =======================================================  ==========

Layout 7a was built on the RTL of 7f70456, whose design files equal those of
b97c49c.

SRAM clock gates
----------------

Each SRAM wrapper now holds a gate enabled by the macro's ``ce_in``, with
``scan_en`` as its test enable. The bench counts the macro clock edges of
each SRAM against its access cycles and checks that every consumer takes
read data on the edge after the read. Over the bench's workload run (16
codewords, 13,436 cycles) the ingress SRAMs are clocked on 7.6% of the
cycles, the bank SRAMs on 2.4 to 32.5% and the decision SRAMs on 30.5%. The
macro power of the Liberty models fell from 35.3 mW (run 6) to 9.4 mW (7a),
before the limits' added macro power.

The tree builder would put the gated SRAM clock pins on a tree of their own,
clocked far ahead of the flops. The clock tree step therefore takes each
SRAM gate off its net before the tree is built and, after it, hangs the gate
in front of the macro's pin on the tree net whose arrival, plus the gate's
fitted delay (about 62 ps and 0.2 ps/um), lands the pin nearest the flops'
median arrival.

Grid
----

The macro grid has M5 straps of 216 nm at a 2.7 um pitch over every SRAM,
so that each crossing of an M4 supply pin takes the kit's wide power via of
two bar cuts. M8 and M9 carry only power and now have straps of 2 um at a
6 um pitch (a third of each layer a net, against 15% before), which lowers
their effective sheet resistance from 2.7 to 1.2 ohm a square. The bumps
stay where the package places them, 50 um apart for each rail. The
specification gives the current budget.

Leaf state gates
----------------

The clock gating report of layout 7a showed that synthesis had left 3,255
flop bits holding through a multiplexer, 2,889 of them in the leaf state,
which the choice logic rewrites at every step and synthesis takes no enable
from. The RTL now groups the leaf state by the condition that writes it and
gates each of the five groups. With the gates behind the decoder gate (7b)
the tree grew from 8 to 10 levels, and the flow's routed report gave 358.3
ps insertion, 56.6 ps skew at SS and 4.0 ps of hold at FF. Fed from
``core_clk`` with the decoder enable folded in (7c), the flops sit one gate
deep. The hold multiplexer bits fell from 3,255 to 778.

M7 width rule
-------------

Sign-off of 7c failed only ``drc``:

.. code-block:: none

   FAIL  drc          3 of 4 items passed, 1784 s
           fail rule/M7.W.3: 166 of 'M7 horizontal width may not be an even
           integer multiple of its minimum width' at (166.57, 107.93) ...

The SRAM grid's stacks from its 216 nm M5 straps to M8 took three columns of
cuts, which leaves M7 landings 192 nm wide, six times the 32 nm minimum. With
two columns (7d) the deck found no marker in the same 84 windows, nor in two
other draws of 84 (runs drc5s2 and drc5s3, ``--seed 2`` and ``--seed 3``).

Results
-------

Run 6 is the layout of b57a17e. Power is the workload power at SS with the
limits' added macro power (14.2 mW in all), IR drop is at the bump points,
and slack, insertion and skew are sign-off's or ``make clock-report``'s with
the sign-off parasitics, except where marked "flow", which are the flow's own
routed report.

========================  ===========  ===========  ===========  ===========  ===========
Figure                    6            7a           7b           7c           7d
========================  ===========  ===========  ===========  ===========  ===========
Workload power (mW)       65.5         40.43        37.40        37.77        37.80
IR drop VDD / VSS (%)     4.44/7.37    1.62/1.61    1.67/1.37    1.54/1.38    1.51/1.53
Setup at SS (ps)          +24.9        +17.5 flow   +29.3 flow   +29.5        +28.9
Hold at FF (ps)           +9.7         +9.7 flow    +4.0 flow    +8.9         +8.8
Insertion SS / FF (ps)    337.6/193.2  325.9/190.2  358.3/199.9  353.2/197.3  330.6/195.2
                                       flow         flow
Skew SS / FF (ps)         29.4/19.1    40.5/24.6    56.6/27.1    54.3/23.8    30.0/26.8
                                       flow         flow
Metric loop (ps)          +50.4        not run      not run      +48.5        +59.2
Placed cells              74,727       76,226       71,914       71,595       72,422
DRC markers               0            not run      not run      166          0
========================  ===========  ===========  ===========  ===========  ===========

The power runs of 7a and 7b are pw_g2b and pw_g3 (``--only power,ir``), the
sign-off runs of 7c and 7d are full4 and full5. The gates cut the workload
power by 42%, the leaf gates 2.7 mW of it (7a to 7c). Layouts 7c and 7d
differ only in the SRAM grid's via stacks, yet insertion and skew moved by
up to 24 ps, since every stage after the grid was built again.

Where the drop accrues
----------------------

``make ir-paths`` follows the worst path of each rail through the ir check's
segment currents and voltages and splits its drop by metal and via level.
Run 6's figures come from the same script at commit ea4125f, before its cut
mapping was corrected for the via arrays of the new mesh, on run ir_snap1.

=========  ===========  ===========  ===========  ===========
Level (%)  6 VDD        6 VSS        7d VDD       7d VSS
=========  ===========  ===========  ===========  ===========
M1         -            -            3.8          22.3
V1         -            -            0.4          0.1
M2         -            -            3.7          0.0
V2         -            -            1.7          0.5
M3         -            -            0.0          0.0
V3         -            -            2.6          0.8
M4         -            -            0.0          0.0
V4         7.5          5.2          1.8          0.6
M5         -            22.4         52.1         41.9
V5         7.0          -            3.4          3.5
M6         -            14.8         0.0          0.0
V6         4.9          -            2.4          2.4
M7         -            -            0.0          0.0
V7         5.2          -            2.5          2.6
M8         36.9         2.3          7.0          15.2
V8         2.6          -            0.8          2.3
M9         10.2         34.1         18.0         7.7
SRAM pins  25.7         16.9         0.0          0.0
total mV   27.99        46.41        9.50         9.42
=========  ===========  ===========  ===========  ===========

A dash marks a level that the earlier script did not list. Together those
hold none of run 6's VDD drop and 4.3% of its VSS drop. Before, the drop sat
in M8 and M9, the SRAM pins and the V4 to V8 stacks. Now the worst points
are clock buffers in the core, not SRAMs. M5 takes 42 to 52% of a drop that
is a third to a fifth of run 6's, M1 takes 22% on VSS, and no level above M5
takes more than 18%.

Report checks
-------------

``tests/report_faults.sh`` ran on layout 7c with the SPEFs of its sign-off
run and passed all 9 cases. Among them, the clock report and the metric loop
were given a SPEF with every tenth net left out, and both failed as they
must, naming the unannotated nets of the tree and of the worst paths. On the
full SPEF the 459 unannotated drivers of the design are 448 SRAM read-data
bits and 11 input ports that nothing reads, none of them on a reported path
or in the tree.

Not checked
-----------

The SRAM power is the Liberty model's plus the limits' added power, both
estimates, since the kit's SRAM models are typical only. The DRC deck ran on
three draws of 84 of the die's 416 windows.
