Run 16: revision 2 and release 1.4
==================================

Release 1.4 revises the three macros of release 1.3 by a second functional
ECO, on release 1.3's routed databases. It mends two faults of the RTL that
all three share. The AHB slave answered OKAY to a transfer that it dropped
while both domains were in reset, and a core reset at a commit's or a
reload's acknowledge let a queued commit load the payload under a core that
still saw the last request, which could stage a mix of two masks (design
review M6). The RTL, bench and stage scripts of releases 1.2 and 1.3 are
unchanged. The change is ``eco/revision2/rtl.patch`` and
``eco/revision2/tb.patch``, applied after revision 1's patches in each
build folder of ``make ECO=2``. Every layout run used 8 threads.

Cause and fix
-------------

The slave's data phase has no reset, so that it can hold a transfer taken in
a fab reset, and a line cleared it while both domains were in reset to keep
a random power-up value from becoming a response. The line cleared real
transfers too: a write sampled at the first or second ``fab_clk`` edge after
``fab_rst_n`` rose while the core stayed in reset, and a write held in a fab
reset when a core reset began, both completed OKAY with no effect. Revision 2
drops the clear and answers a held transfer with ERROR at once while the core
reset shows in ``fab_clk``. A random value then drains as an ERROR response
while both resets are active, which :doc:`../doc/interface` now requires for
8 ``fab_clk`` cycles at power-up.

The core reset cleared the core's acknowledges. A reset at an acknowledge let
the fab domain end the handshake and start the queued one while the core
still saw the old request, and the core leaving reset copied the payload as
it was loaded. Revision 2 keeps an acknowledge through a core reset until the
core sees its request fall. That alone lengthened the reload after a second
core reset at a reload's acknowledge by two crossings: the crossing skew bench
saw a first beat 27.46 ns after the rise against the bound of 20.91 ns. The
core therefore takes the payload again after a reset while it still sees a
commit request, which is safe because the payload holds until the
acknowledge falls.

Review
------

The first draft went to a reviewer who had no part in it, with the statement
of work's reset rule, the interface and the patch
(:doc:`../doc/design_review`, N1 to N5). Its cycle model found two faults
that revision 1 has too, both from fab reset pulses that only one to three
``fab_clk`` edges sample: a write completes OKAY just before the port closes
and the reset then clears it (170 of 600 short pulses), and the acknowledge
of a withdrawn request ends the next handshake, so that a SNAP loads a mixed
snapshot (12 in 1,000 runs). No logic can refuse a transfer before the reset
has passed its synchronizer, so the interface now requires ``fab_rst_n`` low
for 8 ``fab_clk`` cycles. The review's model and logs are not part of the
project.

Tests
-----

The bench patch adds ``reset_transfers``: writes at the first, second and
third edge after ``fab_rst_n`` rises with the core held in reset, released
with it and running, a write held in a fab reset into a core reset in both
orders, transfers while both domains are in reset, transfers in the first
edges after ``fab_rst_n`` falls, and a power-up from random flops with
``ahb_hready`` tied to ``ahb_hreadyout`` in half the runs. A monitor judges
every AHB transfer of every run against the rule. Sign-off allows twelve
bench runs, so revision 2's one run, ``reset_transfers_reload``, holds these
cases and then revision 1's eighteen reload cases. One released check
changed: the check that no transfer completes in a fab reset allows the
second cycle of the ERROR response that ends a transfer while a core reset
shows.

Run 16c built the patched bench on revision 1's RTL (release 1.3) and on
revision 2's, with the simulator as ``tests/run_bench.sh`` builds it.
``reset_transfers_reload`` failed on revision 1 with seeds 21 and 22, at
the power-up write ("an AHB transfer completes before the fab domain left
reset", 22.2 ns), and with the error limit raised the same bench counted 108
errors on seed 31 of ``reset_transfers``: OKAY without effect at power-up,
in case A with the core held or released with the fab reset, in case B in
both orders and for all 27 transfers of case C. On revision 2 it passed with
seeds 21 to 23 on ``giau_pacd`` and 21 and 22 on ``giau_pacd_s2``,
``reset_transfers`` alone with seeds 1 to 40, ``core_reset_reload`` alone
with seeds 21 to 28, and the eleven released runs passed at both sizes. The draft patch without the second
payload take failed ``core_reset_reload`` twice, at 16.92 ns and 20.54 ns
against the bounds of 16.59 ns and 20.91 ns. Each new check was also seen to
fail on a copy of revision 2 with one fault planted: the port decoded with
the delayed reset, no drain of power-up values, and read data kept in reset.

Weaknesses of the bench: the locked SRAM checks fail under random initial
flop values in about a third of seeds before any reset acts, so the runs
from random flops were built without them, and the listed run starts from
the simulator's default values (sign-off's gate-level runs start from random
and all-ones values). The bench cannot read STATUS.CORE_RESET during a fab
reset, so near a core reset edge it accepts a hold of either length. Reset
edges within 5% of a clock edge and metastability are not drawn.

The crossing skew bench lost its listed miss and gained two kinds. "Core
reset at a reload acknowledge" queues a COMMIT behind a reload after a STATUS
read of 0 and resets the core at the reload's acknowledge. "Snapshot after a
fab reset" drives the counter events and checks that every snapshot read
after a fab reset of 8 to 12 cycles is a triple the counters held, and a
fault case with pulses of 0.3 to 7.5 ns must find a mixed or stale one.

Run 16b, ``sh tests/run_crossing_skew.sh`` at b299c87, 8 seeds of 3,000
scenarios a run, 129 s: **29 passed, 0 failed.**

==============================  ===============================================
Run                             Result
==============================  ===============================================
revision 2, skew model          8 of 8 seeds pass; worst timed first beat
                                20.440 ns (bound 20.908 ns); 3,067 snapshots,
                                none mixed or stale
revision 2, plain synchronizers 8 of 8 pass; 15.220 ns (bound 16.590 ns)
revision 2, COMMIT only after   8 of 8 pass; 20.866 ns (bound 20.908 ns)
COMMIT_BUSY reads 0
revision 2, fab reset pulses    fails as it must: 5 mixed and 14 stale
of 0.3 to 7.5 ns                snapshots in 7 of 8 seeds
revision 1, skew model          fails as it must: 39 mixes in "core reset at a
                                reload acknowledge" and 13 in "core reset at an
                                acknowledge", in every seed
revision 2 without the fix of   fail as they must: 91 and 64 scenarios in
M2, without the fix of M3       their kinds, in every seed
broken reference                fails as it must
released RTL, for information   52 failures: 34 in "commit after a fab reset",
                                18 in "core reset at an acknowledge"
==============================  ===============================================

The worst first beat under software that waits for COMMIT_BUSY is 42 ps
inside its bound, so the bound of :doc:`../doc/interface` has little margin
where synchronizers resolve late.

Run 16a measured the first-output latency that :doc:`../doc/interface` now
states, in an RTL simulation of release 1.2 with a top of its own outside the
project: 1,327 + p cycles in ``giau_pacd`` and 1,623 + p in
``giau_pacd_s2`` for 9 masks each, from K = 0 to K = 256. The ECO patches do
not touch the decoding path, and the netlists were not simulated for it.

ECO stage
---------

``make ECO=2`` takes revision 1's final database as its base. Synthesis of
the patched RTL names the three acknowledge flops ``$_DFF_P_`` where the
layout has ``$_SDFF_PP0_``, since they lost their reset, and the ECO netlist
script would have stopped on flops of the layout that the netlist lacks. It
now keeps the layout's name for a register bit that synthesis names by
another flop kind, so the netlist update pairs each with its placed flop.
Revision 2 adds no flop, so no chain changes.

=========================  ==============  ==============  ==============
Macro                      Cells added     Cells removed   Nets rerouted
=========================  ==============  ==============  ==============
giau_pacd 1g10             11              9               41
giau_pacd 1g25             13              8               42
giau_pacd_s2               12              9               44
=========================  ==============  ==============  ==============

Run 16d, ``signoff run --only lock,frozen,goals,slack,electrical,equiv,
crossings,structure,clocks`` on each revised layout in the working build:
every group passed but goals, which lacked the figures of the groups left
out. Setup and hold slack came out at +28.9 and +8.8 ps (1g10), +11.9 and
+7.8 ps (1g25) and +24.2 and +6.1 ps (derivative), against revision 1's
+28.9/+8.8, +11.9/+7.8 and +24.2/+6.6 ps.

Release runs
------------

Each run started from a clean clone of 6cf4cf1 with an empty build folder
and an empty HOME, one sign-off at a time, and built release 1.2's layout,
revision 1 and revision 2. In each clone the final DEFs of releases 1.2 and
1.3 kept their MD5 sums (33bf301c…, d3a00a69…, 4f2d6433…, 685d973a…,
2e80ea37…, fdefd251…), and revision 2's final DEFs equal the working
build's: e78df1b1… (1g10), 94ca5f4c… (1g25) and 6633c139… (derivative).

=====  ==========================================  ===================================  =======  ===========
Run    Command                                     Verdict                              Time     Memory peak
=====  ==========================================  ===================================  =======  ===========
16e    ``make ECO=2 signoff VARIANT=s2 THREADS=8   SIGNOFF PASS giau_pacd_s2-eco2, 28   122 min  30.9 GB
       SIGNOFF_ARGS="-j 4 --record"``              passed, goals 14 of 14; 9 of 10
                                                   target scripts passed, equiv-final
                                                   ran out of budget (below)
16f    the same without ``VARIANT``                SIGNOFF PASS giau_pacd-eco2, 28      66 min   25.6 GB
                                                   passed, goals 12 of 12, all 10
                                                   target scripts passed
16g    ``make ECO=2 signoff GRADE=1g25 THREADS=8   SIGNOFF PASS giau_pacd-1g25-eco2,    32 min   25.6 GB
       SIGNOFF_ARGS=--record``                     28 passed, goals 12 of 12, all 10
                                                   target scripts passed
=====  ==========================================  ===================================  =======  ===========

The time runs from the clone to the end of the last target script and
includes the build (3.8 and 3.5 minutes for runs 16f and 16g, which ran
during run 16e). The memory peak is the machine's memory in use, logged
every 20 s, with other runs beside. Run 16g's sign-off started while run
16f's target scripts ran.

Figures against revision 1's (runs 14c, 14d and 14b): every figure of the
targets table is the same but these.

=====================================  ==================  ==================  ==================
Figure                                 1g10, 14c / 16f     1g25, 14d / 16g     s2, 14b / 16e
=====================================  ==================  ==================  ==================
Hold slack at FF                       +8.8 / +8.8 ps      +7.8 / +7.8 ps      +6.6 / +6.1 ps
Synthesized cells                      61,766 / 61,655     63,223 / 63,089     121,787 / 120,966
Placed cells                           72,447 / 72,449     74,670 / 74,675     138,576 / 138,579
Control mutants caught                 85% / 80%           85% / 80%           85% / 85%
=====================================  ==================  ==================  ==================

Sign-off counts the patched synthesis, which is synthesized whole, so its
cell count moves by more than the ECO's few cells. The derivative's hold
figure moved by 0.5 ps; its path was not traced. Each draw of 30 and 20
mutants took the second payload take stuck at its first term among the
control mutants, and the sign-off bench missed it (see Tests).

Run 16e's target script ``equiv-final`` failed: the equivalence checker
found no relation between the registers within its 1,200 s budget, with
2,501 registers unpaired. The synthesis hints that pair the routed netlist's
registers with the RTL's did not match the three acknowledge flops that the
ECO keeps under the layout's names. With those three names given back in the
checker's copy of the netlist (``scripts/eco_renames.py``, ``tools/equiv.sh``,
commits e98635c and 363eb97), the revision 2 netlist of ``giau_pacd``
proved equivalent in 16 s, and ``make ECO=2 equiv-final VARIANT=s2`` in run
16e's clone, checked out at 363eb97, proved the derivative's in 29 s. The two
commits change no input of synthesis, layout or sign-off. Run 16f's clone
was moved to 363eb97 during its sign-off, before its target scripts, and run
16g started at 363eb97.

Every run wrote its macro's rows of ``runs/signoff.csv`` (``--record``),
since the revised macros had none. The clones have no lock beside them, so
the lock check was not applicable there; ``signoff run --only lock`` passed
on the three configurations in the project tree.

Run 16h, ``CI_ONLY`` with revision 2's eight new CI steps in the working
build: 8 passed, 0 failed, revision 2's bench at both sizes in 193 and
234 s.

Run 16i, a CI trial of 465f39c: a fresh clone, ``.ci/run`` with an empty
HOME and build folder at 8 layout threads, alone on the machine. **55
passed, 0 failed, lanes ended after 1,537 s (26 minutes)**, at a peak of
14.5 GB of memory in use and 18 GB of clone and build folder. The three
revision 2 final DEFs had the release runs' MD5 sums. The CI floor of 25 GB
free stays above the clone's 18 GB.
