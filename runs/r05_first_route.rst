Run 5: first clock tree and routing
===================================

The flow ran from the placed design through the clock tree, timing repair,
global and detailed routing, fill and the GDS (``make gds``, commit
b57a17e, 8 threads). It took about three minutes after placement.

=================================  ============  ============
Figure                             Placement     Routed
=================================  ============  ============
Setup WNS at SS                    -17.8 ps      +21.2 ps
Hold WNS at FF                     not timed     +9.3 ps
core_clk insertion at SS / FF      ideal         338.0 / 192.6 ps
core_clk skew at SS / FF           ideal         27.0 / 17.1 ps
Placed cells                       69,636        74,727
SLVT share                         0%            0%
Global-route overflow              not run       3 tracks, then 0
Router violations                  not run       0
=================================  ============  ============

The flow's figures come from its own reports, with parasitics estimated from
the routed wires. Sign-off's partial runs on the same layout gave a setup
slack of +21.5 ps at SS and a hold slack of +9.5 ps at FF, with extracted
parasitics, and passed routing, DRC, LVS, the grid and placement.

The first GDS broke two deck rules, which the router does not check: 297
markers of M6.W.2 (the maximum width of a vertical M6 shape) and 124 of
V1.S.3 (corner spacing of V1 cuts). Both came from the power grid. The M1
rails are now joined through M2 rails, and the via stacks from M5 to M8 are
capped at six rows of cuts, after which the deck found nothing.
