// Decision-directed carrier loop for offset QPSK on time-aligned sample pairs.
module carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic [1:0]         rotation,    // quarter turns added to the phase used
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_label,    // 0: I on time, 1: Q on time
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_label,
  output logic               dec_valid,
  output logic               dec_rail,
  output logic               dec_bit,     // 1: on-time sample of that rail is not negative
  output logic               locked
);

  // Every loop register loads every cycle, so the loop latency counts core cycles. The nine
  // registers are 3 in the derotator, 1 in the detector, 2 in the filter, 1 in the phase
  // accumulator and 2 in the lookup. Valid tags travel with the data through the loop
  // filter, which passes a zero step in cycles without a sample.
  logic [4:0] stage_valid;

  logic label_product;
  logic label_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      label_product <= 1'b0;
      label_sum <= 1'b0;
      out_label <= 1'b0;
    end else if (clear) begin
      stage_valid <= '0;
      label_product <= 1'b0;
      label_sum <= 1'b0;
      out_label <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], in_valid};
      label_product <= in_label;
      label_sum <= label_product;
      out_label <= label_sum;
    end
  end

  // PHASE LOOKUP OUTPUT
  // Each coefficient is split into a signed upper nibble and two unsigned nibbles, so
  // each first-stage product is at most 16 x 5 and the parts are joined in the second.
  logic signed [11:0] cos_phase;
  logic signed [11:0] sin_phase;
  logic signed [3:0]  cos_top;
  logic signed [4:0]  cos_middle;
  logic signed [4:0]  cos_bottom;
  logic signed [3:0]  sin_top;
  logic signed [4:0]  sin_middle;
  logic signed [4:0]  sin_bottom;

  assign cos_top = cos_phase[11:8];
  assign cos_middle = signed'({1'b0, cos_phase[7:4]});
  assign cos_bottom = signed'({1'b0, cos_phase[3:0]});
  assign sin_top = sin_phase[11:8];
  assign sin_middle = signed'({1'b0, sin_phase[7:4]});
  assign sin_bottom = signed'({1'b0, sin_phase[3:0]});

  // DEROTATOR STAGE 1: PARTIAL PRODUCTS
  logic signed [20:0] i_cos_part [3];
  logic signed [20:0] q_sin_part [3];
  logic signed [20:0] q_cos_part [3];
  logic signed [20:0] i_sin_part [3];

  always_ff @(posedge clk) begin
    i_cos_part[2] <= 21'(in_i) * 21'(cos_top);
    i_cos_part[1] <= 21'(in_i) * 21'(cos_middle);
    i_cos_part[0] <= 21'(in_i) * 21'(cos_bottom);
    q_sin_part[2] <= 21'(in_q) * 21'(sin_top);
    q_sin_part[1] <= 21'(in_q) * 21'(sin_middle);
    q_sin_part[0] <= 21'(in_q) * 21'(sin_bottom);
    q_cos_part[2] <= 21'(in_q) * 21'(cos_top);
    q_cos_part[1] <= 21'(in_q) * 21'(cos_middle);
    q_cos_part[0] <= 21'(in_q) * 21'(cos_bottom);
    i_sin_part[2] <= 21'(in_i) * 21'(sin_top);
    i_sin_part[1] <= 21'(in_i) * 21'(sin_middle);
    i_sin_part[0] <= 21'(in_i) * 21'(sin_bottom);
  end

  // DEROTATOR STAGE 2: FULL PRODUCTS
  function automatic logic signed [27:0] join_parts(input logic signed [20:0] parts [3]);
    return (28'(parts[2]) <<< 8) + (28'(parts[1]) <<< 4) + 28'(parts[0]);
  endfunction

  logic signed [27:0] i_cos;
  logic signed [27:0] q_sin;
  logic signed [27:0] q_cos;
  logic signed [27:0] i_sin;

  always_ff @(posedge clk) begin
    i_cos <= join_parts(i_cos_part);
    q_sin <= join_parts(q_sin_part);
    q_cos <= join_parts(q_cos_part);
    i_sin <= join_parts(i_sin_part);
  end

  // DEROTATOR STAGE 3: SUM, ROUND, SATURATE
  // The output is x * exp(-j phase), scaled by 2047/2048.
  localparam logic signed [28:0] HALF_LSB = 29'sd1024;

  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  assign sum_i = 29'(i_cos) + 29'(q_sin) + HALF_LSB;
  assign sum_q = 29'(q_cos) - 29'(i_sin) + HALF_LSB;
  assign rounded_i = 18'(sum_i >>> 11);
  assign rounded_q = 18'(sum_q >>> 11);

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i <= saturate(rounded_i);
    out_q <= saturate(rounded_q);
  end

  assign out_valid = stage_valid[2];

  // SLICER
  assign dec_valid = stage_valid[2];
  assign dec_rail = out_label;
  assign dec_bit = out_label ? !out_q[15] : !out_i[15];

  // PHASE DETECTOR
  // On label 0 the error is sign(I) * Q and on label 1 it is -sign(Q) * I. A zero sample
  // counts as positive.
  logic signed [15:0] other_rail;
  logic signed [15:0] ontime_rail;
  logic               negate_other;
  logic signed [16:0] error;
  logic [15:0]        ontime_magnitude;

  assign other_rail = out_label ? out_i : out_q;
  assign ontime_rail = out_label ? out_q : out_i;
  assign negate_other = out_label ? !out_q[15] : out_i[15];

  always_ff @(posedge clk) begin
    error <= negate_other ? -17'(other_rail) : 17'(other_rail);
    ontime_magnitude <= ontime_rail[15] ? 16'(-17'(ontime_rail)) : 16'(ontime_rail);
  end

  // LOOP FILTER STAGE 1: GAIN SHIFTS
  // One turn is 2^24 phase steps. The proportional path adds (e * 2^8) >> kp_shift and
  // the integral path adds (e * 2^16) >> ki_shift to an integrator with 16 fraction bits.
  logic signed [23:0] proportional;
  logic signed [32:0] increment;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      proportional <= 24'((25'(error) <<< 8) >>> kp_shift);
      increment <= (33'(error) <<< 16) >>> ki_shift;
    end else begin
      proportional <= '0;
      increment <= '0;
    end
  end

  // LOOP FILTER STAGE 2: INTEGRATOR AND SUM
  // Both terms are zero in cycles without a sample, so the integrator and the phase
  // accumulator add every cycle. The proportional path is added to the integrator value
  // before this sample's increment, which delays the integral path by one sample.
  localparam logic signed [37:0] INTEGRAL_MAX = {1'b0, {37{1'b1}}};
  localparam logic signed [37:0] INTEGRAL_MIN = {1'b1, {37{1'b0}}};

  logic signed [37:0] integral;
  logic signed [38:0] integral_sum;
  logic signed [23:0] control;

  assign integral_sum = 39'(integral) + 39'(increment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (clear) begin
      integral <= '0;
    end else begin
      if (integral_sum[38] != integral_sum[37]) begin
        integral <= integral_sum[38] ? INTEGRAL_MIN : INTEGRAL_MAX;
      end else begin
        integral <= integral_sum[37:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4] && !clear) begin
      control <= proportional + 24'(integral >>> 16);
    end else begin
      control <= '0;
    end
  end

  // PHASE ACCUMULATOR
  logic [23:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + control;
    end
  end

  // PHASE LOOKUP
  logic [9:0] phase_used;

  assign phase_used = {phase[23:22] + rotation, phase[21:14]};

  sincos_lut u_sincos (
    .clk     (clk),
    .phase   (phase_used),
    .cos_out (cos_phase),
    .sin_out (sin_phase)
  );

  // LOCK DETECTOR
  // Three averages over about 256 samples, with 8 fraction bits: the phase error e, the
  // on-time magnitude and the deviation of the on-time magnitude from its mean. Lock is
  // declared after 512 samples in a row with |mean e| below 1/8 of the mean magnitude
  // (about 7 degrees) and a mean deviation below 3/8 of it. It is dropped at the first
  // sample with |mean e| above 1/4 or a mean deviation above 1/2. The deviation test is
  // needed because the detector's mean output with root-raised-cosine pulses falls to
  // a few percent near 45 degrees, where the phase error alone would pass.
  //
  // Each average takes its step in one cycle and adds it in the next. Samples are at
  // least two cycles apart, so the step always sees the average left by the last sample.
  logic signed [24:0] error_mean;
  logic [23:0]        magnitude_mean;
  logic [23:0]        deviation_mean;
  logic [15:0]        magnitude_level;
  logic [16:0]        magnitude_difference;
  logic signed [17:0] error_step;
  logic signed [16:0] magnitude_step;
  logic [15:0]        deviation;
  logic signed [16:0] deviation_step;
  logic [2:0]         lock_valid;
  logic [23:0]        error_mean_magnitude;
  logic               in_window;
  logic               out_of_window;
  logic [8:0]         lock_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= '0;
    end else if (clear) begin
      lock_valid <= '0;
    end else begin
      lock_valid <= {lock_valid[1:0], stage_valid[3]};
    end
  end

  // STEPS
  assign magnitude_level = magnitude_mean[23:8];
  assign magnitude_difference = 17'(ontime_magnitude) - 17'(magnitude_level);

  always_ff @(posedge clk) begin
    error_step <= 18'(error) - 18'(error_mean >>> 8);
    magnitude_step <= 17'(ontime_magnitude) - 17'(magnitude_mean >> 8);
    deviation <= magnitude_difference[16] ? 16'(-magnitude_difference) : 16'(magnitude_difference);
    deviation_step <= 17'(deviation) - 17'(deviation_mean >> 8);
  end

  // AVERAGES
  logic mean_at_clear;
  logic deviation_at_clear;
  logic mean_clock;
  logic deviation_clock;

  // Reset opens the gates too. A simulation that starts in reset sees no falling reset edge, and
  // the gated flops would never take their reset values. The registers keep their own load
  // condition, because the gate then opens beyond it.
  // Clear opens a gate only until its registers hold the clear value, because reloading that
  // value changes nothing. Each test must match the clear branch of its registers.
  assign mean_at_clear = error_mean == '0 && magnitude_mean == '0;
  assign deviation_at_clear = deviation_mean == '0;

  clock_gate u_mean_clock_gate (.clk(clk), .enable((clear & ~mean_at_clear) | lock_valid[0] | ~rst_n), .scan_en(scan_en), .gclk(mean_clock));
  clock_gate u_deviation_clock_gate (.clk(clk), .enable((clear & ~deviation_at_clear) | lock_valid[1] | ~rst_n), .scan_en(scan_en), .gclk(deviation_clock));

  always_ff @(posedge mean_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_mean <= '0;
      magnitude_mean <= '0;
    end else if (clear) begin
      error_mean <= '0;
      magnitude_mean <= '0;
    end else if (lock_valid[0]) begin
      error_mean <= error_mean + 25'(error_step);
      magnitude_mean <= magnitude_mean + 24'(magnitude_step);
    end
  end

  always_ff @(posedge deviation_clock or negedge rst_n) begin
    if (!rst_n) begin
      deviation_mean <= '0;
    end else if (clear) begin
      deviation_mean <= '0;
    end else if (lock_valid[1]) begin
      deviation_mean <= deviation_mean + 24'(deviation_step);
    end
  end

  // WINDOW TESTS
  assign error_mean_magnitude = error_mean[24] ? 24'(-error_mean) : 24'(error_mean);

  always_ff @(posedge clk) begin
    in_window <= (error_mean_magnitude < (magnitude_mean >> 3))
              && (deviation_mean < (magnitude_mean >> 2) + (magnitude_mean >> 3));
    out_of_window <= (error_mean_magnitude > (magnitude_mean >> 2))
                  || (deviation_mean > (magnitude_mean >> 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= '0;
      locked <= 1'b0;
    end else if (clear) begin
      lock_count <= '0;
      locked <= 1'b0;
    end else if (lock_valid[2]) begin
      if (out_of_window) begin
        lock_count <= '0;
        locked <= 1'b0;
      end else if (in_window) begin
        if (lock_count == 9'd511) begin
          locked <= 1'b1;
        end else begin
          lock_count <= lock_count + 9'd1;
        end
      end
    end
  end

  // LOOP LATENCY
  // The phase register may change only in a cycle c whose preceding edge took a filter
  // output from a sample at the derotator input in cycle c-7, and the lookup output only
  // in a cycle c where the phase used changed in cycle c-2. A sample in cycle t is
  // therefore first felt by the derotation in cycle t+9. The lookup registers have no
  // reset, so their check starts three cycles after reset. The lock averages need samples
  // at least two cycles apart, which is checked as well.
  always @(posedge clk) begin
    if ($past(in_valid)) begin
      samples_apart: assert (!in_valid);
    end
    if (rst_n && !$past(clear) && (phase != $past(phase))) begin
      loop_phase_latency: assert ($past(in_valid, 7));
    end
    if (rst_n && $past(rst_n, 3) && ($past(cos_phase) != cos_phase || $past(sin_phase) != sin_phase)) begin
      loop_lookup_latency: assert ($past(phase_used, 2) != $past(phase_used, 3));
    end
  end

endmodule
