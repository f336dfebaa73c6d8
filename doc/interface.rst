Giau-PACD interface
===================

You connect Giau-PACD to a demapper through an AXI4-Stream ingress, to a MAC
buffer through an AXI4-Stream egress, and to the fabric through an AHB-Lite
slave. This page gives everything that is seen at the ports and in the
registers, and the outcome wherever two requests can meet on one register or
resource. The decoding rule itself is in :doc:`specification`. The
two-survivor derivative ``giau_pacd_s2`` has the same ports, registers and
rules, and the few figures that differ in it are given in
`Two-survivor derivative`_. The page describes the macros of release 1.4
(revision 2), and :doc:`release` lists where earlier revisions differ.

Ports
-----

==================  =====  ======  =========  =====================================
Port                Dir    Width   Clock      Function
==================  =====  ======  =========  =====================================
core_clk            in     1                  core clock, 1.1 GHz
core_rst_n          in     1       async      core domain reset, active low
fab_clk             in     1                  fabric clock, 400 MHz
fab_rst_n           in     1       async      fabric domain reset, active low
s_axis_tdata        in     32      core_clk   four LLRs a beat
s_axis_tvalid       in     1       core_clk
s_axis_tready       out    1       core_clk
s_axis_tlast        in     1       core_clk   marks beat 63
m_axis_tdata        out    32      core_clk   32 information bits a word
m_axis_tvalid       out    1       core_clk
m_axis_tready       in     1       core_clk
m_axis_tlast        out    1       core_clk   marks the last word
ahb_hsel            in     1       fab_clk
ahb_haddr           in     12      fab_clk
ahb_htrans          in     2       fab_clk
ahb_hwrite          in     1       fab_clk
ahb_hsize           in     3       fab_clk
ahb_hwdata          in     32      fab_clk
ahb_hready          in     1       fab_clk
ahb_hreadyout       out    1       fab_clk
ahb_hrdata          out    32      fab_clk
ahb_hresp           out    1       fab_clk
scan_en             in     1                  scan shift enable
scan_in             in     32                 scan chain inputs
scan_out            out    32                 scan chain outputs
==================  =====  ======  =========  =====================================

Every output is driven by a register, and every stream input is registered
at the boundary behind a two-entry skid buffer.

Ingress stream
--------------

Beat ``b`` (0 to 63) of a codeword carries the channel LLRs ``4b`` to
``4b + 3`` as 6-bit two's-complement numbers in ``s_axis_tdata[23:0]``, LLR
``4b + n`` in bits ``6n + 5`` to ``6n``. Bits 31 to 24 are ignored. A value of
-32 is taken as -31.

``s_axis_tlast`` must be high on beat 63 and low on every other beat. A
``tlast`` on an earlier beat, or a beat 63 without ``tlast``, is a framing
error. The codeword is then dropped, FRAME_ERRORS counts one, and the next
beat starts a new codeword. FRAME_ERRORS counts it when the ingress takes the
offending beat from its skid buffer, where a first beat waits while both
buffers are full.

The ingress holds two codewords in its ping-pong buffers. ``s_axis_tready``
is low while both are full and while the core is in reset. While ENABLE is 0
the ingress accepts no first beat of a codeword, but a codeword that has
started is accepted to its end.

Egress stream
-------------

For each codeword the egress sends ``max(1, ceil(K / 32))`` words, with
``m_axis_tlast`` on the last. Information bit ``n`` of the codeword (the
``n``-th information position in increasing order) is bit ``n mod 32`` of
word ``n div 32``. Bits above the last information bit are zero, so a mask
with ``K = 0`` gives one zero word. Codewords leave in the order they arrived,
and a dropped codeword gives no output.

``m_axis_tvalid`` is held with its data until ``m_axis_tready`` accepts it,
except that a core reset drops it.

Throughput
----------

With both streams always ready, the decoder delivers one codeword every
771 ``core_clk`` cycles (1,037 in ``giau_pacd_s2``). The egress walks the
codeword one position a cycle and sends a word when it is full, so the first
output depends on the mask. For a codeword into an empty block, with both
streams ready, the first egress word comes 1,327 + p cycles after the last
input beat (1,623 + p in ``giau_pacd_s2``). Here p is the position of the
information bit that completes the first word: the 32nd information bit, the
last one when K is below 32, and 0 when K is 0. With every position
information that is 1,358 cycles, and with position 255 alone 1,582.

Registers
---------

The AHB-Lite slave answers 32-bit transfers (``ahb_hsize = 2``) with zero
wait states. Any other size is answered with a two-cycle ERROR response and
has no effect. Offsets are byte addresses in ``ahb_haddr``; bits 1 and 0 are
ignored. An offset not listed reads as zero and ignores writes, with an OKAY
response.

=======  ==============  ======  ===========  ================================
Offset   Name            Access  Reset        Content
=======  ==============  ======  ===========  ================================
0x000    ID              RO      0x50414344   block identifier
0x004    CTRL            RW      0            see below
0x008    STATUS          RO      0            see below
0x00C    CONFIG          RO      see below    bits 1:0 SURV, bits 15:8 the
                                              number of scan chains, bits
                                              31:16 the revision
0x010    CODEWORDS       RO      0            snapshot: codewords whose last
                                              egress word was accepted
0x014    FRAME_ERRORS    RO      0            snapshot: codewords dropped for
                                              framing
0x018    PARITY_ERRORS   RO      0            snapshot: ingress words read
                                              back with a parity mismatch
0x020 +  MASK0 to MASK7  RW      0            rate-profile mask, bit ``b`` of
4n                                            MASKn is position ``32n + b``,
                                              1 for information
=======  ==============  ======  ===========  ================================

CTRL fields:

=====  ========  ======  ===============================================
Bit    Name      Access  Function
=====  ========  ======  ===============================================
0      ENABLE    RW      1 lets the ingress start codewords
1      COMMIT    W1      copy MASK0 to MASK7 into the core's staged mask
2      CLEAR     W1      clear the three event counters
3      SNAP      W1      take a snapshot of the event counters
=====  ========  ======  ===============================================

Bits 3 to 1 read as zero, and writing 0 to them does nothing. Bits 31 to 4
of CTRL and STATUS, and bits 7 to 2 of CONFIG, read as zero.
CONFIG bits 15 to 8 read 32, the number of scan chains, and bits 1 and 0
read SURV, the survivors per state (1 in ``giau_pacd``, 2 in
``giau_pacd_s2``). CONFIG bits 31 to 16 hold the revision of the macro: 0 in
the macros of release 1.2, 1 in those of release 1.3, which reload the staged
mask after a core reset (`Revision 1: mask reload after a core reset`_), and
2 in those of release 1.4.

STATUS fields:

=====  ============  ===================================================
Bit    Name          Meaning
=====  ============  ===================================================
0      COMMIT_BUSY   a commit is queued or its handshake is in progress
1      CLEAR_BUSY    a clear is queued or in progress
2      SNAP_BUSY     a snapshot is queued or in progress
3      CORE_RESET    the core domain is in reset, as seen in fab_clk
=====  ============  ===================================================

Commit, clear and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three requests runs a four-phase handshake into the core and is
acknowledged on the bus at once. A request while the same kind is busy is
queued, one deep, and a second one while one is queued is merged with it.

* COMMIT samples MASK0 to MASK7 into the handshake payload when its handshake
  starts, so a mask write before that moment is included and one after it is
  not. With no commit busy, the handshake starts at the end of the COMMIT
  write's own data phase, so a MASKn write in the transfer before it is
  included and one in the next transfer is not. The core copies the payload
  into its staged mask when it sees the request. The staged mask is bound to
  the next codeword whose first beat is accepted after that, and to every
  later one until the next commit.
* CLEAR sets the three core counters to zero when the core sees the request.
  An event in the same core cycle as the clear is lost.
* SNAP copies the three core counters into the payload when the core sees the
  request. CODEWORDS, FRAME_ERRORS and PARITY_ERRORS take the payload when
  the acknowledge reaches fab_clk, and SNAP_BUSY falls once the handshake is
  complete. A read of the counters always returns one consistent snapshot.

The counters count modulo 2^32. After a CLEAR followed by a SNAP with no event
in between, the three counters read zero.

Resets
------

Each reset pin is asynchronous and is synchronized into its domain by two
flops. Both clocks must run while either reset is active.

Core reset alone
~~~~~~~~~~~~~~~~

``s_axis_tready`` and ``m_axis_tvalid`` fall at most three ``core_clk`` edges
after ``core_rst_n`` falls, and stay low until the core logic has left reset.
Beats accepted before they fall are discarded with every codeword in the
ingress buffers, the decoder, the traceback and the egress. The core's staged
mask returns to all frozen (zero), and the core counters to zero. After
``core_rst_n`` rises the ingress accepts a beat from the fourth ``core_clk``
edge on, as the first beat of a new codeword.

The fab_clk domain keeps running. Its registers keep their values, and a
commit, clear or snapshot in progress completes. One that the core had not
yet acknowledged completes once the core leaves reset, and an acknowledge
given before the reset stays until the core sees its request fall.
STATUS.CORE_RESET shows the core reset. In revision 0 (release 1.2) you must
commit the mask again after a core reset before the decoder can use it.
Revision 1 and later give the core back its last committed mask by itself,
and hold the first beat until it is back (`Revision 1: mask reload after a
core reset`_).

Fab reset alone
~~~~~~~~~~~~~~~

The AHB registers return to their reset values and the queued requests are
dropped. A handshake already in progress is withdrawn: the core sees the
request fall, finishes its side, and the payload stays stable because its
register has no reset. The core keeps decoding with its staged mask.

``fab_rst_n`` must stay low for at least 8 ``fab_clk`` cycles. The slave's
port is closed to address phases sampled from the third ``fab_clk`` edge
after ``fab_rst_n`` falls to the second edge after it rises, each bound one
edge later when the synchronizer resolves the change late. The slave
captures an address phase (``ahb_hsel``, ``ahb_htrans`` NONSEQ or SEQ,
``ahb_hready`` high) while its port is closed too, in flops without reset.
Such a transfer has no effect and is answered with the two-cycle ERROR
response, in every order of the two resets. Its data phase is held with
``ahb_hreadyout`` low until the port reopens, or, while STATUS.CORE_RESET
shows a core reset too, for one cycle before the ERROR response. So an
address phase sampled at the first or second ``fab_clk`` edge after
``fab_rst_n`` rises is answered ERROR, and the slave answers normally from
the third edge on (the fourth when the rise is resolved late). A transfer
sampled before the port closes completes normally, and the reset then clears
what it wrote. While no transfer is pending, ``ahb_hreadyout`` is high, in
reset too, and a read in reset returns zero.

Power-up
~~~~~~~~

At power-up both resets must be active together, with both clocks running,
for at least 8 ``fab_clk`` cycles. The capture flops have no reset, and a
random power-up value in them is answered and drained in that time, so it
never becomes a response to a transfer. The bus master must not address the
slave before ``fab_rst_n`` has risen. It may start once it has risen, and a
transfer in the first two ``fab_clk`` cycles is answered ERROR as above.

Requests that meet
------------------

=====================================  =============================================
Case                                   Outcome
=====================================  =============================================
MASKn write while a commit is queued   included in that commit
MASKn write while a commit handshake   not included; commit again
is in progress
COMMIT while a commit is busy          queued, samples MASKn when it starts
Commit completes in the cycle of a     the first beat binds the staged mask as it
first beat                             was before that edge
CLEAR and a counted event in one       the counter reads zero
core cycle
SNAP while a CLEAR is busy             independent handshakes; the snapshot holds
                                       the counters before or after the clear
Read of STATUS during any handshake    the current busy bits
Core reset during a commit handshake   the commit completes after the reset
Core reset as a commit is              the queued commit starts once the core
acknowledged, with a second COMMIT     has seen the first request fall; the
queued                                 staged mask holds the whole payload of
                                       one commit or reload, never a mix
Fab reset during a commit handshake    the commit is withdrawn; the staged mask
                                       keeps its old value or takes the whole new
                                       one, never a mix
=====================================  =============================================

Revision 1: mask reload after a core reset
------------------------------------------

The macros of revision 1 and later (CONFIG bits 31 to 16 read 1 or more)
change what a core reset alone does to the staged mask. The change is an ECO
on the layouts of release 1.2, and it adds no port, clock, SRAM or mode.

Held mask
~~~~~~~~~

The fab domain notes that the core holds a committed mask once the core has
acknowledged a commit, and forgets it when the fab domain is reset. While no
commit has been acknowledged since the fab domain left reset, the macro
behaves as revision 0 in every case below.

Core reset alone
~~~~~~~~~~~~~~~~

The core asks for its mask from the first cycle of a core reset until it has
taken a commit's payload. When the fab domain sees the request while it
holds a mask and no commit handshake is in progress, it runs a reload: the
commit handshake with the payload register as it stands, which holds the
last committed mask. A reload never samples MASK0 to MASK7, so a mask write
since the last commit does not reach the core until you commit it.

The staged mask returns to zero in the reset as before, and the core takes
the reloaded mask in its first cycle out of reset if the reload request was
already seen, or when the reload reaches it. While the core is in reset or
waits for a held mask, ``s_axis_tready`` stays low for a codeword's first
beat, as with CTRL.ENABLE at 0, so no codeword is bound to the zero mask.
This holds for a reset of any length that a ``core_clk`` edge samples.

Edges are counted from ``core_rst_n`` rising, so that in revision 0 the first
beat is accepted at the fourth ``core_clk`` edge (the fifth when the rise is
sampled late). With a held mask, the first beat is accepted no earlier than
the sixth edge (seventh) and no later than the sum of 3 ``fab_clk`` periods
and 10 ``core_clk`` periods after the rise (16.6 ns in the 1g10 grade), when
the source is valid and CTRL.ENABLE is 1. The bound counts two edges at each
synchronizer. Where a synchronizer's first stage resolves an edge late, each
of the three crossings on the reload's path can add one edge of its clock,
up to 20.9 ns in the 1g10 grade (20.46 ns seen in the crossing skew bench,
``tests/run_crossing_skew.sh``). After a reset that held ``core_rst_n`` low for 12 ``core_clk`` periods
or more, the reload request is already waiting and the first beat comes at
the sixth edge. The first codeword then decodes with the reloaded mask, and
after a second core reset the bound counts from its rise.

STATUS.COMMIT_BUSY reads 1 while a reload handshake runs, as for a commit,
and rises once for each reload, so up to twice after a second core reset
that comes during the first reload. STATUS.CORE_RESET may not show a reset
shorter than a ``fab_clk`` period, which still gets its reload. The counters return to zero in a core reset as
before.

Fab reset
~~~~~~~~~

A fab reset clears CTRL.ENABLE one ``fab_clk`` cycle before the other AHB
registers and the held mask, so that the core stops first beats no later
than it learns that no mask is held. No commit, clear or snapshot handshake
starts in the first ``fab_clk`` cycle after a fab reset ends: a request
written then is queued and starts one cycle later, so that the core never
takes a payload that is being loaded while it still sees a request that the
reset withdrew. Software sees neither change, because a transfer in the
fab reset is held and answered with ERROR, and reads in it return zero.

Outcomes
~~~~~~~~

=======================================  ============================================
Case                                     Outcome in revision 1 and later
=======================================  ============================================
Core reset alone, mask held              the core gets the last committed mask back;
                                         the first beat waits for it
Core reset alone, no commit since the    as revision 0: the staged mask is zero and
fab reset                                the first beat comes at the fourth edge
Core reset during a commit handshake     the commit completes after the reset, and
                                         its mask is the one the core takes; with
                                         no mask held, a first beat before the
                                         commit completes binds the zero mask, as
                                         in revision 0
COMMIT while a reload runs               queued; it starts when the reload is
                                         complete and samples MASKn then
COMMIT in the fab cycle a reload would   the commit starts instead, samples MASKn,
start                                    and serves as the reload
MASKn write while a reload runs          not in the reload; commit to apply it
Fab reset during a reload                the reload is withdrawn; the staged mask
                                         keeps zero or takes the whole reloaded
                                         mask, never a mix; the held mask is
                                         forgotten, and no first beat is accepted
                                         until software sets CTRL.ENABLE again
Second core reset during a reload        the staged mask returns to zero and a new
                                         reload follows; the first beat waits for it
CLEAR or SNAP during a reload            independent handshakes, as in revision 0
First AHB access after a core reset      answered as in revision 0; STATUS shows
                                         CORE_RESET, then COMMIT_BUSY while the
                                         reload runs
First AHB access after a fab reset       answered ERROR up to the second
                                         ``fab_clk`` edge after ``fab_rst_n``
                                         rises and normally from the third (the
                                         fourth when the rise is resolved late),
                                         whatever the core reset does
                                         (`Fab reset alone`_)
Power-up, both resets                    as revision 0: no mask is held
=======================================  ============================================

Two-survivor derivative
-----------------------

``giau_pacd_s2`` keeps two survivors a state (``SURV = 2``, 32 paths). Its
ports, stream formats, registers, handshakes, resets and the outcomes of
requests that meet are those described above, and ID reads the same value,
so software tells the two macros apart by CONFIG. Because the derivative
keeps more paths, its information bits for a noisy codeword may differ from
those of ``giau_pacd``, and its frame-error rate is lower (:doc:`specification`,
section Frame-error rate). The other figures seen at the ports and registers
that differ are these.

=======================================  ==============  ================
Figure                                   giau_pacd       giau_pacd_s2
=======================================  ==============  ================
CONFIG value, revision 0 (release 1.2)   0x00002001      0x00002002
CONFIG value, revision 1 (release 1.3)   0x00012001      0x00012002
CONFIG value, revision 2 (release 1.4)   0x00022001      0x00022002
core_clk cycles of decoding a codeword   741             1,037
core_clk cycles a codeword, sustained    771             1,037
Codewords a second at 1.1 GHz            1.427 million   1.061 million
=======================================  ==============  ================

The cycles of decoding are those of :doc:`specification`, section Cycles per
codeword. In ``giau_pacd`` the traceback sets the sustained rate, and in
``giau_pacd_s2`` the decoder sets it. The workload run of sign-off measured
1,037 cycles a codeword for ``giau_pacd_s2`` (run 12e), and every codeword
takes the same number of cycles. With a source that is always valid, the
ingress therefore accepts on average the 64 beats of one codeword in every
1,037 cycles, and ``s_axis_tready`` is low for the remaining cycles.

The traceback and the egress take as many cycles as in ``giau_pacd``. The
first codeword's output therefore starts 296 cycles later than in
``giau_pacd``, the difference in decoding.
