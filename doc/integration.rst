Giau-PACD integration
=====================

Giau-PACD is delivered as ``giau_pacd``, one flat ASAP7 macro that holds the
decoder, its AHB-Lite slave and 12 SRAM macros (eight ``fakeram7_64x256``
banks, two ``fakeram_256x64`` decision SRAMs and two ``fakeram7_64x28``
ingress buffers). The decoder runs on ``core_clk`` at 1.1 GHz in speed grade
``1g10`` or at 1.25 GHz in grade ``1g25`` (see `Speed grades`_), and the
slave on ``fab_clk`` at 400 MHz; the two clocks are asynchronous to each
other. A derivative with two survivors a state, ``giau_pacd_s2``, has the
same ports, clocks and constraints on a larger outline with pins of its own
(see `Two-survivor derivative`_). Except in `Speed grades`_ and
`Two-survivor derivative`_, the figures of this guide are those of
``giau_pacd``'s 1g10 grade.
The routed block holds |cell_count| cells. Its signals are routed on M2 to
M7, while M8 and M9 carry only the supply mesh, whose straps are the VDD and
VSS pins. The ports and registers are described in :doc:`interface`, and
the decoding rule and the floorplan in :doc:`specification`.

Speed grades
------------

The macro comes in two speed grades, built from the same RTL, outline, pins
and macro placement by the same flow. Only the ``core_clk`` period and the
bounds that follow it differ, so a grade is swapped at the top level without
touching the floorplan or the routing to the pins.

``make views`` builds the 1g10 grade's views in ``build/giau_pacd/views``,
and ``make views GRADE=1g25`` the 1g25 grade's in
``build/giau_pacd-1g25/views``. The file names are the same in both.

What stays the same:

- The footprint, the 225 signal pins with their layers, shapes and
  positions, VDD and VSS on M8 and M9, and the metal obstructions.
  Every grade places its pins from one pin map (``flow/pin_map.tcl``, taken
  from release 1.0), and ``make lef-pins`` compares the two abstracts (0
  differences in run 11a).
- The port budgets in picoseconds (360, 410 and 1250 ps), the uncertainties,
  the derates, ``fab_clk`` at 400 MHz, the shift mode at 100 MHz, the
  supply bumps and the rate of 771 cycles a codeword.

What changes:

=================================  ======================  ======================
Figure                             1g10 (run 8)            1g25 (run 11a)
=================================  ======================  ======================
core_clk period                    909 ps                  800 ps
Scan port budget on core_clk       227.25 ps               200 ps
Reset and crossing bounds          909 ps                  800 ps
core_clk mean arrival, SS / FF     288.1 / 168.0 ps        296.6 / 174.9 ps
core_clk insertion, SS / FF        330.6 / 195.2 ps        344.0 / 207.4 ps
core_clk skew, SS / FF             30.0 / 26.8 ps          44.7 / 28.9 ps
fab_clk mean arrival, SS / FF      197.4 / 115.6 ps        187.0 / 110.7 ps
Setup at SS, hold at FF            +28.9 / +8.8 ps         +13.9 / +7.8 ps
Workload power at SS               37.8 mW                 41.4 mW
Static IR drop, VDD / VSS          1.51% / 1.53%           1.90% / 1.48%
Placed cells                       72,422                  74,643
Threshold mix, RVT / LVT / SLVT    81.5% / 18.5% / 0%      72.9% / 24.6% / 2.5%
Leakage at SS, macros included     1.83 mW                 2.07 mW
=================================  ======================  ======================

- Timing models: each grade has its own Liberty views, written from its own
  routed design at its own period. Use the pair of the grade that you
  place; the arcs of the 1g25 grade are not those of the 1g10 grade scaled.
- Constraints: the mode SDCs in the views carry the grade's period at their
  head (``set ::CORE_PERIOD_PS``). The block's own constraints read
  ``CORE_PERIOD_PS`` and stop if it is not set.
- Power: the 1g25 grade draws about 10% more at the workload, and its
  1,849 SLVT cells add about 0.15 mW of leakage at SS (``make slvt-cost``).
  Size the top's grid for the grade with the higher current, and run the IR
  analysis again with your bump points.
- Clock entry: the mean arrival moves by 8.5 ps at SS and 6.9 ps at FF, so
  the neighbours' clocks must follow the grade's figure.

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left corner. The
core lies 2.16 um inside it on every side.

=====  ==================  ==========
Box    Size (um)           Area (um2)
=====  ==================  ==========
Die    251.424 x 157.140   39,509
Core   247.104 x 152.820   37,762
=====  ==================  ==========

The 225 signal pins stand on the west (35), east (35) and south (155) edges,
and none on the north edge. The stream pins are on M4 in the middle band
between the two bank rows (y from 51.12 to 106.02 um). Each stream interface
is placed as one group in the order of the table with y ascending, so bit 0
of a bus is its southernmost pin, and the pin placer chooses where the group
sits in the band. The other pins are on M5 in the gap of the south bank row
(x from 107.108 to 133.056 um). Only ``core_clk`` has a fixed place there.
The pin placer orders the rest to shorten their wires, so take each position
from the LEF abstract.

======================  ===  ====  =====  =====  =============================================
Pin                     Dir  Bits  Edge   Layer  Order along the edge
======================  ===  ====  =====  =====  =============================================
s_axis_tdata[31:0]      in   32    west   M4     first of the west group, bit 0 to the south
s_axis_tlast            in   1     west   M4     above s_axis_tdata[31]
s_axis_tvalid           in   1     west   M4     above s_axis_tlast
s_axis_tready           out  1     west   M4     last of the west group, northernmost
m_axis_tdata[31:0]      out  32    east   M4     first of the east group, bit 0 to the south
m_axis_tlast            out  1     east   M4     above m_axis_tdata[31]
m_axis_tvalid           out  1     east   M4     above m_axis_tlast
m_axis_tready           in   1     east   M4     last of the east group, northernmost
core_clk                in   1     south  M5     fixed at x = 125.712 um, the die centre
fab_clk                 in   1     south  M5     pin placer
core_rst_n              in   1     south  M5     pin placer
fab_rst_n               in   1     south  M5     pin placer
ahb_hsel                in   1     south  M5     pin placer
ahb_haddr[11:0]         in   12    south  M5     pin placer
ahb_htrans[1:0]         in   2     south  M5     pin placer
ahb_hwrite              in   1     south  M5     pin placer
ahb_hsize[2:0]          in   3     south  M5     pin placer
ahb_hwdata[31:0]        in   32    south  M5     pin placer
ahb_hready              in   1     south  M5     pin placer
ahb_hreadyout           out  1     south  M5     pin placer
ahb_hrdata[31:0]        out  32    south  M5     pin placer
ahb_hresp               out  1     south  M5     pin placer
scan_en                 in   1     south  M5     pin placer
scan_in[31:0]           in   32    south  M5     pin placer
scan_out[31:0]          out  32    south  M5     pin placer
======================  ===  ====  =====  =====  =============================================

Bits 31 to 24 of ``s_axis_tdata``, ``ahb_haddr[1:0]`` and ``ahb_htrans[0]``
are not read by the logic.

Clock entry
-----------

``core_clk`` enters on M5 at the centre of the south edge (x = 125.712 um,
on the nearest track), in the gap that the south bank row leaves for the
clock entry and the AHB slave. ``fab_clk`` enters on M5 in the same gap.
The periods are 909 ps on ``core_clk`` (800 ps in the 1g25 grade) and
2500 ps on ``fab_clk`` in the functional mode, and 10 ns on both in the shift mode. Both trees are built
from LVT buffers without inverters. The clock gate of each SRAM hangs from
the tree net whose arrival brings the SRAM clock pin closest to the median
arrival of the flops at SS, so the SRAM clock pins are balanced with the
flops. On ``core_clk`` the insertion delay must stay at or below 380 ps and
the skew at or below 60 ps at both corners. The table gives the figures of
the release run. The mean arrival is sign-off's, midway between the early
and late edge at the registers, and is the reference of the port budgets.
The insertion delay and skew are ``make clock-report``'s, over the late
rising edge at every flop and SRAM clock pin with the 5% derates of the
constraints and the sign-off parasitics. The skew is the wider of the
spreads of the early and the late edge. The limits bind ``core_clk`` alone;
the clock report gives ``fab_clk``, which reaches 674 flops and no SRAM,
without a limit. Its figures were made on the release run's layout and
parasitics by the clock report of a later commit (``runs/r09_after_release.rst``).

=============================  ===================  ===================  ==================  ==================
Figure (ps)                    core_clk, SS         core_clk, FF         fab_clk, SS         fab_clk, FF
=============================  ===================  ===================  ==================  ==================
Mean arrival at the registers  |core_mean_ss|       |core_mean_ff|       |fab_mean_ss|       |fab_mean_ff|
Insertion delay                |core_insertion_ss|  |core_insertion_ff|  |fab_insertion_ss|  |fab_insertion_ff|
Skew                           |core_skew_ss|       |core_skew_ff|       |fab_skew_ss|       |fab_skew_ff|
=============================  ===================  ===================  ==================  ==================

Port budgets
------------

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock port, because the constraints refer each delay
to the register whose arrival lies nearest that mean. You must therefore
clock each neighbour so that its registers see the edge at the mean arrival
given above. Every input is driven by a ``BUFx2_ASAP7_75t_R`` (the clock
ports too), and every output drives 4 fF, the AHB outputs 10 fF. The clock
uncertainty is 27 ps for setup and 8 ps for hold on ``core_clk``, and 75 ps
and 8 ps on ``fab_clk``. On-chip variation is a derate of 5% on cell and net
delays, and of 10% on the SRAM cells.

The minimum delay is 0 ps on every port, in both directions. The neighbour
may therefore change its outputs at the edge, and its own capture needs no
hold time past the edge. The maximum delay is the neighbour's share of the
period. On an input it covers the neighbour's launch and the wire, and on an
output the wire, the neighbour's logic and its setup.

=================================  ========  ===========  ==========================
Ports                              Clock     Maximum      Neighbour
=================================  ========  ===========  ==========================
s_axis_* (ingress)                 core_clk  360 ps       demapper, adjacent
m_axis_* (egress)                  core_clk  410 ps       MAC buffer, adjacent
ahb_*                              fab_clk   1250 ps      bridge across the die
scan_en, scan_in[29:0],            core_clk  227.25 ps    tester path, a quarter
scan_out[29:0]                               (200 ps in   period
                                             1g25)
scan_in[31:30], scan_out[31:30]    fab_clk   625 ps       tester path, a quarter
                                                          period
=================================  ========  ===========  ==========================

The reset pins carry no budget and assume nothing of their source. Each is
bounded to one core period (909 ps, 800 ps in the 1g25 grade) from the pin
to the first stage of its synchronizer, without clock latency and without a
hold check. The crossings between the two clocks are bounded to one core
period in the same way.

At sign-off the block closes with these worst slacks.

=======  ==================  ==================  ==================  ==================
Mode     Setup at SS (ps)    Hold at SS (ps)     Setup at FF (ps)    Hold at FF (ps)
=======  ==================  ==================  ==================  ==================
func     |func_setup_ss|     |func_hold_ss|      |func_setup_ff|     |func_hold_ff|
shift    |shift_setup_ss|    |shift_hold_ss|     |shift_setup_ff|    |shift_hold_ff|
=======  ==================  ==================  ==================  ==================

Supplies
--------

VDD and VSS are pins on M8 and M9 only. Both layers carry a mesh of 2 um
straps, VDD and VSS alternating 1 um apart, so each net covers a third of
each layer. Stacked vias join the mesh to the M5 straps, which reach the M6
straps and the M1 and M2 cell rails. The abstract has no obstruction on M8
or M9, so that your grid can land on the straps.

=====  ==========  ==========  ============  ======================
Layer  Direction   Width (um)  Pitch (um)    Role
=====  ==========  ==========  ============  ======================
M8     horizontal  2.0         6.0 per net   supply pins, mesh
M9     vertical    2.0         6.0 per net   supply pins, bump feed
=====  ==========  ==========  ============  ======================

The IR figure assumes a flip-chip bump array above the block with one bump
of each rail on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um and VSS offset
by half a pitch in both directions. That gives 15 bumps a rail over the die.
Each bump feeds the M9 strap of its net nearest to its centre, at most 3 um
away, at the points below. If your package places the bumps elsewhere, the
IR figure does not hold, and the analysis must be run again with your points
as its power sources.

=====  ========================================  ===============
Rail   x of the fed M9 strap (um)                y (um)
=====  ========================================  ===============
VDD    24.16, 72.16, 126.16, 174.16, 222.16      25, 75, 125
VSS    51.16, 99.16, 147.16, 201.16, 249.16      50, 100, 150
=====  ========================================  ===============

The analysis runs at SS with the workload's power, |power_total| mW in all.
It takes each SRAM's power from its Liberty model, which books 1.345 pJ at
every clock edge, and adds 1.5 mW per ``fakeram7_64x256``, 0.8 mW per
``fakeram_256x64`` and 0.3 mW per ``fakeram7_64x28``, 14.2 mW for the 12
macros. The static IR drop is |ir_vdd| % on VDD and |ir_vss| % on VSS,
against a limit of 2% of the supply on each rail.

Resets
------

Each domain has an active-low reset pin, which may change at any time and
enters the domain through a two-flop synchronizer. No ASAP7 scan flop has an
asynchronous reset, so assertion is synchronized as well as release, and
both clocks must run while either reset is active. The synchronized reset
closes the domain's port registers first and holds the logic behind them
from one cycle later. No reset pin gates a port directly, so a reset edge
never makes an output glitch.

==========  ========  ==========================================================
Pin         Domain    At the ports, with the other domain running
==========  ========  ==========================================================
core_rst_n  core_clk  ``s_axis_tready`` and ``m_axis_tvalid`` fall at most three
                      ``core_clk`` edges after the pin falls, and a word offered
                      on the egress is dropped. After the pin rises the ingress
                      takes the first beat of a new codeword from the fourth
                      edge on, or from the sixth while a mask is held (`Revision
                      1 of release 1.3`_). The AHB slave keeps answering, and
                      STATUS.CORE_RESET shows the reset.
fab_rst_n   fab_clk   The pin must stay low for at least 8 ``fab_clk`` cycles.
                      The AHB registers return to their reset values. A
                      transfer whose address phase is sampled from the third
                      ``fab_clk`` edge after the pin falls to the second after
                      it rises has no effect and is answered with ERROR,
                      whatever the core reset does. It is held with
                      ``ahb_hreadyout`` low until the domain leaves reset, or
                      for one cycle while the core is in reset too. With no
                      transfer pending, ``ahb_hreadyout`` stays high. The
                      streams keep running.
==========  ========  ==========================================================

After a core reset the core takes its last committed mask back by itself
while the fab domain holds one (`Revision 1 of release 1.3`_). With no mask
held the staged mask is all frozen, and software must commit the mask. At
power-up both resets must be active together for at least 8 ``fab_clk``
cycles, and the bus master must not address the slave before ``fab_rst_n``
has risen. The full rules are in :doc:`interface`, section Resets.

Scan
----

Every flop is an ``SDFH`` rising-edge scan flop, and every clock gate an
``ICG`` cell whose test enable is ``scan_en``. The 32 chains are stitched in
placement order and cut to near-equal lengths within each domain, at most
540 flops against a limit of 600. No chain crosses a domain or ends on the
first stage of a synchronizer. A chain links ``QN`` to ``SI``, so it may
invert, and the chain walk of ``make scan-shift`` lists the length and
polarity of every chain.

=======  ========  ===============================  ===================
Chains   Domain    Ports                            Flops a chain
=======  ========  ===============================  ===================
0 to 29  core_clk  scan_in[29:0], scan_out[29:0]    |scan_core_length|
30, 31   fab_clk   scan_in[31:30], scan_out[31:30]  |scan_fab_length|
=======  ========  ===============================  ===================

In the shift mode both clocks run at 10 ns (100 MHz) and ``scan_en`` is
held high, so every flop loads its scan input and every clock gate is open.
Every signal port but the resets then has a quarter period (2500 ps) each
way, against ``fab_clk`` for the AHB ports and chains 30 and 31, and against
``core_clk`` for the stream ports, ``scan_en`` and chains 0 to 29. The reset
pins and the crossings keep their 909 ps bounds. The shift check simulates
the routed netlist at 10 ns with both resets high and ``scan_en`` raised
before the first shift edge. In the functional mode ``scan_en`` is held low
at sign-off, but the layout flow leaves it free so that the shift paths are
repaired as well.

Views
-----

``make views`` writes the hand-off set into ``build/giau_pacd/views``
(``make views GRADE=1g25``: ``build/giau_pacd-1g25/views``). Each
Liberty view and its SPEF are written in a session that loads one corner
only, because with both loaded the fast view would take the slow
clock-to-output and hide hold misses at the top.

=======================  =========================================================
File                     Content, and how it is made
=======================  =========================================================
giau_pacd.gds            routed DEF merged by KLayout with the cell layouts of the
                         three thresholds. The SRAMs have no layout in the kit and
                         stay empty cells of their masters' names.
giau_pacd.lef            abstract of the routed design with the outline, the
                         signal pins, VDD and VSS on M8 and M9, and obstructions
                         over the whole die on M1 to M7. It is written in the SS
                         session with the clock ports marked as clocks.
giau_pacd_ss.lib,        timing model of the routed design with its extracted
giau_pacd_ff.lib         parasitics, from the functional constraints without the
                         driving cells and with ``scan_en`` free
giau_pacd.v              final netlist, written after routing without fillers
                         and tap cells
giau_pacd_ss.spef,       parasitics extracted from the routed design with the
giau_pacd_ff.spef        kit's extraction rules
giau_pacd_func.sdc,      copies of the block's sign-off constraints of each mode,
giau_pacd_shift.sdc      with the grade's ``core_clk`` period set at their head
=======================  =========================================================

The Liberty arcs count from the edge at the clock port, so they hold the
block's insertion delay. Because the model keeps ``scan_en`` free, it holds
the shift paths beside the functional ones. Both mode SDCs source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which refers each budget
to the mean register arrival. You must provide that file or replace the
calls before you read the SDCs in your own tools.

``make check-views`` holds the views to the routed design. It checks the
abstract against the routed DEF for the outline, the direction, layer and
shape of every signal pin, VDD and VSS on M8 and M9, and the obstructions.
At each corner it then times the flat netlist with its SPEF and the model
in a wrapper, under the constraints the model was written from, and
compares them port by port on at least one bit of every bus and every
single-bit port but the resets. The values compared are the setup and hold
requirement at each input, the latest and earliest output arrival, the
minimum period of each clock port and the pin capacitances.

A timing value of the model may be optimistic by at most 2 ps and
pessimistic by at most 10 ps, and a pin capacitance may differ by 0.02 fF or
2%, whichever is larger. The pessimistic allowance is wider because the
model writer gives the AO and OA cells longer maximum and shorter minimum
delays than the timer of the flat design does. A pessimistic arc costs
margin at the top but hides no violation. The worst timing difference is
|views_ss| at SS and |views_ff| at FF.

Two-survivor derivative
-----------------------

``giau_pacd_s2`` is the decoder with two survivors a state (``SURV = 2``, 32
paths), delivered as a separate flat macro. It has the ports, registers,
clocks, modes, SRAMs, instance names and constraints of ``giau_pacd``'s 1g10
grade, and it runs ``core_clk`` at 909 ps only. Its outline, pins, bumps and
clock tree differ. It takes more cycles a codeword, and it reaches a lower
frame-error rate (:doc:`specification`, section Frame-error rate). The figures
below are those of run 12e (``runs/r12_s2_first_pass.rst``), which run 13a,
the release run of 1.2, repeated on the same layout. Its reports are in
``runs/reports/s2/``. A rebuild from the committed pin map gives a
layout whose DEF files are identical to run 12e's at every stage.

Outline
~~~~~~~

The outline is a rectangle with its origin at the lower left corner, and the
core lies 2.16 um inside it on every side, as in ``giau_pacd``. The die is
31% larger, and the cells and macros fill the core to 63.0% at the
floorplan. The routed block holds 138,554 cells. The abstract obstructs M1 to
M7 over the whole die, and VDD and VSS are pins on M8 and M9.

=====  ===================  ==========  ===================  ==========
Box    giau_pacd_s2 (um)    Area (um2)  giau_pacd (um)       Area (um2)
=====  ===================  ==========  ===================  ==========
Die    287.280 x 179.550    51,581      251.424 x 157.140    39,509
Core   282.960 x 175.230    49,583      247.104 x 152.820    37,762
=====  ===================  ==========  ===================  ==========

Pins
~~~~

The 225 signal pins have the names, directions, layers and edges of
``giau_pacd``'s pins, with 35 on the west edge, 35 on the east edge, 155 on
the south edge and none on the north edge. Their positions differ. They are
fixed by the pin map ``flow/pin_map_s2.tcl``, which holds the layer, centre
and size of every pin and which the floorplan sources in place of the pin
placer. A rebuild cannot move them. ``make lef-pins VARIANT=s2`` compares
the LEF abstract with the map and fails on any difference, and it runs among
the derivative's sign-off target scripts.

The table gives the centre of the first and the last pin of each group along
its edge. Every pin is 0.024 um wide along the edge and 0.084 um deep, and
most neighbouring pins stand 0.096 um apart. The stream pins keep the order of ``giau_pacd`` with y
ascending: ``tdata`` from bit 0, then ``tlast``, ``tvalid`` and ``tready``.
On the south edge the pin placer chose the order, which the map now fixes, so
take the position of each south pin from the map or the LEF abstract.

=========================================  =====  =====  ==============================
Pins                                       Edge   Layer  Centres along the edge (um)
=========================================  =====  =====  ==============================
s_axis_tdata[31:0], s_axis_tlast,          west   M4     y = 101.196 to 104.460
s_axis_tvalid, s_axis_tready
m_axis_tdata[31:0], m_axis_tlast,          east   M4     y = 59.052 to 62.316
m_axis_tvalid, m_axis_tready
ahb_* except ahb_haddr[1:0] and            south  M5     x = 90.732 to 98.796
ahb_htrans[0], with fab_clk (94.380) and
fab_rst_n (96.492) among them
core_rst_n                                 south  M5     x = 109.260
scan_out[31:0], with core_clk (144.060)    south  M5     x = 136.236 to 146.220
among them
scan_en                                    south  M5     x = 158.124
ahb_haddr[1:0], ahb_htrans[0]              south  M5     x = 159.948 to 160.140
scan_in[31:0]                              south  M5     x = 160.236 to 168.876
=========================================  =====  =====  ==============================

The ingress pins stand beside the ingress SRAMs in the middle band of the
west edge, and the egress pins in the middle band of the east edge between
the decision SRAMs, next to the traceback. The south pins lie in the gap
between the two south bank pairs (x from 88.532 to 171.072 um). In
``giau_pacd`` the ingress pins lie at y = 90.348 to 93.612 um, the egress
pins at y = 71.628 to 74.892 um and the south pins at x = 107.148 to
132.972 um. The routes to every pin must be drawn again when you swap the
macros.

Supplies and bumps
~~~~~~~~~~~~~~~~~~

VDD and VSS are pins on M8 and M9 with the straps, widths and pitches of
``giau_pacd`` (see `Supplies`_). The IR figure assumes the same bump plan
over the larger die, VDD at (25 + 50i, 25 + 50j) um and VSS offset by half a
pitch in both directions. That gives 24 VDD bumps and 15 VSS bumps
(``signoff/giau_pacd_s2.bumps.toml``), against 15 of each over
``giau_pacd``. Each bump feeds the M9 strap of its net nearest to its
centre, at most 3 um away, at the points below.

=====  ==================================================  ===================
Rail   x of the fed M9 strap (um)                          y (um)
=====  ==================================================  ===================
VDD    24.16, 72.16, 126.16, 174.16, 222.16, 276.16        25, 75, 125, 175
VSS    51.16, 99.16, 147.16, 201.16, 249.16                50, 100, 150
=====  ==================================================  ===================

The workload draws 48.08 mW at SS (run 12e), 27% more than ``giau_pacd``'s
37.8 mW, with the same fixed SRAM powers added. At the 0.63 V supply of the
SS corner this is 76 mA a rail, on average 3.2 mA a VDD bump and 5.1 mA a VSS
bump. The static IR drop is 1.21% (7.63 mV) on VDD and 1.52% (9.56 mV) on
VSS, against the limit of 2% on each rail (run 12e,
``runs/reports/s2/ir_paths.log``). Size the top's grid for this current, and
run the IR analysis again with your bump points.

Clocks
~~~~~~

``core_clk`` enters on M5 at x = 144.060 um on the south edge, 0.42 um east
of the die centre, and ``fab_clk`` on M5 at x = 94.380 um among the AHB pins.
On the larger die an LVT tree reached 401 ps of insertion at SS on the global
routes, over the limit of 380 ps (run 12b). The clock trees are therefore
built from SLVT buffers (:doc:`specification`, section Two-survivor
derivative, Clock plan).
The SRAM clock gates hang from the tree as in ``giau_pacd``, and the limits
of 380 ps insertion delay and 60 ps skew on ``core_clk`` are the same.

The insertion delay and skew are ``make clock-report``'s on run 12e's layout
(``runs/reports/s2/clock_*.rpt``), measured as described in `Clock entry`_.
The mean arrival is taken midway between the mean early and the mean late
arrival of the same reports, as sign-off takes it.

=============================  ============  ============  ============  ============
Figure (ps)                    core_clk, SS  core_clk, FF  fab_clk, SS   fab_clk, FF
=============================  ============  ============  ============  ============
Mean arrival at the registers  269           167           137           78
Insertion delay                306.3         189.9         153.5         91.7
Skew                           35.4          21.4          5.5           9.1
giau_pacd, mean arrival        288.1         168.0         197.4         115.6
giau_pacd, insertion delay     330.6         195.2         219.0         129.9
=============================  ============  ============  ============  ============

The port budgets count from the mean arrival, which lies 19 ps earlier on
``core_clk`` at SS and 60 ps earlier on ``fab_clk`` at SS than in
``giau_pacd``. The clocks of the neighbours must follow the derivative's
figures.

The two trees hold all 2,263 SLVT cells of the block, 2,107 on ``core_clk``
in 10 levels and 156 on ``fab_clk`` in 5 levels. They are 1.6% of the
138,554 cells, and timing repair placed no other SLVT cell
(``runs/reports/s2/slvt_share.log``). With them the block leaks 2.455 mW at
SS, against 2.183 mW with LVT cells in their place, so the SLVT cells add
0.272 mW at SS and 0.027 mW at FF (``make slvt-cost VARIANT=s2`` on run 12e's
layout).

At the clocks' own rates and the default activity of other nets, the clock
network draws 11.98 mW at SS and 18.47 mW at FF, and the SLVT buffers draw
10.62 mW (88.7%) and 16.23 mW (87.9%) of it. With LVT buffers in their place
the network would draw 1.74 mW less at SS and 1.57 mW less at FF, and setup
at SS would lose 2.2 ps (run 13h, ``runs/reports/s2/slvt_cost_SS.rpt`` and
``slvt_cost_FF.rpt``). Under the workload, where most clock gates are
closed, sign-off puts the clock network at 6.73 mW of the 48.08 mW at SS
(14%, run 13a). The SLVT share of that figure was not measured; at the
default activity it is 88.7%, about 6 mW.

Timing and scan
~~~~~~~~~~~~~~~

At sign-off the block closes with +24.2 ps of setup at SS and +5.3 ps of hold
at FF (run 12e), and the metric loop meets one cycle at SS with +28.3 ps
(``runs/reports/s2/metric_loop_SS.rpt``). The least hold margin lies on the
path from ``scan_in[8]`` to the scan input of a leaf flop. The minimum delay
of 0 ps at the scan inputs therefore leaves little to spare.

The 32 chains keep their ports and domains. The 14,696 ``core_clk`` flops
form chains 0 to 29 of at most 490 flops, and the 674 ``fab_clk`` flops
chains 30 and 31 of 337 (run 12e). A full shift therefore takes 490 cycles
in place of 347.

Rate and latency
~~~~~~~~~~~~~~~~

The decoder takes 1,037 ``core_clk`` cycles a codeword at ``SURV = 2``,
against 741 in ``giau_pacd`` (:doc:`specification`, section Cycles per
codeword). In ``giau_pacd`` the traceback, at about 770 cycles a codeword,
sets the sustained rate of 771 cycles. In the derivative the decoder sets it,
and the workload run measured 1,037 cycles a codeword (run 12e). Every
codeword takes the same number of cycles.

======================  ============  ==============  ==============
Figure                  giau_pacd_s2  giau_pacd 1g10  giau_pacd 1g25
======================  ============  ==============  ==============
core_clk period         909 ps        909 ps          800 ps
Cycles a codeword       1,037         771             771
Time a codeword         942.6 ns      700.8 ns        616.8 ns
Codewords a second      1.061 M       1.427 M         1.621 M
Channel LLRs a second   271.6 M       365.3 M         415.0 M
======================  ============  ==============  ==============

The derivative therefore delivers 26% fewer codewords a second than the 1g10
grade. The ingress holds two codewords as before, and ``s_axis_tready``
stays low about 266 cycles longer in every codeword's period, which the
demapper or its buffer must absorb. The first codeword's output comes later by
the longer decoding, because the traceback and the egress take as long as in
``giau_pacd`` (:doc:`interface`, section Two-survivor derivative).

Swapping giau_pacd for giau_pacd_s2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What stays the same:

- The port names, directions and layers, and the edge of every pin.
- The constraints. The derivative signs off with ``giau_pacd``'s mode SDCs
  at a ``core_clk`` period of 909 ps, with the same port budgets (360, 410
  and 1250 ps, 227.25 ps and 625 ps for the scan ports), uncertainties,
  derates, reset and crossing bounds, ``fab_clk`` at 400 MHz and the shift
  mode at 100 MHz.
- The registers and the stream formats, except the value of CONFIG bits 1
  and 0, which read 2 (:doc:`interface`).

What changes:

- Footprint: a die 31% larger, given under `Outline`_.
- Pins: the same names and edges at other positions, given by
  ``flow/pin_map_s2.tcl`` and the table under `Pins`_.
- Power: 27% more at the workload, and 24 VDD and 15 VSS bumps over the die
  (`Supplies and bumps`_). Run the IR analysis again with your bump points.
- Clock: an SLVT tree with less insertion delay and earlier mean arrivals
  (`Clocks`_). Clock the neighbours from the derivative's figures.
- Rate: 1,037 cycles a codeword against 771 (`Rate and latency`_).
- Views: the cell name is ``giau_pacd_s2``. ``make views VARIANT=s2`` writes
  the set described in `Views`_ into ``build/giau_pacd_s2/views``
  (``giau_pacd_s2.gds``, ``giau_pacd_s2.lef``, ``giau_pacd_s2_ss.lib``,
  ``giau_pacd_s2_ff.lib``, ``giau_pacd_s2.v``, ``giau_pacd_s2_ss.spef``,
  ``giau_pacd_s2_ff.spef``, ``giau_pacd_s2_func.sdc`` and
  ``giau_pacd_s2_shift.sdc``). The Liberty views are written from the
  derivative's routed design, and ``make check-views VARIANT=s2`` holds
  them to it within the tolerance of `Views`_. It passed on run 12e's layout.

The notes under `Estimates`_ hold for the derivative too, whose SRAMs and
SRAM models are those of ``giau_pacd``.

Revision 1 of release 1.3
-------------------------

Release 1.3 revises all three macros by an ECO on their released layouts:
after a core reset alone the core gets its last committed mask back by
itself, and, once a commit has been acknowledged since the fab reset, no
codeword starts with the zero mask (:doc:`interface`, section Revision 1).
Cell names, ports, pins, clocks, SRAMs and modes are those of release 1.2.
What changes for a chip that takes the revision is this.

- Reset. You no longer need to commit the mask again after a core reset.
  With a mask held, the first beat after ``core_rst_n`` rises is accepted at
  the sixth ``core_clk`` edge at the earliest and within 16.6 ns (1g10, or
  20.9 ns where synchronizers resolve late) at
  the latest, against the fourth edge in release 1.2. While no commit has
  been acknowledged since the fab reset, the timing and the zero mask of
  release 1.2 stay. A fab reset clears CTRL.ENABLE one ``fab_clk`` cycle
  earlier than the other registers, and no handshake starts in the first
  cycle after it, neither of which software can see.
- Revision register. CONFIG bits 31 to 16 read 1 (0x00012001 in
  ``giau_pacd``, 0x00012002 in ``giau_pacd_s2``), and 0 in release 1.2.
  Software that tests CONFIG for equality must mask these bits.
- Timing views. Write the views from the revised database (``make ECO=1
  views``, with ``GRADE`` or ``VARIANT``). The ECO adds 28 to 32 cells on a
  few crossing and control paths. The insertion delays and skews of sign-off
  are release 1.2's within 0.1 ps, and so are the worst slacks but for two:
  setup at SS on the 1g25 grade is +11.9 ps against +13.9 ps, and hold at FF
  on the derivative +6.6 ps against +5.3 ps (``runs/r14_release_1_3.rst``).
  The abstracts' pins equal release 1.2's (``make ECO=1 lef-pins``).
- Power. The workload power at SS is that of release 1.2 to 0.01 mW (37.80,
  41.39 and 48.08 mW). The new flops and gates switch only around resets
  and commits.
- Scan. The seven new flops lengthen four chains by one or two flops each
  (``make ECO=1 scan-shift`` lists every chain), all within 600.
- Crossings. Two more control levels cross between the clocks, each through
  a two-flop synchronizer. The constraints already bound every path between
  the clocks, so the SDC files are unchanged.

The macros of release 1.2 keep a narrow window in which a core that leaves
reset just after a fab reset can take the mask payload while a commit loads
it, when the request crossing is more than 0.68 ns slower than the payload's
(:doc:`design_review`, M3). Revision 1 closes it.

Releases 1.2 and 1.3 have a second window (:doc:`design_review`, M6). When
a core reset starts while a commit or a reload is being acknowledged and a
COMMIT is queued behind it, a core that leaves reset just then can stage a
mix of the two masks and decode one codeword with it. No software rule
avoids it in release 1.3, because the reload starts without software.
Revision 2 closes it (`Revision 2 of release 1.4`_).

The sign-off parasitics leave out the nets that have a driver and no load:
the unused upper read-data bits of the bank SRAMs and, at one survivor, of
the decision SRAMs, and the inputs ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and
``s_axis_tdata[31:24]``, which the macro ignores. There are 459 such nets in
``giau_pacd`` at either grade and 395 in ``giau_pacd_s2``, and a timer that
reads the sign-off SPEF reports their drivers as unannotated. No timed path
passes through them (``make unannotated-nets``, ``runs/reports/``), so you
can disregard these warnings. The hand-off SPEF of ``make views`` was not
checked for the same list.

Revision 2 of release 1.4
-------------------------

Release 1.4 revises all three macros again, by an ECO on the layouts of
release 1.3 (:doc:`interface`, sections Fab reset alone, Power-up and
Requests that meet). Cell names, ports, pins, clocks, SRAMs and modes are
those of release 1.3. What changes for a chip that takes the revision is
this.

- AHB in a reset. A transfer whose address phase falls while the fab domain
  is in reset is answered with ERROR and has no effect, whatever the core
  reset does. Releases 1.2 and 1.3 answered such a transfer with OKAY, and
  dropped it, while the core was in reset too.
- Reset widths. ``fab_rst_n`` must stay low for at least 8 ``fab_clk``
  cycles, and at power-up both resets must be low together for as long. A
  shorter fab reset can let a transfer complete just before the port closes,
  whose effect the reset then clears, and can let a snapshot load a mix of
  two (:doc:`design_review`, N3 and N4). This holds for every release.
- Handshakes over a core reset. A core reset no longer takes back an
  acknowledge, so a commit queued behind a commit or a reload never meets a
  core that still sees the last request, and the staged mask is always one
  commit's whole payload (:doc:`design_review`, M6). No software rule is
  needed. The first-beat bounds of revision 1 hold.
- Revision register. CONFIG bits 31 to 16 read 2 (0x00022001 in
  ``giau_pacd``, 0x00022002 in ``giau_pacd_s2``).
- Timing views. Write the views from the revised database (``make ECO=2
  views``, with ``GRADE`` or ``VARIANT``). The ECO adds 11 to 13 cells and
  removes 8 or 9 on the AHB slave's data phase, the three acknowledges, the
  reload's wait and CONFIG, and adds no flop.

Estimates
---------

The kit's SRAM models have a typical Liberty view only, which the flow loads
at both SS and FF. The SS and FF timing of the SRAM pins is therefore the
typical timing under a derate of 10% (0.90 early, 1.10 late) in place of the
5% of the cells. A ``fakeram7_64x256`` read, 218 ps at its typical view,
counts as 240 ps late. The slack of every path to or from an SRAM pin rests
on this estimate at both corners, and so do the arrival at the SRAM clock
pins and the skew. At FF the derated typical delay can exceed the real one,
so the hold margin after an SRAM output is the least certain. The SRAM power
is booked at 1.345 pJ a clock edge from the same view, so the total power
and the IR drop are estimates as well, with the fixed macro powers added.

Every port meets a flop or a clock gate before any SRAM pin, so the port
arcs of the Liberty views do not depend on the SRAM models. The SRAMs have
no layout in the GDS either. When you replace them with the real macros'
views, all of these figures must be checked again.

.. Release figures

.. |cell_count| replace:: 72,422
.. |core_mean_ss| replace:: 288.1
.. |core_mean_ff| replace:: 168.0
.. |core_insertion_ss| replace:: 330.6
.. |core_insertion_ff| replace:: 195.2
.. |core_skew_ss| replace:: 30.0
.. |core_skew_ff| replace:: 26.8
.. |fab_mean_ss| replace:: 197.4
.. |fab_mean_ff| replace:: 115.6
.. |fab_insertion_ss| replace:: 219.0
.. |fab_insertion_ff| replace:: 129.9
.. |fab_skew_ss| replace:: 10.9
.. |fab_skew_ff| replace:: 9.2
.. |func_setup_ss| replace:: +28.9
.. |func_hold_ss| replace:: +27.1
.. |func_setup_ff| replace:: +287.9
.. |func_hold_ff| replace:: +8.8
.. |shift_setup_ss| replace:: +354.5
.. |shift_hold_ss| replace:: +27.1
.. |shift_setup_ff| replace:: +628.3
.. |shift_hold_ff| replace:: +8.8
.. |power_total| replace:: 37.8
.. |ir_vdd| replace:: 1.51
.. |ir_vss| replace:: 1.53
.. |scan_core_length| replace:: 346 or 347
.. |scan_fab_length| replace:: 337
.. |views_ss| replace:: 6.85 ps (pessimistic, the minimum period of core_clk)
.. |views_ff| replace:: 5.30 ps (pessimistic, the same value)
