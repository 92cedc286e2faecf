// Cubic Lagrange interpolator in Farrow form.
module farrow_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [15:0] in,
  input  logic               req,
  input  logic [15:0]        mu,          // Q0.16, from x[n-2] toward x[n-1]
  input  logic               req_label,
  output logic               out_valid,
  output logic signed [15:0] out,
  output logic               out_label
);

  // The coefficients are kept in half-LSB units (one fraction bit), which
  // holds c2 and c3 exactly apart from the one division by six.
  localparam logic signed [18:0] OUT_MAX = 32767;
  localparam logic signed [18:0] OUT_MIN = -32768;

  // WINDOW
  // window[0] is x[n], the newest sample, and window[3] is x[n-3].
  logic signed [15:0] window [4];
  logic [2:0]         coef_step;
  logic               window_at_clear;
  logic               window_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_step <= '0;
    else if (clear)
      coef_step <= '0;
    else
      coef_step <= {coef_step[1:0], in_valid};
  end

  // Clear opens a gate only until its registers hold the clear value, because reloading that
  // value changes nothing. Each test must match the clear branch of its registers.
  always_comb begin
    window_at_clear = 1'b1;
    for (int k = 0; k < 4; k++)
      if (window[k] != '0)
        window_at_clear = 1'b0;
  end

  clock_gate u_window_clock_gate (.clk(clk), .enable((clear && !window_at_clear) || in_valid), .scan_en(scan_en), .gclk(window_clock));

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++)
        window[k] <= '0;
    end else if (clear) begin
      for (int k = 0; k < 4; k++)
        window[k] <= '0;
    end else begin
      window[0] <= in;
      for (int k = 1; k < 4; k++)
        window[k] <= window[k-1];
    end
  end

  // The held coefficients read the window three cycles after the sample, so
  // samples must come at least three cycles apart (the matched filter gives
  // at most one every four).
  a_sample_spacing: assert property (@(posedge clk) !(in_valid && |coef_step[1:0]));

  // ONE SIXTH
  // 21845 / 65536 stands for one third, built as 85 x 257 so that each stage
  // has one short sum.
  logic signed [16:0] outer;        // x[n] - x[n-3]
  logic signed [23:0] outer_85;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer <= '0;
      outer_85 <= '0;
    end else begin
      outer <= 17'(window[0]) - 17'(window[3]);
      outer_85 <= (24'(outer) <<< 6) + (24'(outer) <<< 4) + (24'(outer) <<< 2) + 24'(outer);
    end
  end

  // COEFFICIENTS, HELD FOR THE WINDOW
  // In half-LSB units c3 is (x[n-2] - x[n-1]) + b/3 and c1 is
  // (x[n-1] - x[n-3]) - c3, where b is x[n] - x[n-3]. c1 takes the complement
  // of the floor used in c3, so that c1 + c2 + c3 meets x[n-1] at mu = 1.
  logic signed [33:0] third_plus;
  logic signed [34:0] third_minus;
  logic signed [17:0] c3;
  logic signed [17:0] c2;
  logic signed [18:0] c1;
  logic signed [15:0] c0;
  logic               coefficient_at_clear;
  logic               coefficient_clock;

  always_comb begin
    third_plus = (34'(window[2]) <<< 16) - (34'(window[1]) <<< 16)
               + (34'(outer_85) <<< 8) + 34'(outer_85);
    third_minus = (35'(window[1]) <<< 17) - (35'(window[2]) <<< 16) - (35'(window[3]) <<< 16)
                + 35'(16'hffff) - (35'(outer_85) <<< 8) - 35'(outer_85);
  end

  // coefficients cleared
  assign coefficient_at_clear = c3 == '0 && c2 == '0 && c1 == '0 && c0 == '0;

  clock_gate u_coefficient_clock_gate (.clk(clk), .enable((clear && !coefficient_at_clear) || coef_step[2]), .scan_en(scan_en), .gclk(coefficient_clock));

  always_ff @(posedge coefficient_clock or negedge rst_n) begin
    if (!rst_n) begin
      c3 <= '0;
      c2 <= '0;
      c1 <= '0;
      c0 <= '0;
    end else if (clear) begin
      c3 <= '0;
      c2 <= '0;
      c1 <= '0;
      c0 <= '0;
    end else begin
      c3 <= third_plus[33:16];
      c2 <= 18'(window[3]) + 18'(window[1]) - (18'(window[2]) <<< 1);
      c1 <= third_minus[34:16];
      c0 <= window[2];
    end
  end

  // REQUEST DELAY
  // A request waits three cycles, one less than a sample takes to reach the
  // held coefficients, so it is served from the samples that arrived before
  // its own cycle. A request may therefore share its cycle with the next
  // sample.
  logic [2:0]  wait_valid;
  logic [2:0]  wait_label;
  logic [15:0] wait_mu [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_label <= '0;
      for (int k = 0; k < 3; k++)
        wait_mu[k] <= '0;
    end else if (clear) begin
      wait_valid <= '0;
      wait_label <= '0;
      for (int k = 0; k < 3; k++)
        wait_mu[k] <= '0;
    end else begin
      wait_valid <= {wait_valid[1:0], req};
      wait_label <= {wait_label[1:0], req_label};
      wait_mu[0] <= mu;
      wait_mu[1] <= wait_mu[0];
      wait_mu[2] <= wait_mu[1];
    end
  end

  a_request_spacing: assert property (@(posedge clk) !(req && wait_valid[0]));

  // HORNER STEP 1
  // v = c3 mu + c2, each product taken in two halves of mu and summed in
  // the next cycle
  logic signed [26:0] step1_high;
  logic signed [26:0] step1_low;
  logic signed [17:0] step1_c2;
  logic signed [18:0] step1_c1;
  logic signed [15:0] step1_c0;
  logic [15:0]        step1_mu;
  logic [1:0]         step1_tag;          // {valid, label}
  logic signed [34:0] step1_sum;
  logic signed [18:0] step1_v;
  logic signed [18:0] step1_c1_b;
  logic signed [15:0] step1_c0_b;
  logic [15:0]        step1_mu_b;
  logic [1:0]         step1_tag_b;

  assign step1_sum = (35'(step1_high) <<< 8) + 35'(step1_low) + 35'($signed({step1_c2, 16'h8000}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1_high <= '0;
      step1_low <= '0;
      step1_c2 <= '0;
      step1_c1 <= '0;
      step1_c0 <= '0;
      step1_mu <= '0;
      step1_v <= '0;
      step1_c1_b <= '0;
      step1_c0_b <= '0;
      step1_mu_b <= '0;
    end else begin
      step1_high <= 27'(c3) * $signed({1'b0, wait_mu[2][15:8]});
      step1_low <= 27'(c3) * $signed({1'b0, wait_mu[2][7:0]});
      step1_c2 <= c2;
      step1_c1 <= c1;
      step1_c0 <= c0;
      step1_mu <= wait_mu[2];
      step1_v <= step1_sum[34:16];
      step1_c1_b <= step1_c1;
      step1_c0_b <= step1_c0;
      step1_mu_b <= step1_mu;
    end
  end

  // HORNER STEP 2
  // w = v mu + c1
  logic signed [27:0] step2_high;
  logic signed [27:0] step2_low;
  logic signed [18:0] step2_c1;
  logic signed [15:0] step2_c0;
  logic [15:0]        step2_mu;
  logic [1:0]         step2_tag;
  logic signed [34:0] step2_sum;
  logic signed [18:0] step2_w;
  logic signed [15:0] step2_c0_b;
  logic [15:0]        step2_mu_b;
  logic [1:0]         step2_tag_b;

  assign step2_sum = (35'(step2_high) <<< 8) + 35'(step2_low) + 35'($signed({step2_c1, 16'h8000}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step2_high <= '0;
      step2_low <= '0;
      step2_c1 <= '0;
      step2_c0 <= '0;
      step2_mu <= '0;
      step2_w <= '0;
      step2_c0_b <= '0;
      step2_mu_b <= '0;
    end else begin
      step2_high <= 28'(step1_v) * $signed({1'b0, step1_mu_b[15:8]});
      step2_low <= 28'(step1_v) * $signed({1'b0, step1_mu_b[7:0]});
      step2_c1 <= step1_c1_b;
      step2_c0 <= step1_c0_b;
      step2_mu <= step1_mu_b;
      step2_w <= step2_sum[34:16];
      step2_c0_b <= step2_c0;
      step2_mu_b <= step2_mu;
    end
  end

  // HORNER STEP 3
  // y = w mu / 2 + c0, back to whole LSBs
  logic signed [27:0] step3_high;
  logic signed [27:0] step3_low;
  logic signed [15:0] step3_c0;
  logic [1:0]         step3_tag;
  logic signed [35:0] step3_sum;
  logic signed [18:0] step3_y;
  logic [1:0]         step3_tag_b;

  assign step3_sum = (36'(step3_high) <<< 8) + 36'(step3_low) + 36'($signed({step3_c0, 17'h10000}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step3_high <= '0;
      step3_low <= '0;
      step3_c0 <= '0;
      step3_y <= '0;
    end else begin
      step3_high <= 28'(step2_w) * $signed({1'b0, step2_mu_b[15:8]});
      step3_low <= 28'(step2_w) * $signed({1'b0, step2_mu_b[7:0]});
      step3_c0 <= step2_c0_b;
      step3_y <= step3_sum[35:17];
    end
  end

  // TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1_tag <= '0;
      step1_tag_b <= '0;
      step2_tag <= '0;
      step2_tag_b <= '0;
      step3_tag <= '0;
      step3_tag_b <= '0;
    end else if (clear) begin
      step1_tag <= '0;
      step1_tag_b <= '0;
      step2_tag <= '0;
      step2_tag_b <= '0;
      step3_tag <= '0;
      step3_tag_b <= '0;
    end else begin
      step1_tag <= {wait_valid[2], wait_label[2]};
      step1_tag_b <= step1_tag;
      step2_tag <= step1_tag_b;
      step2_tag_b <= step2_tag;
      step3_tag <= step2_tag_b;
      step3_tag_b <= step3_tag;
    end
  end

  // OUTPUT
  logic output_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (clear)
      out_valid <= 1'b0;
    else
      out_valid <= step3_tag_b[1];
  end

  clock_gate u_output_clock_gate (.clk(clk), .enable(clear || step3_tag_b[1]), .scan_en(scan_en), .gclk(output_clock));

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out <= '0;
      out_label <= 1'b0;
    end else if (clear) begin
      out <= '0;
      out_label <= 1'b0;
    end else begin
      out_label <= step3_tag_b[0];
      if (step3_y > OUT_MAX)
        out <= 16'sh7fff;
      else if (step3_y < OUT_MIN)
        out <= -16'sh8000;
      else
        out <= step3_y[15:0];
    end
  end

endmodule
