# Chain places of the new flops of revision 2: each line names a flop of the revision 1 layout and
# the new flops that follow it in its chain, in order. Revision 2 adds no flop.
