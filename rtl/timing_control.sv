// Shared symbol timing loop that strobes both interpolators at one instant.
module timing_control (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic [15:0]        step,          // interpolants per MF sample, Q2.14, held to 0.5 .. 1.0
  input  logic [3:0]         kp_shift,      // 0 is the largest proportional gain
  input  logic [3:0]         ki_shift,      // 0 is the largest integral gain
  input  logic               mf_valid,
  input  logic               err_valid_i,
  input  logic signed [15:0] err_i,
  input  logic               err_valid_q,
  input  logic signed [15:0] err_q,
  input  logic               label_flip,
  output logic               req,
  output logic [15:0]        mu,
  output logic               label,
  output logic               locked
);

  // The NCO counts in MF samples per interpolant (Q2.30), the reciprocal of
  // step, so that mu is the fraction of the offset without a division per
  // interpolant. The spacing limits leave the loop half an MF sample on
  // either side of the nominal spacing at every step from 0.5 to 1.0. An
  // offset below one at an emit keeps offset plus spacing below 3.5, inside
  // Q2.30.
  localparam logic [31:0]        ONE = 32'h4000_0000;
  localparam logic [31:0]        SPACING_MIN = 32'h2000_0000;
  localparam logic [31:0]        SPACING_MAX = 32'hA000_0000;
  localparam logic signed [29:0] INTEG_MAX = 30'sh1000_0000;
  localparam logic signed [29:0] INTEG_MIN = -30'sh1000_0000;
  localparam logic [15:0]        STEP_MIN = 16'h2000;
  localparam logic [15:0]        STEP_MAX = 16'h4000;
  localparam logic [14:0]        LOCK_LIMIT = 15'd512;
  localparam logic [14:0]        UNLOCK_LIMIT = 15'd1024;

  // NOMINAL SPACING
  // 2^44 / step by restoring division, one quotient bit a cycle. It runs
  // after reset, after clear and whenever step changes, and the NCO keeps
  // the previous spacing meanwhile.
  logic [15:0] step_limited;
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [30:0] quotient;
  logic [5:0]  rounds_left;
  logic        dividing;
  logic [31:0] nominal;
  logic [16:0] trial;
  logic        nominal_at_clear;
  logic        nominal_clock;

  always_comb begin
    if (step < STEP_MIN)
      step_limited = STEP_MIN;
    else if (step > STEP_MAX)
      step_limited = STEP_MAX;
    else
      step_limited = step;
    trial = {remainder, 1'b0} - {1'b0, divisor};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      rounds_left <= '0;
      dividing <= 1'b0;
    end else if (clear) begin
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      rounds_left <= '0;
      dividing <= 1'b0;
    end else if (!dividing) begin
      if (step_limited != divisor) begin
        divisor <= step_limited;
        remainder <= 16'd1;
        quotient <= '0;
        rounds_left <= 6'd44;
        dividing <= 1'b1;
      end
    end else begin
      if (!trial[16]) begin
        remainder <= trial[15:0];
        quotient <= {quotient[29:0], 1'b1};
      end else begin
        remainder <= {remainder[14:0], 1'b0};
        quotient <= {quotient[29:0], 1'b0};
      end
      rounds_left <= rounds_left - 6'd1;
      if (rounds_left == 6'd1)
        dividing <= 1'b0;
    end
  end

  // Clear opens a gate only until its registers hold the clear value, because reloading that
  // value changes nothing. Each test must match the clear branch of its registers.
  assign nominal_at_clear = nominal == ONE;

  clock_gate u_nominal_clock_gate (.clk(clk), .enable((clear && !nominal_at_clear) || (dividing && rounds_left == 6'd1)), .scan_en(scan_en), .gclk(nominal_clock));

  always_ff @(posedge nominal_clock or negedge rst_n) begin
    if (!rst_n)
      nominal <= ONE;
    else if (clear)
      nominal <= ONE;
    else
      nominal <= {quotient, !trial[16]};
  end

  // ERROR PAIRING
  // The I error of a symbol comes half a symbol before the Q error. A Q error
  // takes the mean with a waiting I error, and a second I error with no Q
  // error between pushes the first one out alone. Errors of both rails in one
  // cycle are averaged with each other.
  logic signed [15:0] pending;
  logic               has_pending;
  logic signed [16:0] pair_sum;
  logic signed [15:0] update_err;
  logic               update;
  logic               pending_at_clear;
  logic               error_at_clear;
  logic               pending_clock;
  logic               error_clock;

  always_comb begin
    if (err_valid_i && err_valid_q)
      pair_sum = 17'(err_i) + 17'(err_q);
    else if (has_pending)
      pair_sum = 17'(pending) + 17'(err_q);
    else
      pair_sum = 17'(err_q) <<< 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_pending <= 1'b0;
      update <= 1'b0;
    end else if (clear) begin
      has_pending <= 1'b0;
      update <= 1'b0;
    end else if (err_valid_q) begin
      has_pending <= 1'b0;
      update <= 1'b1;
    end else if (err_valid_i) begin
      has_pending <= 1'b1;
      update <= has_pending;
    end else begin
      update <= 1'b0;
    end
  end

  // pending error cleared
  assign pending_at_clear = pending == '0;

  clock_gate u_pending_clock_gate (.clk(clk), .enable((clear && !pending_at_clear) || (err_valid_i && !err_valid_q)), .scan_en(scan_en), .gclk(pending_clock));

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else if (clear)
      pending <= '0;
    else
      pending <= err_i;
  end

  // averaged error cleared
  assign error_at_clear = update_err == '0;

  clock_gate u_error_clock_gate (.clk(clk), .enable((clear && !error_at_clear) || err_valid_q || (err_valid_i && has_pending)), .scan_en(scan_en), .gclk(error_clock));

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n)
      update_err <= '0;
    else if (clear)
      update_err <= '0;
    else if (err_valid_q)
      update_err <= 16'(pair_sum >>> 1);
    else
      update_err <= pending;
  end

  // LOOP FILTER
  // Each gain is 2^(20 - shift) NCO LSBs (2^-30 MF sample) per error LSB, so
  // a shift of 0 is the largest gain. The averaged error holds for at least
  // two cycles, because errors arrive at least two cycles apart, so both
  // gains shift it where it is used and no shifted copy is stored.
  logic signed [36:0] integ_term;
  logic signed [36:0] prop_term;
  logic signed [37:0] integ_sum;
  logic signed [29:0] integ;
  logic               integ_valid;
  logic signed [37:0] control;
  logic signed [38:0] spacing_sum;
  logic [31:0]        spacing;
  logic               update_at_clear;
  logic               control_at_clear;
  logic               update_clock;
  logic               control_clock;

  always_comb begin
    integ_term = (37'(update_err) <<< 20) >>> ki_shift;
    prop_term = (37'(update_err) <<< 20) >>> kp_shift;
    integ_sum = 38'(integ) + 38'(integ_term);
    spacing_sum = 39'($signed({1'b0, nominal})) + 39'(control);
  end

  // The integrator shares its gate with the lock level, which loads on the same update.
  assign update_at_clear = integ == '0 && level == '0;

  clock_gate u_update_clock_gate (.clk(clk), .enable((clear && !update_at_clear) || update), .scan_en(scan_en), .gclk(update_clock));

  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n)
      integ <= '0;
    else if (clear)
      integ <= '0;
    else if (integ_sum > 38'(INTEG_MAX))
      integ <= INTEG_MAX;
    else if (integ_sum < 38'(INTEG_MIN))
      integ <= INTEG_MIN;
    else
      integ <= integ_sum[29:0];
  end

  // control cleared
  assign control_at_clear = control == '0;

  clock_gate u_control_clock_gate (.clk(clk), .enable((clear && !control_at_clear) || integ_valid), .scan_en(scan_en), .gclk(control_clock));

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n)
      control <= '0;
    else if (clear)
      control <= '0;
    else
      control <= 38'(prop_term) + 38'(integ);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_valid <= 1'b0;
      spacing <= ONE;
    end else if (clear) begin
      integ_valid <= 1'b0;
      spacing <= ONE;
    end else begin
      integ_valid <= update;

      if (spacing_sum < 39'($signed({1'b0, SPACING_MIN})))
        spacing <= SPACING_MIN;
      else if (spacing_sum > 39'($signed({1'b0, SPACING_MAX})))
        spacing <= SPACING_MAX;
      else
        spacing <= spacing_sum[31:0];
    end
  end

  // INTERPOLANT STROBES
  // After each MF sample the interval is checked in the next cycle and, if
  // it still has room, two cycles later. Spacing of at least half a sample
  // means the second check always closes it. Each request leaves a cycle
  // after its check, so the second one can meet the next MF sample at the
  // interpolators, which serve it from the earlier window.
  logic [31:0] offset;              // next interpolant from the start of the interval, Q2.30
  logic [31:0] advanced;
  logic        open;
  logic        pause;
  logic        next_label;
  logic        emit;
  logic        request_at_clear;
  logic        offset_at_clear;
  logic        offset_clock;
  logic        request_clock;

  assign advanced = offset + spacing;
  assign emit = open && !pause && offset < ONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      pause <= 1'b0;
      next_label <= 1'b0;
      req <= 1'b0;
    end else if (clear) begin
      open <= 1'b0;
      pause <= 1'b0;
      next_label <= 1'b0;
      req <= 1'b0;
    end else begin
      req <= emit;
      next_label <= next_label ^ emit ^ label_flip;

      if (mf_valid) begin
        open <= 1'b1;
        pause <= 1'b0;
      end else if (pause) begin
        pause <= 1'b0;
      end else if (emit) begin
        if (advanced >= ONE)
          open <= 1'b0;
        else
          pause <= 1'b1;
      end else if (open) begin
        open <= 1'b0;
      end
    end
  end

  // request cleared
  assign request_at_clear = mu == '0 && !label;

  clock_gate u_request_clock_gate (.clk(clk), .enable((clear && !request_at_clear) || emit), .scan_en(scan_en), .gclk(request_clock));

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
      label <= 1'b0;
    end else if (clear) begin
      mu <= '0;
      label <= 1'b0;
    end else begin
      mu <= offset[29:14];
      label <= next_label;
    end
  end

  // The offset gate leaves out emit because emit implies open.
  assign offset_at_clear = offset == '0;

  clock_gate u_offset_clock_gate (.clk(clk), .enable((clear && !offset_at_clear) || (open && !pause && !mf_valid)), .scan_en(scan_en), .gclk(offset_clock));

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n)
      offset <= '0;
    else if (clear)
      offset <= '0;
    else if (emit) begin
      if (advanced >= ONE)
        offset <= advanced - ONE;
      else
        offset <= advanced;
    end else begin
      offset <= offset - ONE;
    end
  end

  a_sample_spacing: assert property (@(posedge clk) !(mf_valid && open));

  // LOCK DETECTION
  // level follows |averaged error| with weight 1/16. Lock is declared after
  // 256 updates in a row with level below LOCK_LIMIT and dropped at the first
  // update with level at or above UNLOCK_LIMIT. The error grows with the
  // square of the signal, so the limits suit on-time amplitudes of about
  // 5,000 to 10,000 at the matched filter output.
  logic [14:0] magnitude;
  logic [14:0] level;
  logic signed [15:0] level_gap;
  logic        level_valid;
  logic [7:0]  quiet_count;
  logic        quiet;
  logic        noisy;

  always_comb begin
    if (update_err == -16'sd32768)
      magnitude = 15'h7fff;
    else if (update_err < 0)
      magnitude = 15'(-update_err);
    else
      magnitude = 15'(update_err);
    level_gap = $signed({1'b0, magnitude}) - $signed({1'b0, level});
    quiet = level < LOCK_LIMIT;
    noisy = level >= UNLOCK_LIMIT;
  end

  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n)
      level <= '0;
    else if (clear)
      level <= '0;
    else
      level <= level + 15'(level_gap >>> 4);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      quiet_count <= '0;
      locked <= 1'b0;
    end else if (clear) begin
      level_valid <= 1'b0;
      quiet_count <= '0;
      locked <= 1'b0;
    end else begin
      level_valid <= update;

      if (level_valid) begin
        if (!quiet)
          quiet_count <= '0;
        else if (quiet_count != 8'hff)
          quiet_count <= quiet_count + 8'd1;

        if (locked && noisy)
          locked <= 1'b0;
        else if (quiet && quiet_count == 8'hff)
          locked <= 1'b1;
      end
    end
  end

endmodule
