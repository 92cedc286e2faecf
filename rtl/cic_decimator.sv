// Fourth-order CIC decimator with a programmable rate and output scaling.
module cic_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic [4:0]         decimation,   // 0 and 1 bypass, above 16 acts as 16
  input  logic [4:0]         shift,        // above 16 acts as 16
  input  logic               in_valid,
  input  logic signed [15:0] in,
  output logic               out_valid,
  output logic signed [15:0] out
);

  localparam int ORDER = 4;
  localparam int WIDTH = 32;
  localparam logic signed [WIDTH:0] OUT_MAX = 32767;
  localparam logic signed [WIDTH:0] OUT_MIN = -32768;

  // SETTINGS
  logic       bypass;
  logic [4:0] last_phase;
  logic [4:0] shift_used;

  always_comb begin
    bypass = decimation <= 5'd1;
    last_phase = (decimation > 5'd16) ? 5'd15 : decimation - 5'd1;
    shift_used = (shift > 5'd16) ? 5'd16 : shift;
  end

  // INTEGRATORS
  // Each stage adds the previous stage's register one cycle after it was
  // updated, so every stage holds a single 32-bit adder.
  logic signed [WIDTH-1:0] integ [ORDER];
  logic [ORDER-1:0]        integ_valid;
  logic                    take_in;
  logic                    integrator_at_clear;
  logic                    integrator_clock;

  assign take_in = in_valid && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      integ_valid <= '0;
    else if (clear)
      integ_valid <= '0;
    else
      integ_valid <= {integ_valid[ORDER-2:0], take_in};
  end

  // Clear opens a gate only until its registers hold the clear value, because reloading that
  // value changes nothing. Each test must match the clear branch of its registers.
  always_comb begin
    integrator_at_clear = 1'b1;
    for (int k = 0; k < ORDER; k++)
      if (integ[k] != '0)
        integrator_at_clear = 1'b0;
  end

  clock_gate u_integrator_clock_gate (.clk(clk), .enable((clear && !integrator_at_clear) || take_in || |integ_valid[ORDER-2:0]), .scan_en(scan_en), .gclk(integrator_clock));

  always_ff @(posedge integrator_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ORDER; k++)
        integ[k] <= '0;
    end else if (clear) begin
      for (int k = 0; k < ORDER; k++)
        integ[k] <= '0;
    end else begin
      if (take_in)
        integ[0] <= integ[0] + {{(WIDTH-16){in[15]}}, in};
      for (int k = 1; k < ORDER; k++)
        if (integ_valid[k-1])
          integ[k] <= integ[k] + integ[k-1];
    end
  end

  // DECIMATION
  logic [4:0] phase;
  logic       take_comb;

  assign take_comb = integ_valid[ORDER-1] && phase >= last_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else if (clear)
      phase <= '0;
    else if (integ_valid[ORDER-1])
      phase <= take_comb ? 5'd0 : phase + 5'd1;
  end

  // COMBS
  // The four combs share one subtractor, one stage a cycle. Comb inputs come
  // at least four cycles apart at a rate of two or more, so the sequence
  // ends before the next one starts. The first stage subtracts straight from
  // the last integrator.
  logic signed [WIDTH-1:0] comb_delay [ORDER];
  logic signed [WIDTH-1:0] comb_value;
  logic signed [WIDTH-1:0] minuend;
  logic signed [WIDTH-1:0] subtrahend;
  logic [ORDER-1:0]        comb_step;
  logic [ORDER-1:1]        comb_step_q;
  logic                    comb_done;
  logic                    comb_delay_at_clear;
  logic                    comb_delay_clock;
  logic                    comb_value_clock;

  always_comb begin
    comb_step = {comb_step_q, take_comb};
    minuend = take_comb ? integ[ORDER-1] : comb_value;
    subtrahend = '0;
    for (int k = 0; k < ORDER; k++)
      if (comb_step[k])
        subtrahend = comb_delay[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_step_q <= '0;
      comb_done <= 1'b0;
    end else if (clear) begin
      comb_step_q <= '0;
      comb_done <= 1'b0;
    end else begin
      comb_step_q <= comb_step[ORDER-2:0];
      comb_done <= comb_step[ORDER-1];
    end
  end

  // comb delays cleared
  always_comb begin
    comb_delay_at_clear = 1'b1;
    for (int k = 0; k < ORDER; k++)
      if (comb_delay[k] != '0)
        comb_delay_at_clear = 1'b0;
  end

  clock_gate u_comb_delay_clock_gate (.clk(clk), .enable((clear && !comb_delay_at_clear) || |comb_step), .scan_en(scan_en), .gclk(comb_delay_clock));

  always_ff @(posedge comb_delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ORDER; k++)
        comb_delay[k] <= '0;
    end else if (clear) begin
      for (int k = 0; k < ORDER; k++)
        comb_delay[k] <= '0;
    end else begin
      for (int k = 0; k < ORDER; k++)
        if (comb_step[k])
          comb_delay[k] <= minuend;
    end
  end

  clock_gate u_comb_value_clock_gate (.clk(clk), .enable(|comb_step), .scan_en(scan_en), .gclk(comb_value_clock));

  always_ff @(posedge comb_value_clock or negedge rst_n) begin
    if (!rst_n)
      comb_value <= '0;
    else
      comb_value <= minuend - subtrahend;
  end

  a_comb_spacing: assert property (@(posedge clk) !(take_comb && |comb_step_q));

  // SCALING AND OUTPUT
  // The shifted word keeps one bit below the output LSB for rounding.
  logic signed [WIDTH:0] scaled;
  logic signed [WIDTH:0] rounded;
  logic signed [15:0]    limited;
  logic                  output_at_clear;
  logic                  output_clock;

  always_comb begin
    scaled = $signed({comb_value, 1'b0}) >>> shift_used;
    rounded = (scaled + (WIDTH+1)'(1)) >>> 1;
    if (rounded > OUT_MAX)
      limited = 16'sh7fff;
    else if (rounded < OUT_MIN)
      limited = -16'sh8000;
    else
      limited = rounded[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (clear)
      out_valid <= 1'b0;
    else if (bypass)
      out_valid <= in_valid;
    else
      out_valid <= comb_done;
  end

  // output cleared
  assign output_at_clear = out == '0;

  clock_gate u_output_clock_gate (.clk(clk), .enable((clear && !output_at_clear) || (bypass ? in_valid : comb_done)), .scan_en(scan_en), .gclk(output_clock));

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n)
      out <= '0;
    else if (clear)
      out <= '0;
    else if (bypass)
      out <= in;
    else
      out <= limited;
  end

endmodule
