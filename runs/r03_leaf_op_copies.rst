Run 3: leaf op copies
=====================

With one op register copy a leaf unit, the fan-out left the worst path, but
the placed WNS fell to -187.6 ps (TNS -36,560 ps). The worst path now lay
inside one leaf unit.

.. code-block:: none

   u_leaf.state[66]/QN (l4)          63 ps
   FAx1 carry and sum               186 ps
   g saturation, absolute value     489 ps
   f compare, f compare, penalty    852 ps
   u_leaf.state[32]/D (pen1)       1039 ps   slack -187.6

The two's-complement lanes took an absolute value after every g, and
synthesis used the ripple full-adder cells. The leaf unit was rewritten to
hold its LLRs in sign and magnitude, where f is a compare and an XOR and g
needs no negation, with separate lanes for each op. Synthesis was given the
full and half adder cells as barred and 100 ps of extra setup margin.
