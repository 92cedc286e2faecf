
  // OBSERVER
  // A claim that does not hold: a record past its header never has one word left.
  always_comb
    assert (!(issuing && !header_due && words_left == 12'd1));
