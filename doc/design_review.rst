Design review
=============

Before the RTL was written the plan was reviewed by reviewers who had no part
in it and worked from the statement of work and the plan alone. A second
reading of the plan added cases S1 to S4. Each row gives the failing case,
its severity, the fix adopted in :doc:`specification` and :doc:`interface`,
and the test or run that covers it. Bench runs are named by their
``+test=`` argument (see ``design.json``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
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
     - The capture flag is cleared while both domains are in reset. A
       transfer issued while both domains are in reset is dropped with an
       OKAY response, which :doc:`interface` states.
     - gate-level runs of sign-off from random and all-ones starts (passed
       in run 6), bench ``power_up``. The four-state simulation cannot show
       this case, since its unknown capture flag resolves to idle.
