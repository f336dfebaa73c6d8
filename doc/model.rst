Reference model
===============

Python reference model
----------------------

The package ``model/`` decodes exactly as :doc:`specification` describes, so
its output is what the RTL must produce bit for bit. It also writes the test
vectors of the testbench and the frame-error table of the specification. You
need Python 3.11 with numpy, and pytest for the tests. Run every command from
the top of the checkout.

==========================================  =============================================  ===============
Command                                     Result                                         Run time
==========================================  =============================================  ===============
``python3 -m model.vectors``                the vector sets in ``tests/cases/``            about 30 s
``python3 -m model.fer``                    ``doc/fer_table.rst``                          about 6 minutes
``python3 -m pytest tests/test_model.py``   the model's tests                              about 25 s
==========================================  =============================================  ===============

Both generators use four worker processes and fixed seeds, so a second run
writes the same files. ``python3 -m model.fer --frames 300`` gives a quick
table when you only want to see the trend.

=================  ==========================================================
Module             Content
=================  ==========================================================
``pac.py``         rate-profile masks, precoder, polar transform, BPSK over
                   AWGN and the 6-bit quantizer
``sc.py``          saturating min-sum ``f`` and ``g`` and the SC LLRs of
                   every path
``decoder.py``     the list-Viterbi decoder for ``SURV`` = 1 and 2, with the
                   decision words and the traceback
``fer.py``         a floating-point SC list decoder and the frame-error run
``vectors.py``     the vector sets and their reader
=================  ==========================================================

``decoder.decode(llrs, mask, surv)`` takes 256 channel values from -32 to 31,
takes -32 as -31 as the ingress does, and returns the decoded bits, the
result path, the 256 decision words and the parent of every path at every
step. ``decoder.output_words`` packs the bits as the egress does.

Checks
~~~~~~

The decoder keeps an exact integer metric beside every 10-bit metric. The
checks below are always on and raise an exception derived from
``AssertionError``, so ``python3 -O`` does not remove them.

======================================================  ========  ==================
Check                                                   Bound     Exception
======================================================  ========  ==================
spread of two valid candidates at every compare         475       ``SpreadError``
modulo compare against the exact compare                          ``CompareError``
spread of the valid metrics after every step            444       ``SpreadError``
spread of two paths at every result-search compare      444       ``SpreadError``
guard difference against the exact difference                     ``CompareError``
channel LLRs after the ingress, every ``f`` and ``g``   -31..31   ``LlrRangeError``
traceback against the result path's own bits                      ``AssertionError``
======================================================  ========  ==================

The tests show each check failing on a bad input. A frame whose two state-0
survivors drift apart through the frozen right half raises ``SpreadError``
when the decoder runs with ``guard=False``, and ``CompareError`` when the
spread bounds are lifted as well, because the modulo compare then wraps. A
``g`` that saturates to -32 instead of -31 raises ``LlrRangeError``.

Test vectors
~~~~~~~~~~~~

Every file in ``tests/cases/`` is read with ``$readmemh``. The first lines are
``//`` comments that name the generator and describe the set, then come 32-bit
words, one a line. The first word is the number of codewords, and each
codeword is the record below.

=========================  ==================  ==============================================
Words                      Content             Format
=========================  ==================  ==============================================
1                          ``K``               number of information bits
8                          MASK0 to MASK7      bit ``b`` of MASKn is position ``32n + b``
64                         ingress beats       ``s_axis_tdata`` of beats 0 to 63, bits 31
                                               to 24 zero
``max(1, ceil(K / 32))``   expected output     the egress words, information bit ``n`` in
                                               bit ``n mod 32`` of word ``n div 32``
=========================  ==================  ==============================================

The expected words are the model's output, not the transmitted message, so
frames that the decoder gets wrong are still exact tests.

=========================  ====  ======  =====================================================
Set                        SURV  Frames  Content
=========================  ====  ======  =====================================================
``random.hex``             1     78      K = 128 and eight other K, 1.5 to 4 dB; 30 frames
                                         of K = 96 to 256 at -2 to 1 dB; 24 frames of LLRs
                                         from -3 to 3, where many paths stay close
``k0_k256.hex``            1     7       K = 0 and K = 256, one K = 256 frame saturated
``saturated.hex``          1     15      LLRs of +31, -31 and -32 only, long frozen runs
``mixed_k.hex``            1     12      twelve different K from 0 to 256, for mask commits
``workload.hex``           1     16      one K = 128 mask at 2.5 dB
``clash.hex``              1     16      frames with the most distinct stage-32 slots in the
                                         g16 calls, K = 256
``surv2_random.hex``       2     78      the frames of ``random.hex``
``surv2_k0_k256.hex``      2     7       the frames of ``k0_k256.hex``
``surv2_saturated.hex``    2     15      the frames of ``saturated.hex``, three of which
                                         need the spread guard
``surv2_workload.hex``     2     16      the frames of ``workload.hex``
=========================  ====  ======  =====================================================

The main sets are at the built size, ``SURV = 1``, and the ``surv2_`` sets
serve the second bench top at ``SURV = 2``. With one survivor a state there
is no slot 1, so the spread guard acts only in ``surv2_saturated.hex``.

The frames of ``clash.hex`` are picked from 480 random frames. The model
follows the stage-32 pointers of every path through the bit steps, sets them
to their own path at each stage-32 call, and counts the distinct slots that
paths ``4j`` to ``4j + 3`` read in each g16 call. The figure reached stands in
the file's comments. The f16 calls always read four distinct slots, since a
stage-32 call comes just before each of them.

Each drift frame in ``saturated.hex`` has one information bit below position
124 and 255 frozen positions. Its LLRs are flipped one at a time, from a fixed
seed, until the second path collects at least 640 more penalty than the
all-zero path in the right half. The guard then drops the second path, and
the file's comments give how often it did so.

Frame-error run
~~~~~~~~~~~~~~~

``model.fer`` sends random messages with the K = 128 mask of the Bhattacharyya
bound at 2 dB. The noise is set from Eb/N0 at the rate K/256. The list-Viterbi
decoders take the LLRs divided by 0.5, rounded and clipped to -31 and +31. The
SC list decoder keeps 32 paths over ``u`` with their precoder states, uses the
exact ``f`` on the unquantized LLRs, and adds ``ln(1 + exp(-(1 - 2v) lambda))``
to a path's metric. A frame counts as an error when the decoded bits differ
from the message.
