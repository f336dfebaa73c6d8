Design review
=============

Before the RTL was written the plan was reviewed by reviewers who had no part
in it and worked from the statement of work and the plan alone. A second
reading of the plan added cases S1 to S4. Each row gives the failing case,
its severity, the fix adopted in :doc:`specification` and :doc:`interface`,
and the test or run that checks it. Bench runs are named by their
``+test=`` argument (see ``design.json``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At a stage-16 call four paths read the stage-32 slots their pointers
       name. Two of them can point into one single-port bank, so one bank
       must give two rows in one cycle.
     - serious
     - The stage-32 word is written to all four of banks 0 to 3, and lane
       group ``k`` reads only bank ``k``. No clash can occur, and every
       codeword takes the same cycles. The stage-32 calls write one path a
       cycle to pay for it.
     - bench ``clash`` (codewords chosen by the model for the most distinct
       slots in a group) checks that cycles per codeword equal the
       workload's; bench ``workload`` gives the figure
   * - R2
     - A commit during decoding changes the mask used by the traceback of
       the previous codeword.
     - serious
     - The mask is bound to a codeword at its first accepted beat and
       travels with it through decoding, traceback and egress. The commit
       is acknowledged at once.
     - bench ``commit`` (different K, commits during decoding, egress
       back-pressure)
   * - R3
     - An AHB write issued just after fab_rst_n rises is dropped by slave
       flops still in reset, yet completes OKAY.
     - serious
     - The address phase is captured by flops without reset. Its data
       phase is held until reset ends and answered with ERROR.
     - bench ``fab_reset``
   * - R4
     - A port register with a synchronous reset stays open into reset.
     - serious
     - Superseded by S1. The ports close from the synchronized reset before
       the logic behind them enters reset, so no port accepts a transfer
       while that logic is in reset.
     - bench ``core_reset``, ``fab_reset``
   * - R5
     - A counter cleared or reset reads back as an undefined mix of bits.
     - serious
     - Counters are read only through the snapshot handshake, from a
       payload register loaded while the handshake is idle.
     - bench ``counters``
   * - R6
     - A lane result of -32 gives a penalty of 32 and lets the metric spread
       reach 512, where the modulo compare wraps.
     - serious
     - Every lane saturates symmetrically to -31 and +31. The bound is
       proved in :doc:`specification` (475) and asserted by the model at
       every compare.
     - bench ``saturated``, model tests
   * - R7
     - Hold buffers at the SRAM inputs and on scan paths are under-budgeted.
     - moderate
     - 12,000 buffers budgeted, bank channels sized for them, SRAM clock pins
       joined ahead of the flops.
     - first full pass (run 5 in ``runs/``): 74,727 placed cells with
       about 3,500 hold buffers, and hold met at FF with 9.3 ps to spare
   * - R8
     - SDFL captures on the falling edge, so a flop swapped to it halves the
       metric loop's time.
     - minor
     - Every flop is swapped to SDFH.
     - the floorplan and scan check in CI, equivalence
   * - R9
     - Eight leaf lanes cannot precompute the first bit of the second half
       of an 8-bit group in one step.
     - minor
     - A G4C cycle follows steps 3 and 11 of every block, counted in the
       schedule.
     - bench ``workload`` figure against the schedule
   * - S1
     - A reset pin that gates a handshake output directly can make it fall
       inside a neighbour's setup window and corrupt a block that is not
       being reset.
     - serious
     - No pin gates a port. The synchronized reset closes the port
       registers, the logic is reset one cycle later, and the ports reopen
       after the logic has left reset.
     - bench ``core_reset``, ``fab_reset``
   * - S2
     - A commit changes the mask of a codeword already waiting in the
       ingress or channel register.
     - serious
     - As R2, the mask is bound at the first accepted beat.
     - bench ``commit``
   * - S3
     - A fab reset during a commit handshake leaves a torn mask in the core.
     - serious
     - The payload register has no reset and is loaded only while request
       and acknowledge are both low.
     - bench ``fab_reset``
   * - S4
     - The AHB capture flops leave power-up with a random transfer pending.
     - moderate
     - Releases 1.2 and 1.3 cleared the capture flag while both domains
       were in reset, which answered a real transfer there with OKAY (row
       N1). From revision 2 a captured transfer is answered with ERROR at
       once while both domains are in reset, so a random value drains in
       the 8 ``fab_clk`` cycles that both resets must overlap at power-up.
     - gate-level runs of sign-off from random and all-ones starts (passed
       in run 6), bench ``power_up``, and in revision 2 bench
       ``reset_transfers_reload`` from random starts. The four-state simulation
       cannot show this case, since its unknown capture flag resolves to
       idle.

Clock gating after RTL freeze
-----------------------------

The SRAM clock gates and the leaf state gates were added after RTL freeze,
because the power and IR drop reports of run 6 showed that the SRAM clock
pins alone drew about 35 mW (:doc:`specification`, Power grid). Each change
was read by a reviewer who had no part in it and worked from the statement
of work, the specification and the change alone. Rows G1 to G12 come from
the reading of the SRAM gates, rows L1 to L12 from the reading of the leaf
state gates behind the decoder gate (commit 8498056), and rows F1 to F10
from the reading of the change that fed them from ``core_clk`` (commit
672aee6).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The SRAM clock pins now sit behind a gate, so the tree builder can
       balance them as a gated branch and skew them against the flops.
     - serious
     - Each SRAM gate is taken off the tree before it is built and hung
       after it on the leaf net whose arrival best matches the flops'
       median (``flow/cts.tcl``).
     - ``make clock-report``, which lists every SRAM clock pin at SS and FF
   * - G2
     - The IR drop analysis adds the statement's assumed macro power to
       what each Liberty model books, so the drop counts macro power twice.
     - none
     - The double count is kept on purpose as the conservative reading of
       the requirement.
     - sign-off ``ir``
   * - G3
     - The specification did not name the new gates, their enables or
       their test enable.
     - moderate
     - :doc:`specification` gives the gate of each wrapper, its enable and
       that SRAMs get no clock in reset.
     - text only
   * - G4
     - Read data was held on the SRAM outputs by the free-running clock.
       With the clock gated, a consumer that samples ``rd_out`` more than
       one cycle after the read gets data that nothing guarantees.
     - serious
     - :doc:`specification` states that read data is used only on the edge
       after the read, and the RTL already complies.
     - bench check of every consumer of ``rd_out``, shown failing once with
       ``+break=sram_hold``
   * - G5
     - The gate enable comes from the access logic late in the cycle and
       must meet setup to the gate's enable pin.
     - moderate
     - None needed in the RTL. The gate is an integrated cell, so its
       enable is timed as a setup check.
     - sign-off ``slack`` at SS and FF, which times each gate's enable pin
   * - G6
     - A register clocked by a gated clock could race data launched on the
       free clock in the same edge.
     - moderate
     - No RTL change. Only the macro sits behind each gate.
     - the four-state simulation and the bench at both list sizes
   * - G7
     - The gate latch could power up open with an unknown enable.
     - minor
     - No fault. The enable is known one cycle into reset.
     - the four-state simulation
   * - G8
     - Scan shift must clock every SRAM and every gate latch.
     - moderate
     - ``scan_en`` drives each gate's test enable.
     - ``make scan-shift`` and sign-off in the shift mode
   * - G9
     - The gate could be placed far from its SRAM.
     - none
     - No fault.
     - ``make clock-report``
   * - G10
     - A gate per SRAM could add area that the floorplan lacks.
     - none
     - No fault, twelve cells.
     - sign-off ``size``
   * - G11
     - The change claims lower power with no measurement of how often each
       SRAM is still clocked.
     - moderate
     - None needed in the RTL.
     - bench count of macro clock edges against access cycles per SRAM,
       shown failing once with ``+break=sram_gate``, and the power of runs
       6 and 7 in ``runs/``
   * - G12
     - Port lists and comments of the changed wrappers were left uneven.
     - minor
     - Aligned.
     - text only
   * - L1
     - The gate's simulation model took its enable at the falling edge of its own
       clock. Behind the stopped decoder clock it kept a stale enable, so a
       one-cycle reset with the decoder idle left the leaf state unreset in
       simulation, unlike the cell.
     - moderate
     - The model is a latch open while its clock is low (commit 672aee6).
     - bench at both sizes and the four-state simulation, rerun with the new model
   * - L2
     - The five group enables and the reset could differ from the old update.
     - none
     - No fault. Each enable is the old condition or reset.
     - side-by-side simulation of the old and new leaf for 200,000 random cycles at
       both sizes, failing once on a dropped enable term
   * - L3
     - The penalty flops sat behind two gates while the metric flops sat behind
       one, which adds clock latency to the metric loop.
     - moderate
     - The leaf gates take ``core_clk`` with the decoder enable folded in.
     - ``make metric-loop``
   * - L4
     - Eighty more gates could raise insertion delay and skew past 380 ps and 60
       ps.
     - moderate
     - As L3. The tree grew from 8 to 10 levels and skew to 56.6 ps at SS with the
       gates in series, which the fold-in brought back.
     - ``make clock-report`` at SS and FF
   * - L5
     - The gate enables arrive less than a cycle before the gates' clock pins and
       fan out to many loads.
     - minor
     - None needed in the RTL.
     - sign-off ``slack``, which times every gate's enable pin
   * - L6
     - An unknown enable now clocks the flops instead of holding them.
     - minor
     - No fault, the stricter behaviour.
     - the four-state simulation
   * - L7
     - Shift through flops behind different gates is untested in the unit bench.
     - minor
     - ``scan_en`` opens every gate.
     - ``make scan-shift`` and sign-off in the shift mode
   * - L8
     - The specification did not describe the leaf gates.
     - minor
     - Described under Scan and clock gating.
     - text only
   * - L9
     - No power figure backed the change.
     - minor
     - None needed in the RTL.
     - power of runs 7a and 7 in ``runs/``
   * - L10
     - A flow step that finds SRAM gates by cell type would also take the leaf
       gates.
     - minor
     - No fault. The flow finds each SRAM gate from the SRAM's clock net.
     - ``make clock-report``, which lists every SRAM clock pin
   * - L11
     - The change edits RTL after freeze.
     - minor
     - The change and its reason are recorded in run 7, and both readings are
       listed here.
     - text only
   * - L12
     - A glitch on an enable or a race between the clocks.
     - none
     - No fault found.
     - the four-state simulation
   * - F1
     - The leaf edges with the decoder enable folded in could differ from the gates
       in series.
     - none
     - No fault.
     - side-by-side simulation of both forms, two-state and four-state, failing
       once on each of three planted faults
   * - F2
     - A leaf flop could remain on the decoder clock.
     - none
     - No fault. The leaf array holds no other flop.
     - text only
   * - F3
     - The folded enable adds a gate level and drives 80 gates, while each gate's
       clock pin now sees the edge earlier.
     - moderate
     - None needed in the RTL.
     - sign-off ``slack`` at SS and FF, which times every gate's enable pin
   * - F4
     - The metric loop loses the clock path that its launch and capture shared
       through the decoder gate.
     - moderate
     - None needed in the RTL.
     - ``make metric-loop`` (48.5 ps in run 7, 50.4 ps in run 6)
   * - F5
     - The new latch model for a gate behind a gated clock and in scan.
     - none
     - No fault.
     - text only
   * - F6
     - The model change also affects the bank SRAM gates and every gate on the
       decoder clock, and no bench run was recorded with it.
     - moderate
     - None needed.
     - bench at both sizes with the SRAM checks and the four-state simulation,
       rerun with the new model
   * - F7
     - Releasing a force on the gate latch while the clock is low differs between
       simulators.
     - minor
     - The fault case of the SRAM gate check forces the latch and never releases
       it.
     - bench ``+break=sram_gate``
   * - F8
     - The unit bench holds the folded enable high, so a mutant that drops it is
       caught only at the top.
     - minor
     - None.
     - sign-off ``mutants``
   * - F9
     - The commit message calls the leaf state one gate deep like every other flop,
       but the tree engine, trellis unit and bank SRAMs are two gates deep.
     - minor
     - The specification says so.
     - text only
   * - F10
     - The 80 leaf gates' clock pins toggle while the decoder is idle.
     - minor
     - Accepted. The workload power of run 7 includes it.
     - power of run 7

Findings on release 1.0, settled in release 1.1
-----------------------------------------------

These findings on release 1.0 were settled with the 1.25 GHz grade. Release
1.1 changes no RTL, so no reading of an RTL change was needed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The record of run 1 said that a whole sign-off run fits only 110,000
       synthesized cells on the build machine, with no run behind it.
     - minor
     - The sentence is gone; the size decision rests on the planned 82,000
       placed cells, and run 1's record says that no sign-off run was made at
       ``SURV = 2``.
     - text only
   * - H2
     - ``make signoff`` from a clean checkout on a machine without SciPy stopped
       at ``make ir-paths``, and ``make scan-shift`` never ran, because no file
       installed SciPy and the target scripts stopped at the first failure.
     - moderate
     - ``make python-packages`` installs ``requirements.txt``, and ``make
       signoff`` and ``.ci/run`` use it; ``make signoff`` runs every target
       script and lists the failures at the end.
     - runs 11a and 11b; in the first 1g25 run (10c) ``ir-paths`` and
       ``lef-pins`` failed, and the scripts between and after them still ran
   * - H3
     - The chip-level bench's mutant score depends on the draw (93% on the
       release draw, 80% on seed 3).
     - moderate
     - None in the bench, which is fixed for this release; the survivors stay
       listed in the README, and both draws were run on the 1g25 build.
     - run 11a (release draw, 93% and 85%), run mut1g25s3 (seed 3, 80%)

Metric loop changes of the two-survivor derivative
---------------------------------------------------

The derivative ``giau_pacd_s2`` changes the metric loop at ``SURV = 2`` alone:
the leaf units take the one-hot rank (``select``), and the rank and the spread
guard come from carry-save words (``runs/r12_s2_first_pass.rst``). A reader
who had no part in the change worked through the diff and the committed RTL,
ran the lint, the unit benches, a SAT proof and exhaustive and per-state
checks, and reported these findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The first form drove ``above[j][i]`` from ``~above[i][j]`` beside the
       compare function. Verilator then reported a combinational loop on
       ``above`` at ``SURV = 2``, so the lint failed and the trellis bench
       and one mutant did not build. The logic was correct.
     - serious for the flow
     - Both halves of ``above`` are driven from one net a pair
       (``j_above_i``).
     - ``tests/unit/run_core_a.sh``: lint at both sizes, the trellis bench
       at both sizes
   * - D2
     - Could the carry-save top bit differ from the modulo compare, or the two
       words from the full difference that the guard reads?
     - none found
     - None needed.
     - ``tests/prove_top_of_difference.sh``, a SAT proof over all 2^30
       inputs on the trellis source itself, with two fault cases that fail;
       an exhaustive simulation of all inputs, not committed
   * - D3
     - The prefix updates ``g`` and ``p`` in place. Reading an already
       updated lower bit would give a wrong carry.
     - none found
     - The loop counts ``k`` down within each span, so ``g[k-span]`` is read
       before it is written.
     - the proof of D2, which reads the RTL's own loop
   * - D4
     - With invalid candidates or ties, could ``select`` differ from the
       one-hot of ``choice``, so that the leaf state and the stage pointers
       follow different parents?
     - none within the specification
     - None needed. A per-state SAT check (not committed) found ``select``
       equal to ``1 << choice`` on both slots of every state while the
       valid metrics lie within 475 of each other, and within 511 in the
       two states tried.
     - trellis bench, which checks ``select`` on every path at every step
       (21,517 ties and 153,129 invalid picks in one run)
   * - D5
     - At a spread of 512, outside the bound, the modulo order of four
       candidates can form a cycle (state 0 with 733, 228, 227 and 739). No
       candidate is then first, so the leaf takes none while the pointers
       take candidate 0.
     - information
     - None. Slot 0 is then invalid either way, and the specification's
       spread bound of 475 holds, which the reference model and the trellis
       bench assert at every step.
     - trellis bench (widest spread 471)
   * - D6
     - The unit benches had no RTL mutant of the ``SURV = 2`` compare or of
       the select wiring.
     - minor
     - Mutants of the slot-1 select, the prefix, the carry word and a
       rotated leaf select were added to ``tests/unit/run_core_a.sh``.
     - ``tests/unit/run_core_a.sh``
   * - D7
     - The stage pointers still decode the binary choice, so an encoding and
       a decoding remain on the path from the compare to the pointer flops.
     - information
     - Kept, since the pointer class did not fail after repair. The
       specification's metric loop section says which flops take which form.
     - ``loop_pointer`` class in run 12
   * - D8
     - Sign-off's mutant 28 of run 12e, the result scan's
       ``~even_valid | ahead(odd_metric, even_metric)`` stuck at 0, survived
       at ``SURV = 2``. Found by the mutant draw, not by the reader.
     - information
     - None in the design: the mutant is equivalent at this size. Slot 1 of
       a state is never valid without slot 0 nor ahead of it, so the scan's
       odd-over-even pick is never taken. The order rests on the 320 window
       of slot 1 alone: on a copy with the rank compare reversed (tried once,
       not a committed case) the proof still held.
     - ``tests/prove_pair_order.sh``: temporal induction from reset over
       the trellis unit at ``SURV = 2``, proved at induction length 1; it
       fails with a counterexample from reset on two broken copies (slots
       swapped at the metric registers, pairs read crosswise by the scan)

Release of the two-survivor derivative
--------------------------------------

A reading of the derivative's first full pass (run 12e) before release 1.2
raised six findings. Each is fixed or answered with a run in
``runs/r13_release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The derivative's signal pins came from the pin placer, so a rebuild
       could move them under a chip top that routes to its LEF.
     - serious for integration
     - A committed pin map, ``flow/pin_map_s2.tcl``, written by
       ``scripts/write_pin_map.py --data-flow`` from run 12e's floorplan,
       which refuses pins off the data flow. The layout did not move.
     - ``make lef-pins VARIANT=s2`` in run 13a (0 differences);
       ``tests/pin_map_faults.sh`` (5 cases) and ``tests/lef_pins_faults.sh
       --map`` (4 broken cases) fail as they must; CI writes the map again
       from its floorplan and compares it
   * - R2
     - The placement stage read the metric loop at -78.6 ps against +28.3 ps
       signed off, and changes were judged at placement.
     - moderate
     - None in the flow. ``doc/flow.rst`` names the clock tree stage as the
       gauge, whose loop reads 3.7 to 10.2 ps above the signed-off one on
       all three macros. The released layouts did not change.
     - ``make stage-loop``, runs 13e to 13g
   * - R3
     - Hold at FF is +5.3 ps on the derivative, the thinnest of the three
       macros.
     - information
     - None. The path (``scan_in[8]``, a port buffer in the south gap, one
       hold buffer beside a leaf flop's scan input) takes its margin from
       the port budget, which counts from the mean clock arrival, while the
       flop's clock arrives 26.7 ps later; the repair met its 5 ps target.
     - run 13a, hold report of both modes at FF
   * - R4
     - The cost of the 2,263 SLVT clock buffers was not reported.
     - moderate
     - ``scripts/slvt_cost.tcl`` adds the clock network's power and the
       SLVT cells' own power, as built and with LVT twins.
     - ``make slvt-cost VARIANT=s2``, run 13h; integration notes
   * - R5
     - The chip-level bench's mutant score depends on the draw; the
       derivative had one draw.
     - moderate
     - None in the bench or design. Four survivors of seed 3 get unit
       bench checks at ``SURV = 2`` (one a new mutant of the pair
       compare), and the fifth is proved equivalent.
     - runs muts2s0 and muts2s3; ``tests/unit/run_core_a.sh``,
       ``run_core_b.sh``, ``run_periph.sh``; ``tests/prove_skid_slot.sh``
       with two broken copies, in CI
   * - R6
     - CI took 55 minutes, one step after another.
     - moderate
     - Six lanes side by side, with the flows one at a time at 8 threads
       and every check after its design's flow.
     - run 13d, a CI trial from a fresh clone; ``CI_FAIL_STEP`` trials

Mask reload ECO of release 1.3
------------------------------

The ECO that gives the core its last committed mask back after a core reset
alone (:doc:`interface`, section Revision 1) was reviewed before its patch,
from the specification's reset sections and the proposed change, by a
reviewer who had no part in it. The cases were worked cycle by cycle and then
run in a cycle model of the handshake with random clock phases, crossing
delays up to the constraints' bound of one core period, and synchronizers
that take two or three edges. The review found three faults, confirmed that
both new crossings are needed, and weighed two simpler schemes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A core reset that holds ``core_rst`` high at one edge only (any
       caught pulse shorter than a core period): ``reload_wait`` rises one
       edge after the ingress decides ``s_axis_tready`` at that edge, so the
       next beat is accepted as a first beat and bound to the zero mask.
       The model showed it in all 1,419 such resets.
     - major
     - The enable of first beats is also held low while the core reset is
       high and a mask is held (one gate).
     - bench ``core_reset_reload`` in ``eco/bench_tests.txt``: core
       resets of one sampled edge and long ones, alone and in each case of
       :doc:`interface`, section Revision 1, with the first beat's edge and
       the first codeword checked against the model
   * - M2
     - A fab reset while the core waits for the reload clears ENABLE and
       the held mask at one edge. Their synchronizers can resolve a core
       cycle apart, so the wait can lift while the synchronized ENABLE is
       still 1, and one first beat binds the zero mask (34 to 82 runs in
       3,000).
     - minor
     - CTRL.ENABLE is cleared one ``fab_clk`` cycle ahead of the held mask,
       when the fab domain's ports close. No flop is added.
     - bench ``core_reset_reload``, fab resets during the reload inside and
       after the core reset: no first beat until ENABLE is set again; and
       ``tests/run_crossing_skew.sh``, whose synchronizer model resolves in
       two or three edges after a path delay of up to one core period: a
       copy of the patch without the fix fails in every seed, with 103
       first beats bound to the zero mask in 24,000 scenarios, and passes
       with the plain synchronizers
   * - M3
     - A COMMIT in the first ``fab_clk`` cycle after a fab reset loads the
       payload while a core that has just left reset still acts on the
       request that the reset withdrew, when the request path is over
       0.68 ns slower than the payload path. The staged mask can take a
       mix for one cycle. Release 1.2 has the same window, and the reload
       makes its precondition routine.
     - minor
     - No handshake starts in the first ``fab_clk`` cycle after a fab reset
       (one flop, ``fab_rst_held``). The macros of release 1.2 keep the
       window, and :doc:`integration` says so.
     - ``tests/run_crossing_skew.sh``, which also delays each payload bit
       by up to one core period: a copy of the patch without the fix stages
       a mix in 95 of 24,000 scenarios and fails in every seed, and passes
       with the plain synchronizers. The review's cycle model showed 23
       cases in 6,000 runs and none with the fix
   * - M4
     - Without the core's request (``reload_wait`` into ``fab_clk``), 433
       of 715 short core resets were never seen in ``fab_clk``, no reload
       started and first beats stayed held. Without ``mask_held`` in
       ``core_clk``, a core reset after a fab reset with no commit held
       first beats until the next commit.
     - information
     - Both crossings are kept, as control levels through two-flop
       synchronizers, and listed in the ECO's sign-off configurations.
     - sign-off ``crossings`` on the three ECO'd layouts
   * - M5
     - Two simpler schemes were weighed. Keeping the staged mask through a
       core reset alone needs two flops, but keeps the mask after a fab
       reset followed by a core reset, where release 1.2 gives zero and the
       change must not differ. Answering every reload request with zero
       when no mask is held removes one crossing, but puts a clear on the
       256-bit payload and delays the first beat after every core reset.
     - information
     - The proposal is kept, with the fixes of M1 to M3.
     - none
   * - M6
     - A core reset that starts while a commit is acknowledged clears the
       core's acknowledge before the core has seen the request fall. The
       fab domain then ends the handshake, and a second COMMIT queued
       behind the first starts one ``fab_clk`` cycle later and loads its
       payload. A core that leaves reset in the next few ``core_clk``
       cycles can still see the first request, take the payload before
       every bit of it has arrived, and stage a mix of the two masks,
       which the next first beat binds. A reload acknowledged as a second
       core reset begins does the same with a COMMIT queued behind it,
       even where software writes COMMIT only after STATUS.COMMIT_BUSY
       reads 0, since the hardware starts the reload after that read. In
       releases 1.2 and 1.3.
     - minor
     - Revision 2: a core reset no longer clears an acknowledge, which
       falls only once the core sees its request fall, so no handshake
       starts while the core still sees the last one (row N2 gives the
       second half of the fix).
     - ``tests/run_crossing_skew.sh``, kinds "core reset at an
       acknowledge" and "core reset at a reload acknowledge": revision 2
       passes all 24,000 scenarios of each run, and revision 1 stages a
       mix in 13 and 39 of them, in every seed (run 16b)

Revision 2 of release 1.4
-------------------------

Revision 2 mends row M6 and the AHB slave's answer to a transfer in a reset
(row N1). Its first draft patch was read from the statement of work's reset
rule, :doc:`interface` and the patch by a reviewer who had no part in it, who
worked the cases by hand and ran them in a cycle model of the AHB slave and
the crossing unit with random clock phases, crossing delays up to one core
period and synchronizers that take two or three edges. The crossing skew
bench ran the draft as well. Rows N2 to N5 come from those runs, and the
patch and :doc:`interface` were fixed before any layout was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - Both resets low, ``fab_rst_n`` rises while the core stays in reset,
       and a write to MASK0 is sampled at the first or second ``fab_clk``
       edge after the rise: the slave clears its data phase while both
       domains are in reset and answers OKAY, and MASK0 keeps its old
       value. A write held in a fab reset alone when a core reset begins is
       cleared and answered OKAY the same way. In releases 1.2 and 1.3.
     - serious
     - The clear is gone. A transfer captured in a fab reset is held until
       the port reopens, or answered ERROR at once while STATUS.CORE_RESET
       shows a core reset too, so a random power-up value drains while
       both resets are active. Both resets must overlap for 8 ``fab_clk``
       cycles at power-up.
     - bench ``reset_transfers_reload`` in ``eco/revision2/bench_tests.txt``,
       whose transfer cases fail on revision 1 (run 16c)
   * - N2
     - With the draft's acknowledge rule alone, the core did not take the
       payload again after a core reset that cut a handshake short. A
       commit acknowledged just before a short core reset left the zero
       mask staged until the reload, with no mask held yet to stop first
       beats, and a second core reset at a reload's acknowledge waited for
       four crossings before the next reload (first beat 27.5 ns after the
       rise against the bound of 20.9 ns).
     - major
     - After a core reset the core takes the payload while it still sees
       a commit request, acknowledged or not. The payload register holds
       until the acknowledge falls, which needs the request to fall first.
     - ``tests/run_crossing_skew.sh``: every timed first beat within its
       bound, the worst 20.87 ns against 20.91 ns (run 16b). The first case
       was worked by hand only: :doc:`interface` allows the zero mask
       before a first commit completes, so the bench accepts it there
   * - N3
     - A ``fab_rst_n`` pulse that only one or two ``fab_clk`` edges sample:
       a write sampled at the first edge after the rise sees the port still
       open, completes OKAY and is then cleared by the reset (170 of 600
       short pulses in the review's model). No logic can refuse a transfer
       before the reset has passed its synchronizer.
     - major
     - :doc:`interface` requires ``fab_rst_n`` low for at least 8
       ``fab_clk`` cycles, and says that a transfer sampled before the port
       closes completes and is then cleared.
     - the review's model only; no project test drives a reset below the
       minimum width into the AHB slave
   * - N4
     - After a ``fab_rst_n`` pulse of at most three ``fab_clk`` edges, with
       a core reset ending near it, the acknowledge of a handshake that the
       fab reset withdrew can reach ``fab_clk`` after the next handshake of
       its kind has started and end it. A SNAP then loads the counters
       while the core rewrites them (12 mixed snapshots in 1,000 runs of
       the review's model). In releases 1.2 and 1.3 too.
     - serious
     - The minimum width of row N3. With 4 or more edges sampling the
       reset, the last stale acknowledge reaches ``fab_clk`` before the
       first handshake can start again.
     - ``tests/run_crossing_skew.sh``, kind "snapshot after a fab reset":
       no mixed or stale snapshot in 9,164 with resets of 8 to 12
       cycles, and 5 mixed and 14 stale in 24,000 scenarios with pulses
       of 0.3 to 7.5 ns, a fault case that must fail (run 16b)
   * - N5
     - :doc:`interface` said that every transfer during a fab reset is
       answered ERROR and that the slave answers normally from the third
       edge after the rise. A transfer in the first two edges after the
       fall completes normally, and a rise resolved late moves the third
       edge to the fourth.
     - minor
     - The text gives both bounds with the late case.
     - none, a text fix
