// Measures the carrier loop latency on the loop's ports and phase, bound into every carrier_loop.
module loop_latency_probe (
  input logic               clk,
  input logic               rst_n,
  input logic               clear,
  input logic [1:0]         rotation,
  input logic               in_valid,
  input logic [23:0]        phase,
  input logic [9:0]         phase_used,
  input logic signed [11:0] cos_phase,
  input logic signed [11:0] sin_phase
);

  // Values are sampled at the falling edge, half a cycle away from every register update. The loop
  // is taken in three steps: sample to phase register, phase register (or rotation) to phase used,
  // and phase used to lookup output. For every change at the end of a step the probe notes the
  // distances back to a change at its start, and a step's delay is a distance found at every one.
  // Where samples come more often than the delay, several distances fit, so a run whose samples lie
  // far apart settles it.
  localparam int SPAN = 16;

  longint cycle = 0;
  longint last_reset = 0;
  bit was_cleared = 1'b1;

  logic [SPAN:0] sampled = '0;        // bit d: a sample d cycles ago
  logic [SPAN:0] phase_moved = '0;    // bit d: the phase register or the rotation changed d cycles ago
  logic [SPAN:0] used_changed = '0;   // bit d: the phase used changed d cycles ago

  logic [23:0]        old_phase;
  logic [1:0]         old_rotation;
  logic [9:0]         old_phase_used;
  logic signed [11:0] old_cos;
  logic signed [11:0] old_sin;

  int events [3];
  int hits [3][0:SPAN];

  initial begin
    foreach (hits[step, d])
      hits[step][d] = 0;
    foreach (events[step])
      events[step] = 0;
  end

  task automatic count(input int step, input logic [SPAN:0] causes);
    events[step]++;
    for (int d = 0; d <= SPAN; d++)
      if (causes[d]) hits[step][d]++;
  endtask

  always @(negedge clk) begin
    bit running;
    cycle++;
    if (!rst_n)
      last_reset = cycle;
    running = rst_n && !clear && !was_cleared;

    sampled = {sampled[SPAN-1:0], rst_n && !clear && in_valid};
    phase_moved = {phase_moved[SPAN-1:0], phase !== old_phase || rotation !== old_rotation};
    used_changed = {used_changed[SPAN-1:0], phase_used !== old_phase_used};
    if (!rst_n || clear)
      sampled = '0;

    // A phase change that follows reset or a clear is the clear's, not a sample's. The lookup has
    // no reset, so its output counts only from three cycles after reset.
    if (running && phase !== old_phase)
      count(0, sampled);
    if (running && phase_used !== old_phase_used)
      count(1, phase_moved);
    if (rst_n && cycle > last_reset + 3 && (cos_phase !== old_cos || sin_phase !== old_sin))
      count(2, used_changed);

    was_cleared = !rst_n || clear;
    old_phase = phase;
    old_rotation = rotation;
    old_phase_used = phase_used;
    old_cos = cos_phase;
    old_sin = sin_phase;
  end

  final begin
    string names [3] = '{"sample to phase register", "phase register to phase used", "phase used to lookup output"};
    int total = 0;
    bit settled = 1'b1;
    for (int step = 0; step < 3; step++) begin
      string fits;
      int delay;
      fits = "";
      delay = -1;
      for (int d = SPAN; d >= 0; d--) begin
        if (events[step] > 0 && hits[step][d] == events[step]) begin
          fits = $sformatf(" %0d%s", d, fits);
          delay = d;
        end
      end
      $display("carrier latency: %s, %0d changes, distances in cycles that fit all of them:%s", names[step],
               events[step], fits == "" ? " none" : fits);
      if (fits != $sformatf(" %0d", delay))
        settled = 1'b0;
      total += delay;
    end
    if (settled)
      $display("carrier latency: derotator input to the phase that the derotator uses, %0d cycles", total);
    else
      $display("carrier latency: not settled by this run");
  end

endmodule

bind carrier_loop loop_latency_probe u_latency_probe (.*);
