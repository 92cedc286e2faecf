
  // OBSERVER
  // The coefficient registers as the mutant holds them, whose gate stays shut at a clear
  // when c3 or c2 is not 0 while c1 and c0 are.
  logic signed [17:0] mutant_c3;
  logic signed [17:0] mutant_c2;
  logic signed [18:0] mutant_c1;
  logic signed [15:0] mutant_c0;
  logic               mutant_at_clear;
  logic               sample_since_clear;

  assign mutant_at_clear = !(mutant_c3 == '0 && mutant_c2 == '0) && mutant_c1 == '0 && mutant_c0 == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_c3 <= '0;
      mutant_c2 <= '0;
      mutant_c1 <= '0;
      mutant_c0 <= '0;
    end else if ((clear && !mutant_at_clear) || coef_step[2]) begin
      if (clear) begin
        mutant_c3 <= '0;
        mutant_c2 <= '0;
        mutant_c1 <= '0;
        mutant_c0 <= '0;
      end else begin
        mutant_c3 <= third_plus[33:16];
        mutant_c2 <= 18'(window[3]) + 18'(window[1]) - (18'(window[2]) <<< 1);
        mutant_c1 <= third_minus[34:16];
        mutant_c0 <= window[2];
      end
    end
  end

  // The timing control raises a request only in the second cycle or later after the sample
  // that opened its interval, and a clear closes the interval.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_since_clear <= 1'b0;
    else if (clear)
      sample_since_clear <= 1'b0;
    else if (in_valid)
      sample_since_clear <= 1'b1;
  end

`ifndef ANY_REQUEST
  always_comb
    assume (!req || sample_since_clear);
`endif

  // functional mode, in which scan_en opens no gate
  always_comb
    assume (!scan_en);

  // Only a request's third cycle reads the coefficients into the Horner steps.
  always_comb
    if (wait_valid[2])
      assert (c3 == mutant_c3 && c2 == mutant_c2 && c1 == mutant_c1 && c0 == mutant_c0);
