Run 2: first pass at SURV = 1
=============================

The same flow at ``SURV = 1`` gave 71,106 synthesized cells and 10,957
flops, and a placed WNS at SS of -71.9 ps (TNS -7,976 ps) with no timing
repair in the placement stage.

Synthesis alone had the sequencer's frozen-bit lookup, a 256-to-1 multiplexer
of the codeword mask, at -317 ps with ideal wires. The mask now rotates one
place a step, and the flag is read from its first two bits.

The twenty worst placed endpoints were leaf-unit penalty fields. Each path
started at the sequencer's single ``bit_index`` register and spent about
130 ps in its fan-out tree before the lanes of the G4C op. Run 3 gave every
leaf unit its own copy of the op and bit index registers.
