
  // OBSERVER
  // take as the mutant builds it, without the count test
  logic take_mutant;
  logic dec_valid_last;

  assign take_mutant = decision_seen
                    && !start
                    && ((state == ACTIVE) || ((state == FILL) && filled && !line_label[3]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dec_valid_last <= 1'b0;
    else
      dec_valid_last <= dec_valid;
  end

  // The clock is gated outside, and a start or a busy unit keeps the gate open, so two edges
  // with one of those between them are consecutive core cycles. Decisions never come in
  // consecutive core cycles.
  always_comb
    assume (!(dec_valid && dec_valid_last && (start || state != IDLE)));

  always_comb
    assert (take == take_mutant);
