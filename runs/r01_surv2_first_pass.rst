Run 1: first full-size pass at SURV = 2
=======================================

The whole RTL at the planned size, two survivors per state, was synthesized
at SS and placed on the first floorplan with ``make place`` (8 threads).

==========================  ==========
Figure                      Value
==========================  ==========
Synthesized cells           150,249
Flops                       15,153
Placed cell area            35,153 um2
Placed WNS at SS            -329.3 ps
Placed TNS at SS            -723.5 ns
==========================  ==========

About 113,000 of the synthesized cells are the 32 leaf units and the
trellis unit. Each leaf unit holds 222 state bits, each with its 4-to-1
survivor copy, which came to about 3,100 cells a leaf against the plan's
1,200. The worst path ran from the single leaf-op register of the sequencer
through a fan-out tree of 35 loads a buffer into every leaf unit.

The design was twice the 82,000 placed cells of the statement of work. The
size parameter was therefore set to its lowest accepted value, ``SURV = 1``,
as the statement of work allows, which comes nearest to the planned size. No
sign-off run was made at ``SURV = 2``, so what such a run would need on the
build machine was not measured. The corrected planned size for
``SURV = 2`` with this micro-architecture is about 160,000 placed cells.
