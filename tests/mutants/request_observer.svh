
  // OBSERVER
  // No sample while the interval is open, as the unit's own assertion states. A request is
  // then never followed by another in the next cycle.
  always_comb
    assume (!(mf_valid && open));

  always_comb
    assert (!(req && emit && !clear));
