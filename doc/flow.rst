Giau-PACD layout flow
=====================

The flow takes the RTL of one macro through synthesis, floorplan, placement,
clock tree, routing and fill to the GDS and the hand-off views. Every stage is
a make target that reads the database of the stage before it and saves its
own, so you restart from the stage whose inputs changed. A stage is redone when
the content of its inputs changes (its scripts, the database before it, the
constraints and the grade's settings), not their dates. ``GRADE=1g25`` and
``VARIANT=s2`` select the other macros, each in a build folder of its own.

Stages
------

==============  ========================  ============================================
Stage           Database                  What it does
==============  ========================  ============================================
synthesis       ``1_synth.v``             the netlist at the grade's period
floorplan       ``2_floorplan.odb``       outline, macros, taps, pins from the pin
                                          map, power grid, scan flops swapped in
placement       ``3_place.odb``           placement for the scan order, 32 chains
                                          stitched, port buffers, timing-driven
                                          placement, design-rule repair
clock tree      ``4_cts.odb``             both trees, SRAM clock gates hooked into the
                                          core tree, setup and hold repair at SS and
                                          FF with propagated clocks
global route    ``5_global_route.odb``    global routes without overflow, repair on
                                          their parasitics
route           ``5_route.odb``           global routing and its repair again, then
                                          detailed routing at 8 threads
finish          ``6_final.odb``           fill, the routing check with fillers in,
                                          final DEF, netlist and GDS
==============  ========================  ============================================

Every stage writes ``reports/STAGE.summary.rpt`` in the build folder: the
worst setup and hold at both corners, the failing setup ends sorted into
classes (the metric loop's state, valid, metric and pointer ends, the leaf
datapath, control fan-out, SRAM, port and crossing paths), the clock insertion
and skew, and the cell count with its SLVT share.

Judging a change
----------------

Judge a change to the floorplan, placement or clock tree on the clock tree
stage (``make cts``), not on placement. Placement repairs design rules only.
It builds fan-out trees for the survivor selects that the repair after the
clock tree takes apart and builds again for timing, so the placement
figures of the metric loop read far worse than what is signed off. The clock tree stage runs the same setup and hold repair as the
later stages, with the tree built, and its loop figure lies within a few
picoseconds of the signed-off one on every macro. Judge a change to routing
on the global route stage (``make global-route``), and start detailed routing
only with no overflow and setup nearly met there.

``make stage-loop`` measures the metric loop at SS at placement and after the
clock tree, with parasitics estimated from the placement, and sets them
against the loop of the last sign-off run on extracted parasitics. On the
three macros, on the layouts of release 1.2 (runs 13e to 13g):

==============  ==========  =============  ===========  ==================
Macro           Placement   Clock tree     Signed off   Clock tree error
==============  ==========  =============  ===========  ==================
giau_pacd 1g10  +79.3 ps    +65.5 ps       +59.2 ps     +6.3 ps (0.7%)
giau_pacd 1g25  -12.0 ps    +47.2 ps       +37.0 ps     +10.2 ps (1.3%)
giau_pacd_s2    -78.0 ps    +32.0 ps       +28.3 ps     +3.7 ps (0.4%)
==============  ==========  =============  ===========  ==================

The error is the clock tree stage's reading less the signed-off one, with its
share of the period. Placement misreads the loop by 20 ps on the 1g10 grade,
49 ps on the 1g25 grade and 106 ps (11.7% of the period) on the derivative,
whose select trees are the widest. The clock tree stage reads a few
picoseconds optimistic, because routing and extraction add what the placement
estimate leaves out, so keep about 10 ps of loop slack there.

The flow's summary of the worst setup at SS gives the same picture: on the
derivative -78.6 ps at placement, +28.9 ps after the clock tree and +24.2 ps
signed off (run 12e).

Thread count
------------

Detailed routing and global placement give results that depend on the thread
count. Every run that builds a released layout uses ``THREADS=8``, and CI
builds its layouts at 8 threads as well.

Functional ECO
--------------

A change to a released macro's function is made as an ECO on its released
layout, so that the RTL, bench and stage scripts of the release stay as they
are and ``make`` still builds the released databases bit for bit. The change
itself lives in ``eco/``: ``rtl.patch`` and ``tb.patch`` for the RTL and the
bench, ``bench_tests.txt`` for the bench runs that it adds, and
``scan_places.txt`` for the chain places of its new flops. ``ECO=1`` selects
the ECO'd macro of the chosen grade or variant, in a build folder of its own
(``build/giau_pacd-eco``, ``build/giau_pacd-1g25-eco``,
``build/giau_pacd_s2-eco``):

==============  =========================  ==========================================
Step            Output                     What it does
==============  =========================  ==========================================
sources         ``rtl/``, ``tb/``          copies of the released RTL and bench with
                                           the patches applied
synthesis       ``1_synth.v``              the patched RTL, synthesized as released
released        the release's              the released flow, built in its own folder
layout          ``6_final.odb``            as it stands
ECO netlist     ``eco_netlist.v``          the patched netlist with the released scan
                                           flops, clock gates and chains, and the new
                                           flops placed in the chains
ECO stage       ``6_final.odb``            the released final database taken onto the
                                           ECO netlist, new cells placed on free
                                           sites, clocked and routed, rows filled
==============  =========================  ==========================================

``scripts/eco_netlist.py`` makes the ECO netlist from the patched synthesis.
Synthesis numbers the inferred clock gates anew, so the script pairs each
with the released gate that clocks the same flops and keeps every released
flop on its released gate. Every flop of the layout keeps its scan input's
source, through the hold buffers that the layout put on the way, and each new
flop follows the flop that ``scan_places.txt`` names in its chain.

The ECO stage (``flow/eco.tcl``) takes the released final database onto that
netlist with the layout tool's netlist update, which keeps every cell and
wire that still serves and proves the rest of the nets equal before it
changes them. It stops if a register, clock cell, hold buffer or port buffer
would go. The new cells get twice the drive of synthesis's choice and the
new gates LVT, because they land on released paths and nets that were
closed without them. Each new flop is then clocked from the nearest leaf of
its own tree and takes the scan enable of the nearest released flop of the
same clock. The fillers around
the new cells are taken out, the new cells are legalized with every released
cell locked, and the fillers that no new cell covers go back under their
own names. The stage checks that no released cell moved, repairs hold only
where a new path misses it, routes the nets of the new cells globally and in
detail, and fills the rows again. Sign-off's ``frozen`` check then compares
the result with the released final DEF.

``make ECO=1 signoff`` (with ``GRADE`` or ``VARIANT``) builds the released
layout if it is missing, the ECO and its views, and runs the ECO's sign-off
configuration and the target scripts on it. The release's floorplan check is
left out, because the ECO places no released cell again.

A second ECO stands on the first. ``ECO=2`` applies ``eco/revision2/`` after
revision 1's patches, takes revision 1's final database (``ECO=1``, built if
it is missing) as its base, and has its own build folders
(``build/giau_pacd-eco2`` and so on) and sign-off configurations, whose
frozen table starts from revision 1's final DEF. Its bench runs are those of
``eco/revision2/bench_tests.txt`` alone, which hold revision 1's reload cases
too, because sign-off allows twelve runs. Where synthesis names a register
bit by another flop kind than the layout does (a flop that lost its reset),
the ECO netlist keeps the layout's name, so that the netlist update pairs the
bit with its placed flop.
