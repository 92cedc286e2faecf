
  // OBSERVER
  // The mutant issues payload without testing the count, which differs only where a record
  // is issuing past its header with no word left.
  always_comb
    assert (!(issuing && !header_due && words_left == 12'd0));
