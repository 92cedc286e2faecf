// Gardner timing error detector for one rail of derotated samples.
module gardner_loop #(
  parameter bit ONTIME_LABEL = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [15:0] in,
  input  logic               in_label,
  output logic               err_valid,
  output logic signed [15:0] err          // mid (previous - current) / 65536, positive when early
);

  localparam logic signed [16:0] ERR_MAX = 32767;
  localparam logic signed [16:0] ERR_MIN = -32768;

  // SAMPLE PAIRING
  // An error needs an on-time sample, then a mid sample, then the next
  // on-time sample. A repeated on-time label starts a new triple, and a
  // repeated mid label keeps the later sample.
  logic signed [15:0] previous;
  logic signed [15:0] mid;
  logic               have_previous;
  logic               have_mid;
  logic signed [16:0] swing;              // previous - current
  logic               swing_valid;
  logic               ontime;
  logic               previous_at_clear;
  logic               mid_at_clear;
  logic               previous_clock;
  logic               mid_clock;
  logic               swing_clock;

  assign ontime = in_label == ONTIME_LABEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_mid <= 1'b0;
      swing_valid <= 1'b0;
    end else if (clear) begin
      have_mid <= 1'b0;
      swing_valid <= 1'b0;
    end else begin
      swing_valid <= in_valid && ontime && have_mid;
      if (in_valid && ontime)
        have_mid <= 1'b0;
      else if (in_valid)
        have_mid <= have_previous;
    end
  end

  // Clear opens a gate only until its registers hold the clear value, because reloading that
  // value changes nothing. Each test must match the clear branch of its registers.
  assign previous_at_clear = previous == '0 && !have_previous;
  assign mid_at_clear = mid == '0;

  clock_gate u_previous_clock_gate (.clk(clk), .enable((clear && !previous_at_clear) || (in_valid && ontime)), .scan_en(scan_en), .gclk(previous_clock));

  always_ff @(posedge previous_clock or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      have_previous <= 1'b0;
    end else if (clear) begin
      previous <= '0;
      have_previous <= 1'b0;
    end else begin
      previous <= in;
      have_previous <= 1'b1;
    end
  end

  clock_gate u_mid_clock_gate (.clk(clk), .enable((clear && !mid_at_clear) || (in_valid && !ontime)), .scan_en(scan_en), .gclk(mid_clock));

  always_ff @(posedge mid_clock or negedge rst_n) begin
    if (!rst_n)
      mid <= '0;
    else if (clear)
      mid <= '0;
    else
      mid <= in;
  end

  clock_gate u_swing_clock_gate (.clk(clk), .enable(in_valid && ontime), .scan_en(scan_en), .gclk(swing_clock));

  always_ff @(posedge swing_clock or negedge rst_n) begin
    if (!rst_n)
      swing <= '0;
    else
      swing <= 17'(previous) - 17'(in);
  end

  a_sample_spacing: assert property (@(posedge clk) !(in_valid && swing_valid));

  // PRODUCT
  // The mid register is still stable here, because the next sample comes at
  // least two cycles after the on-time one.
  logic signed [24:0] part_low;           // swing x mid[7:0]
  logic signed [24:0] part_high;          // swing x mid[15:8]
  logic               part_valid;
  logic signed [32:0] product;
  logic signed [16:0] scaled;
  logic               scaled_valid;
  logic               error_at_clear;
  logic               error_clock;

  assign product = (33'(part_high) <<< 8) + 33'(part_low) + 33'(32768);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low <= '0;
      part_high <= '0;
      scaled <= '0;
    end else begin
      part_low <= 25'(swing) * $signed({1'b0, mid[7:0]});
      part_high <= 25'(swing) * $signed(mid[15:8]);
      scaled <= product[32:16];
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      scaled_valid <= 1'b0;
      err_valid <= 1'b0;
    end else if (clear) begin
      part_valid <= 1'b0;
      scaled_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      part_valid <= swing_valid;
      scaled_valid <= part_valid;
      err_valid <= scaled_valid;
    end
  end

  // error cleared
  assign error_at_clear = err == '0;

  clock_gate u_error_clock_gate (.clk(clk), .enable((clear && !error_at_clear) || scaled_valid), .scan_en(scan_en), .gclk(error_clock));

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n)
      err <= '0;
    else if (clear)
      err <= '0;
    else if (scaled > ERR_MAX)
      err <= 16'sh7fff;
    else if (scaled < ERR_MIN)
      err <= -16'sh8000;
    else
      err <= scaled[15:0];
  end

endmodule
