Run 6: first whole sign-off run
===============================

``signoff run signoff/giau_pacd.toml -D layout=build/snap1`` ran on a copy of
the routed layout of run 5 (commit b57a17e, RTL of commit 002628e) and took
20 minutes. The verdict was SIGNOFF FAIL, with 25 checks passed and four
failed.

.. code-block:: none

   FAIL  structure    5 of 6 items passed, 58 s
           fail unread_input: 11 unread inputs not listed under [[allow]] ...
   FAIL  crossings    1 of 2 items passed, 162 s
           fail unlisted/func: 458 crossings with no [[crossing]] entry ...
   PASS  slack        36 of 36 items passed, 440 s
   PASS  gatesim      22 of 22 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1098 s
   PASS  clocks       16 of 16 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1164 s
   FAIL  ir           0 of 2 items passed, 1196 s
           fail drop/VDD: 2.5617 % (at most 2), 16.1 mV at u_ingress.g_buffer[0].u_sram.u_macro
           fail drop/VSS: 2.9627 % (at most 2), 18.7 mV at u_ingress.g_buffer[1].u_sram.u_macro
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for giau_pacd ...
   SIGNOFF FAIL giau_pacd (not signed off): 25 passed; failed: structure, crossings, ir, record

=================================  ===================
Figure                             Value
=================================  ===================
Setup slack, worst mode and corner +24.9 ps
Hold slack, worst mode and corner  +9.7 ps
Clock latency (mean), skew         301 ps, 25.7 ps
Clock slew at TT                   30.2 ps
Power at the workload              65.5 mW
Placed cells                       74,727
Lines, branches covered            99.6%, 99.4%
Mutants caught                     93% (all), 85% (control)
Router and deck violations         0, 0 (84 of 416 windows)
Static IR drop                     2.56% VDD, 2.96% VSS
=================================  ===================

The 11 unread inputs are the bits that the specification ignores (ingress
bits 31 to 24, the two byte-address bits and bit 0 of ``htrans``), and the
458 crossings are five kinds that the specification lists. Both are now
named in the configuration, and a run of the two checks on the same layout
passed (run sc1). The IR drop was fed over whole M9 straps, not at the bump
points that the plan asks for, and its worst points lie at the two ingress
SRAMs on the west edge. ``record`` needs a first run with ``--record``.
The DRC deck ran on a sample of 84 of the die's 416 windows, as sign-off
does for a design of this size. The SRAMs have no layout in the kit, so DRC
and LVS took them as black boxes from their LEF pins.

IR drop at the bump points
--------------------------

The configuration then took feed points on the M9 straps at a 50 um pitch
for each rail, VSS offset half a pitch from VDD, as the plan asks. An ``ir``
run on the same layout (run ir_snap1) gave 4.44% on VDD and 7.37% on VSS,
both worst at the ingress SRAMs. The power report books each of them at
3.09 mW from Liberty, nearly all of it internal power of the clock pin, to
which the limits add 0.3 mW, so the check draws ten times the 0.3 mW that the
statement of work assumes for such a macro. Each draws its current through
M4 pin strips tapped only where three M5 straps cross it, through single V4
cuts. Denser M5 straps over the SRAMs, bump points nearer the west edge and
gating the ingress SRAM clocks while idle are the next steps; none has been
run.
