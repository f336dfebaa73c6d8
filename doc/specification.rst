Giau-PACD specification
=======================

Giau-PACD decodes 256-bit polarization-adjusted convolutional (PAC) codes by a
list-Viterbi search over the 16-state trellis of the convolutional precoder.
Each trellis state keeps ``SURV`` survivor paths, and every path carries its
own successive-cancellation (SC) decoder state for the polar transform. The
block is one flat ASAP7 macro, ``giau_pacd``, clocked at 1.1 GHz
(``core_clk``, 0.909 ns) in speed grade ``1g10`` or at 1.25 GHz (0.8 ns) in
grade ``1g25``, with a 400 MHz control clock (``fab_clk``). It
sustains one codeword per 1,200 core cycles and holds 12 SRAMs.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. The ports and registers seen
by software and by neighbouring blocks are given in :doc:`interface`.

Code and decoding rule
----------------------

A codeword carries 256 channel LLRs ``L(0)`` to ``L(255)``, one per code bit
``x(j)``. A positive LLR favours bit 0. The rate-profile mask marks every
position ``i`` (0 to 255) as frozen (0) or information (1). ``K`` is the
number of ones in the mask.

========================  =====================================================
Item                      Value
========================  =====================================================
Precoder                  memory 4, ``c = 1 + D + D^2 + D^4``, so
                          ``v(i) = u(i) xor u(i-1) xor u(i-2) xor u(i-4)``,
                          with ``u(i) = 0`` for ``i < 0``
Polar transform           ``x = v F^(x8)``, ``F = [[1,0],[1,1]]``, natural
                          index order, no bit reversal
Trellis state after i     ``s = 8 u(i) + 4 u(i-1) + 2 u(i-2) + u(i-3)``
Paths                     ``NPATH = 16 SURV``, path ``p = SURV s + slot``
Size parameter            ``SURV``, survivors per state, 1 or 2, built at 1
Path metric               10 bits, modulo 1024, lower is better
LLR range                 -31 to +31 everywhere in the decoder
========================  =====================================================

Bit step
~~~~~~~~

Step ``i`` extends every path by ``u(i)``. For a next state ``n`` the
candidates are indexed ``c = SURV b + t`` with ``b`` in {0, 1} and ``t`` in
0 to ``SURV - 1``. Candidate ``c`` comes from parent state
``q = 2 (n mod 8) + b`` and parent path ``SURV q + t``. Its bits are
``u(i) = n div 8`` and

.. code-block:: none

   v = u(i) xor q[3] xor q[2] xor q[0]

where ``q[k]`` is bit ``k`` of ``q``. The candidate's metric is the parent's
metric plus a penalty, modulo 1024. The penalty is ``|lambda|`` when the hard
decision of the parent's bit LLR ``lambda`` (1 for ``lambda < 0``) differs
from ``v``, and 0 otherwise. A candidate is valid when its parent path is
valid and, at a frozen position, ``u(i) = 0``. Next states 8 to 15 therefore
receive no valid candidate at a frozen step.

Candidate ``a`` is better than candidate ``b`` when both are valid and
``(Ma - Mb) mod 1024`` is 512 or more, or when ``a`` is valid and ``b`` is not.
Equal metrics are a tie. The best candidate (one that no other candidate is
better than, ties to the lower index) becomes slot 0 of the next state, and
with ``SURV = 2`` the best of the remaining three becomes slot 1, ties again to
the lower index. A slot is valid when its candidate is valid. The choice
recorded for a path is the index of the candidate it took, 1 bit for
``SURV = 1`` and 2 bits for ``SURV = 2``.

The spread guard then invalidates slot 1 of a state when its metric trails
slot 0 of the same state by more than 320, that is when
``(M1 - M0) mod 1024 > 320``.

Before step 0 only path 0 is valid, with metric 0. After step 255 the result
path is the valid path with the lowest metric under the modulo compare, ties
to the lowest path index. Its ``u(i)`` at the information positions, in
increasing ``i``, is the decoded message.

Metric spread bound
~~~~~~~~~~~~~~~~~~~

The modulo compare is exact while every two valid metrics that are compared
differ by at most 511. Let ``m`` be the lowest valid metric after step
``i - 4``. Its path is slot 0 of its state, which the guard never
invalidates.

1. Every penalty lies in 0 to 31, since every LLR lies in -31 to +31, so
   every valid metric after step ``i`` is at least ``m``.
2. Four steps shift the whole state register. Frozen positions force the same
   zero bits on every path, so every state that holds a valid path after step
   ``i`` can also be reached from the path of ``m``. Slot 0 of each state on
   the way is at least as good as that extension, so slot 0 of every
   populated state after step ``i`` lies in ``m`` to ``m + 4 x 31``.
3. After the guard, slot 1 trails slot 0 of its state by at most 320.

Two candidates at one next state come from slots of at most two parent states
and add penalties of 0 to 31, so they differ by at most
``124 + 320 + 31 = 475``. The result search compares paths that differ by at
most ``124 + 320 = 444``. Both lie below 512 by induction over the steps,
which also keeps every earlier compare exact. Without the guard two survivors
of state 0 drift apart by up to 31 per step through a long frozen run, and the
compare wraps. The reference model keeps exact metrics beside the modulo ones
and asserts, at every compare of every test, that the two agree and that the
spread is at most 475.

Successive-cancellation arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path computes the LLR ``lambda(i)`` of ``v(i)`` by SC decoding of the
polar transform, from the channel LLRs and its own earlier ``v`` bits. A node
of the SC tree with ``2S`` LLRs ``P(0..2S-1)`` gives its children ``S`` LLRs
each:

.. code-block:: none

   f(a, b)    = sign(a) sign(b) min(|a|, |b|)         left child
   g(a, b, s) = sat(b + a) when s = 0, sat(b - a) when s = 1
   left(j)    = f(P(j), P(j+S))
   right(j)   = g(P(j), P(j+S), beta(j))

``sign(x)`` is -1 for ``x < 0`` and +1 otherwise. ``sat`` clips to -31 and
+31, so no lane ever produces -32. ``beta`` is the partial-sum vector of the
left child, the polar transform of its ``S`` decided ``v`` bits. The partial
sums of a node follow from its children's as
``beta = [beta_left xor beta_right, beta_right]``. The root is the 256 channel
LLRs, and the leaves, in increasing index, are ``lambda(0)`` to
``lambda(255)``.

A stage is named by the size of the nodes that it produces. Stage 128 reads
the channel LLRs, stages 64, 32 and 16 are computed by the tree engine, and
stages 8, 4, 2 and 1 by the leaf units.

Frame-error rate
~~~~~~~~~~~~~~~~

The reference model also holds a floating-point SC list decoder of the same
code, with a list of 32, for comparing frame-error rates. The figures below
come from ``python3 -m model.fer`` with 2,000 frames a point, ``K = 128``
with the mask given by the Bhattacharyya bound at an Eb/N0 of 2 dB, BPSK over
AWGN, and channel LLRs quantized with a step of 0.5 and clipped to +/-31.
They are simulation results of the model, not measurements of the RTL.

.. include:: fer_table.rst

Decoding schedule
-----------------

A codeword is decoded in 16 blocks of 16 bits. Block ``k`` holds the bits
``16k`` to ``16k + 15``. Before each block the tree engine computes the
stage-16 LLRs of every path (the tree phase), and then the leaf units and the
trellis unit decide the 16 bits (the leaf phase).

Tree phase
~~~~~~~~~~

The tree phase of block ``k`` runs these calls in order. Each call processes
every path.

==================  ============================================
Block ``k``         Calls
==================  ============================================
0                   f128, f64, f32, f16
odd                 g16
2, 6, 10, 14        g32, f16
4, 12               g64, f32, f16
8                   g128, f64, f32, f16
==================  ============================================

f128 is computed once, for path 0, and every path's stage-128 pointer is set
to it, because all paths share the channel LLRs while only path 0 is valid.

=============  ====================  =======================================
Call           Issue cycles          Paths per issue cycle
=============  ====================  =======================================
f128           2                     one (path 0, 64 LLRs a cycle)
g128           2 NPATH               one path in two cycles
f64, g64       NPATH                 one
f32, g32       NPATH                 one (32 of the 64 lanes)
f16, g16       NPATH / 4             four
=============  ====================  =======================================

After the last issue of a call the engine waits three cycles for its pipeline
to drain before the next call, so that no bank is read and written in one
cycle and every read sees the previous call's writes.

Leaf phase
~~~~~~~~~~

The leaf phase of a block is this fixed sequence of 22 cycles. ``STEP j``
decides bit ``16k + j``.

.. code-block:: none

   F8  F4C  STEP 0..3   G4C  STEP 4..7
   G8  F4C  STEP 8..11  G4C  STEP 12..15

======  ==============================================================
Op      Effect in every leaf unit
======  ==============================================================
F8      ``L8 = f`` of the halves of ``L16``
G8      ``L8 = g`` of the halves of ``L16``, with the partial sums of
        bits 0 to 7 of the block
F4C     ``L4 = f(L8)``, then ``L2 = f(L4)``, then ``lambda = f(L2)``, in
        one cycle
G4C     ``L4 = g(L8)`` with the partial sums of the four bits just
        decided, then ``L2 = f(L4)`` and ``lambda = f(L2)``
STEP j  the trellis unit decides the bit, and every path takes the leaf
        state of its parent
======  ==============================================================

In a step the leaf unit does not wait for the choice. It computes its own next
state for ``v = 0`` and for ``v = 1`` during the step, and each child takes the
one of its parent that matches its own ``v``. With ``j`` the bit index within
its group of eight, the next state is:

=========  ===============================================================
``j``      Computed for both values of ``v(i)``
=========  ===============================================================
0, 2, 4,   ``lambda(i+1) = g(L2(0), L2(1), v(i))``
6
1, 5       ``L2 = g(L4 halves)`` with partial sums
           ``(v(i-1) xor v(i), v(i))``, then ``lambda(i+1) = f(L2)``
3, 7       nothing; a G4C or G8 cycle, or the next tree phase, follows
=========  ===============================================================

The leaf units hold ``lambda`` as two penalties, for ``v = 0`` and
``v = 1``, so that the metric loop starts from flops.

Cycles per codeword
~~~~~~~~~~~~~~~~~~~

==========================================  ==========  ==========
Phase                                       SURV = 1    SURV = 2
==========================================  ==========  ==========
f128 and g128 issue                         34          66
stage 64, four calls                        64          128
stage 32, eight calls                       128         256
stage 16, sixteen calls                     64          128
pipeline drain, 30 calls of 3               90          90
leaf phases, 16 blocks of 22                352         352
search start and result search              9           17
decoding, total                             741         1,037
==========================================  ==========  ==========

The start of a codeword (taking the channel register, trellis init, pointer
init and the first f128 issue) and the hand-over to the traceback share one
cycle with other work, so they add nothing. The schedule has no
data-dependent stall inside a codeword, so every codeword takes the same
number of cycles. The bank map below removes every bank-read clash by
construction, so the worst case equals the typical case.

Decoding of the next codeword starts as soon as its LLRs are in the channel
register and the traceback of the codeword two back has released its
decision SRAM. The traceback takes two cycles a step and the egress walk one
cycle a position, about 770 cycles a codeword, so at ``SURV = 1`` the
traceback sets the sustained rate. The workload run measures 771 cycles a
codeword at ``SURV = 1`` and 1,037 at ``SURV = 2``, against the 1,200
allowed.

Size
~~~~

The first full synthesis at ``SURV = 2`` gave 150,249 cells and a placed
setup slack of -329 ps. About 113,000 of those cells are the leaf units and
the trellis unit, because every leaf unit copies 222 state bits at each step.
That is about twice the 82,000 placed cells of the statement of work, so the
design is built with ``SURV = 1``, the lowest accepted value, which comes
nearest to the planned size. It synthesizes to about
62,000 cells and 11,000 flops, which come to about 72,000 placed cells with
the clock tree and the hold buffers. The planned size for ``SURV = 2`` with
this micro-architecture is about 160,000 placed cells. The RTL and the
testbench keep both values working.

Memories
--------

Banks
~~~~~

The eight banks are ``fakeram7_64x256`` SRAMs, 64 words of 256 bits, one
access per cycle each. A word of LLRs holds 32 LLRs in bits 191 to 0, LLR
``n`` in bits ``6n + 5`` to ``6n``, and zeros above.

=======  =========  ===================================================
Bank     Rows       Content
=======  =========  ===================================================
0 to 3   0 to 31    stage 128, slot ``r``: bank ``w`` holds LLRs
                    ``32w`` to ``32w + 31``
0 to 3   32 to 63   stage 32, slot ``r - 32``, the same word in all four
                    banks
4, 5     0 to 31    stage 64, slot ``r``: bank 4 holds LLRs 0 to 31,
                    bank 5 LLRs 32 to 63
6        0 to 3     partial sums B, eight slots of 32 bits a row, slot
                    ``8r + n`` in bits ``32n + 31`` to ``32n``
7        0 to 7     partial sums C, four slots of 64 bits a row, slot
                    ``4r + n`` in bits ``64n + 63`` to ``64n``
=======  =========  ===================================================

Every path writes only its own slot. It reads the slot that its pointer for
that stage names, and a bit step copies the parent's pointers to the child,
so a survivor copy moves pointers only. A call at stage ``S`` rewrites the
stage-``S`` slots of all paths at once, after the last read of the old ones,
so no slot is overwritten while a pointer still needs it.

The stage-16 calls serve four paths a cycle, and four paths can point to four
different stage-32 slots. The stage-32 word is therefore written to all four
of banks 0 to 3, and lane group ``k`` always reads bank ``k``. The cost is
that a stage-32 call writes one path a cycle, not two.

Partial sums
~~~~~~~~~~~~

The g calls need the partial sums of the left sibling. With ``w`` the 16
decided bits of the current block in a leaf unit and ``T`` the polar
transform:

============================  ==============================================
Saved                         Where and when
============================  ==============================================
A, 16 bits, ``T`` of the      leaf unit flops, at the load of every odd
previous even block           block
B, 32 bits                    bank 6, written during every g32 call
C, 64 bits                    bank 7, written during the g64 call of block 4
============================  ==============================================

The calls use ``beta16 = T(w)``, ``beta32 = [A xor beta16, beta16]``,
``beta64 = [B xor beta32, beta32]`` and
``beta128 = [C xor beta64, beta64]``, with B and C read through the path's
pointers.

Pointers
~~~~~~~~

Each path has five 5-bit pointers: stage 128, stage 64, stage 32, B and C.
At reset and at the start of a codeword each points to its own path.

Other memories
~~~~~~~~~~~~~~

=================  =====  =====================================================
SRAM               Count  Use
=================  =====  =====================================================
fakeram7_64x28     2      ingress ping-pong, one word a beat: four LLRs in bits
                          23 to 0 and an even parity bit for each LLR in bits
                          27 to 24
fakeram_256x64     2      decision storage, alternating by codeword; word ``i``
                          holds the choices of step ``i``, path ``p`` in bits
                          ``SURV p + SURV - 1`` to ``SURV p``
=================  =====  =====================================================

Every SRAM is clocked only on the cycles on which it reads or writes, because
the Liberty model of each macro books 1.345 pJ at every clock edge whatever
the access. Read data is therefore valid from the clock edge after a read
until the next access of that macro, and every unit takes it in the cycle
after the read.

Units
-----

================  ==========================================================
Module            Content
================  ==========================================================
giau_pacd         top level
pacd_ingress      saturation, framing, parity, ping-pong writes, readout to
                  the channel register, one mask a buffer
pacd_channel      256 x 6-bit channel register, loaded 4 LLRs a cycle
pacd_tree         64 lanes, lane input and output registers, partial sums
pacd_banks        eight bank SRAMs, the pointers and their copy
pacd_leaf         one per path: stage 16 to 1 LLRs, penalties, block bits,
                  partial sums A, eight lanes
pacd_trellis      metrics, valid bits, compare and pick, choices, best path
pacd_decisions    two decision SRAMs
pacd_traceback    backward walk, bit buffer, egress stream
pacd_control      codeword schedule, call and leaf op sequence, the decoder
                  clock gate's enable
pacd_ahb          AHB-Lite registers in the fab_clk domain
pacd_cdc          synchronizers and handshakes between the domains
================  ==========================================================

Wrappers hold every SRAM (``pacd_sram_64x28``, ``pacd_sram_64x256``,
``pacd_sram_256x64``), every instantiated clock gate (``pacd_clock_gate``) and
every synchronizer (``pacd_sync``). Each SRAM wrapper holds a clock gate of
its own, enabled by the macro's ``ce_in``.

Metric loop
~~~~~~~~~~~

The update of the path metrics in a bit step is the design's only single-cycle
loop. It runs from the penalty flops of the leaf units and the metric flops,
through the metric add, the modulo compare of each state's candidates and the
ordered pick, to the choice of every child. The choice selects, through one
4-to-1 multiplexer level, the child's metric, valid bit, leaf state and
pointers, and nothing between the choice and those flops computes. It cannot
be pipelined or made multicycle, because step ``i + 1`` starts from the
choices of step ``i``.

With ``SURV = 2`` the loop carries four candidates a state. The rank of
candidate ``j`` over ``i`` is the top bit of ``(mj + pj) - (mi + pi)`` modulo
1024, formed from two carry-save levels of ``mj + ~mi + pj + ~pi`` and a
parallel prefix of the carry into bit 9, so that no full difference lies on
the way. The spread guard adds the same two carry-save words once. The leaf
units take the rank one-hot (``select``), so that no encoding or decoding lies
between the compares and the survivor copy, while the binary choice feeds the
decision word and the stage pointers. With ``SURV = 1`` both forms are the
choice bit, and the logic is the same as before.

Tree engine pipeline
~~~~~~~~~~~~~~~~~~~~

==========  ===================================================
Cycle       Action
==========  ===================================================
issue       the banks take the read, with rows chosen from the pointers
            one cycle earlier
1           bank read data and channel LLRs enter the lane input
            register, partial sums enter the lane partial-sum
            register
2           the lanes compute into the lane output register
3           the output is written to banks, or to the leaf units
==========  ===================================================

A fakeram7_64x256 read takes 218 ps at its typical view and 240 ps with the
10% derate, so every bank access is registered on both sides.

Traceback and egress
~~~~~~~~~~~~~~~~~~~~

After step 255 the trellis unit scans the paths in order for the result path
and hands it, the decision SRAM and the codeword's mask to the traceback
unit. The traceback reads the decision words from 255 down to 0, two cycles a
step, and writes ``u(i) = bit 3 of the state`` into a 256-bit buffer. The
egress then walks ``i`` from 0 to 255, one position a cycle, and packs the
information bits into 32-bit words. A decision SRAM is released when its
traceback ends, and the bit buffer when its last egress word is accepted.

Mask binding
~~~~~~~~~~~~

A mask commit from software lands in the core's staged mask. The ingress
binds the staged mask to a codeword when it accepts the codeword's first
beat, and the mask then travels with the codeword: ingress buffer, channel
register, decoder, traceback and egress each hold the mask of the codeword
they work on. A commit therefore never changes a codeword that has already
started to arrive. In revision 1 the staged mask that a core reset clears is
reloaded before any first beat is accepted (`Mask reload (revision 1)`_).

Clocks and resets
-----------------

=========  ==========  ============  ============  =================
Clock      Port        func period   shift period  uncertainty
                                                   (hold, setup)
=========  ==========  ============  ============  =================
core_clk   core_clk    0.909 ns      10 ns         8 ps, 27 ps
                       (1g25: 0.8)
fab_clk    fab_clk     2.5 ns        10 ns         8 ps, 75 ps
=========  ==========  ============  ============  =================

The clocks are asynchronous to each other. Each domain has an active-low
reset pin that enters the domain through a two-flop synchronizer. Every flop
is a rising-edge scan flop with a synchronous reset or none, because no ASAP7
scan flop has an asynchronous reset. Both clocks must run during reset. The
SRAMs hold no reset state and receive no clock edge while their ``ce_in`` is
low, in reset too.

The synchronized reset closes the domain's port registers first. The logic
behind them is held in reset from one cycle later, and the ports reopen only
after that logic has left reset. No reset pin gates a port directly, so a
reset pin that falls near a clock edge never makes a port output glitch
inside a neighbour's setup window.

Only these kinds of signal cross between the domains:

* control levels (ENABLE) through two-flop synchronizers;
* four-phase request and acknowledge handshakes (mask commit, counter
  clear, status snapshot), whose payload is held in a register without
  reset that is loaded only while request and acknowledge are both low;
* the synchronized reset of each domain, into the other, for the AHB capture
  rule in :doc:`interface`;
* in revision 1, the core's request for its held mask and the fab domain's
  note that it holds one, as control levels (`Mask reload (revision 1)`_).

Every crossing is bounded by ``set_max_delay`` of one core period (0.909 ns,
0.8 ns in the 1g25 grade) with
``-ignore_clock_latency`` and a hold false path. No scan chain crosses a
domain.

Mask reload (revision 1)
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO of release 1.3 gives the core its last committed mask back after a
core reset alone (:doc:`interface`, section Revision 1). It adds seven flops
to ``pacd_cdc`` and two control levels to the crossings, each through a
two-flop synchronizer like ENABLE.

==================  ========  ===============================================
Register            Clock     Function
==================  ========  ===============================================
``mask_held``       fab_clk   set when the core acknowledges a commit,
                              cleared by the fab reset
``reload_wait``     core_clk  set by the core reset, cleared when the core
                              takes a commit's payload
``reload_seen``     fab_clk   ``reload_wait`` through a synchronizer
``mask_held_seen``  core_clk  ``mask_held`` through a synchronizer
``fab_rst_held``    fab_clk   the fab reset one cycle later
==================  ========  ===============================================

The fab domain starts a reload when it sees ``reload_seen`` with
``mask_held`` set and neither the commit request nor its acknowledge is
high. A reload raises the commit request without loading the payload
register, so the core takes the payload of the last commit. The enable that
the ingress sees is ENABLE through its synchronizer, held low while
``mask_held_seen`` is set and either ``reload_wait`` or the core reset is.
The core reset term covers a reset that holds ``core_rst`` for one cycle
only, in which ``reload_wait`` rises one edge too late for the ingress's
decision at that edge.

Two changes guard the handshakes at a fab reset. CTRL.ENABLE is cleared one
``fab_clk`` cycle ahead of ``mask_held``. The two levels pass separate
synchronizers, so without that lead the core could see the held mask gone
while it still saw ENABLE set, and accept one first beat with the zero mask.
No handshake starts while ``fab_rst_held`` is set. A core that leaves reset
just after a fab reset can act on a withdrawn request up to the crossing's
bound plus two core periods later (2.73 ns at 1.1 GHz), which is more than
one ``fab_clk`` period, and a commit that started at once would load the
payload under it.

Both new levels are needed. A core reset can be shorter than a fab_clk
period, so the fab domain cannot rely on seeing it through
``core_reset_seen`` and the core has to ask. The core must also know whether
a mask is held, or it would wait without end after a fab reset. The
existing bound of one core period covers both crossings, since the
constraints bound every path between the clocks.

Resets against handshakes and transfers (revision 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO of release 1.4 adds no flop. It changes three rules.

* A core reset never clears an acknowledge. While the core is in reset an
  acknowledge can fall, when its request is seen to fall, but cannot rise.
  The fab domain therefore starts no handshake of a kind while the core
  still sees the last request of that kind, and never loads the commit
  payload under a core that is about to take it.
* After a core reset the core takes the commit payload while it sees a
  commit request, whether it has acknowledged that request or not. The
  payload holds until the acknowledge falls, so this gives back at once the
  mask of a handshake that the reset cut off, and ``reload_wait`` falls
  with it.
* The AHB slave answers a transfer captured while its port is closed with
  the two-cycle ERROR response, after holding it until the port reopens,
  or at once while ``core_reset_seen`` is set. A random power-up value of
  the unreset capture flops drains the same way while both resets are
  active, so the slave needs no clear of its data phase and never answers a
  transfer in reset with OKAY.

The rules assume ``fab_rst_n`` low for at least 8 ``fab_clk`` cycles, and
both resets together for as long at power-up (:doc:`interface`, section
Resets). A shorter fab reset pulse can let a transfer complete just before
the port closes and then clear its effect, and can let the acknowledge of a
withdrawn request end the next handshake of its kind.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is an ``SDFH`` rising-edge scan flop (``SDFL`` captures on the
falling edge and is never used). The chains hold at most 540 flops each,
against the limit of 600, and belong to one clock domain each. No chain ends
on a synchronizer's first stage. The 32 ``scan_in`` and ``scan_out`` ports
stand in the RTL, with ``scan_out`` driven low until the chains are stitched
after placement. Every clock gate is an ``ICG`` cell whose test enable is
``scan_en``.

Synthesis infers a gate for every register whose enable it can take, with
one gate for each distinct enable. The RTL instantiates the decoder gate,
one gate in each SRAM wrapper and five gates in each leaf unit. The leaf
state is updated from the choice logic at every step, and synthesis takes no
enable from that form, so the RTL groups the state by the condition that
writes it (the stage-16 LLRs, the stage-8 LLRs, the stage-4 and stage-2 LLRs
with the penalties, the block bits, the partial sums A) and gates each group.
The decoder's enable is folded into these five enables, so that the leaf
state sits behind one gate on ``core_clk`` instead of behind the decoder gate
and its own. The tree engine, the trellis unit and the bank SRAMs stay behind
the decoder gate and the gates inferred below it. The final
netlist of run 7 has the following gates and gated flops, as
``make clock-gating`` counts them.

==============  ========  ============  ======  ======  ======
Unit            Inferred  Instantiated  Flops   Gated   Share
==============  ========  ============  ======  ======  ======
pacd_ahb        66        0             401     363     90.5%
pacd_banks      70        8             400     400     100%
pacd_cdc        102       0             729     608     83.4%
pacd_channel    299       0             1,794   1,792   99.9%
pacd_control    89        0             670     526     78.5%
pacd_decisions  5         2             27      25      92.6%
pacd_ingress    151       2             941     888     94.4%
pacd_leaf       0         80            3,552   3,552   100%
pacd_traceback  102       0             637     595     93.4%
pacd_tree       53        0             1,708   1,708   100%
pacd_trellis    30        0             197     197     100%
other           0         1             6       0       0%
total           967       93            11,062  10,654  96.3%
==============  ========  ============  ======  ======  ======

All 12 SRAM clock pins are gated. The decoder gate is counted under "other",
with the four flops of the two reset synchronizers and two flops of the top
level. Of the 408 flops behind no gate, most are counters and state machines
that change on almost every cycle of their domain, the synchronizers, and
registers of fewer than four bits, for which a gate costs more than it
saves. Some registers behind a gate still hold through a multiplexer on a
further condition (``u_ahb.mask`` on a write strobe, 256 bits). The 32 bits of
``u_traceback.word`` keep an enable on the flop, because each bit has an
enable of its own. The 16 bits of ``u_trellis.valid`` share the metrics'
enable, yet synthesis left them on enable flops without a gate, for a reason
that is not known. The block bits,
the partial sums A and the LLRs of leaf paths 0 and 15 can take their own
value through the candidate pick, which is data and not an enable, so the
count of hold multiplexers lists them as well.

Floorplan
---------

The outline is a rectangle of 1.6:1, long side horizontal, whose core holds
the synthesized cells with scan and the 12 macros at 63% utilization. It was
fixed at RTL freeze from the frozen netlist, whose cells take 9,656 um2 after
the scan swap and whose macros take 14,029 um2. A core of 37,762 um2 holds
them at 62.7%.

============  =====================  ============
Outline       Size (um)              Area (um2)
============  =====================  ============
Die           251.424 x 157.140      39,509
Core          247.104 x 152.820      37,762
============  =====================  ============

The core lies 2.16 um inside the die on every side. Its height is a whole
number of 0.27 um rows, and the die width is a multiple of 0.432 um, the
common step of sites and M5 tracks.

=================  ===============  =====  ========================================
Macro              Size (um)        Count  Place
=================  ===============  =====  ========================================
fakeram7_64x256    33.25 x 46.8     8      banks 0 to 3 along the north edge,
                                           4 to 7 along the south edge
fakeram_256x64     16.72 x 42.0     2      east end of the north and south rows
fakeram7_64x28     14.63 x 6.0      2      west edge, middle
=================  ===============  =====  ========================================

Every macro has its pins on one side edge on M4, so each faces its logic with
that edge. Each bank row holds two facing pairs, a mirrored bank, a channel
for its share of the tree lanes and an unmirrored bank. The south row leaves
a gap at its centre for the clock entry and the AHB slave. The middle band
holds the leaf units as an array around the trellis unit, so that the
survivor selects and leaf copies span at most about 100 um. Ingress and the
channel register sit at the west end of the band, traceback and egress at the
east end.

======  ==========================================================
Edge    Pins
======  ==========================================================
west    ``s_axis_*``
east    ``m_axis_*``
south   ``ahb_*``, ``core_clk``, ``fab_clk``, ``core_rst_n``,
        ``fab_rst_n``, ``scan_*``
======  ==========================================================

Signals use M1 to M7. The supply grid uses M1 and M2 rails, M5 and M6
straps, and M8 and M9 straps that are the block's supply pins.

Power grid
~~~~~~~~~~

The block is fed from a flip-chip bump array above it. The package places
one bump of each rail on a 50 um grid, VDD at (25 + 50i, 25 + 50j) um and
VSS offset by half a pitch in both directions. The static IR drop is judged
with each bump feeding the M9 strap of its net nearest to its centre (at
most 3 um away), at the workload's power, and with the power of every macro
taken as its Liberty model's plus 1.5 mW per 64x256, 0.8 mW per 256x64 and
0.3 mW per 64x28 macro. The limit is 2% of the supply on each rail.

=====  ==========  ==========  ==========  ==========================================
Layer  Direction   Width (um)  Pitch (um)  Role
=====  ==========  ==========  ==========  ==========================================
M1     rows        0.018       0.54        cell rails, on every row boundary
M2     rows        0.018       0.54        rails over the M1 rails
M5     vertical    0.12        5.4         core straps, one pair a pitch
M5     vertical    0.216       2.7         macro straps, one pair a pitch, two-bar
                                           vias on every M4 supply pin
M6     horizontal  0.288       5.4         straps
M8     horizontal  2.0         6.0         mesh and supply pins, stacked vias from M5
M9     vertical    2.0         6.0         mesh and supply pins, bump landings
=====  ==========  ==========  ==========  ==========================================

Each bump carries about 4.0 mA (60 mA a rail at the workload's 37.8 mW in the
release run, over 15 bumps), which spreads in M9 and M8 before it reaches the
straps below. M8 and M9 carry only power, so their straps are as wide as the
deck allows (2 um, with the 1 um spacing that wide metal needs), and each net
covers a third of both layers. This lowers their effective sheet resistance
from 2.7 to 1.2 ohm a square against straps of 1.6 um at a 10.8 um pitch.

Each macro draws its current through its M4 supply pins, nine to 62 rails of
96 nm per net. The macro straps at 2.7 um keep the drop along a rail between
two straps under 0.2 mV even at the 3.4 mW that an ungated 64x28 drew, and
the two-bar V4 vias give every crossing the cut area of 16 single cuts.

The core clock enters at the south centre. Each SRAM's clock gate is taken
off the tree before clock tree synthesis and placed in front of the macro's
clock pin after it. It is then fed from the tree net whose arrival, plus the
gate's delay and its input wire, brings the SRAM clock pin closest to the
median arrival of the flops at SS, so that insertion delay (at most 380 ps)
and skew (at most 60 ps) hold across flops and SRAM clock pins at SS and FF.
The eight bank SRAMs sit behind the decoder's clock gate and their own.

Two-survivor derivative
-----------------------

``giau_pacd_s2`` is the same decoder with ``SURV = 2``, 32 paths, as a macro
of its own beside ``giau_pacd``. It has exactly the ports, clocks, modes,
memories and constraints of ``giau_pacd`` at 1.1 GHz, and the same instance
names, so that both can sit in one library and share the constraints and
stage scripts. Its top and bench top are generated from ``giau_pacd``'s.
Build it with ``make ... VARIANT=s2``.

Size
~~~~

Synthesis gives about 121,000 cells and 15,400 registers, and placement with
the clock tree and repairs about 139,000 placed cells. That is twice
``giau_pacd``'s 72,000 less the tree engine, control, ingress, egress and
AHB logic that both sizes share. The leaf array (77,000 cells) and the trellis
unit (11,000 to 12,000) are 72% of the synthesized cells. The estimate of
160,000 placed cells from the first synthesis at this size is corrected to
140,000: the leaf units have shrunk since (sign and magnitude arithmetic, one
gate a flop group), and the derivative's own loop changes take a further
2,500 cells out.

Floorplan
~~~~~~~~~

The core holds the synthesized cells with scan and the 12 macros at 63%,
with the 2.16 um margin, row height and column step of ``giau_pacd``. The
same 12 SRAMs stand on a larger die, so they take 28% of the core against 37%,
and the plan is set by the leaf array rather than by the banks.

The outline was fixed at the derivative's RTL freeze from the frozen
netlist, 17,208 um2 of cells with their scan flops and 14,029 um2 of macros:

=====================  =====================================================
Die                    287.280 x 179.550 um, 51,581 um2, 1.600:1, long
                       side horizontal
Core                   282.960 x 175.230 um, 49,583 um2, 2.16 um margin
Utilization            63.0% at the floorplan, 63.3% with the tap cells
=====================  =====================================================

Every survivor copy of the metric loop can cross the whole leaf array, since
a child's four candidates come from four parent paths in two states, spread
over the array by the state shuffle. The plan therefore keeps a cross of free
core at the die centre for the 32 leaf units and the trellis unit: a middle
band between the bank rows and a column between the bank pairs. The trellis
unit settles at its centre, and the longest select runs about 110 um to the
arms of the cross. Release 1.0's plan, scaled, would have spread the banks
along both rows and left a band of 1.6 times the core's height to width,
whose far ends lie about 140 um from the centre.

==================  ===============  =====  ==========================================
Macro               Size (um)        Count  Place
==================  ===============  =====  ==========================================
fakeram7_64x256     33.25 x 46.8     8      four facing pairs in the corners, banks
                                            0 to 3 north, 4 to 7 south
fakeram_256x64      16.72 x 42.0     2      east end of both rows, pins west
fakeram7_64x28      14.63 x 6.0      2      west edge, middle, pins east
==================  ===============  =====  ==========================================

Each bank pair is a mirrored bank, a 19.9 um channel and an unmirrored bank,
with the pins of both on the channel. The channel holds the bank-port
registers, the hold buffers of both banks' inputs and the lanes of the tree
engine that read them, so that the 768 bits a cycle of the tree's reads stay
inside the pairs and only the lanes' results (96 bits a cycle to the leaf
units) cross the die. The west pairs stand against the west core edge, and
the east pairs end 10.8 um short of the decision SRAMs. The decision SRAMs
face west toward the traceback, which sits between them at the east end of
the band beside the egress pins. The ingress SRAMs face east into the ingress
logic and the channel register at the west end of the band, beside the
ingress pins.

The pins keep the edges of ``giau_pacd``: ingress in the middle band of the
west edge and egress in the middle band of the east edge, both in bit order,
and ``core_clk`` at the centre of the south edge with the AHB, ``fab_clk``,
reset and scan pins in the south gap between the south pairs. Their
positions are not those of ``giau_pacd``. The pin placer set them once for this
outline, and the pin map ``flow/pin_map_s2.tcl`` holds them since, so that a
rebuild keeps them. Its generator refuses a pin off the data flow above.
The bumps follow the plan of ``giau_pacd`` over the larger die, 24 for VDD and
15 for VSS, generated from the floorplan's M9 straps.

Clock plan
~~~~~~~~~~

The far corners of the die lie about 310 um of wire from the clock entry at
the south centre, against 280 um in ``giau_pacd``. With its LVT tree the
derivative's insertion at SS was 370 ps after the tree and 401 ps on the
global routes, over the limit of 380 ps. The derivative's tree is therefore
built from SLVT buffers (``CLOCK_TREE_VT=SL``), which gave 317 ps after the
tree and 339 ps on the global routes. The SRAM clock gates are hooked to the
tree as in ``giau_pacd``. The tree's buffers are the derivative's only SLVT
cells unless repair frees more.

