  // Pair order assertions, inserted ahead of the trellis unit's endmodule by tests/prove_pair_order.sh
  // Each state's slot 1 is never valid without its slot 0, nor ahead of it.
  for (genvar p = 0; p < NPAIR; p++) begin : g_pair_order
    always_comb begin
      assert (!(valid[2*p+1] & (~valid[2*p] | ahead(metric[2*p+1], metric[2*p]))));
    end
  end

  // So the result scan's odd-over-even pick is never taken
  always_comb begin
    assert (!odd_over_even);
  end
